# The chains are stitched by location once the first global placement has
# placed the flops: scan_in[k] through the flops of chain k to scan_out[k],
# whose tie from the RTL is taken off. SCAN_CHAIN_PORTS gives the bit k of
# each chain. Where SCAN_GROUP_CLOCKS names the clock source of each chain
# (a port or a cell's output pin), a chain holds the flops behind its own
# source. Otherwise all flops form one group, cut into chains from west to
# east. The chains that SCAN_LOCKUP_PORTS names, stitched here or inside a
# partition, then start at a lockup latch and end at a retiming flop on
# SCAN_LOCKUP_CLOCK.
set block [ord::get_db_block]
set ports $::env(SCAN_CHAIN_PORTS)
set lockup_ports {}
if {[info exists ::env(SCAN_LOCKUP_PORTS)]} {
  set lockup_ports $::env(SCAN_LOCKUP_PORTS)
}

proc flop_center {flop} {
  set box [$flop getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A unit is a run of flops that stays whole in a chain, placed at its mean.
proc unit_center {unit} {
  set x 0.0
  set y 0.0
  foreach flop $unit {
    lassign [flop_center $flop] flop_x flop_y
    set x [expr {$x + $flop_x}]
    set y [expr {$y + $flop_y}]
  }
  list [expr {$x / [llength $unit]}] [expr {$y / [llength $unit]}]
}

proc flop_count {units} {
  set count 0
  foreach unit $units {
    incr count [llength $unit]
  }
  return $count
}

# Units in bands of the given height, taken from north to south (or from
# south to north), each band in the other direction from the last.
proc serpentine {units band north_first} {
  set keyed {}
  foreach unit $units {
    lassign [unit_center $unit] x y
    set row [expr {int(floor(($north_first ? -$y : $y) / $band))}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $unit]
  }
  lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}
}

# A chain runs south through the west half of its units and back north
# through the east half, so that both ends lie at the north edge with the
# scan pins. The bands are about two flop pitches high.
proc chain_order {units} {
  set keyed [lmap unit $units {list [lindex [unit_center $unit] 0] $unit}]
  set half [expr {[flop_count $units] / 2}]
  set west {}
  set east {}
  set count 0
  foreach item [lsort -real -index 0 $keyed] {
    set unit [lindex $item 1]
    if {$count < $half} {
      lappend west $unit
    } else {
      lappend east $unit
    }
    incr count [llength $unit]
  }
  set xs {}
  set ys {}
  foreach unit $units {
    lassign [unit_center $unit] x y
    lappend xs $x
    lappend ys $y
  }
  set area [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1)
                  * ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1)}]
  set band [expr {max(1.0, 2.0 * sqrt($area / [llength $units]))}]
  concat [serpentine $west $band 1] [serpentine $east $band 0]
}

# Clock source of a flop: back from its clock pin through buffers, delay
# cells and clock gates, and through the given input of clock muxes (A1 in
# test mode, A0 in functional use).
proc clock_source {flop sources {mux_input A1}} {
  set iterm [$flop findITerm CLK]
  while {[set net [$iterm getNet]] ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $sources} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set pin "[$cell getName]/[[$driver getMTerm] getName]"
    if {$pin in $sources} {
      return $pin
    }
    switch -glob [[$cell getMaster] getName] {
      sg13g2_*lgcp* { set iterm [$cell findITerm CLK] }
      sg13g2_mux2* { set iterm [$cell findITerm $mux_input] }
      default { set iterm [$cell findITerm A] }
    }
    if {$iterm eq "NULL"} {
      break
    }
  }
  error "no clock source of [$flop getName] among $sources"
}

# FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# GROUP OF EACH FLOP
# With SCAN_GROUP_CLOCKS, each flop belongs to the group of its clock source.
set grouped [expr {[info exists ::env(SCAN_GROUP_CLOCKS)] && $::env(SCAN_GROUP_CLOCKS) ne ""}]
set group_of [dict create]
if {$grouped} {
  set sources $::env(SCAN_GROUP_CLOCKS)
  if {[llength $sources] != [llength $ports]} {
    error "SCAN_GROUP_CLOCKS names [llength $sources] sources for [llength $ports] chains"
  }
  foreach flop $flops {
    dict set group_of $flop [clock_source $flop $sources]
  }
}

# SHIFT RUNS
# A flop whose output feeds the data input of one other flop and nothing
# else is followed by that flop, whose scan input then joins the same net.
# So the first stage of a synchronizer feeds its second stage alone, and
# no chain ends on it. A run never passes from one stagger group to
# another, since only a lockup latch may join two groups, and the hold
# between groups is not checked in shift.
set follower [dict create]
set led [dict create]
foreach flop $flops {
  set net [[$flop findITerm Q] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    continue
  }
  set load [lindex $loads 0]
  set next [$load getInst]
  if {[[$load getMTerm] getName] eq "D" && $next ne $flop
      && [string match sg13g2_sdf* [[$next getMaster] getName]]
      && (!$grouped || [dict get $group_of $flop] eq [dict get $group_of $next])} {
    dict set follower $flop $next
    dict set led $next 1
  }
}

set units {}
set taken [dict create]
# Heads first, then whatever closed loops are left.
foreach pass {heads loops} {
  foreach flop $flops {
    if {[dict exists $taken $flop] || ($pass eq "heads" && [dict exists $led $flop])} {
      continue
    }
    set unit {}
    while {![dict exists $taken $flop]} {
      dict set taken $flop 1
      lappend unit $flop
      if {![dict exists $follower $flop]} {
        break
      }
      set flop [dict get $follower $flop]
    }
    lappend units $unit
  }
}

# GROUPS
set chains {}
if {$grouped} {
  set groups [dict create]
  foreach unit $units {
    dict lappend groups [dict get $group_of [lindex $unit 0]] $unit
  }
  foreach source $sources {
    if {![dict exists $groups $source]} {
      error "no flop is clocked from $source"
    }
    lappend chains [chain_order [dict get $groups $source]]
  }
} else {
  set keyed [lmap unit $units {list [lindex [unit_center $unit] 0] $unit}]
  set total [flop_count $units]
  set chain {}
  set count 0
  foreach item [lsort -real -index 0 $keyed] {
    lappend chain [lindex $item 1]
    incr count [llength [lindex $item 1]]
    if {$count >= $total * ([llength $chains] + 1) / [llength $ports]} {
      lappend chains [chain_order $chain]
      set chain {}
    }
  }
  if {[llength $chains] != [llength $ports]} {
    error "[llength $chains] chains cut for [llength $ports] ports"
  }
}

# CHAIN ENDS
# The scan outputs and the retiming flops are timed on clk, so each chain
# ends on a flop that runs on clk in functional use as well (not on the
# ring's clock), and no crossing joins them. The last such unit moves to
# the end of its chain.
set inputs {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT"} {
    lappend inputs [$bterm getName]
  }
}
set ended {}
foreach chain $chains {
  set last [expr {[llength $chain] - 1}]
  while {$last >= 0 && [clock_source [lindex $chain $last end] $inputs A0] ne "clk"} {
    incr last -1
  }
  if {$last < 0} {
    error "no flop of a chain runs on clk"
  }
  lappend ended [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
}
set chains $ended

# STITCHING
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
foreach chain $chains port $ports {
  set previous [[$block findBTerm "scan_in\[$port\]"] getNet]
  set length 0
  set last_center {}
  set order {}
  foreach flop [concat {*}$chain] {
    [$flop findITerm SCD] connect $previous
    set output [$flop findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$flop getName]_scan"]
    }
    set previous [$output getNet]
    set center [flop_center $flop]
    if {$last_center ne ""} {
      incr length [expr {abs([lindex $center 0] - [lindex $last_center 0]) + abs([lindex $center 1] - [lindex $last_center 1])}]
    }
    set last_center $center
    lappend order [$flop getName]
  }

  # The port leaves its tie cell for the output of the last flop.
  set bterm [$block findBTerm "scan_out\[$port\]"]
  set tie_net [$bterm getNet]
  $bterm disconnect
  $bterm connect $previous
  set terms [$tie_net getITerms]
  if {[llength $terms] == 1 && [string match sg13g2_tie* [[[[lindex $terms 0] getInst] getMaster] getName]]} {
    odb::dbInst_destroy [[lindex $terms 0] getInst]
  }
  if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbNet_destroy $tie_net
  }

  set summary [format "chain %d: scan_in\[%d\] to scan_out\[%d\], %d flops, %.0f um between flops" \
    [lsearch $ports $port] $port $port [llength $order] [ord::dbu_to_microns $length]]
  puts $summary
  puts $report $summary
  puts $report "  [join $order "\n  "]"
}
close $report
puts "Scan flops stitched: [llength $flops] in [llength $chains] chains, [dict size $follower] along shift paths"

# LOCKUP LATCHES AND RETIMING FLOPS
# The latch (open while the clock is low) takes over the loads of the scan
# input, and the retiming flop drives the scan output from the old chain
# end. Both run on the undelayed clock and hold their reset off through a
# tie cell of their own. Their nets are named apart from the cells, since
# a Verilog netlist cannot give a net and a cell one name. They stand on
# their first load and on the chain's end until the placement fixes them
# beside the scan pins.
proc place_on {inst iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    lassign [list [$box xMin] [$box yMin]] x y
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc tie_high {inst pin name} {
  set block [ord::get_db_block]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] $name]
  set net [odb::dbNet_create $block ${name}_high]
  [$tie findITerm L_HI] connect $net
  [$inst findITerm $pin] connect $net
  set box [$inst getBBox]
  $tie setLocation [$box xMax] [$box yMin]
  $tie setPlacementStatus PLACED
}

if {[llength $lockup_ports]} {
  set db [ord::get_db]
  set clock_net [[$block findBTerm $::env(SCAN_LOCKUP_CLOCK)] getNet]
  foreach port $lockup_ports {
    set input_net [[$block findBTerm "scan_in\[$port\]"] getNet]
    set loads {}
    foreach iterm [$input_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] scan_lockup_$port]
    set latched [odb::dbNet_create $block scan_lockup_${port}_out]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $latched
    }
    [$latch findITerm GATE_N] connect $clock_net
    place_on $latch [lindex $loads 0]
    tie_high $latch RESET_B scan_tie_lockup_$port

    # The latch stands beside its scan pin and its chain may start in a
    # partition a millimetre away. Driving that wire itself (0.15 pF), the
    # latch's output slewed 0.96 ns, and the half cycle from the latch's
    # opening to the partition's first flip-flop in func mode failed by
    # 0.27 ns with fill. A buffer beside the latch drives the wire instead.
    set latch_out [odb::dbNet_create $block scan_lockup_${port}_q]
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] scan_lockup_buf_$port]
    [$latch findITerm Q] connect $latch_out
    [$buffer findITerm A] connect $latch_out
    [$buffer findITerm X] connect $latched
    place_on $buffer [lindex $loads 0]
    $buffer setDoNotTouch 1

    # The scan input reaches the latch through a delay cell. The port counts
    # from the mean clock arrival, which in a flat analysis takes in the
    # partitions' flip-flops, about 0.3 ns before these latches clock, and
    # the level's own repair cannot see that. The fill slows the top's tree
    # more than the partitions': with a sg13g2_dlygate4sd2_1 here, hold on
    # the fill bound came to +0.0014 ns at fast.
    set delayed [odb::dbNet_create $block scan_lockup_${port}_in]
    set delay [odb::dbInst_create $block [$db findMaster sg13g2_dlygate4sd3_1] scan_delay_$port]
    [$delay findITerm A] connect $input_net
    [$delay findITerm X] connect $delayed
    [$latch findITerm D] connect $delayed
    place_on $delay [lindex $loads 0]
    $delay setDoNotTouch 1

    # The port's own net from the RTL is renamed, or the netlist would drive
    # the port from both ends of the flop.
    set bterm [$block findBTerm "scan_out\[$port\]"]
    set chain_end [$bterm getNet]
    $bterm disconnect
    if {[$chain_end getName] eq [$bterm getName]} {
      $chain_end rename scan_retime_${port}_in
    }
    set flop [odb::dbInst_create $block [$db findMaster sg13g2_dfrbpq_1] scan_retime_$port]
    set name [$bterm getName]
    if {[$block findNet $name] ne "NULL"} {
      set name scan_retime_${port}_out
    }
    set retimed [odb::dbNet_create $block $name]
    $bterm connect $retimed
    [$flop findITerm D] connect $chain_end
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm Q] connect $retimed
    place_on $flop [$chain_end getFirstOutput]
    tie_high $flop RESET_B scan_tie_retime_$port
  }
  puts "Lockup latches, their delay cells, output buffers and retiming flops: [llength $lockup_ports] each, on $::env(SCAN_LOCKUP_CLOCK)"
}
