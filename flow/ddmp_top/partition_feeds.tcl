# PARTITION FEEDS
# TopMetal2 runs east to west, and the partitions keep TopMetal1 for their own
# straps, so those straps are the top's only north-south supply path across
# them. Without a direct feed, the current of the south taps reached them
# through the channel straps alone (32 mV of static drop in shift). Each strap
# gets a TopMetal1 stub at its south end, down to its rail's ring side, and one
# at its north end, up to the first TopMetal2 strap of its rail in the top band.
# A stub ends at the partition's edge, where the strap ends too, since the
# partition's abstract obstructs TopMetal1 within it. One that would come
# closer than the TopMetal1 spacing to another shape is left out.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set top_metal1 [$tech findLayer TopMetal1]
set top_metal2 [$tech findLayer TopMetal2]
set clearance [ord::microns_to_dbu 2.0]

proc rectangles {net layer} {
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $found
}

proc crossing_via {block bottom top width height} {
  foreach via [$block getVias] {
    set sizes {}
    foreach box [$via getBoxes] {
      dict set sizes [[$box getTechLayer] getName] [list [$box getDX] [$box getDY]]
    }
    if {[dict exists $sizes $bottom] && [dict exists $sizes $top]
        && [lindex [dict get $sizes $bottom] 0] == $width && [lindex [dict get $sizes $top] 1] == $height} {
      return $via
    }
  }
  error "no $bottom to $top via of $width by $height in the grid"
}

# Every TopMetal1 shape of the design, for the spacing test
set others {}
foreach net_name {VDD VSS} {
  foreach rect [rectangles [$block findNet $net_name] $top_metal1] {
    lappend others [list $net_name {*}$rect]
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] origin_x origin_y
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $top_metal1} continue
        lappend others [list [[$iterm getNet] getName] [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] \
          [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}]]
      }
    }
  }
}

# A stub may touch only the strap that it feeds, of one or more pin shapes
proc stub_fits {stub net_name others clearance} {
  lassign $stub x1 y1 x2 y2
  foreach other $others {
    lassign $other other_net ox1 oy1 ox2 oy2
    if {$other_net eq $net_name && $ox1 == $x1 && $ox2 == $x2} continue
    set gap_x [expr {max($ox1 - $x2, $x1 - $ox2)}]
    set gap_y [expr {max($oy1 - $y2, $y1 - $oy2)}]
    if {max($gap_x, $gap_y) < $clearance} {
      return 0
    }
  }
  return 1
}

set partitions [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ddmp_part"} continue
  set inst
}]
set partition_bottom [tcl::mathfunc::min {*}[lmap inst $partitions {[$inst getBBox] yMin}]]
set partition_top [tcl::mathfunc::max {*}[lmap inst $partitions {[$inst getBBox] yMax}]]

set added {}
set skipped {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [odb::dbSWire_create $net ROUTED]

  # South target: the ring side of this rail below the partitions
  set south {}
  set north {}
  foreach rect [rectangles $net $top_metal2] {
    lassign $rect x1 y1 x2 y2
    if {$x2 - $x1 <= $y2 - $y1} continue
    if {$y2 <= $partition_bottom && ($south eq "" || $y1 < [lindex $south 1])} {
      set south $rect
    }
    if {$y1 >= $partition_top && ($north eq "" || $y1 < [lindex $north 1])} {
      set north $rect
    }
  }
  if {$south eq "" || $north eq ""} {
    error "no TopMetal2 ring side or strap of $net_name south and north of the partitions"
  }

  foreach inst $partitions {
    lassign [$inst getLocation] origin_x origin_y
    set straps {}
    foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $top_metal1} continue
        set key [list [$box xMin] [$box xMax]]
        if {[dict exists $straps $key]} {
          lassign [dict get $straps $key] low high
          dict set straps $key [list [expr {min($low, [$box yMin])}] [expr {max($high, [$box yMax])}]]
        } else {
          dict set straps $key [list [$box yMin] [$box yMax]]
        }
      }
    }
    dict for {key span} $straps {
      set x1 [expr {$origin_x + [lindex $key 0]}]
      set x2 [expr {$origin_x + [lindex $key 1]}]
      set strap_bottom [expr {$origin_y + [lindex $span 0]}]
      set strap_top [expr {$origin_y + [lindex $span 1]}]
      set via [crossing_via $block TopMetal1 TopMetal2 [expr {$x2 - $x1}] [expr {[lindex $south 3] - [lindex $south 1]}]]
      set stubs [list \
        [list south [list $x1 [lindex $south 1] $x2 $strap_bottom] [expr {([lindex $south 1] + [lindex $south 3]) / 2}]] \
        [list north [list $x1 $strap_top $x2 [lindex $north 3]] [expr {([lindex $north 1] + [lindex $north 3]) / 2}]]]
      foreach entry $stubs {
        lassign $entry side stub via_y
        if {![stub_fits $stub $net_name $others $clearance]} {
          lappend skipped "$net_name $side [ord::dbu_to_microns [expr {($x1 + $x2) / 2}]]"
          continue
        }
        odb::dbSBox_create $swire $top_metal1 {*}$stub STRIPE
        odb::dbSBox_create $swire $via [expr {($x1 + $x2) / 2}] $via_y STRIPE
        lappend others [list $net_name {*}$stub]
        lappend added "$net_name $side"
      }
    }
  }
}
foreach net_name {VDD VSS} {
  foreach side {south north} {
    puts "Partition feeds $net_name $side: [llength [lsearch -all -exact $added "$net_name $side"]] stubs"
  }
}
puts "Partition feeds left out: [llength $skipped] ([join $skipped {, }])"
