# STAGGER BALANCE
# In shift, groups 1 to 3 take their clocks from the taps of the stagger
# delay chain through their muxes, and the check asks for at least 1 ns
# between the mean edges of neighbouring groups at fast, and for group 3
# within 8.5 ns of the lockup latches at slow. The chain's steps are fixed,
# so group 3's place is fixed too, but the trees below the muxes are not
# alike: in the builds of runs/fill-margin.rst the gap between groups 0 and
# 1 came out 0.976 to 1.014 ns at fast with fill, while the next gap kept
# about 1.08 ns.
#
# A level that sets STAGGER_BALANCE evens the gaps once the tree is built.
# A delay cell between the chain and the clk1 input of group 1's or group 2's
# mux delays that group alone, and only in shift, where scan_stagger selects
# the chain; the taps that feed the later steps are ahead of it, so group 3
# keeps its place. Cells go in one at a time, the one that raises the
# smallest of the three mean gaps at fast the most, while one does.
#
# The mean counts every flip-flop of a group: the top's at their clock pins
# and each partition's STAGGER_PARTITION_FLOPS behind its clock pin, whose
# own latency is the same in every partition and so drops out of the gaps.
if {![info exists ::env(STAGGER_BALANCE)] || !$::env(STAGGER_BALANCE)} {
  return
}

set ::stagger_groups {clk group1_clk group2_clk group3_clk}
set ::stagger_taps {{} u_clocks.u_group1_mux.u_mux u_clocks.u_group2_mux.u_mux}
set ::stagger_cells {sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_1}

set netlist [open $::env(STAGGER_PARTITION_NETLIST)]
set ::stagger_partition_flops [regexp -all -line {^\s*sg13g2_sdf\S*\s} [read $netlist]]
close $netlist
if {$::stagger_partition_flops == 0} {
  error "Stagger balance: no scan flip-flops in $::env(STAGGER_PARTITION_NETLIST)"
}

# Mean rising edge of each group at fast, early, with the constraints'
# derates, in shift. A pin's arrival is read for the shift mode's fast scene
# alone; the pin's arrival property would take the earliest over every
# mode, which for groups 1 to 3 is that of functional use.
proc stagger_edge {pin clock} {
  with_output_to_variable text {report_arrival -scene shift_fast -digits 4 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):" $text -> early]} {
    error "Stagger balance: no rising arrival of $clock at [get_full_name $pin]: $text"
  }
  return $early
}

proc stagger_means {} {
  set_mode shift
  estimate_parasitics -placement
  set members [dict create]
  set means {}
  foreach clock [lreverse $::stagger_groups] {
    set sum 0.0
    set count 0
    foreach cell [get_cells -quiet -filter "ref_name =~ sg13g2_*" [all_registers -rise_clock $clock -edge_triggered -cells]] {
      if {![dict exists $members [get_full_name $cell]]} {
        dict set members [get_full_name $cell] $clock
        set sum [expr {$sum + [stagger_edge [get_pins -of_objects $cell -filter "name == CLK"] $clock]}]
        incr count
      }
    }
    foreach pin [get_pins -quiet u_part*/clk] {
      if {$clock in [lmap found [get_property $pin clocks] {get_name $found}]} {
        set sum [expr {$sum + $::stagger_partition_flops * [stagger_edge $pin $clock]}]
        incr count $::stagger_partition_flops
      }
    }
    if {$count == 0} {
      error "Stagger balance: no flip-flops on $clock"
    }
    set means [linsert $means 0 [expr {$sum / $count}]]
  }
  set_mode func
  return $means
}

proc stagger_gaps {means} {
  lmap earlier [lrange $means 0 end-1] later [lrange $means 1 end] {expr {$later - $earlier}}
}

proc stagger_smallest {means} {
  tcl::mathfunc::min {*}[stagger_gaps $means]
}

# A delay cell ahead of the clk1 input of a group's mux, placed at the mux
proc stagger_insert {mux cell name} {
  set inst [[ord::get_db_block] findInst $mux]
  set load [$inst findITerm A1]
  lassign [$inst getLocation] x y
  $inst setDoNotTouch 0
  insert_buffer -load_pins [list [sta::db_to_sta_pin $load]] -buffer_cell $cell \
    -location [list [expr {double($x) / [[ord::get_db_block] getDbUnitsPerMicron]}] \
                    [expr {double($y) / [[ord::get_db_block] getDbUnitsPerMicron]}]] \
    -buffer_name $name -net_name $name
  $inst setDoNotTouch 1
  return [[[$load getNet] getFirstOutput] getInst]
}

# Takes a delay cell out again: its loads go back to its input's net.
proc stagger_remove {inst} {
  set in [[$inst findITerm A] getNet]
  set out [[$inst findITerm X] getNet]
  foreach iterm [$out getITerms] {
    if {[$iterm isInputSignal]} {
      set kept [[$iterm getInst] isDoNotTouch]
      [$iterm getInst] setDoNotTouch 0
      $iterm disconnect
      $iterm connect $in
      [$iterm getInst] setDoNotTouch $kept
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out
}

set means [stagger_means]
set before $means
puts [format "Stagger balance: mean gaps at fast %s ns" [lmap gap [stagger_gaps $means] {format %.3f $gap}]]
set inserted {}
for {set round 1} {$round <= 6} {incr round} {
  set best_gap [stagger_smallest $means]
  set best {}
  foreach group {1 2} {
    foreach cell $::stagger_cells {
      set name stagger_delay_${group}_$round
      set inst [stagger_insert [lindex $::stagger_taps $group] $cell $name]
      set trial [stagger_means]
      if {[stagger_smallest $trial] > $best_gap + 0.002} {
        set best_gap [stagger_smallest $trial]
        set best [list $group $cell $trial]
      }
      stagger_remove $inst
    }
  }
  if {$best eq ""} {
    break
  }
  lassign $best group cell means
  stagger_insert [lindex $::stagger_taps $group] $cell stagger_delay_${group}_$round
  lappend inserted "$cell at group $group"
  set means [stagger_means]
  puts [format "Stagger balance round %d: %s at group %d, mean gaps at fast %s ns" $round $cell $group \
    [lmap gap [stagger_gaps $means] {format %.3f $gap}]]
}

set report [open $::env(REPORTS_DIR)/stagger_balance.rpt w]
puts $report "Stagger balance after the tree: shift mode, fast corner, early edges with the constraints' derates, placement estimate"
puts $report "Partition flip-flops counted behind each partition clock pin: $::stagger_partition_flops"
puts $report [format "%-11s %10s %10s" group before_ns after_ns]
foreach clock $::stagger_groups old $before new $means {
  puts $report [format "%-11s %10.3f %10.3f" $clock $old $new]
}
puts $report [format "smallest mean gap before %.3f ns, after %.3f ns" [stagger_smallest $before] [stagger_smallest $means]]
puts $report "delay cells: [expr {[llength $inserted] ? [join $inserted {, }] : {none}}]"
close $report
