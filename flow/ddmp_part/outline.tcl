# The outline is twice as tall as wide. Its width gives 62% utilization of
# the core area less the SRAMs and their halos, counting every flop at the
# area of the scan flop that replaces it after the floorplan.
set utilization 0.62

# The clock tree, repair, hold and antenna cells add to the synthesized area
# after the floorplan: an outline sized at 62% for the synthesized cells
# ended at 68.0% after routing (first full pass), so the cell area is taken
# 10% larger.
set growth 1.10
set least_width 800.0
set core_margin 5.0
set halo [lindex $::env(MACRO_PLACE_HALO) 0]

set db [ord::get_db]
set block [ord::get_db_block]

# CELL AREA
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set sram_width [ord::dbu_to_microns [$master getHeight]]
    set sram_length [ord::dbu_to_microns [$master getWidth]]
    set macro_area [expr {$macro_area + ($sram_width + $halo) * ($sram_length + $halo)}]
    continue
  }
  set scan_master [$db findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
  if {$scan_master ne "NULL"} {
    set master $scan_master
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# WIDTH
# Each SRAM stands in a corner of the core, so its halo adds one halo width to
# each side. The core (W - 2m) x (2W - 2m) must hold the cells and the macros:
# 2W^2 - 6mW + 4m^2 - (cells / utilization + macros) = 0.
set needed [expr {$cell_area * $growth / $utilization + $macro_area}]
set m $core_margin
set width [expr {(6 * $m + sqrt(36 * $m ** 2 - 8 * (4 * $m ** 2 - $needed))) / 4}]
set width [expr {max($least_width, ceil($width / 4.8) * 4.8)}]
set height [expr {2 * $width}]

set ::env(DIE_AREA) "0 0 $width $height"
set ::env(CORE_AREA) "$core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]"
puts [format "Outline %.1f x %.1f um for %.0f um2 of cells with scan" $width $height $cell_area]
