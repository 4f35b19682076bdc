# ROUTED CLOCK SLEW
# Sourced by flow/route_repair.tcl after the routed repair, fillers removed,
# where a level sets CLOCK_SLEW_ROUTED_NS.
#
# A long clock net can end over the slew limit on the routed wires where the
# placement estimate read it well under. Every clock buffer input whose slew
# on the extracted wires at nominal capacitance is over CLOCK_SLEW_ROUTED_NS,
# on a net that a sg13g2_buf_16 drives, gets a sg13g2_buf_16 halfway from that
# driver. Only the new buffers move, the changed nets are routed again, and
# the slews are read once more and printed.
set routed_slew $::env(CLOCK_SLEW_ROUTED_NS)
set routed_spef [file join $::env(RESULTS_DIR) 5_4_clock_slew.spef]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc clock_slew_routed_extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

proc clock_slew_routed_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_slew_routed_slew {iterm} {
  set pin [sta::db_to_sta_pin $iterm]
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

clock_slew_routed_extract $routed_spef
set over {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "sg13g2_buf_16"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set slew [clock_slew_routed_slew $iterm]
    if {$slew > $routed_slew} {
      lappend over [list $net $driver $iterm $slew]
    }
  }
}
puts "Routed clock slew: [llength $over] clock buffer inputs over $routed_slew ns"

if {[llength $over] > 0} {
  set kept {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend kept $inst
    }
  }
  global_route -start_incremental
  set count 0
  foreach entry $over {
    lassign $entry net driver iterm slew
    lassign [clock_slew_routed_center [$driver getInst]] xd yd
    lassign [clock_slew_routed_center [$iterm getInst]] xl yl
    set name clock_routed_[incr count]
    puts [format "  %s/%s %.4f ns: repeater %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] $slew $name]
    insert_buffer -load_pins [list [sta::db_to_sta_pin $iterm]] -buffer_cell sg13g2_buf_16 \
      -location [list [expr {($xd + $xl) / 2.0 / $units}] [expr {($yd + $yl) / 2.0 / $units}]] \
      -buffer_name $name -net_name $name
    # The old net no longer reaches that load, so its wire is routed again.
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_placement
  foreach inst $kept {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  detailed_route -verbose 0

  clock_slew_routed_extract $routed_spef
  foreach entry $over {
    lassign $entry net driver iterm slew
    puts [format "  after: %s/%s %.4f ns" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
      [clock_slew_routed_slew $iterm]]
  }
}
