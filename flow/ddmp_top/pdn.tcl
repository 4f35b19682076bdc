# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOPMETAL1 PITCH
# The pitch divides the partition pitch, so that one VDD and VSS pair of
# TopMetal1 straps runs down the middle of every channel. It is near 50 um:
# with straps near 75 um the static drop in bist mode was 2.18% of the
# supply, over the 2% limit, once the grid's vias took the technology LEF's
# cut resistance; near 50 um it was 1.62%.
set strap_width 4.0
set strap_spacing 6.0
set block [ord::get_db_block]
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ddmp_part"} {
    lappend partitions [list [ord::dbu_to_microns [[$inst getBBox] xMin]] [ord::dbu_to_microns [[$inst getBBox] xMax]]]
  }
}
set partitions [lsort -real -index 0 $partitions]
set channel_middle [expr {([lindex $partitions 0 1] + [lindex $partitions 1 0]) / 2}]
set partition_pitch [expr {[lindex $partitions 1 0] - [lindex $partitions 0 0]}]
set pitch [expr {round($partition_pitch / round($partition_pitch / 50.0) * 100) / 100.0}]
set pair [expr {2 * $strap_width + $strap_spacing}]
set offset [expr {round(fmod($channel_middle - $pair / 2 - $core_left, $pitch) * 100) / 100.0}]

# CORE GRID
# TopMetal2 lines are no wider than 5 um, and stand 5 um apart where they
# run side by side, which keeps the kit's TM2.bR spacing rule.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths 5.0 -spacings 5.0 -core_offsets 2.0
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing -pitch $pitch -offset $offset -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -spacing 5.0 -pitch 80.0 -offset 20.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# PARTITIONS
# TopMetal2 straps cross the partitions and drop onto their TopMetal1 pins.
define_pdn_grid -name partition -macro -cells ddmp_part -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# SRAMS
# Unturned, their Metal4 supply stripes run north to south. Metal5 straps
# cross them, one pair within the 38.8 um of VDD! stripes next to the pins.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.* RM_IHPSG13_2P_.*} -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 4.0 -pitch 24.0 -offset 8.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
