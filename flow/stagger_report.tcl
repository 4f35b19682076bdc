# STAGGER GROUPS IN SHIFT
# In shift each group clock starts at its stagger mux. Edges are the rising
# clock at the registers without derates, late at slow and early at fast,
# counted from the clock port. A partition's flops lie behind its clock pin
# by the clock tree latency of its timing view, which report_clock_latency
# adds. The shift clock's own edge is that at the lockup latches.

proc latency_range {clock scene} {
  with_output_to_variable text {report_clock_latency -include_internal_latency -clock $clock -scenes $scene -digits 3}
  if {![regexp {rise -> rise.*?\n\s*([-\d.]+)\s+([-\d.]+) latency} $text -> early late]} {
    error "no latency of $clock in $scene"
  }
  list $early $late
}

# The registers of clk include those of the clocks generated from it, so
# group 0 keeps what the later groups leave.
set groups {clk group1_clk group2_clk group3_clk}
set members [dict create]
foreach clock [lreverse $groups] {
  foreach cell [get_cells -quiet -filter "ref_name =~ sg13g2_*" [all_registers -rise_clock $clock -edge_triggered -cells]] {
    if {![dict exists $members [get_full_name $cell]]} {
      dict set members [get_full_name $cell] $clock
      dict lappend group_flops $clock [get_pins -of_objects $cell -filter "name == CLK"]
    }
  }
}

set latches [get_pins -quiet scan_lockup_*/GATE_N]
set edges {}
puts $report [format "\n%-11s %6s %11s %11s %11s %12s %9s" group corner top_mean_ns earliest_ns latest_ns partition_ns top_flops]
foreach clock $groups {
  set flops [dict get $group_flops $clock]
  set partition ""
  foreach pin [get_pins -quiet u_part*/clk] {
    if {$clock in [lmap found [get_property $pin clocks] {get_name $found}]} {
      set partition $pin
    }
  }
  foreach {corner scene property} {slow slow arrival_max_rise fast fast arrival_min_rise} {
    lassign [latency_range $clock $scene] early late
    set mean [mean_arrival $flops $property]
    set at_partition -
    if {$partition ne ""} {
      set at_partition [format %.3f [get_property $partition $property]]
    }
    dict set edges $clock $corner [list $mean $early $late]
    puts $report [format "%-11s %6s %11.3f %11.3f %11.3f %12s %9d" $clock $corner $mean $early $late $at_partition [llength $flops]]
  }
}

# Group 3 must land within about 8.5 ns of the shift clock at the lockup
# latches, which open 10 ns after it, and neighbouring groups must stay at
# least 1 ns apart at fast.
if {[llength $latches]} {
  set shift_edge [mean_arrival $latches arrival_max_rise]
  puts $report [format "lockup_latch_edge_slow_ns  %.3f" $shift_edge]
  puts $report [format "group3_after_latch_slow_ns %.3f" [expr {[lindex [dict get $edges group3_clk slow] 2] - $shift_edge}]]
}
foreach earlier [lrange $groups 0 end-1] later [lrange $groups 1 end] {
  puts $report [format "%s_after_%s_fast_ns %.3f" $later $earlier \
    [expr {[lindex [dict get $edges $later fast] 0] - [lindex [dict get $edges $earlier fast] 0]}]]
}
