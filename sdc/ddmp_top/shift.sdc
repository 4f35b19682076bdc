set mode shift
set core_period 20.0
source sdc/ddmp_top/clocks.tcl

# TEST PINS
# The ring runs on the clocks of groups 1 and 3 and the reset synchronizers are
# bypassed. scan_en holds every clock gate open and every flip-flop on its
# scan input, and scan_stagger spreads the groups' edges.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_stagger]

source sdc/ddmp_top/interface.tcl
