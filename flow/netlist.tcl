source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
write_verilog $::env(PLACED_NETLIST)
