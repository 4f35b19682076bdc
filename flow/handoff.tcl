source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

set corner $::env(CORNERS)
set name $::env(DESIGN_NAME)
set folder $::env(HANDOFF_DIR)
file mkdir $folder

# PARASITICS
source flow/corner_spef.tcl
write_corner_spef $folder/${name}_$corner.spef $corner

# TIMING VIEW
# The level above derates these arcs itself, and its own tree sets the
# latency up to the clock pins.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_clock_latency -source 0 [all_clocks]
write_timing_model -corner $corner -library_name ${name}_$corner $folder/${name}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $folder/$name.lef
}
