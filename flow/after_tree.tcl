source flow/sram_clock_lead.tcl
source flow/clock_slew_repair.tcl
source flow/timing_modes.tcl
read_repair_modes
source flow/stagger_balance.tcl

# REPAIR IN ALL MODES
# In test mode the ring's flops run on clk, so the scan paths into them have
# hold checks that functional use leaves out, and scan_en is timed against
# the 20 ns test clock for its buffer tree and the test enables of the
# clock gates. The later stages read the functional constraints. A level
# may leave hold to the routed layout (TREE_HOLD_REPAIR = 0).
estimate_parasitics -placement
if {[info exists ::env(TREE_HOLD_REPAIR)] && !$::env(TREE_HOLD_REPAIR)} {
  repair_timing -setup -setup_margin 0 -repair_tns 100 -match_cell_footprint -verbose
} else {
  repair_timing_helper
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement
