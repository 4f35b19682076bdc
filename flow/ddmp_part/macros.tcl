# The four map SRAMs stand in two columns against the west and east core
# edges, turned so that their pins face the centre column. Banks 0 and 1
# take the west column, north first.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]

set master [[$block findInst [lindex $srams 0]] getMaster]
set column_width [ord::dbu_to_microns [$master getHeight]]
set column_height [ord::dbu_to_microns [$master getWidth]]

# SRAM COLUMNS
set west_x $core_left
set east_x [expr {$core_right - $column_width}]
set north_y [expr {$core_top - $column_height}]
set south_y $core_bottom

place_macro -macro_name [lindex $srams 0] -location [list $west_x $north_y] -orientation R90 -exact
place_macro -macro_name [lindex $srams 1] -location [list $west_x $south_y] -orientation R90 -exact
place_macro -macro_name [lindex $srams 2] -location [list $east_x $north_y] -orientation MXR90 -exact
place_macro -macro_name [lindex $srams 3] -location [list $east_x $south_y] -orientation MXR90 -exact
