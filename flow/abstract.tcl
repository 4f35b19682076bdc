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

# INPUT GATES ON EVERY LAYER
# The abstract gives each input's gate area on one layer, Metal2 to Metal5
# (53 of the 136 inputs on Metal5), from which the router counts it. The
# router then counts no gate on the top's wires into the pin below that
# layer, while sign-off's antenna check counts the gate area on every layer:
# on the layout of commit 57e88cc it failed two top nets into u_part0's
# inputs on Metal3 (ratios 242.85 and 413.07 against 200) that the router's
# check had passed. The gate area is therefore written without its layer,
# so that the top's router repairs the same nets.
set lef_file $views/$::env(DESIGN_NAME).lef
set lef [open $lef_file]
set text [read $lef]
close $lef
set gates [regsub -all -line {^(\s*ANTENNAGATEAREA\s+[0-9.]+)\s+LAYER\s+\S+\s*;} $text {\1 ;} text]
if {$gates == 0} {
  error "no input gate area with a layer in $lef_file"
}
set lef [open $lef_file w]
puts -nonewline $lef $text
close $lef
puts "Input gate areas written for every layer: $gates"
