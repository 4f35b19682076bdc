set mode bist
set core_period 7.883
source sdc/ddmp_part/clocks.tcl

# TEST PINS
# Held low while the BIST runs, as in functional use.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# MEMORY BIST
# While the BIST runs, the engine's enable register drives A_BIST_EN of the map
# SRAMs and selects the BIST read request in each SRAM wrapper. Processing is
# held in reset meanwhile, so the functional read request (enable and write into
# read_pending) is not timed.
set_case_analysis 1 [get_pins {u_bist.enable_register*/Q}]

source sdc/ddmp_part/interface.tcl
