# Routed-timing repair in the router: repair on extracted wires, route the
# changed nets again and extract anew, round by round, keeping a round only
# where it gains.
set options {}
if {$::route_repair_fill_share ne ""} {
  lappend options -fill_share $::route_repair_fill_share
}
if {$::route_repair_hold_missed_only} {
  lappend options -hold_args -hold_missed_only
}
repair_routed_timing -rounds 3 -setup_margin $::route_repair_setup_margin -hold_margin $::route_repair_hold_margin \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] {*}$options
report_worst_slack -max
report_worst_slack -min
