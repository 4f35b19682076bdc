source scripts/flat_design.tcl

if {$mode ne "shift"} {
  error "the stagger groups are defined in shift mode only, not in $mode"
}

# GROUP CLOCKS
# Group 0 runs on clk itself, group k on the clock generated at its stagger
# mux. clk also reaches the later groups through the delay chain, so the
# group clock decides.
set group_clocks {clk group1_clk group2_clk group3_clk}
foreach name $group_clocks {
  if {![llength [get_clocks -quiet $name]]} {
    error "no clock $name in $sdc_file"
  }
}

# FLIP-FLOPS
# Memories, other macros and clock gates also have clock-to-output arcs,
# and latches are left out by -edge_triggered.
set table [open [file join $::env(REPORT_DIR) $corner.flops] w]
puts $table "# instance group early_ns late_ns"
foreach pin [all_registers -edge_triggered -clock_pins] {
  set instance [get_cells -of_objects $pin]
  if {[get_property $instance is_macro] || [get_property $instance is_memory]
      || [get_property $instance is_clock_gate]} continue

  set group -
  set names [lmap clock [get_property $pin clocks] {get_name $clock}]
  for {set index 3} {$index >= 0} {incr index -1} {
    if {[lindex $group_clocks $index] in $names} {
      set group $index
      break
    }
  }

  # Arrivals of the rising edge at the clock pin, with the early and late
  # derates. An unclocked pin has none.
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$group eq "-" || ![string is double -strict $early] || ![string is double -strict $late]} {
    set early -
    set late -
  } else {
    set early [format %.4f $early]
    set late [format %.4f $late]
  }
  puts $table "[get_full_name $instance] $group $early $late"
}

# LOCKUP LATCHES
# They close at the rising edge of the undelayed clock and open again at
# its falling edge, so their clock pins give the reference for group 3.
foreach pin [get_pins -quiet scan_lockup_*/GATE_N] {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {[string is double -strict $early] && [string is double -strict $late]} {
    puts $table "[get_full_name [get_cells -of_objects $pin]] L [format %.4f $early] [format %.4f $late]"
  }
}
close $table
