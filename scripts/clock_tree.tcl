source scripts/flat_design.tcl

# CLOCK NETWORK
# Every leaf pin that a clock reaches, with its driver on the same net. A
# block's input pin is crossed to the net outside it.
proc leaf_driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  while {[llength $net]} {
    foreach other [get_pins -quiet -of_objects $net] {
      if {![get_property $other is_hierarchical] && [get_property $other direction] eq "output"} {
        return [get_full_name $other]
      }
    }
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property $port direction] eq "input"} {
        return [get_full_name $port]
      }
    }
    # A block's port net carries the port's name.
    set boundary [get_pins -quiet [get_full_name $net]]
    if {![llength $boundary] || ![get_property $boundary is_hierarchical]} {
      return ""
    }
    set net [get_nets -quiet -of_objects $boundary]
  }
  return ""
}

proc figure {object property} {
  set value [get_property $object $property]
  if {[string is double -strict $value]} {
    return [format %.4f $value]
  }
  return none
}

proc pin_kind {pin} {
  set instance [get_cells -of_objects $pin]
  if {[get_property $instance is_memory] || [get_property $instance is_macro]} {
    return memory
  }
  if {[get_property $pin is_register_clock]} {
    return register
  }
  if {[get_property $pin direction] eq "output"} {
    return driver
  }
  return input
}

# Insertion delays are read without the derates.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# TABLE
# One line a pin: its driver, net, cell, kind, clocks, the latest and
# earliest arrival of the clock's rising edge, which an inverted net carries
# as its falling one, and the worst slew.
set table_file [file join $::env(REPORT_DIR) ${mode}_$corner.tree]
set table [open $table_file.part w]
puts $table "# pin driver net cell kind clocks arrival_max arrival_min slew_max"
foreach port [all_inputs] {
  if {![llength [get_property $port clocks]]} continue
  puts $table "[get_full_name $port] - - port driver [join [lmap c [get_property $port clocks] {get_name $c}] ,] 0 0 [figure $port slew_max_rise]"
}
foreach pin [get_pins -hierarchical -filter "is_hierarchical == 0" *] {
  if {![llength [get_property $pin clocks]]} continue
  set kind [pin_kind $pin]
  set driver [expr {$kind eq "driver" ? "-" : [leaf_driver $pin]}]
  if {$driver eq ""} {
    set driver none
  }
  set arrival_max [expr {min([figure $pin arrival_max_rise], [figure $pin arrival_max_fall])}]
  set arrival_min [expr {min([figure $pin arrival_min_rise], [figure $pin arrival_min_fall])}]
  set slew [expr {max([figure $pin slew_max_rise], [figure $pin slew_max_fall])}]
  set net [get_nets -quiet -of_objects $pin]
  set net [expr {[llength $net] ? [get_full_name $net] : "-"}]
  puts $table [format "%s %s %s %s %s %s %s %s %.4f" [get_full_name $pin] $driver $net \
    [get_property [get_cells -of_objects $pin] ref_name] $kind \
    [join [lsort [lmap c [get_property $pin clocks] {get_name $c}]] ,] $arrival_max $arrival_min $slew]
}
close $table
file rename -force $table_file.part $table_file
