set mode capture
set core_period 20.0
source sdc/ddmp_part/clocks.tcl

# TEST PINS
# test_mode is high through the whole scan test, so the ring runs on clk and
# the reset synchronizers are bypassed. scan_en is left free and timed, since it
# falls before the capture edge.
set_case_analysis 1 [get_ports test_mode]

source sdc/ddmp_part/interface.tcl
