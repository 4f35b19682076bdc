# FLAT TIMING ONLY
# Read by the flat timing of the top with the partitions' netlists, after
# the mode's own constraints. The partitions' timing views cannot show these
# paths, so the top-level analysis has nothing for them to match.

if {$mode eq "shift"} {
  # The ring pins are timed on group 1, where the top's ring runs in test
  # mode, but they also reach the ring segments of partitions 2 and 3. Those
  # flip-flops take their scan inputs in shift, so hold is not checked on
  # these functional paths, as between the groups' registers.
  set_false_path -hold -from [get_ports {ring_sel ring_ce ring_se ring_ue ring_si}] \
    -to [get_clocks {group2_clk group3_clk}]
}
