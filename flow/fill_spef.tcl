# PARASITICS WITH FILL
# The fill lives in the GDS alone, so the database's extraction does not see
# it. This session bounds its effect: it loads the routed database, adds
# every metal fill shape of the GDS as special wiring of VSS, and extracts
# the corner's SPEF as the hand-off does. Fill held at ground gives each
# wire more capacitance than the floating fill of the real layout, which
# couples only in series with its other neighbours, so the delays come out
# at or above the real ones. Activ fill, under the first metal and away
# from every cell, is left out.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

set corner $::env(CORNERS)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set ground [$block findNet VSS]
if {$ground eq "NULL"} {
  error "the database has no VSS net"
}
set wire [odb::dbSWire_create $ground ROUTED]

set count 0
set layers {}
set listing [open $::env(FILL_SHAPES)]
while {[gets $listing line] >= 0} {
  lassign $line name x0 y0 x1 y1
  if {![dict exists $layers $name]} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "fill on $name, a layer that the database does not know"
    }
    dict set layers $name $layer
  }
  odb::dbSBox_create $wire [dict get $layers $name] $x0 $y0 $x1 $y1 FILLWIRE
  incr count
}
close $listing
if {$count == 0} {
  error "no fill shape in $::env(FILL_SHAPES)"
}
puts "fill shapes added as grounded metal: $count on [lsort [dict keys $layers]]"

source flow/corner_spef.tcl
write_corner_spef $::env(FILL_SPEF) $corner
