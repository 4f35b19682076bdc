source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set block [ord::get_db_block]

# TIMING MODES
# Sign-off reads the routed wires at 1.12 times their nominal capacitance at
# the slow corner and 0.88 times at the fast one. The repair extracts them at
# nominal, so it keeps margins for both.
source flow/timing_modes.tcl
read_repair_modes
set ::route_repair_setup_margin 0.05
set ::route_repair_hold_margin 0.02

# REPAIR
remove_fillers
source $::env(ROUTE_REPAIR_TCL)
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
