set mode bist
set core_period 7.883
source sdc/ddmp_top/clocks.tcl

# TEST PINS
# Held low while the BIST runs, as in functional use.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_stagger]

# MEMORY BIST
# While the BIST runs, each engine's enable register drives A_BIST_EN of its
# SRAMs and selects the BIST read request in their wrappers. Processing is held
# in reset meanwhile, so the functional read requests (enable and write into
# read_pending) are not timed.
set_case_analysis 1 [get_pins {u_bist.u_sample_engine.enable_register*/Q}]
set_case_analysis 1 [get_pins {u_bist.u_code_engine.enable_register*/Q}]
set_case_analysis 1 [get_pins {u_bist.u_fifo_engine.enable_register*/Q}]

source sdc/ddmp_top/interface.tcl
