# INPUT PORT BUFFERS
# The placer buffers every input port but a clock, and the functional
# constraints hold scan_en at 0, so its buffering leaves that port out. The
# repairs after it can also undo a port buffer: the repair after the clock
# tree, where scan_en is timed in the test modes, split its net with one
# scan flop still on the port, and on another placement it rebuffered the
# reset ports so that their synchronizer flops hung on the ports again. So
# before global routing, after the last repair that changes these nets, every
# input port other than a clock whose net does not lead to exactly one
# buffer gets one at its pin, which takes over every load.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
  set name [$bterm getName]
  if {[lsearch -exact {clk ring_clk} $name] >= 0} continue
  set loads [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  if {[llength $loads] == 0} continue
  set buffered 0
  if {[llength $loads] == 1} {
    set master [[[lindex $loads 0] getInst] getMaster]
    set buffered [string match sg13g2_buf_* [$master getName]]
  }
  if {$buffered} continue
  set pin [$bterm getBBox]
  set x [ord::dbu_to_microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]
  set base [string map {[ _ ] {}} $name]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects [get_ports $name]] \
    -location [list $x $y] -buffer_name ${base}_port_buffer -net_name ${base}_buffered
  puts "$name port buffer inserted before [llength $loads] loads"
}
detailed_placement
global_connect

# SETUP REPAIR ALONE
# Hold is repaired on the routed layout. On global-route estimates the
# repair put 611 hold cells on ends that the routed layout mostly meets.
proc ::repair_timing_helper {args} {
  log_cmd repair_timing -setup -setup_margin $::env(SETUP_REPAIR_MARGIN) -repair_tns 100 -verbose {*}$args
}
