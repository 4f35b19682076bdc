source scripts/flat_design.tcl

set stem [file join $::env(REPORT_DIR) ${mode}_$corner]

# FIGURES
# Each figure is the last word of the timer's one-line report.
proc figure {command} {
  with_output_to_variable text $command
  lindex [string trim $text] end
}

set figures [list "mode $mode" "corner $corner" "carried_pins $carried"]
lappend figures "setup_wns_ns [figure {report_worst_slack -max -digits 4}]"
lappend figures "setup_tns_ns [figure {report_tns -max -digits 4}]"
lappend figures "hold_wns_ns [figure {report_worst_slack -min -digits 4}]"
lappend figures "hold_tns_ns [figure {report_tns -min -digits 4}]"

# A latch that borrows time shows a setup slack of 0, which then hides the
# worst flip-flop. That one is kept as well, for the record.
set worst_edge ""
foreach pin [all_registers -edge_triggered -data_pins] {
  set slack [get_property $pin slack_max]
  if {[string is double -strict $slack] && ($worst_edge eq "" || $slack < $worst_edge)} {
    set worst_edge $slack
  }
}
lappend figures "setup_wns_edge_ns [format %.4f $worst_edge]"

# Tie cells and outputs without a load need no parasitics.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  error "no count of unannotated drivers in the annotation report"
}
set unannotated 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || [llength [get_pins -quiet -of_objects $net]] < 2} continue
    if {![llength [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == input"]]} continue
  } elseif {![llength [get_ports -quiet $name]]} {
    error "unannotated driver $name not found"
  }
  incr unannotated
}
lappend figures "unannotated_drivers $unannotated"

set stream [open $stem.figures w]
puts $stream [join $figures \n]
close $stream

# WORST PATHS
report_checks -path_delay max -group_path_count 5 -format end -digits 3 > $stem.rpt
report_checks -path_delay min -group_path_count 5 -format end -digits 3 >> $stem.rpt
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $stem.rpt
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $stem.rpt
report_parasitic_annotation -report_unannotated >> $stem.rpt
