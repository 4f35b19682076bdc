# The chains are stitched by location once the first global placement has
# placed the flops: scan_in[k] through the flops of chain k to scan_out[k],
# whose tie from the RTL is taken off. SCAN_CHAIN_PORTS gives the bit k of
# each chain. Where SCAN_GROUP_CLOCKS names the clock source of each chain
# (a port or a cell's output pin), a chain holds the flops behind its own
# source. Otherwise all flops form one group, cut into chains from west to
# east.
set block [ord::get_db_block]
set ports $::env(SCAN_CHAIN_PORTS)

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

# SHIFT RUNS
# A flop whose output feeds the data input of one other flop and nothing
# else is followed by that flop, whose scan input then joins the same net.
# So the first stage of a synchronizer feeds its second stage alone, and
# no chain ends on it.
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
      && [string match sg13g2_sdf* [[$next getMaster] getName]]} {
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
if {[info exists ::env(SCAN_GROUP_CLOCKS)] && $::env(SCAN_GROUP_CLOCKS) ne ""} {
  set sources $::env(SCAN_GROUP_CLOCKS)
  if {[llength $sources] != [llength $ports]} {
    error "SCAN_GROUP_CLOCKS names [llength $sources] sources for [llength $ports] chains"
  }
  set groups [dict create]
  foreach unit $units {
    dict lappend groups [clock_source [lindex $unit 0] $sources] $unit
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
# The scan outputs are timed on clk, so each chain ends on a flop that runs
# on clk in functional use as well (not on the ring's clock). The last such
# unit moves to the end of its chain.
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
