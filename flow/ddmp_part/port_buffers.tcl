# SCAN ENABLE PORT BUFFER
# The functional constraints hold scan_en at 0, so the placer's port
# buffering leaves it out, and the repair after the clock tree, where it is
# timed in the test modes, split its net with one scan flop still on the
# port. A buffer at the port takes over every load before global routing,
# after the last repair that times scan_en.
set block [ord::get_db_block]
set net [[$block findBTerm scan_en] getNet]
set loads [lmap iterm [$net getITerms] {
  if {![$iterm isInputSignal]} continue
  set iterm
}]
set buffered 0
if {[llength $loads] == 1} {
  set master [[[lindex $loads 0] getInst] getMaster]
  set buffered [string match sg13g2_buf_* [$master getName]]
}
if {!$buffered} {
  set pin [[$block findBTerm scan_en] getBBox]
  set x [ord::dbu_to_microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects [get_ports scan_en]] \
    -location [list $x $y] -buffer_name scan_en_port_buffer -net_name scan_en_buffered
  detailed_placement
  global_connect
  puts "scan_en port buffer inserted before [llength $loads] loads"
}

# SETUP REPAIR ALONE
# Hold is repaired on the routed layout. On global-route estimates the
# repair put 611 hold cells on ends that the routed layout mostly meets.
proc ::repair_timing_helper {args} {
  log_cmd repair_timing -setup -setup_margin $::env(SETUP_REPAIR_MARGIN) -repair_tns 100 -verbose {*}$args
}
