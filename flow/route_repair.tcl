source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set block [ord::get_db_block]

# TIMING MODES
# Sign-off reads the routed wires at 1.12 times their nominal capacitance at
# the slow corner and 0.88 times at the fast one. The repair extracts them at
# nominal, so it keeps margins for both.
source flow/timing_modes.tcl
read_repair_modes
set ::route_repair_setup_margin [expr {[info exists ::env(ROUTE_SETUP_MARGIN)] ? $::env(ROUTE_SETUP_MARGIN) : 0.05}]
set ::route_repair_hold_margin [expr {[info exists ::env(ROUTE_HOLD_MARGIN)] ? $::env(ROUTE_HOLD_MARGIN) : 0.02}]

# A level may have the repair count the fill to come as extra wire
# capacitance (ROUTE_FILL_SHARE, a share of the period), and keep nothing in
# hand at ends that meet the hold margin (ROUTE_HOLD_MISSED_ONLY).
set ::route_repair_fill_share [expr {[info exists ::env(ROUTE_FILL_SHARE)] ? $::env(ROUTE_FILL_SHARE) : ""}]
set ::route_repair_hold_missed_only [expr {[info exists ::env(ROUTE_HOLD_MISSED_ONLY)] ? $::env(ROUTE_HOLD_MISSED_ONLY) : 0}]

# REPAIR
remove_fillers
source $::env(ROUTE_REPAIR_TCL)
if {[info exists ::env(CLOCK_SLEW_ROUTED_NS)]} {
  source flow/clock_slew_routed.tcl
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
