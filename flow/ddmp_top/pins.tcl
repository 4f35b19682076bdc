# Samples enter on the west edge and readout leaves on the east edge, both
# beside the logic band between the partitions and the SRAM row. Clock and
# reset, the ring and the test ports pass between the north SRAMs.
set block [ord::get_db_block]

proc ports {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  return [lsort -dictionary $names]
}

# LOGIC BAND AND SRAM GAPS
set band_bottom 0.0
set band_top [ord::dbu_to_microns [[$block getDieArea] yMax]]
set srams {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq "ddmp_part"} {
    set band_bottom [expr {max($band_bottom, [ord::dbu_to_microns [$box yMax]])}]
  } elseif {[[$inst getMaster] isBlock]} {
    set band_top [expr {min($band_top, [ord::dbu_to_microns [$box yMin]])}]
    lappend srams [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
  }
}
set srams [lsort -real -index 0 $srams]
set gaps {}
foreach left [lrange $srams 0 end-1] right [lrange $srams 1 end] {
  lappend gaps [list [expr {[lindex $left 1] + 5}] [expr {[lindex $right 0] - 5}]]
}

# WEST AND EAST
set band [format "%.2f-%.2f" [expr {$band_bottom + 20}] [expr {$band_top - 20}]]
set_io_pin_constraint -pin_names [ports {smp_*}] -region left:$band
set_io_pin_constraint -pin_names [ports {rdo_*}] -region right:$band

# NORTH
# Scan ports of groups 0 and 1 between the sample buffers, clock, reset,
# ring and test controls between sample buffer 1 and the code store, and
# scan ports of groups 2 and 3 between the code store and the FIFO. Chains
# 4k to 4k+3 run through partition k and chain 16+k through the top's flops
# of group k.
proc scan_ports {groups} {
  set names {}
  foreach group $groups {
    foreach chain [list [expr {4 * $group}] [expr {4 * $group + 1}] [expr {4 * $group + 2}] [expr {4 * $group + 3}] \
                     [expr {16 + $group}]] {
      lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
  }
  return $names
}

set north [list [scan_ports {0 1}] [ports {clk rst_n ring_* test_mode scan_en scan_stagger}] [scan_ports {2 3}]]
foreach names $north gap $gaps {
  set_io_pin_constraint -pin_names $names -region [format "top:%.2f-%.2f" {*}$gap]
}
