# SUPPLY TAPS
# Three taps a rail on the ring's north side and three on its south side,
# at one sixth, one half and five sixths of the width.
set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
set tech [[ord::get_db] getTech]
set layer [$tech findLayer TopMetal2]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set sides {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $layer && [$box getDX] > [$box getDY]} {
        lappend sides [list [$box yMin] [$box yMax]]
      }
    }
  }
  set sides [lsort -integer -index 0 $sides]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  foreach side [list [lindex $sides 0] [lindex $sides end]] {
    foreach share {0.1667 0.5 0.8333} {
      set x [ord::microns_to_dbu [expr {round($die_width * $share)}]]
      set half [ord::microns_to_dbu 10.0]
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $layer [expr {$x - $half}] [lindex $side 0] [expr {$x + $half}] [lindex $side 1]
      $pin setPlacementStatus FIRM
    }
  }
}

source flow/ddmp_top/partition_feeds.tcl
source flow/after_grid.tcl
