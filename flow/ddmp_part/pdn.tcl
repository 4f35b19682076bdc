# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOPMETAL1 PITCH
# Turned by 90 degrees, the SRAMs' Metal4 supply stripes run east to west,
# so TopMetal1 straps cross them and drop onto them through stacked vias.
# VDD! stripes cover only the 38.8 um next to the pin edge, so the pitch and
# offset put a VDD strap on the middle of that zone in both columns.
set strap_width 4.0
set strap_spacing 6.0
set zone_middle 19.4
set block [ord::get_db_block]
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set core_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set middle [ord::dbu_to_microns [[$block getCoreArea] xCenter]]
set zones {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[ord::dbu_to_microns [$box xMax]] < $middle} {
    lappend zones [expr {[ord::dbu_to_microns [$box xMax]] - $zone_middle}]
  } else {
    lappend zones [expr {[ord::dbu_to_microns [$box xMin]] + $zone_middle}]
  }
}
set west_zone [tcl::mathfunc::min {*}$zones]
set east_zone [tcl::mathfunc::max {*}$zones]
set pitch [expr {round(($east_zone - $west_zone) / round(($east_zone - $west_zone) / 60.0) * 100) / 100.0}]
set offset [expr {round(fmod($west_zone - $core_left - $strap_width / 2, $pitch) * 100) / 100.0}]

# METAL5 PITCH
# Each Metal5 strap lies on a rail of its own net, VDD one row below VSS, so
# that it meets the rails' stacked vias only where they carry the same net.
# The lowest row decides which rail is VDD (an R0 row has VSS at its foot).
set row_height 3.78
set rail_width 0.44
set mesh_width 2.0
set mesh_pitch [expr {16 * $row_height}]
set lowest [lindex [lsort -integer -index 1 [lmap row [$block getRows] {list $row [[$row getBBox] yMin]}]] 0 0]
set first_vdd [expr {[ord::dbu_to_microns [[$lowest getBBox] yMin]] - $core_bottom}]
if {[$lowest getOrient] eq "R0"} {
  set first_vdd [expr {$first_vdd + $row_height}]
}
set mesh_offset [expr {$first_vdd + 8 * $row_height}]
set mesh_spacing [expr {$row_height - $mesh_width}]

# CORE GRID
# TopMetal1 straps carry the supply pins that the top reaches from TopMetal2.
# They run to the north and south edges, where the top also joins them.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing -pitch $pitch -offset $offset \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# METAL5 STRAPS
# A grid of their own: in the rails' grid pdngen takes the first strap layer
# above Metal1 as the one that must cross every rail, and Metal5 runs along
# the rails, so each row between two straps failed as an open channel
# (PDN-0179). They join the TopMetal1 straps only, and stop at the SRAM
# grids, whose stacked vias they would block.
define_pdn_grid -name mesh -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid mesh -layer Metal5 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
add_pdn_connect -grid mesh -layers {Metal5 TopMetal1}

# SRAM GRID
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist -voltage_domains CORE
add_pdn_connect -grid sram -layers {Metal4 TopMetal1}
