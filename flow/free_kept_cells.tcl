# PORT AND SCAN ENABLE BUFFERS
# Neither the port buffers nor repair can rewire the pins of kept cells
# (flow/kept_cells.tcl). That left the reset ports on the reset bypass
# muxes without an input buffer, and up to 95 clock gates on the net of
# scan_en itself. All kept cells but the stagger delay cells are set free
# from here to the end of the placer's repair, and marked, so that
# flow/keep_freed_cells.tcl keeps them again.
set freed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch] && ![string match sg13g2_dly* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 0
    odb::dbBoolProperty_create $inst freed_kept_cell 1
    incr freed
  }
}
puts "Kept cells set free: $freed"
