# PORT BUDGETS
# Every input comes from a register of the top, placed in the band above the
# partition, and goes into a register at the partition's north edge (out_ready
# passes a few gates first). Every output leaves a register. The top therefore
# gets 60% of the period for clock-to-output and up to about 1 mm of wire
# through the band and the channel, and the partition keeps 40% (2.9 ns at
# 7.883 ns after uncertainty) for its input buffer and the edge register.
set external 0.6
set core [at_mean_arrival clk]
set core_delay [expr {$external * $core_period}]

# Stream, pass control, record link, peak link and BIST
set core_inputs [get_ports {part_id* str_* pass_* out_ready bist_start}]
set core_outputs [get_ports {out_valid out_data* peak_* bist_done bist_fail*}]

set_input_delay {*}$core -max $core_delay $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max $core_delay $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# Ring
# The ring controls reach the partition straight from the top's ring pins,
# whose own budget is half the ring clock period, and ring_so of the last
# partition leaves at a top pin the same way. 60% keeps the top's wire inside
# the partition's budget. In the scan modes the ring runs on clk.
if {$functional} {
  set ring [at_mean_arrival ring_clk]
  set ring_delay [expr {$external * 50.0}]
} else {
  set ring $core
  set ring_delay $core_delay
}
set ring_inputs [get_ports {ring_sel ring_ce ring_se ring_ue ring_si}]

set_input_delay {*}$ring -max $ring_delay $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set_output_delay {*}$ring -max $ring_delay [get_ports ring_so]
set_output_delay {*}$ring -min 0.0 [get_ports ring_so]

# Test
# The scan ports are timed on clk like the chains behind them.
set test_inputs [get_ports {test_mode scan_en scan_in*}]

set_input_delay {*}$core -max $core_delay $test_inputs
set_input_delay {*}$core -min 0.0 $test_inputs
set_output_delay {*}$core -max $core_delay [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]

# RESETS
# rst_n and ring_rst_n are asserted asynchronously. In the functional modes
# they reach only the reset synchronizers (u_clocks.u_core_reset and
# u_clocks.u_ring_reset). In the scan modes the synchronizers are bypassed and
# they reach every register with a reset. Their delay is bounded to one clk
# period, or half a shift period in the scan modes, instead of being timed
# against a clock edge. Hold is not checked, because release is synchronized
# in use and the tester keeps both resets still while it shifts and captures.
if {$functional} {
  set reset_bound $core_period
} else {
  set reset_bound [expr {0.5 * $core_period}]
}
set_max_delay -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] $reset_bound
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# CROSSINGS
if {$functional} {
  # clk and ring_clk are asynchronous. Single bits cross through two-stage
  # synchronizers and the status word through a handshake whose holding
  # register is stable while it is copied. The delay between the domains is
  # bounded to one clk period, so that a synchronizer keeps nearly all of its
  # resolution time and the held word settles long before the handshake lets
  # it be copied. Hold between the domains has no meaning.
  set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $core_period
  set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $core_period
  set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
}
