# PARTITION ANTENNAS
# The partition's abstract has no antenna values, so the router sees
# neither the gates behind its inputs nor the diffusion behind its outputs,
# and wires across its edge can break the antenna rule while the router's
# own check passes. A diode goes beside each partition input and beside
# each gate that a partition output drives, and is then legalized.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set ::partition_diodes 0

proc add_diode {master net iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    lassign [list [$box xCenter] [$box yCenter]] x y
  }
  set name "partition_antenna_$::partition_diodes"
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr ::partition_diodes
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ddmp_part"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      add_diode $diode $net $iterm
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          add_diode $diode $net $load
        }
      }
    }
  }
}
puts "Partition antenna diodes: $::partition_diodes"

global_connect
detailed_placement
check_placement

# REPAIR IN ALL MODES
source flow/timing_modes.tcl
read_repair_modes

# Setup alone here. Hold is repaired on the routed layout, whose extraction
# is close to sign-off's: on global-route estimates one lockup latch that
# could not be closed drew some 1,700 hold cells onto ends that met.
proc ::repair_timing_helper {args} {
  log_cmd repair_timing -setup -setup_margin $::env(SETUP_REPAIR_MARGIN) -repair_tns 100 -verbose {*}$args
}
