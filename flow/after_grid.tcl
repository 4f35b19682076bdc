# SUPPLY GRID CHECK
# Every shape of each supply net, SRAM pins included, must join the grid.
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -floorplanning
}

# KEEP-OUTS
# Each macro gets the halo that its rows were cut by, so that the placed
# design carries it. It is set only after the grid, because pdngen widens a
# macro grid by its instance's halo, which left a rail beside the top's FIFO
# without a via to the straps (PDN-0257).
set halo [ord::microns_to_dbu [lindex $::env(MACRO_PLACE_HALO) 0]]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getHalo] eq "NULL"} {
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}
