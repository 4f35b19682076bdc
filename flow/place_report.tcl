source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# The specification's margins, whatever the constraints of the moment give.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_clock_uncertainty -setup 0.23 [all_clocks]

# UTILIZATION
# The rows are cut around the macros and their halos, so their area is the
# core area that the utilization target counts.
set block [ord::get_db_block]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
set cell_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# REPORT
set report [open $::env(REPORTS_DIR)/3_place_timing.rpt w]
set die [$block getDieArea]
puts $report [format "outline_um       %.1f x %.1f" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
puts $report [format "cells            %d" $cell_count]
puts $report [format "cell_area_um2    %.0f" $cell_area]
puts $report [format "row_area_um2     %.0f" $row_area]
puts $report [format "utilization_pct  %.1f" [expr {100 * $cell_area / $row_area}]]
puts $report [format "setup_wns_ns     %.3f" [sta::worst_slack -max -corner [sta::find_corner slow]]]
puts $report [format "setup_tns_ns     %.3f" [sta::total_negative_slack -max -corner [sta::find_corner slow]]]
close $report

report_checks -corner slow -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 >> $::env(REPORTS_DIR)/3_place_timing.rpt
