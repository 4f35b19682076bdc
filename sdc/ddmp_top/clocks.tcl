if {[catch {source /opt/signoff/sdc.tcl}]} {
  # Synthesis may read no file outside this folder, so its port delays count
  # from the ideal clock edge.
  proc at_mean_arrival {clock} {
    list -clock $clock
  }
}

set functional [expr {$mode in {func bist}}]

# CORE CLOCK
# clk is also the clock of stagger group 0, of the lockup latches and of the
# retiming flip-flops.
create_clock -name clk -period $core_period [get_ports clk]

# STAGGER GROUP CLOCKS
set core_clocks [list clk]
if {$mode eq "shift"} {
  foreach group {1 2 3} {
    # In shift, scan_stagger turns the mux of each group to its tap of the
    # delay chain, so the group's clock lags clk by its own delay. A clock of
    # its own at the mux output lets the paths between groups be told apart.
    # In the other modes the muxes pass clk.
    create_generated_clock -name group${group}_clk -source [get_ports clk] -divide_by 1 \
      [get_pins u_clocks.u_group${group}_mux.u_mux/X]
    lappend core_clocks group${group}_clk
  }
}

# RING CLOCK
# In the scan modes test_mode turns the ring clock muxes of the top to the
# clocks of groups 1 (u_clocks.u_ring_clock_mux, configuration segment) and 3
# (u_clocks.u_ring_tail_clock_mux, the other segments), and the one inside
# each partition to the partition's clk. The partition's timing view is
# written in functional use, where its ring pins belong to ring_clk, so
# ring_clk stays a clock in every mode.
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]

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
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
