source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

set corner $::env(CORNERS)
set name $::env(DESIGN_NAME)
set folder $::env(HANDOFF_DIR)
file mkdir $folder

# PARASITICS
# The kit's extraction rules are nominal. The slow corner takes 12% more
# wire capacitance and the fast corner 12% less, as sign-off does, so each
# corner has its own SPEF.
set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $folder/${name}_$corner.raw
set channel [open $folder/${name}_$corner.raw]
set text [read $channel]
close $channel
if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text]} {
  error "no capacitance unit line in the extracted SPEF"
}
set channel [open $folder/${name}_$corner.spef w]
puts -nonewline $channel $text
close $channel
file delete $folder/${name}_$corner.raw
read_spef $folder/${name}_$corner.spef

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
