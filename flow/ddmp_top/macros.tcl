# The partitions stand along the south edge, u_part0 in the west. The SRAMs
# stand in a row under the north edge, pins facing south, with the sample
# buffers in the west, then the E1 code store and the readout FIFO in the
# east. The gaps between them let the north pins through.
set edge 20.16
set channel 30.24

set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
set core_top [ord::dbu_to_microns [[$block getCoreArea] yMax]]

set partitions {}
set sample_buffers {}
foreach inst [$block getInsts] {
  switch -glob [[$inst getMaster] getName] {
    ddmp_part { lappend partitions [$inst getName] }
    RM_IHPSG13_1P_512x64_* { lappend sample_buffers [$inst getName] }
    RM_IHPSG13_1P_256x64_* { set code_store [$inst getName] }
    RM_IHPSG13_2P_256x32_* { set readout_fifo [$inst getName] }
  }
}

# PARTITIONS
set x $edge
foreach name [lsort -dictionary $partitions] {
  place_macro -macro_name $name -location [list $x $edge] -orientation R0 -exact
  set x [expr {$x + [ord::dbu_to_microns [[[$block findInst $name] getMaster] getWidth]] + $channel}]
}

# SRAM ROW
set row [concat [lsort -dictionary $sample_buffers] [list $code_store $readout_fifo]]
set row_width 0.0
foreach name $row {
  set row_width [expr {$row_width + [ord::dbu_to_microns [[[$block findInst $name] getMaster] getWidth]]}]
}
set gap [expr {($die_width - 2 * $edge - $row_width) / ([llength $row] - 1)}]
set x $edge
foreach name $row {
  set master [[$block findInst $name] getMaster]
  set y [expr {$core_top - [ord::dbu_to_microns [$master getHeight]]}]
  place_macro -macro_name $name -location [list [expr {floor($x / 0.48 + 1e-6) * 0.48}] $y] -orientation R0 -exact
  set x [expr {$x + [ord::dbu_to_microns [$master getWidth]] + $gap}]
}
