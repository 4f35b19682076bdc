set mode $::env(IR_MODE)
set out $::env(IR_OUT)
set supply $::env(IR_SUPPLY_V)
file mkdir $out

if {[llength $::env(IR_LIBS)] == 0} {
  puts "FAIL no Liberty files"
  exit 1
}
foreach lib $::env(IR_LIBS) {
  read_liberty $lib
}
read_db $::env(IR_DB)
set block [ord::get_db_block]
read_sdc $::env(IR_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# Extracted on the final layout; a layout before routing is estimated from
# its placement.
if {$::env(IR_SPEF) ne ""} {
  read_spef $::env(IR_SPEF)
} else {
  source $::env(IR_RC_SCRIPT)
  estimate_parasitics -placement
}

# ACTIVITY
# shift: random fill, so every flop output toggles with probability 0.5 a
# cycle, at the shift clock of the SDC. The stagger spreads the edges but
# not the average current, which alone sets the static drop.
# capture: the same random state, with scan_en low.
# bist: processing is held in reset, so only the BIST engines and the
# clocks toggle, and every SRAM is accessed at speed in each cycle. March
# C- alternates read and write, and the read enable is taken as always high
# because the SRAM power tables count a cycle with both enables at the
# higher energy, which avoids underrating the access.
set registers [get_pins -of_objects [all_registers] -filter "direction == output"]
set srams [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *]
switch $mode {
  shift -
  capture {
    set_power_activity -input -activity 0.5 -duty 0.5
    set_power_activity -pins $registers -activity 0.5 -duty 0.5
    if {$mode eq "capture"} {
      set_power_activity -input_ports [get_ports scan_en] -activity 0 -duty 0
    }
  }
  bist {
    set_power_activity -input -activity 0 -duty 0
    set_power_activity -pins $registers -activity 0 -duty 0
    set engine [get_pins -quiet -of_objects [all_registers] -filter "direction == output && full_name =~ u_bist.*"]
    if {[llength $engine] == 0} {
      puts "FAIL no BIST engine registers (u_bist.*) in $::env(IR_DB)"
      exit 1
    }
    set_power_activity -pins $engine -activity 0.5 -duty 0.5
    foreach pin [get_pins -of_objects $srams] {
      switch -glob [get_property $pin lib_pin_name] {
        *_BIST_EN -
        *_BIST_MEN -
        *_BIST_REN { set_power_activity -pins $pin -activity 0 -duty 1 }
        *_BIST_WEN { set_power_activity -pins $pin -activity 1 -duty 0.5 }
        *_BIST_ADDR* -
        *_BIST_DIN* { set_power_activity -pins $pin -activity 1 -duty 0.5 }
        ?_MEN -
        ?_WEN -
        ?_REN { set_power_activity -pins $pin -activity 0 -duty 0 }
      }
    }
  }
  func {
    # Every instance's power comes from the workload run's table.
    if {$::env(IR_INSTANCE_POWER) eq ""} {
      puts "FAIL no workload power table"
      exit 1
    }
  }
  default {
    puts "FAIL unknown mode $mode"
    exit 1
  }
}

set stream [open $out/power.rpt w]
puts $stream "mode $mode, [llength $registers] register outputs, [llength $srams] SRAMs"
close $stream
report_power >> $out/power.rpt

# GIVEN INSTANCE POWERS
# The workload's own figures (the sign-off power table: instance first and
# total watts last), and for each hardened block the power of its own run
# in this mode (pairs of master and watts), which its timing view does not
# carry.
set scene [sta::cmd_scene]
set given {}
if {$::env(IR_INSTANCE_POWER) ne ""} {
  set stream [open $::env(IR_INSTANCE_POWER)]
  while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    set name [lindex $fields 0]
    set watts [lindex $fields end]
    if {$name eq "instance"} {
      continue
    }
    if {![string is double -strict $watts]} {
      puts "FAIL unreadable line of $::env(IR_INSTANCE_POWER): $line"
      exit 1
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      puts "FAIL instance $name of $::env(IR_INSTANCE_POWER) is not in the layout"
      exit 1
    }
    dict set given [$inst getName] $watts
  }
  close $stream
}
# The workload table must cover the layout, or it is of another one.
if {$mode eq "func"} {
  set missing [lmap inst [$block getInsts] {
    if {[dict exists $given [$inst getName]]} continue
    $inst getName
  }]
  if {[llength $missing]} {
    puts "FAIL the workload table lacks [llength $missing] instances of the layout, such as [lindex $missing 0]"
    exit 1
  }
}
foreach {master_name watts} $::env(IR_BLOCK_POWER) {
  set found 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      dict set given [$inst getName] $watts
      incr found
    }
  }
  if {$found == 0} {
    puts "FAIL no instance of $master_name in the layout"
    exit 1
  }
}

# LEVEL POWER
# What the grid carries: the computed power, with each given instance's
# figure in place of its own.
set level_power [lindex [sta::design_power $scene] 3]
set given_power 0.0
dict for {name watts} $given {
  set_pdnsim_inst_power -inst $name -power $watts
  set computed [lindex [sta::instance_power [sta::find_instance $name] $scene] 3]
  set level_power [expr {$level_power - $computed + $watts}]
  set given_power [expr {$given_power + $watts}]
}
set stream [open $out/power.tsv w]
puts $stream "level_power_w\t$level_power"
puts $stream "given_instances\t[dict size $given]"
puts $stream "given_power_w\t$given_power"
close $stream

# SOURCES
# Each rail is fed over its own block pins, on their highest layer: the
# TopMetal2 taps at the top and the TopMetal1 straps in the partition. A
# long pin gets a source every 10 um along it.
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set boxes {}
  set top_level -1
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set level [[$box getTechLayer] getRoutingLevel]
        if {$level > $top_level} {
          set top_level $level
          set boxes {}
        }
        if {$level == $top_level} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  if {[llength $boxes] == 0} {
    puts "FAIL net $net_name has no block pins to feed it"
    exit 1
  }
  set volts [expr {$net_name eq "VDD" ? $supply : 0.0}]
  set sources [open $out/$net_name.sources w]
  foreach box $boxes {
    lassign [lmap value $box {ord::dbu_to_microns $value}] x1 y1 x2 y2
    set width [expr {min($x2 - $x1, $y2 - $y1)}]
    set length [expr {max($x2 - $x1, $y2 - $y1)}]
    set count [expr {max(1, int(round($length / 10.0)))}]
    for {set index 0} {$index < $count} {incr index} {
      set along [expr {($index + 0.5) / $count}]
      if {$x2 - $x1 >= $y2 - $y1} {
        set x [expr {$x1 + $along * ($x2 - $x1)}]
        set y [expr {($y1 + $y2) / 2}]
      } else {
        set x [expr {($x1 + $x2) / 2}]
        set y [expr {$y1 + $along * ($y2 - $y1)}]
      }
      puts $sources [format "%.3f, %.3f, %.3f, %.4f" $x $y $width $volts]
    }
  }
  close $sources
  analyze_power_grid -net $net_name -vsrc $out/$net_name.sources -voltage_file $out/$net_name.csv
}

set stream [open $out/done w]
puts $stream "$mode [$block getName] [file tail $::env(IR_DB)] $supply"
close $stream
