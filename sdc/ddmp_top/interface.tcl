# Each port is timed against the clock of the registers behind it, which in
# shift is the clock of their stagger group. Sample capture is in group 0, the
# ring's first segment in group 1, and the readout output stage and partition
# 3, the end of the ring, in group 3.
set core [at_mean_arrival clk]
if {$mode eq "shift"} {
  set ring_in [at_mean_arrival group1_clk]
  set ring_out [at_mean_arrival group3_clk]
  set readout [at_mean_arrival group3_clk]
} elseif {$functional} {
  set ring_in [at_mean_arrival ring_clk]
  set ring_out $ring_in
  set readout $core
} else {
  set ring_in $core
  set ring_out $core
  set readout $core
}
set half_core [expr {0.5 * $core_period}]

# SAMPLE PORT
set sample_inputs [get_ports smp_*]
if {$functional} {
  set sample_delay 3.5
} else {
  set sample_delay $half_core
}

set_input_delay {*}$core -max $sample_delay $sample_inputs
set_input_delay {*}$core -min 0.0 $sample_inputs

# READOUT PORT
set readout_outputs [get_ports {rdo_data* rdo_valid}]
if {$functional} {
  set readout_delay 5.1
} else {
  set readout_delay $half_core
}

set_input_delay {*}$readout -max $readout_delay [get_ports rdo_ready]
set_input_delay {*}$readout -min 0.0 [get_ports rdo_ready]
set_output_delay {*}$readout -max $readout_delay $readout_outputs
set_output_delay {*}$readout -min 0.0 $readout_outputs

# RING PORT
set ring_inputs [get_ports {ring_sel ring_ce ring_se ring_ue ring_si}]
if {$functional} {
  set ring_delay 25.0
} else {
  set ring_delay $half_core
}

set_input_delay {*}$ring_in -max $ring_delay $ring_inputs
set_input_delay {*}$ring_in -min 0.0 $ring_inputs
set_output_delay {*}$ring_out -max $ring_delay [get_ports ring_so]
set_output_delay {*}$ring_out -min 0.0 [get_ports ring_so]

if {$mode eq "shift"} {
  # The ring pins are timed on group 1, where the configuration segment runs
  # in test mode, but they also reach the top's other ring segments in group 3
  # and the partitions' segments. Those flip-flops take their scan inputs in
  # shift, so hold is not checked on these functional paths, as between the
  # groups' registers below.
  set_false_path -hold -from [get_ports {ring_sel ring_ce ring_se ring_ue ring_si}] \
    -to [get_clocks {group2_clk group3_clk}]
}

# TEST PORTS
# The scan ports are timed on the undelayed clock, on which the chains of
# groups 1 to 3 start at their lockup latches and end at their retiming
# flip-flops.
set test_inputs [get_ports {test_mode scan_en scan_stagger scan_in*}]

set_input_delay {*}$core -max $half_core $test_inputs
set_input_delay {*}$core -min 0.0 $test_inputs
set_output_delay {*}$core -max $half_core [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]

# RESETS
# rst_n and ring_rst_n are asserted asynchronously. In the functional modes
# they reach only the reset synchronizers (u_clocks.u_core_reset,
# u_clocks.u_ring_reset and those in the partitions). In the scan modes the
# synchronizers are bypassed and they reach every register with a reset. Their
# delay is bounded to one clk period, or half a shift period in the scan modes,
# instead of being timed against a clock edge. Hold is not checked, because
# release is synchronized in use and the tester keeps both resets still while
# it shifts and captures.
if {$functional} {
  set reset_bound $core_period
} else {
  set reset_bound $half_core
}
set_max_delay -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] $reset_bound
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# CROSSINGS
# clk and ring_clk are asynchronous. Single bits cross through two-stage
# synchronizers, and the configuration, E1 and status words through handshakes
# whose holding registers are stable while they are copied. The delay between
# the domains is bounded to one clk period, so that a synchronizer keeps nearly
# all of its resolution time and a held word settles long before the handshake
# lets it be copied. Hold between the domains has no meaning. In the scan modes
# the same bound covers the paths to and from the partitions' ring pins, whose
# registers then run on their group's clock.
set_max_delay -ignore_clock_latency -from [get_clocks $core_clocks] -to [get_clocks ring_clk] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks $core_clocks] $core_period
set_false_path -hold -from [get_clocks $core_clocks] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks $core_clocks]

# STAGGER GROUPS
if {$mode eq "shift"} {
  # In shift every flip-flop takes its scan input, but the kit's scan
  # flip-flops check hold at D whatever SCE selects. A functional path into a
  # later group would then fail hold by the stagger delay without ever being
  # captured, so hold is not checked from a rising edge of one group into a
  # later group. Setup stays checked. The scan path into a later group starts
  # at a lockup latch that opens on the falling edge of clk, and keeps its
  # hold check, as do the scan input ports.
  # The registers of clk include those of the clocks generated from it, so
  # group 0 is what remains once the other groups are taken out.
  set later {}
  foreach group {group1_clk group2_clk group3_clk} {
    foreach register [all_registers -rise_clock $group] {
      dict set later [get_full_name $register] 1
    }
  }
  set group0 {}
  foreach register [all_registers -rise_clock clk] {
    if {![dict exists $later [get_full_name $register]]} {
      lappend group0 $register
    }
  }
  # Hold cut from group 0's rising-edge registers into the later groups, for the reason above.
  set_false_path -hold -from $group0 -to [get_clocks {group1_clk group2_clk group3_clk}]
  set_false_path -hold -from [all_registers -rise_clock group1_clk] -to [get_clocks {group2_clk group3_clk}]
  set_false_path -hold -from [all_registers -rise_clock group2_clk] -to [get_clocks group3_clk]
}
