source scripts/flat_design.tcl

# CLOCK NETWORK
# A pin belongs to it when a clock reaches the pin. That takes in both sides
# of every tree cell, clock gate, mux and delay cell, and also a mux input
# that case analysis turns off, since the clock still switches there.
proc pin_kind {pin} {
  set instance [get_cells -of_objects $pin]
  if {[get_property $instance is_memory] || [get_property $instance is_macro]} {
    return memory
  }
  if {[get_property $instance is_clock_gate]} {
    return clock_gate
  }
  if {[get_property $pin is_register_clock]} {
    return register
  }
  if {[get_property $instance is_inverter]} {
    return inverter
  }
  if {[get_property $instance is_buffer]} {
    return buffer
  }
  return logic
}

proc clock_names {object} {
  join [lsort [lmap clock [get_property $object clocks] {get_name $clock}]] ,
}

# A slew that the timer leaves unset is written as it comes, so that the
# judge stops on it.
proc slew_figure {object property} {
  set value [get_property $object $property]
  if {[string is double -strict $value]} {
    return [format %.4f $value]
  }
  return [expr {$value eq "" ? "none" : $value}]
}

# TABLE
# Written under another name and renamed once complete, so that a session
# that stops halfway leaves no table behind.
set table_file [file join $::env(REPORT_DIR) ${mode}_$corner.slews]
set table [open $table_file.part w]
puts $table "# pin cell kind clocks rise_ns fall_ns"
foreach port [all_inputs] {
  if {![llength [get_property $port clocks]]} continue
  puts $table "[get_full_name $port] port port [clock_names $port]\
    [slew_figure $port slew_max_rise] [slew_figure $port slew_max_fall]"
}
foreach pin [get_pins -hierarchical -filter "is_hierarchical == 0" *] {
  if {![llength [get_property $pin clocks]]} continue
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  puts $table "[get_full_name $pin] $cell [pin_kind $pin] [clock_names $pin]\
    [slew_figure $pin slew_max_rise] [slew_figure $pin slew_max_fall]"
}
close $table
file rename -force $table_file.part $table_file
