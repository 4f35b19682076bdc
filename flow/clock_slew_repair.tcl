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

for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set resized 0
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[$net getSigType] ne "CLOCK" && ![string match clkbuf_* [$inst getName]]} {
      continue
    }
    # The SRAM lead's own delay cells keep their size.
    if {[$inst isDoNotTouch]} {
      continue
    }
    set master [[$inst getMaster] getName]
    foreach ladder $ladders {
      set index [lsearch -exact $ladder $master]
      if {$index >= 0 && $index < [llength $ladder] - 1 && [load_slew $net] > $max_slew} {
        $inst swapMaster [[ord::get_db] findMaster [lindex $ladder [expr {$index + 1}]]]
        incr resized
      }
    }
  }
  puts "Clock slew round $round: $resized tree cells sized up"
  if {$resized == 0} {
    break
  }
}
