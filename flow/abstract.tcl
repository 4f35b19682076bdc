# One corner a session (CORNERS names it), since a session with several
# corners gives every view the slow corner's clock-to-output delays.
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(VIEW_STAGE)
load_design $stage.odb abstract.sdc

# The views serve functional use. The flow leaves scan_en free after the
# clock tree, so it is held at 0 again here.
set_case_analysis 0 [get_ports scan_en]

if {$stage ne "3_place"} {
  set_propagated_clock [all_clocks]
}
if {[string match {[34]_*} $stage]} {
  estimate_parasitics -placement
} else {
  source flow/corner_spef.tcl
  write_corner_spef $::env(RESULTS_DIR)/abstract_$::env(CORNERS).spef $::env(CORNERS)
}

# The top derates the block's arcs itself, and its own tree sets the latency
# up to the block's clock pin.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
set views $::env(ABSTRACT_DIR)
file mkdir $views
write_timing_model -corner $corner -library_name $::env(DESIGN_NAME)_$corner $views/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
