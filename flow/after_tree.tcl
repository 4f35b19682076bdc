source flow/sram_clock_lead.tcl

# CONSTRAINTS ON THE BUILT TREE
# The port delays now count from the tree's mean arrival at the registers.
proc read_tree_constraints {sdc} {
  set ::clock_tree_built 1
  source $sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

# REPAIR IN FUNCTIONAL USE
read_tree_constraints $::env(TREE_SDC_FILE)
repair_timing_helper

# REPAIR IN THE CAPTURE MODE
# In test mode the ring's flops run on clk, so the scan paths into them
# have hold checks that functional use, where they run on ring_clk, leaves
# out. scan_en is timed there too, for its buffer tree and the test enables
# of the clock gates. The functional constraints are then read again for
# the later steps.
read_tree_constraints $::env(TEST_SDC_FILE)
repair_timing_helper
read_tree_constraints $::env(TREE_SDC_FILE)

detailed_placement
check_placement -verbose
estimate_parasitics -placement
