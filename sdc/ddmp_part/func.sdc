set mode func
set core_period 7.883
source sdc/ddmp_part/clocks.tcl

# TEST PINS
# Held low in functional use, where the ring runs on ring_clk, the resets pass
# their synchronizers, and the clock gates and scan flip-flops work normally.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source sdc/ddmp_part/interface.tcl
