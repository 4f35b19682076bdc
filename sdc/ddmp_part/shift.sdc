set mode shift
set core_period 20.0
source sdc/ddmp_part/clocks.tcl

# TEST PINS
# The ring runs on clk and the reset synchronizers are bypassed. scan_en holds
# every clock gate open and every flip-flop on its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source sdc/ddmp_part/interface.tcl
