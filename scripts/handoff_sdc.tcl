source $::env(SCRIPTS_DIR)/load.tcl
source flow/timing_modes.tcl
load_design 6_final.odb 6_final.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef

# MODE CONSTRAINTS
# The mode's SDC is read as the flow reads it after the tree, with the
# extracted wires in place, so that the port budgets take their reference
# registers from the final clock arrivals. It replaces the functional
# constraints of the stage, and is written back with every sourced file
# and every computed value resolved.
set mode $::env(HANDOFF_MODE)
set sdc_file [file join [file dirname $::env(SDC_FILE)] $mode.sdc]
set ::clock_tree_built 1
read_mode $mode $sdc_file 0
write_sdc -mode $mode -digits 4 $::env(HANDOFF_SDC_OUT)
