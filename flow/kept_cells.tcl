# The kit cells that the RTL instantiates by name (clock gates, clock and
# reset muxes, stagger delay cells) are kept as they are, because the buffer
# removal at the floorplan would otherwise take the delay cells out of the
# stagger clocks. Synthesis keeps their RTL instance names (u_*).
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_*df* [$master getName]]} {
    continue
  }
  if {[regexp {(^|[./])u_[^./]*$} [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "Kept cells: $kept"
