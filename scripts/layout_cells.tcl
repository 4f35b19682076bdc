read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL no block in $::env(LAYOUT_DB)"
  exit 1
}

proc microns {box} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    format %.3f [ord::dbu_to_microns $value]
  }
}

set table [open $::env(CELLS_TABLE).new w]
puts $table [join [list design [$block getName]] \t]
puts $table [join [list layout [file tail $::env(LAYOUT_DB)]] \t]
puts $table [join [concat die [microns [$block getDieArea]]] \t]
puts $table [join [concat core [microns [$block getCoreArea]]] \t]

# INSTANCES
# One line each: name, master, master type, source, placement status, box,
# and the halo as left, bottom, right and top margins.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    set margins {0 0 0 0}
  } else {
    set margins [microns $halo]
  }
  puts $table [join [concat inst [$inst getName] [$master getName] [$master getType] [$inst getSourceType] \
    [$inst getPlacementStatus] [microns [$inst getBBox]] $margins] \t]
}
puts $table end
close $table
file rename -force $::env(CELLS_TABLE).new $::env(CELLS_TABLE)
