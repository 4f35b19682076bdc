# CLOCK SLEW
# A tree buffer or inverter whose net ends slower than CLOCK_SLEW_REPAIR_NS
# (0.17 ns unless the level sets it) at placement takes the next size, up to
# three rounds. Routing adds to the estimate, and the constraints allow
# 0.2 ns on clock paths (design plan, section Clock slew), which the tree
# builder alone left up to 3 ps short at the top.
set max_slew [expr {[info exists ::env(CLOCK_SLEW_REPAIR_NS)] ? $::env(CLOCK_SLEW_REPAIR_NS) : 0.17}]
set ladders {
  {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
}
set block [ord::get_db_block]
set ::block $block
set ::ladders $ladders

proc load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [sta::db_to_sta_pin $iterm]
      foreach property {slew_max_rise slew_max_fall} {
        set worst [expr {max($worst, [get_property $pin $property])}]
      }
    }
  }
  return $worst
}

# The driver of a clock net, or "" for other nets. Clock gates count with
# "gates".
proc clock_tree_net {net {gates 0}} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  if {[$net getSigType] ne "CLOCK" && ![string match clkbuf_* [$inst getName]]
      && !($gates && [string match *lgcp* [[$inst getMaster] getName]])} {
    return ""
  }
  # The SRAM lead's own delay cells keep their size. Kept clock gates are
  # not touched, but their nets may take a buffer.
  if {$gates && [$net isDoNotTouch]} {
    return ""
  }
  if {[$inst isDoNotTouch] && !($gates && [string match *lgcp* [[$inst getMaster] getName]])} {
    return ""
  }
  return $inst
}

proc ladder_index {master} {
  foreach ladder $::ladders {
    set index [lsearch -exact $ladder $master]
    if {$index >= 0} {
      return [list $ladder $index]
    }
  }
  return {}
}

proc size_rounds {max_slew} {
  for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    set resized 0
    foreach net [$::block getNets] {
      set inst [clock_tree_net $net]
      if {$inst eq ""} {
        continue
      }
      set place [ladder_index [[$inst getMaster] getName]]
      if {$place eq ""} {
        continue
      }
      lassign $place ladder index
      if {$index < [llength $ladder] - 1 && [load_slew $net] > $max_slew} {
        $inst swapMaster [[ord::get_db] findMaster [lindex $ladder [expr {$index + 1}]]]
        incr resized
      }
    }
    puts "Clock slew round $round: $resized tree cells sized up"
    if {$resized == 0} {
      break
    }
  }
}

size_rounds $max_slew

# WIRES THAT SIZING CANNOT MEND
# A level may set CLOCK_SLEW_WIRES. A net still over the threshold whose
# driver is already the largest buffer or inverter is wire-bound, so it gets
# wires of twice the width and spacing on every routing layer (rule
# CLOCK_WIDE). Where its estimate is over CLOCK_SLEW_REPEAT_NS as well, a
# sg13g2_buf_16 repeater halfway to its far loads (those further from the
# driver than half the farthest) takes those loads over. A net driven by a
# clock gate, which has one size, gets a sg13g2_buf_8 beside the gate ahead
# of its loads. Sizing then runs once more for the new buffers.
proc pin_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc insert_clock_buffer {net loads cell xy name} {
  set units [$::block getDbUnitsPerMicron]
  set pins {}
  set kept {}
  foreach iterm $loads {
    lappend pins [sta::db_to_sta_pin $iterm]
    # A kept load (a clock mux) keeps its cell; only its input moves to the
    # new buffer, which the buffer insertion refuses while it is kept.
    if {[[$iterm getInst] isDoNotTouch]} {
      lappend kept [$iterm getInst]
      [$iterm getInst] setDoNotTouch 0
    }
  }
  insert_buffer -load_pins $pins -buffer_cell $cell \
    -location [list [expr {[lindex $xy 0] / $units}] [expr {[lindex $xy 1] / $units}]] \
    -buffer_name $name -net_name $name
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
}

if {[info exists ::env(CLOCK_SLEW_WIRES)] && $::env(CLOCK_SLEW_WIRES)} {
  set repeat_slew [expr {[info exists ::env(CLOCK_SLEW_REPEAT_NS)] ? $::env(CLOCK_SLEW_REPEAT_NS) : 1.0}]
  estimate_parasitics -placement
  set wide {}
  set repeat {}
  set gated {}
  foreach net [$block getNets] {
    set inst [clock_tree_net $net 1]
    if {$inst eq ""} {
      continue
    }
    set slew [load_slew $net]
    if {$slew <= $max_slew} {
      continue
    }
    set place [ladder_index [[$inst getMaster] getName]]
    if {$place eq ""} {
      lappend gated $net
    } elseif {[lindex $place 1] == [llength [lindex $place 0]] - 1} {
      lappend wide $net
      if {$slew > $repeat_slew} {
        lappend repeat $net
      }
    }
  }
  if {[llength $wide] > 0} {
    create_ndr -name CLOCK_WIDE -width *2 -spacing *2
    foreach net $wide {
      assign_ndr -ndr CLOCK_WIDE -net [$net getName]
    }
  }
  foreach net $repeat {
    lassign [pin_xy [$net getFirstOutput]] xd yd
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set far 0.0
    foreach iterm $loads {
      lassign [pin_xy $iterm] x y
      set far [expr {max($far, abs($x - $xd) + abs($y - $yd))}]
    }
    set group {}
    set xs 0.0
    set ys 0.0
    foreach iterm $loads {
      lassign [pin_xy $iterm] x y
      if {abs($x - $xd) + abs($y - $yd) > $far / 2.0} {
        lappend group $iterm
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
      }
    }
    set n [llength $group]
    insert_clock_buffer $net $group sg13g2_buf_16 \
      [list [expr {($xd + $xs / $n) / 2.0}] [expr {($yd + $ys / $n) / 2.0}]] clkrep
  }
  set units [$block getDbUnitsPerMicron]
  foreach net $gated {
    set inst [[$net getFirstOutput] getInst]
    lassign [$inst getLocation] x y
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [sta::db_to_sta_pin $iterm]
      }
    }
    # Kept drivers refuse a buffer after them, so it goes before all loads.
    insert_buffer -load_pins $loads -buffer_cell sg13g2_buf_8 \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
      -buffer_name clkslew -net_name clkslew
  }
  puts "Clock slew wires: [llength $wide] nets widened, [llength $repeat] of them repeated, [llength $gated] clock gates buffered"
  if {[llength $repeat] + [llength $gated] > 0} {
    size_rounds $max_slew
  }
}
