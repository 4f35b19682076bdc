source flow/ddmp_top/partition_feeds.tcl

# SUPPLY EDGES
# All supply current enters at three taps a rail on each of the north and
# south edges, and spreading it along the 5 um ring lines set most of the
# top's static drop. At each edge the first TopMetal2 strap of each rail
# inward of the ring is therefore widened into the free space beside it, up
# to 29.5 um, which stays under the kit's 30 um limit for metal without
# slits, and 5 um from a line of the other rail (TM2.bR). A strap of the
# ring's inner rail merges with that ring line. TopMetal1 straps and
# partition pins that pass under a widened line get vias to it.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set line_space [ord::microns_to_dbu 5.0]
set widest [ord::microns_to_dbu 29.5]
set top_metal1_space [ord::microns_to_dbu 2.0]
set via_step [ord::microns_to_dbu 6.0]
set strap_via [crossing_via $block TopMetal1 TopMetal2 [ord::microns_to_dbu 4.0] [ord::microns_to_dbu 5.0]]
set bridge_via [crossing_via $block TopMetal1 TopMetal2 [ord::microns_to_dbu 5.0] [ord::microns_to_dbu 5.0]]
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set added_wires [dict create VDD [odb::dbSWire_create $vdd ROUTED] VSS [odb::dbSWire_create $vss ROUTED]]

# TopMetal2 lines that run across the die, as {net y1 y2 x1 x2 box}, from
# the given edge inward
proc edge_lines {block side} {
  set lines {}
  set half [expr {[[$block getDieArea] dx] / 2}]
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2" && [$box getDX] > $half} {
          lappend lines [list $net_name [$box yMin] [$box yMax] [$box xMin] [$box xMax] $box]
        }
      }
    }
  }
  set lines [lsort -integer -index 1 $lines]
  return [expr {$side eq "south" ? $lines : [lreverse $lines]}]
}

# Vias every via_step along the overlap of two boxes, kept inside both and
# clear of the net's other TopMetal2 vias
proc via_row {swire via box_x1 box_y1 box_x2 box_y2 step} {
  set half_x 0
  set half_y 0
  foreach shape [$via getBoxes] {
    set half_x [expr {max($half_x, [$shape xMax])}]
    set half_y [expr {max($half_y, [$shape yMax])}]
  }
  if {$box_x2 - $box_x1 < 2 * $half_x || $box_y2 - $box_y1 < 2 * $half_y} {
    return 0
  }
  set clearance [ord::microns_to_dbu 2.0]
  set near {}
  foreach other_swire [[$swire getNet] getSWires] {
    foreach box [$other_swire getWires] {
      if {[$box isVia] && [$box xMax] + $clearance > $box_x1 && [$box xMin] - $clearance < $box_x2
          && [$box yMax] + $clearance > $box_y1 && [$box yMin] - $clearance < $box_y2} {
        lappend near [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set count 0
  set x [expr {($box_x1 + $box_x2) / 2}]
  for {set y [expr {$box_y1 + $half_y}]} {$y <= $box_y2 - $half_y} {incr y $step} {
    set free 1
    foreach other $near {
      lassign $other ox1 oy1 ox2 oy2
      if {$ox2 + $clearance > $x - $half_x && $ox1 - $clearance < $x + $half_x
          && $oy2 + $clearance > $y - $half_y && $oy1 - $clearance < $y + $half_y} {
        set free 0
        break
      }
    }
    if {$free} {
      odb::dbSBox_create $swire $via $x $y STRIPE
      incr count
    }
  }
  return $count
}

# Vertical TopMetal1 shapes of a net: its straps and stubs, and the
# partitions' pins, as {x1 y1 x2 y2}
proc top_metal1_verticals {block net_name} {
  set shapes {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1" && [$box getDY] > [$box getDX]} {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set mterm [[$inst getMaster] findMTerm $net_name]
    if {$mterm eq "NULL"} continue
    lassign [$inst getLocation] origin_x origin_y
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "TopMetal1" && [$box getDY] > [$box getDX]} {
          lappend shapes [list [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] \
            [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}]]
        }
      }
    }
  }
  return $shapes
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

proc box_of {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Removes from a net's TopMetal1 and TopMetal2 shapes and vias what lies in
# a region, keeping the parts of a shape outside it, cut across its length
proc clear_region {block net_name layer_name region} {
  set removed 0
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      set shape [box_of $box]
      if {![overlaps $shape $region]} continue
      if {[$box isVia]} {
        set layers [lmap part [[$box getBlockVia] getBoxes] {[$part getTechLayer] getName}]
        if {$layer_name in $layers} {
          odb::dbSBox_destroy $box
          incr removed
        }
        continue
      }
      if {[[$box getTechLayer] getName] ne $layer_name} continue
      lassign $shape x1 y1 x2 y2
      lassign $region rx1 ry1 rx2 ry2
      set layer [$box getTechLayer]
      set type [$box getWireShapeType]
      odb::dbSBox_destroy $box
      incr removed
      if {$x2 - $x1 >= $y2 - $y1} {
        if {$x1 < $rx1} { odb::dbSBox_create $swire $layer $x1 $y1 $rx1 $y2 $type }
        if {$x2 > $rx2} { odb::dbSBox_create $swire $layer $rx2 $y1 $x2 $y2 $type }
      } else {
        if {$y1 < $ry1} { odb::dbSBox_create $swire $layer $x1 $y1 $x2 $ry1 $type }
        if {$y2 > $ry2} { odb::dbSBox_create $swire $layer $x1 $ry2 $x2 $y2 $type }
      }
    }
  }
  return $removed
}

# Widens a horizontal TopMetal1 box of a net over any TopMetal1 shape of the
# net that would otherwise stand closer than the spacing beyond its ends
proc reach_neighbours {block net_name box space} {
  lassign $box x1 y1 x2 y2
  set grown 1
  while {$grown} {
    set grown 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne "TopMetal1"} continue
        if {[$shape yMax] <= $y1 || [$shape yMin] >= $y2} continue
        if {[$shape xMax] < $x1 && [$shape xMax] > $x1 - $space} {
          set x1 [$shape xMin]
          set grown 1
        }
        if {[$shape xMin] > $x2 && [$shape xMin] < $x2 + $space} {
          set x2 [$shape xMax]
          set grown 1
        }
      }
    }
  }
  return [list $x1 $y1 $x2 $y2]
}

# Removes a net's vias on a layer within a region
proc clear_vias {block net_name layer_name region} {
  set removed 0
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || ![overlaps [box_of $box] $region]} continue
      set layers [lmap part [[$box getBlockVia] getBoxes] {[$part getTechLayer] getName}]
      if {$layer_name in $layers} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
  return $removed
}

set top_metal2 [$tech findLayer TopMetal2]
foreach side {south north} {
  set lines [edge_lines $block $side]
  lassign [lrange $lines 0 4] outer inner first second third
  if {[lindex $outer 0] ne "VSS" || [lindex $inner 0] ne "VDD"} {
    error "expected the VSS ring line outside the VDD one on the $side side"
  }
  set inward [expr {$side eq "south" ? 1 : -1}]

  # first strap: toward the ring
  lassign $first net y1 y2 x1 x2 box
  if {$net eq [lindex $inner 0]} {
    set near [expr {$side eq "south" ? [lindex $inner 1] : [lindex $inner 2]}]
  } else {
    set near [expr {$side eq "south" ? [lindex $inner 2] + $line_space : [lindex $inner 1] - $line_space}]
  }
  if {$side eq "south"} {
    set new_first [list $net [expr {max($near, $y2 - $widest)}] $y2 $x1 $x2]
  } else {
    set new_first [list $net $y1 [expr {min($near, $y1 + $widest)}] $x1 $x2]
  }

  # second strap: away from the ring
  lassign $second net y1 y2 x1 x2 box
  if {$side eq "south"} {
    set far [expr {min($y1 + $widest, [lindex $third 1] - $line_space)}]
    set new_second [list $net $y1 $far $x1 $x2]
  } else {
    set far [expr {max($y2 - $widest, [lindex $third 2] + $line_space)}]
    set new_second [list $net $far $y2 $x1 $x2]
  }

  foreach old [list $first $second] new [list $new_first $new_second] {
    odb::dbSBox_destroy [lindex $old 5]
    lassign $new net y1 y2 x1 x2
    set swire [dict get $added_wires $net]
    clear_vias $block $net TopMetal2 [list $x1 $y1 $x2 $y2]
    odb::dbSBox_create $swire $top_metal2 $x1 $y1 $x2 $y2 STRIPE
    set vias 0
    foreach shape [top_metal1_verticals $block $net] {
      lassign $shape sx1 sy1 sx2 sy2
      if {$sx2 - $sx1 != [ord::microns_to_dbu 4.0] || $sx1 < $x1 || $sx2 > $x2} continue
      set overlap_y1 [expr {max($sy1, $y1)}]
      set overlap_y2 [expr {min($sy2, $y2)}]
      incr vias [via_row $swire $strap_via $sx1 $overlap_y1 $sx2 $overlap_y2 $via_step]
    }
    puts [format "Supply edges: %s %s line at %.2f to %.2f um, %d vias" $side $net \
      [ord::dbu_to_microns $y1] [ord::dbu_to_microns $y2] $vias]
  }
}

# SUPPLY TAPS
# Three taps a rail on each of the north and south edges, VSS 25 um west
# and VDD 25 um east of each sixth of the width. A tap is a TopMetal2 strap
# from the die edge to the innermost line of its rail at that edge, so that
# a chip strap reaches it in a straight line. Each line of the other rail
# that it crosses is opened 5 um clear of it. Where the opening lies
# outside the core, a TopMetal1 bridge under it joins the two pieces, and
# straps of the tap's rail give way to it. Inside the core a bridge would
# cut the rows' stacked vias, so the pieces are joined only through the
# grid.
set tap_width [ord::microns_to_dbu 20.0]
set opening_space [ord::microns_to_dbu 5.0]
set bridge_overlap [ord::microns_to_dbu 10.0]
set tap_offset 25.0
set die_width [ord::dbu_to_microns [$die dx]]
set top_metal1 [$tech findLayer TopMetal1]
set core [$block getCoreArea]
set core_clearance [ord::microns_to_dbu 3.0]

set side_lines [dict create]
foreach side {south north} {
  dict set side_lines $side [lrange [edge_lines $block $side] 0 3]
}

foreach net_name {VSS VDD} column {-1 1} {
  set net [$block findNet $net_name]
  set other [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  foreach side {south north} {
    set lines [dict get $side_lines $side]
    set own [lsearch -all -inline -index 0 $lines $net_name]
    if {$side eq "south"} {
      set innermost [lindex [lsort -integer -index 2 $own] end]
    } else {
      set innermost [lindex [lsort -integer -index 1 $own] 0]
    }
    foreach share {0.1667 0.5 0.8333} {
      set x [ord::microns_to_dbu [expr {round($die_width * $share) + $column * $tap_offset}]]
      set x1 [expr {$x - $tap_width / 2}]
      set x2 [expr {$x + $tap_width / 2}]
      if {$side eq "south"} {
        set strap [list $x1 [$die yMin] $x2 [lindex $innermost 2]]
      } else {
        set strap [list $x1 [lindex $innermost 1] $x2 [$die yMax]]
      }

      # openings and bridges in the other rail's lines
      set opening_x1 [expr {$x1 - $opening_space}]
      set opening_x2 [expr {$x2 + $opening_space}]
      set crossed {}
      foreach line $lines {
        lassign $line line_net y1 y2
        if {$line_net eq $other && [overlaps [list $opening_x1 $y1 $opening_x2 $y2] $strap]} {
          lappend crossed [list $y1 $y2]
        }
      }
      set merged {}
      foreach span [lsort -integer -index 0 $crossed] {
        lassign $span y1 y2
        if {[llength $merged] && $y1 <= [lindex $merged end 1]} {
          lset merged end 1 [expr {max($y2, [lindex $merged end 1])}]
        } else {
          lappend merged $span
        }
      }
      set crossed $merged
      set cleared [clear_region $block $other TopMetal2 [list $opening_x1 [lindex $strap 1] $opening_x2 [lindex $strap 3]]]
      set bridges 0
      foreach span $crossed {
        lassign $span y1 y2
        if {$side eq "south"} {
          set y2 [expr {min($y2, [$core yMin] - $core_clearance)}]
        } else {
          set y1 [expr {max($y1, [$core yMax] + $core_clearance)}]
        }
        if {$y2 - $y1 < [ord::microns_to_dbu 5.0]} continue
        set bridge [list [expr {$opening_x1 - $bridge_overlap}] $y1 [expr {$opening_x2 + $bridge_overlap}] $y2]
        set bridge [reach_neighbours $block $other $bridge $top_metal1_space]
        clear_region $block $net_name TopMetal1 [list [expr {[lindex $bridge 0] - $top_metal1_space}] [expr {$y1 - $top_metal1_space}] \
          [expr {[lindex $bridge 2] + $top_metal1_space}] [expr {$y2 + $top_metal1_space}]]
        set swire [dict get $added_wires $other]
        odb::dbSBox_create $swire $top_metal1 {*}$bridge STRIPE
        via_row $swire $bridge_via [lindex $bridge 0] $y1 $opening_x1 $y2 $via_step
        via_row $swire $bridge_via $opening_x2 $y1 [lindex $bridge 2] $y2 $via_step
        incr bridges
      }

      odb::dbSBox_create [dict get $added_wires $net_name] $top_metal2 {*}$strap STRIPE
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $top_metal2 {*}$strap
      $pin setPlacementStatus FIRM
      puts [format "Supply taps: %s at x %.1f um on the %s edge, %d %s shapes cleared, %d bridges" $net_name \
        [ord::dbu_to_microns $x] $side $cleared $other $bridges]
    }
  }
}

source flow/after_grid.tcl
