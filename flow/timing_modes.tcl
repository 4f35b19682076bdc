# TIMING MODES
# Each mode gets its own constraints and scenes, so that one repair works
# on all of them together. Sourced one after the other into a single mode,
# the functional case analysis on scan_en stayed in force in capture, so its
# buffer tree was never timed, and the repair at capture's 20 ns period gave
# back slack that functional use needs.

# The sign-off helper at_mean_arrival takes the clock arrivals of every
# scene in the session. While a mode's constraints are read, it is shown
# that mode's scenes alone, because a register that another mode clocks
# from clk can otherwise become a port's reference (in shift, a ring flop
# on group 1's clock, whose clk latency there is nil, which put 1.6 ns of
# false hold misses on the scan inputs).
proc mode_scenes {} {
  set found {}
  foreach scene [::sta::scenes_of_all_modes] {
    if {[::sta::scene_mode_name $scene] eq [::sta::cmd_mode_name]} {
      lappend found $scene
    }
  }
  return $found
}

# A mode that is new gets a scene at each corner, made before its
# constraints are read so that its port delays count from its own clocks.
# The first mode of a session takes over the session's scenes instead, and
# drops the constraints read before.
proc read_mode {mode sdc {new_scenes 1}} {
  set_mode $mode
  if {$new_scenes} {
    define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
    define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
  }
  rename ::sta::scenes ::sta::scenes_of_all_modes
  rename mode_scenes ::sta::scenes
  try {
    source $sdc
  } finally {
    rename ::sta::scenes mode_scenes
    rename ::sta::scenes_of_all_modes ::sta::scenes
  }
  set_propagated_clock [all_clocks]
}

# The modes of the repair after the tree: functional use, capture, and
# shift where the level sets it. The functional mode stays the mode of
# commands, so that the stage's SDC is the functional one.
proc read_repair_modes {} {
  set ::clock_tree_built 1
  read_mode func $::env(TREE_SDC_FILE) 0
  read_mode capture $::env(TEST_SDC_FILE)
  if {[info exists ::env(SHIFT_SDC_FILE)] && $::env(SHIFT_SDC_FILE) ne ""} {
    read_mode shift $::env(SHIFT_SDC_FILE)
  }
  if {[info exists ::env(PORT_HOLD_UNCERTAINTY)]} {
    foreach mode [expr {[info exists ::env(SHIFT_SDC_FILE)] && $::env(SHIFT_SDC_FILE) ne "" ?
                        {func capture shift} : {func capture}}] {
      set_mode $mode
      port_hold_uncertainty $::env(PORT_HOLD_UNCERTAINTY) $::env(PORT_HOLD_INPUTS) \
        [expr {[info exists ::env(PORT_HOLD_OUTPUTS)] ? $::env(PORT_HOLD_OUTPUTS) : ""}]
      if {[info exists ::env(PORT_HOLD_TIGHT_INPUTS)]} {
        port_hold_uncertainty $::env(PORT_HOLD_TIGHT_UNCERTAINTY) $::env(PORT_HOLD_TIGHT_INPUTS) ""
      }
      if {[info exists ::env(PORT_HOLD_MID_INPUTS)] && $::env(PORT_HOLD_MID_INPUTS) ne ""} {
        port_hold_uncertainty $::env(PORT_HOLD_MID_UNCERTAINTY) $::env(PORT_HOLD_MID_INPUTS) ""
      }
    }
  }
  if {[info exists ::env(PORT_HOLD_EARLY_INPUTS)]} {
    set_mode capture
    port_hold_early $::env(PORT_HOLD_EARLY) $::env(PORT_HOLD_EARLY_INPUTS)
  }
  set_mode func
}

# EARLY INPUTS
# An input that reaches every flip-flop, such as scan_en in capture, cannot
# take hold uncertainty on its registers without tightening every path
# between them. The repair sees it launched earlier instead: its minimum
# input delay, on the same reference as the constraints give it, is lowered
# by the given time.
proc port_hold_early {value inputs} {
  rename ::sta::scenes ::sta::scenes_of_all_modes
  rename mode_scenes ::sta::scenes
  try {
    set reference [at_mean_arrival clk]
  } finally {
    rename ::sta::scenes mode_scenes
    rename ::sta::scenes_of_all_modes ::sta::scenes
  }
  set_input_delay {*}$reference -min [expr {-$value}] [get_ports $inputs]
  puts "Minimum input delay -$value ns on [llength [get_ports $inputs]] ports in [sta::cmd_mode_name], from [lrange $reference 1 end]"
}

# PORT REGISTERS
# A level may ask the repair for more hold on the registers and latches that
# some of its data inputs feed. Their ports count from the mean clock
# arrival, and where the fill slows the level's own tree more than that
# mean, their hold shrinks while the rest of the level's paths keep theirs.
# The test controls are left out, since scan_en reaches every flip-flop.
# The registers that drive some outputs may be named too.
proc port_hold_uncertainty {value inputs outputs} {
  set clock_pins {}
  set cells [get_fanout -from [get_ports $inputs] -flat -endpoints_only -only_cells]
  if {[llength $outputs]} {
    lappend cells {*}[get_fanin -to [get_ports $outputs] -flat -startpoints_only -only_cells]
  }
  foreach cell $cells {
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} continue
    foreach clock_pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $clock_pin is_register_clock]} {
        lappend clock_pins $clock_pin
      }
    }
  }
  set clock_pins [lsort -unique $clock_pins]
  set_clock_uncertainty -hold $value $clock_pins
  puts "Hold uncertainty $value ns on [llength $clock_pins] register clock pins at ports in [sta::cmd_mode_name]"
}
