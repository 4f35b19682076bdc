source scripts/flat_design.tcl

set design $::env(DESIGN)
set report_file $::env(HANDOFF_REPORT)
set digits 3

proc captured {command} {
  uplevel 1 [list with_output_to_variable ::captured_text $command]
  string trimright $::captured_text
}

proc figure {command} {
  lindex [string trim [uplevel 1 [list captured $command]]] end
}

proc section {stream title} {
  puts $stream ""
  puts $stream $title
  puts $stream [string repeat = [string length $title]]
}

# PATH GROUPS
# Paths from the data inputs or to the outputs go to ports, paths from or
# to an SRAM to sram, and paths between two clocks to crossings. The timer
# puts a path into every group that it fits. The paths left over stay in
# the group of their capturing clock, which holds the register-to-register
# paths.
set srams [get_cells -hierarchical -quiet -filter "ref_name =~ RM_IHPSG13_*" *]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend data_inputs $port
  }
}
group_path -name ports -from $data_inputs
group_path -name ports -to [all_outputs]
if {[llength $srams]} {
  group_path -name sram -from $srams
  group_path -name sram -to $srams
}
set clock_names [lsort [lmap clock [all_clocks] {get_name $clock}]]
foreach launch $clock_names {
  foreach capture $clock_names {
    if {$launch ne $capture} {
      group_path -name crossings -from [get_clocks $launch] -to [get_clocks $capture]
    }
  }
}

set stream [open $report_file w]
puts $stream "Timing of $design in $mode at the $corner corner, on the final layout with extracted parasitics"
puts $stream ""
puts $stream "constraints  $sdc_file"
puts $stream "netlist      $::env(NETLIST)"
puts $stream "parasitics   $::env(SPEF)"
# What the parasitics hold of the GDS's fill: the database holds none, and
# the hand-off's fill sessions name what they added.
if {[info exists ::env(HANDOFF_FILL)] && $::env(HANDOFF_FILL) ne ""} {
  puts $stream "fill         $::env(HANDOFF_FILL)"
} else {
  puts $stream "fill         none: extracted from the database, which holds no fill (the timing of record)"
}
if {$block ne ""} {
  puts $stream "partitions   $::env(BLOCK_NETLIST) in [join $block_instances {, }]"
  puts $stream "             $::env(BLOCK_SPEF) read into each"
  puts $stream "             $carried pins of case analysis carried over from the partition's constraints"
}
if {[file exists $flat_sdc]} {
  puts $stream "flat only    $flat_sdc"
}
if {![regexp {Found (\d+) unannotated drivers} [captured {report_parasitic_annotation}] -> unannotated]} {
  error "no count of unannotated drivers in the annotation report"
}
puts $stream "annotation   $unannotated drivers without parasitics (tie cells and unloaded outputs among them)"

# SUMMARY
section $stream "Summary"
puts $stream [format "%-6s %10s %12s %10s" check wns_ns tns_ns violating]
foreach {check side} {setup max hold min} {
  puts $stream [format "%-6s %10s %12s %10d" $check \
    [figure "report_worst_slack -$side -digits 4"] [figure "report_tns -$side -digits 4"] \
    [sta::endpoint_violation_count $side]]
}

# A latch that borrows shows a setup slack of 0, which hides the worst
# flip-flop, so that one is given too.
set worst_edge ""
foreach pin [all_registers -edge_triggered -data_pins] {
  set slack [get_property $pin slack_max]
  if {[string is double -strict $slack] && ($worst_edge eq "" || $slack < $worst_edge)} {
    set worst_edge $slack
  }
}
if {$worst_edge ne ""} {
  puts $stream [format "worst setup slack at a flip-flop: %.4f ns" $worst_edge]
}

# WORST PATHS OF EACH GROUP
# Groups without a path in this mode are named only.
section $stream "Path groups"
set groups {}
set empty {}
foreach group [lsort [sta::path_group_names]] {
  if {[llength [find_timing_paths -path_delay min_max -path_group [list $group]]]} {
    lappend groups $group
  } else {
    lappend empty $group
  }
}
puts $stream "Groups with paths: [join $groups {, }]"
puts $stream "Groups without paths: [join $empty {, }]"
puts $stream "ports, sram and crossings are as named. The group of a clock holds the register-to-register"
puts $stream "paths that it captures. A path that fits several groups is listed in each."
foreach side {max min} {
  puts $stream ""
  puts $stream "[expr {$side eq "max" ? "Setup" : "Hold"}], the five worst endpoints of each group:"
  puts $stream [captured "report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -format end -digits $digits"]
}
foreach group $groups {
  foreach side {max min} {
    section $stream "Worst [expr {$side eq "max" ? "setup" : "hold"}] path of group $group"
    puts $stream [captured [list report_checks -path_delay $side -path_group [list $group] -format full_clock_expanded \
      -fields {slew cap fanout} -digits $digits]]
  }
}

# CLOCKS
# Latency counts from the clock port, where the source latency is nil, so
# a generated clock includes the path from its master's port.
section $stream "Clock skew and insertion delay"
puts $stream [format "%-11s %9s %11s %11s %9s %10s %10s" clock registers latency_min latency_max spread setup_skew hold_skew]
set clock_text {}
foreach name {clk ring_clk} {
  if {$name ni $clock_names} {
    puts $stream [format "%-11s  not a clock in %s" $name $mode]
  }
}
foreach name $clock_names {
  set clock [get_clocks $name]
  set registers [llength [all_registers -clock $clock -clock_pins]]
  set latency [captured [list report_clock_latency -clock $clock -digits $digits]]
  set setup [captured [list report_clock_skew -setup -clock $clock -digits $digits]]
  set hold [captured [list report_clock_skew -hold -clock $clock -digits $digits]]
  if {![string match "*rise -> rise*" $latency]} {
    puts $stream [format "%-11s  reaches no register clock pin in %s" $name $mode]
    continue
  }
  if {![regexp {rise -> rise.*?\n\s*(-?[\d.]+)\s+(-?[\d.]+) latency\n\s*(-?[\d.]+) skew} $latency -> low high spread]} {
    error "no rising latency of $name in: $latency"
  }
  set setup_skew -
  set hold_skew -
  regexp {(-?[\d.]+) setup skew} $setup -> setup_skew
  regexp {(-?[\d.]+) hold skew} $hold -> hold_skew
  puts $stream [format "%-11s %9d %11s %11s %9s %10s %10s" $name $registers $low $high $spread $setup_skew $hold_skew]
  if {[get_property $clock is_generated]} {
    set origin [lmap source [get_property $clock sources] {get_full_name $source}]
    lappend clock_text "$name is generated at $origin, and its latency includes the way there."
  }
  lappend clock_text $latency $setup $hold
}
puts $stream ""
puts $stream [join $clock_text \n]

# LOCKUP LATCHES
# A latch that opens before its data arrives lends the difference to the
# path into it, out of the time of the path that leaves it.
section $stream "Latch time borrowing"
set async_pins [lmap pin [all_registers -level_sensitive -async_pins] {get_full_name $pin}]
set latch_pins {}
foreach pin [all_registers -level_sensitive -data_pins] {
  if {[get_full_name $pin] ni $async_pins} {
    lappend latch_pins $pin
  }
}
if {![llength $latch_pins]} {
  puts $stream "$design has no latches"
} else {
  puts $stream [format "%-36s %10s %10s %10s  %s" latch borrow_ns limit_ns onward_ns "onward endpoint"]
  set worst_borrow ""
  set ordered [lsort -dictionary -index 0 [lmap pin $latch_pins {list [get_full_name $pin] $pin}]]
  foreach entry $ordered {
    set pin [lindex $entry 1]
    set latch [get_cells -of_objects $pin]
    set text [captured [list report_checks -path_delay max -to $pin -format full -digits $digits]]
    set borrow 0.000
    set limit -
    regexp {actual time borrow\s+(-?[\d.]+)} $text -> borrow
    regexp {max time borrow\s+(-?[\d.]+)} $text -> limit
    set onward [find_timing_paths -path_delay max -from $latch]
    set onward_slack -
    set onward_end -
    if {[llength $onward]} {
      set onward_slack [format %.3f [get_property [lindex $onward 0] slack]]
      set onward_end [get_full_name [get_property [lindex $onward 0] endpoint]]
    }
    puts $stream [format "%-36s %10s %10s %10s  %s" [get_full_name $latch] $borrow $limit $onward_slack $onward_end]
    if {$worst_borrow eq "" || $borrow > [lindex $worst_borrow 0]} {
      set worst_borrow [list $borrow $pin $latch]
    }
  }
  lassign $worst_borrow borrow pin latch
  puts $stream ""
  puts $stream "Paths into and out of [get_full_name $latch], which borrows the most:"
  puts $stream [captured [list report_checks -path_delay max -to $pin -format full_clock_expanded -digits $digits]]
  puts $stream [captured [list report_checks -path_delay max -from $latch -format full_clock_expanded -digits $digits]]
}
close $stream
