set mode capture
set core_period 20.0
source sdc/ddmp_top/clocks.tcl

# TEST PINS
# test_mode is high through the whole scan test, so the ring runs on the clocks
# of groups 1 and 3 and the reset synchronizers are bypassed. The groups capture
# together on clk. scan_en is left free and timed, since it falls before the
# capture edge.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_stagger]

source sdc/ddmp_top/interface.tcl
