set session_start [clock milliseconds]
source scripts/flat_design.tcl

# HOLD CELLS
# The list comes from the level's layout tables, by the rule of the
# hold-area check. Every cell named hold<N> in the netlist must be on it.
set listed {}
set stream [open $::env(HOLD_CELLS)]
foreach line [split [read $stream] \n] {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "cell"} {
    lappend listed [lindex $fields 1]
  }
}
close $stream

proc pattern {name} {
  string map {[ \\[ ] \\] * \\* ? \\?} $name
}

set hold_cells [dict create]
foreach name $listed {
  set cell [get_cells -quiet [pattern $name]]
  if {[llength $cell] != 1} {
    error "hold cell $name is not in the netlist of $::env(DESIGN)"
  }
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  if {[llength $inputs] != 1 || [llength $outputs] != 1} {
    error "hold cell $name ([get_property $cell ref_name]) is not a one-input, one-output cell"
  }
  dict set hold_cells $name [list [get_full_name $inputs] [get_full_name $outputs]]
}
foreach cell [get_cells -quiet hold*] {
  set name [get_full_name $cell]
  if {[regexp {^hold[0-9]+$} $name] && ![dict exists $hold_cells $name]} {
    error "hold cell $name of the netlist is not in $::env(HOLD_CELLS)"
  }
}

# CHAINS
# A hold cell driven by another belongs to that one's chain. A chain is
# named by the net that its first cells are inserted on.
set output_cell [dict create]
dict for {name pins} $hold_cells {
  dict set output_cell [lindex $pins 1] $name
}

proc input_net {name} {
  get_nets -of_objects [get_pins [pattern [lindex [dict get $::hold_cells $name] 0]]]
}

proc feeding_cell {name} {
  foreach pin [get_pins -quiet -of_objects [input_net $name]] {
    set full [get_full_name $pin]
    if {[dict exists $::output_cell $full]} {
      return [dict get $::output_cell $full]
    }
  }
  return ""
}

set chains [dict create]
dict for {name pins} $hold_cells {
  set root $name
  set seen [list $name]
  while {[set parent [feeding_cell $root]] ne ""} {
    if {$parent in $seen} {
      error "hold cells [join $seen ,] form a loop"
    }
    lappend seen $parent
    set root $parent
  }
  dict lappend chains [get_full_name [input_net $root]] $name
}

# The net's driver, for the record: a cell output, a block pin or a port
proc net_driver {net_name} {
  set net [get_nets [pattern $net_name]]
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "output" && ![dict exists $::output_cell [get_full_name $pin]]} {
      return [get_full_name $pin]
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "input"} {
      return [get_full_name $port]
    }
  }
  return -
}

# REPORT OF A PATH
# One report_checks sets the format, which report_path_end then keeps. The
# report is read for the clock paths alone; its slack, capture arrival and
# CRPR must agree with the path end's own, so that a line read wrongly stops
# the session.
with_output_to_variable unused {report_checks -path_delay min -format full_clock_expanded -digits 4 -group_path_count 1}

set row_pattern {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+([\^v])\s+(\S+)\s+\(([^)]*)\)\s*$}
set step_pattern {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:[\^v]\s+)?(.*\S)\s*$}
set total_pattern {^\s*(-?[0-9.]+)\s+(data arrival time|data required time|slack \(MET\)|slack \(VIOLATED\))\s*$}
set known_steps {
  {^clock \S+ \((rise|fall) edge\)$}
  {^clock source latency$}
  {^clock network delay \((propagated|ideal)\)$}
  {^input external delay$}
  {^output external delay$}
  {^clock uncertainty$}
  {^clock reconvergence pessimism$}
  {^library (hold|removal) time$}
  {^clock gating hold time$}
}

proc read_report {text first_pin} {
  set section header
  set launch {}
  set capture {}
  set crpr 0.0
  set slack ""
  foreach line [split $text \n] {
    if {$section eq "header"} {
      if {[regexp {^\s*Delay\s+Time\s+Description\s*$} $line]} {
        set section launch
      }
      continue
    }
    if {[string trim $line] eq "" || [regexp {^-+$} [string trim $line]]} continue
    if {[regexp $::row_pattern $line -> delay time edge pin cell]} {
      if {$section eq "launch"} {
        lappend launch [list $pin $time]
      } elseif {$section eq "capture"} {
        lappend capture [list $pin $time]
      } else {
        error "unparsed report line after the required time: $line"
      }
    } elseif {[regexp $::total_pattern $line -> time what]} {
      switch -glob -- $what {
        "data arrival time" {
          if {$section eq "launch"} {
            set section capture
          }
        }
        "data required time" {
          if {$section eq "capture"} {
            set section summary
          }
        }
        slack* {
          set slack $time
        }
      }
    } elseif {[regexp $::step_pattern $line -> delay time what]} {
      set known 0
      foreach step $::known_steps {
        if {[regexp $step $what]} {
          set known 1
        }
      }
      if {!$known} {
        error "unparsed report line: $line"
      }
      if {$what eq "clock reconvergence pessimism"} {
        set crpr [expr {abs($delay)}]
      }
    } else {
      error "unparsed report line: $line"
    }
  }
  if {$slack eq "" || $section ne "summary"} {
    error "report without arrival, required time or slack:\n$text"
  }

  # The launch clock path ends before the first point of the data path.
  set clock_rows {}
  set found 0
  foreach row $launch {
    if {[lindex $row 0] eq $first_pin} {
      set found 1
      break
    }
    lappend clock_rows $row
  }
  if {!$found} {
    error "first data pin $first_pin not in the report:\n$text"
  }
  list $clock_rows $capture $crpr $slack
}

proc group_of {rows} {
  set group -
  if {[llength $rows]} {
    switch -- [lindex $rows 0 0] {
      clk {set group 0}
      ring_clk {set group R}
    }
  }
  set ring ""
  foreach row $rows {
    if {[regexp {^u_clocks\.u_group([0-9]+)_mux\.u_mux/X$} [lindex $row 0] -> number]} {
      set group $number
    }
    if {[regexp {^u_clocks\.u_ring\w*_mux\.} [lindex $row 0]]} {
      set ring r
    }
  }
  return $group$ring
}

proc ns {seconds} {
  format %.4f [expr {$seconds * 1e9}]
}

proc close_to {a b} {
  expr {abs($a - $b) <= 0.0002}
}

proc cell_of {pin} {
  if {[llength [get_ports -quiet [pattern $pin]]]} {
    return port
  }
  get_property [get_cells -of_objects [get_pins [pattern $pin]]] ref_name
}

# PATHS THROUGH EACH CHAIN
# The worst hold path to each endpoint that the chain reaches, with up to
# three more startpoints of that endpoint for the record.
set table_file [file join $::env(REPORT_DIR) ${mode}_$corner.paths]
set table [open $table_file.part w]
puts $table [join [list session $::env(DESIGN) $mode $corner] \t]
puts $table "# path chain endpoint endpoint_cell role startpoint startpoint_cell launch_clock capture_clock\
  slack_ns chain_delay_ns launch_ns capture_ns crpr_ns common_pin launch_noncommon_ns capture_noncommon_ns\
  launch_path_group capture_path_group other_startpoints"

set path_count 0
dict for {chain members} $chains {
  set inputs {}
  set outputs {}
  foreach name $members {
    lassign [dict get $hold_cells $name] in out
    lappend inputs $in
    lappend outputs $out
  }
  puts $table [join [list chain $chain [net_driver $chain] [join [lsort $members] ,]] \t]

  set taps [get_pins [lmap pin $outputs {pattern $pin}]]
  set ends [find_timing_paths -path_delay min -through $taps -group_path_count 1000000 \
    -endpoint_path_count 4 -unique_paths_to_endpoint]
  if {![llength $ends]} {
    puts $table [join [list open $chain] \t]
    continue
  }

  set by_endpoint [dict create]
  foreach path_end $ends {
    dict lappend by_endpoint [get_full_name [$path_end endpoint]] [list [$path_end slack] $path_end]
  }
  dict for {endpoint entries} $by_endpoint {
    set entries [lsort -real -index 0 $entries]
    set path_end [lindex $entries 0 1]
    set startpoint [get_full_name [$path_end startpoint]]
    set others {}
    foreach entry [lrange $entries 1 end] {
      set other [get_full_name [[lindex $entry 1] startpoint]]
      if {$other ne $startpoint && $other ni $others} {
        lappend others $other
      }
    }

    # Chain delay: from the input of the first chain cell on the path to
    # the output of the last
    set points [$path_end points]
    set first_pin [get_full_name [[lindex $points 0] pin]]
    set enter ""
    set leave ""
    foreach point $points {
      set pin [get_full_name [$point pin]]
      if {$enter eq "" && $pin in $inputs} {
        set enter [$point arrival]
      }
      if {$pin in $outputs} {
        set leave [$point arrival]
      }
    }
    if {$enter eq "" || $leave eq ""} {
      error "path to $endpoint found through chain $chain does not pass it"
    }

    with_output_to_variable text {::sta::report_path_end $path_end}
    lassign [read_report $text $first_pin] launch_rows capture_rows crpr report_slack
    set slack [ns [$path_end slack]]
    set capture_clock [$path_end target_clk]
    set capture_arrival [expr {[llength $capture_rows] ? [lindex $capture_rows end 1] : 0.0}]
    if {![close_to $report_slack $slack] || ![close_to $crpr [expr {abs([ns [$path_end check_crpr]])}]]
        || ![close_to $capture_arrival [ns [$path_end target_clk_arrival]]]} {
      error "report of the path to $endpoint disagrees with its path end\
        (slack $report_slack against $slack, CRPR $crpr, capture $capture_arrival):\n$text"
    }
    set launch_arrival [expr {[llength $launch_rows] ? [lindex $launch_rows end 1] : 0.0}]

    # The clock paths are common up to the last pin that both pass, in order
    # from the clock source. A port's launch from its reference pin gets no
    # CRPR, so its whole clock path counts as non-common then.
    set common 0
    while {$crpr > 0.0 && $common < [llength $launch_rows] && $common < [llength $capture_rows]
           && [lindex $launch_rows $common 0] eq [lindex $capture_rows $common 0]} {
      incr common
    }
    if {$common} {
      set common_pin [lindex $launch_rows [expr {$common - 1}] 0]
      set launch_noncommon [expr {$launch_arrival - [lindex $launch_rows [expr {$common - 1}] 1]}]
      set capture_noncommon [expr {$capture_arrival - [lindex $capture_rows [expr {$common - 1}] 1]}]
    } else {
      set common_pin -
      set launch_noncommon $launch_arrival
      set capture_noncommon $capture_arrival
    }

    set launch_clock [$path_end startpoint_clock]
    puts $table [join [list path $chain $endpoint [cell_of $endpoint] [$path_end check_role] \
      $startpoint [cell_of $startpoint] \
      [expr {$launch_clock eq "NULL" ? "-" : [get_name $launch_clock]}] \
      [expr {$capture_clock eq "NULL" ? "-" : [get_name $capture_clock]}] \
      $slack [ns [expr {$leave - $enter}]] [format %.4f $launch_arrival] [format %.4f $capture_arrival] \
      [format %.4f $crpr] $common_pin [format %.4f $launch_noncommon] [format %.4f $capture_noncommon] \
      [group_of $launch_rows] [group_of $capture_rows] [expr {[llength $others] ? [join $others ,] : "-"}]] \t]
    incr path_count
  }
}

# STAGGER GROUPS
# In shift each group has its own clock at its mux, so the clocks at a
# register's clock pin give its group: the highest group clock among them,
# or group 0 on clk alone.
set group_clocks [lsort [lmap clock [get_clocks -quiet group*_clk] {get_name $clock}]]
if {[llength $group_clocks]} {
  # Clock gates also check their enable against the clock.
  set clock_pins [all_registers -clock_pins]
  foreach cell [get_cells -hierarchical -quiet -filter "is_clock_gate == 1"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[llength [get_property $pin clocks]]} {
        lappend clock_pins $pin
      }
    }
  }
  foreach pin $clock_pins {
    set names [lmap clock [get_property $pin clocks] {get_name $clock}]
    set group -
    if {"clk" in $names} {
      set group 0
    }
    foreach clock $group_clocks {
      if {$clock in $names} {
        regexp {^group([0-9]+)_clk$} $clock -> group
      }
    }
    puts $table [join [list group [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin] $group] \t]
  }
}

# EVERY HOLD CELL AT ZERO DELAY
# A check of the estimate above: the endpoints that fail hold once no hold
# cell has a delay of its own, wires kept.
dict for {name pins} $hold_cells {
  lassign $pins in out
  set_assigned_delay -cell -from [get_pins [pattern $in]] -to [get_pins [pattern $out]] 0.0
}
set failing [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0]
set worst -
foreach path_end $failing {
  set slack [ns [$path_end slack]]
  if {$worst eq "-" || $slack < $worst} {
    set worst $slack
  }
}
puts $table [join [list zeroed [llength $failing] $worst] \t]

# SESSION
set peak_mb -
if {![catch {open /proc/self/status} status]} {
  foreach line [split [read $status] \n] {
    if {[regexp {^VmHWM:\s+([0-9]+) kB} $line -> kilobytes]} {
      set peak_mb [expr {$kilobytes / 1024}]
    }
  }
  close $status
}
puts $table [join [list chains [dict size $chains] [dict size $hold_cells] $path_count] \t]
puts $table [join [list seconds [format %.1f [expr {([clock milliseconds] - $session_start) / 1000.0}]] $peak_mb] \t]
puts $table end
close $table
file rename -force $table_file.part $table_file
puts "hold chains: [dict size $chains] of [dict size $hold_cells] cells, $path_count paths"
