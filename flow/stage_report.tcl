source $::env(SCRIPTS_DIR)/load.tcl
source flow/sram_clocks.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]

# PARASITICS
# Estimated on the placement before global routing, on the global routes
# until detailed routing, and extracted from the wires after it.
# Scenes made later for other modes are annotated again from the same SPEF.
set routed [expr {[string match {[56]_*} $stage] && $stage ne "5_1_grt"}]
proc annotate {stage routed} {
  if {$routed} {
    read_spef $::env(RESULTS_DIR)/$stage.spef
  } elseif {$stage eq "5_1_grt"} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$stage.spef
}
annotate $stage $routed

# CELLS
# Hold buffers are the cells that hold repair names hold*, and lead buffers
# those in front of the SRAM clock gates.
set block [ord::get_db_block]
set cell_count 0
set cell_area 0.0
set hold_area 0.0
set clock_area 0.0
set filler_area 0.0
set diodes 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  switch -glob [$master getName] {
    sg13g2_fill* {
      set filler_area [expr {$filler_area + $area}]
      continue
    }
    sg13g2_antenna* { incr diodes }
  }
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
  }
  if {[string match clkbuf* [$inst getName]] || [string match sram_lead* [$inst getName]]} {
    set clock_area [expr {$clock_area + $area}]
  }
}

# ROUTER VIOLATIONS
set violations ""
if {$routed} {
  set drc $::env(REPORTS_DIR)/5_route_drc.rpt
  if {[file exists $drc]} {
    set stream [open $drc]
    set violations [regexp -all -line {^\s*violation type:} [read $stream]]
    close $stream
  } else {
    set violations "no report"
  }
}

# UNROUTED NETS
# Signal and clock nets with two or more pins and no routed wire.
set unrouted ""
if {$routed} {
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
}

set report [open $::env(REPORTS_DIR)/${stage}_summary.rpt w]
puts $report [format "stage            %s" $stage]
puts $report [format "setup_wns_ns     %.3f" [sta::worst_slack -max -corner [sta::find_corner slow]]]
puts $report [format "setup_tns_ns     %.3f" [sta::total_negative_slack -max -corner [sta::find_corner slow]]]
puts $report [format "hold_wns_ns      %.3f" [sta::worst_slack -min -corner [sta::find_corner fast]]]
puts $report [format "hold_tns_ns      %.3f" [sta::total_negative_slack -min -corner [sta::find_corner fast]]]
puts $report [format "hold_wns_slow_ns %.3f" [sta::worst_slack -min -corner [sta::find_corner slow]]]
puts $report [format "cells            %d" $cell_count]
puts $report [format "cell_area_um2    %.0f" $cell_area]
puts $report [format "hold_area_um2    %.0f" $hold_area]
puts $report [format "hold_area_pct    %.2f" [expr {100 * $hold_area / $cell_area}]]
puts $report [format "clock_area_um2   %.0f" $clock_area]
puts $report [format "filler_area_um2  %.0f" $filler_area]
puts $report [format "antenna_diodes   %d" $diodes]
if {$violations ne ""} {
  puts $report [format "router_drc       %s" $violations]
}
if {$unrouted ne ""} {
  puts $report [format "unrouted_nets    %d" $unrouted]
}

# SRAM CLOCK LEAD
# Mean latency of the flops around each SRAM against its clock pin, late at
# the slow corner and early at the fast one, without derates.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
puts $report [format "\n%-32s %9s %9s %9s %9s %9s %9s" sram flops_slow sram_slow lead_slow flops_fast sram_fast lead_fast]
foreach sram [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
  set macro_clock [get_pins -of_objects $sram -filter "name == A_CLK"]
  set clocks [sram_neighbour_clocks $sram]
  set slow [mean_arrival $clocks arrival_max_rise]
  set fast [mean_arrival $clocks arrival_min_rise]
  set sram_slow [get_property $macro_clock arrival_max_rise]
  set sram_fast [get_property $macro_clock arrival_min_rise]
  puts $report [format "%-32s %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f" [get_full_name $sram] \
    $slow $sram_slow [expr {$slow - $sram_slow}] $fast $sram_fast [expr {$fast - $sram_fast}]]
}
close $report

sta::redirect_file_append_begin $::env(REPORTS_DIR)/${stage}_summary.rpt
report_clock_latency -corner slow
report_clock_latency -corner fast
sta::redirect_file_end

# TEST MODES
# Shift, where the level has it, takes over the session's scenes from the
# functional constraints, and capture gets scenes of its own. The stagger
# report reads arrivals over all scenes, so it runs before capture's exist.
source flow/timing_modes.tcl
set ::clock_tree_built 1
set report [open $::env(REPORTS_DIR)/${stage}_summary.rpt a]
proc mode_line {mode slow fast} {
  format "%-8s %12.3f %12.3f %12.3f %12.3f" $mode [worst_slack -max -scene $slow] \
    [total_negative_slack -max -scene $slow] [worst_slack -min -scene $fast] [worst_slack -min -scene $slow]
}
set lines {}
set new_scenes 0
if {[info exists ::env(SHIFT_SDC_FILE)] && $::env(SHIFT_SDC_FILE) ne ""} {
  read_mode shift $::env(SHIFT_SDC_FILE) 0
  lappend lines [mode_line shift slow fast]
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  source flow/stagger_report.tcl
  set new_scenes 1
}
read_mode capture $::env(TEST_SDC_FILE) $new_scenes
if {$new_scenes} {
  annotate $stage $routed
  lappend lines [mode_line capture capture_slow capture_fast]
} else {
  lappend lines [mode_line capture slow fast]
}
puts $report [format "\n%-8s %12s %12s %12s %12s" mode setup_wns_ns setup_tns_ns hold_wns_ns hold_slow_ns]
puts $report [join $lines \n]
close $report
