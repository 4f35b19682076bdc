# Run through the layout flow's make (run-yosys), which exports its variables.
set design $::env(DESIGN_NAME)
set output $::env(SYNTH_DIR)
file mkdir $output

set_thread_count $::env(NUM_CORES)

# LIBRARIES
# Scan flops, latches and clock gates come only from the RTL's wrappers or
# from the scan swap after the floorplan. Delay cells are left to hold repair.
set dont_use [concat $::env(DONT_USE_CELLS) {
  sg13g2_sdf* sg13g2_dl* sg13g2_lgcp* sg13g2_slgcp*
  sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_decap* sg13g2_fill*
}]
read_liberty -dont_use $dont_use {*}$::env(SLOW_LIB_FILES)
read_lef $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)
source $::env(PLATFORM_DIR)/setRC.tcl
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# REGISTERS
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers
set_clock_gating -off

# DESIGN
set blackboxes {}
foreach module [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}] {
  lappend blackboxes -blackbox $module
}
read_rtl -top $design {*}$blackboxes {*}$::env(VERILOG_FILES)

# The SDC sources the sign-off helpers (at_mean_arrival), which lie outside
# the folders that an SDC may read by default.
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Buffer trees with slack are left to the placer, which removes them at the
# floorplan (REMOVE_ABC_BUFFERS) and builds its own. The stages guide the
# equivalence check of this netlist.
synthesize -stages $output/stages

report_cell_usage > $output/$design.stat
report_estimate > $output/$design.estimate
report_results
write_netlist $output/$design.v
