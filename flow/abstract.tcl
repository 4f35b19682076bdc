# One corner a session (CORNERS names it), since a session with several
# corners gives every view the slow corner's clock-to-output delays.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb abstract.sdc
estimate_parasitics -placement

# The top derates the block's arcs itself, and its own tree sets the latency.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
set views $::env(ABSTRACT_DIR)
file mkdir $views
write_timing_model -corner $corner -library_name $::env(DESIGN_NAME)_$corner $views/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
