source flow/sram_clock_lead.tcl
source flow/clock_slew_repair.tcl
source flow/timing_modes.tcl
read_repair_modes

# REPAIR IN ALL MODES
# In test mode the ring's flops run on clk, so the scan paths into them have
# hold checks that functional use leaves out, and scan_en is timed against
# the 20 ns test clock for its buffer tree and the test enables of the
# clock gates. The later stages read the functional constraints.
estimate_parasitics -placement
repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
