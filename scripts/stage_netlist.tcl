set_thread_count $::env(THREADS)

foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(STAGE_ODB)

# Wires are estimated from the placement and the platform's wire values,
# since the stage has no routes to extract.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(STAGE_SPEF)
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $::env(STAGE_NETLIST)
