if {[catch {source /opt/signoff/sdc.tcl}]} {
  # Synthesis may read no file outside this folder, so its port delays count
  # from the ideal clock edge.
  proc at_mean_arrival {clock} {
    list -clock $clock
  }
}

set functional [expr {$mode in {func bist}}]

# CORE CLOCK
# The partition's clk is the clock of its stagger group, which the top builds.
create_clock -name clk -period $core_period [get_ports clk]

# RING CLOCK
# In the scan modes test_mode turns the ring clock mux (u_clocks.u_ring_clock_mux)
# to clk, so ring_clk then reaches nothing.
if {$functional} {
  create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
}

# MARGINS
set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# CLOCK SLEW
# Clock edges of at most 0.2 ns keep every SRAM clock pin inside its
# characterized range at every corner and the SRAM hold figures of the plan
# valid (design plan, section Clock slew).
set_max_transition -clock_path 0.20 [all_clocks]

# DRIVE AND LOAD
# Each input is driven by a buffer at the top, and each output sees the top's
# wire and buffer.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
