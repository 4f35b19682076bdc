# Clock pins of the flops around an SRAM: those that launch into it and
# those that take its read data.
proc sram_neighbour_clocks {sram} {
  set cells [get_fanin -to [get_pins -of_objects $sram -filter "direction == input"] -flat -startpoints_only -only_cells]
  lappend cells {*}[get_fanout -from [get_pins -of_objects $sram -filter "direction == output"] -flat -endpoints_only -only_cells]
  set pins {}
  foreach cell $cells {
    if {[string match sg13g2_sdf* [get_property $cell ref_name]]} {
      lappend pins [get_pins -of_objects $cell -filter "name == CLK"]
    }
  }
  return $pins
}

proc mean_arrival {pins property} {
  expr {[tcl::mathop::+ {*}[lmap pin $pins {get_property $pin $property}]] / double([llength $pins])}
}
