# SRAM CLOCK LEAD
# The clock head of each SRAM (its clock gate, or the macro's own clock pins
# where the clock runs free) is moved up the tree until the macro's clock
# pin leads the flops around it by SRAM_CLOCK_LEAD at the slow corner. It is
# then held back by buffers in front of it where it leads by more. The lead
# is measured without derates, which the constraints set again afterwards.
source flow/sram_clocks.tcl

set lead $::env(SRAM_CLOCK_LEAD)
set tolerance 0.05
# Liberty's fanout limit, on clocks too
set max_fanout 8
set delay_cells {sg13g2_buf_2 sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_8}
# Below the constraints' clock-path limit of 0.2 ns, since routing adds to
# the estimate
set max_slew 0.18
set block [ord::get_db_block]

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    incr count [$iterm isInputSignal]
  }
  return $count
}

proc tree_buffer {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    return [$driver getInst]
  }
  return ""
}

proc net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [sta::db_to_sta_pin $iterm]
      foreach property {slew_max_rise slew_max_fall} {
        set worst [expr {max($worst, [get_property $pin $property])}]
      }
    }
  }
  return $worst
}

proc move_pins {pins net} {
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
}

set_timing_derate -early 1.0
set_timing_derate -late 1.0

set report [open $::env(REPORTS_DIR)/sram_clock_lead.rpt w]
puts $report [format "%-32s %8s %8s %8s %8s %6s %6s" sram flops_ns sram_ns lead_ns fast_ns moves buffers]
foreach sram [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
  set name [get_full_name $sram]
  set macro_clock [get_pins -of_objects $sram -filter "name == A_CLK"]
  set clock_pins [sram_neighbour_clocks $sram]

  # The head: a clock gate from the RTL, whose wiring may change here, or
  # the macro's pins on its clock net (A_CLK and A_BIST_CLK)
  set macro_net [[sta::sta_to_db_pin $macro_clock] getNet]
  set driver [$macro_net getFirstOutput]
  if {$driver ne "NULL" && [string match sg13g2_*lgcp* [[[$driver getInst] getMaster] getName]]} {
    set head [$driver getInst]
    set pins [list [$head findITerm CLK]]
    $head setDoNotTouch 0
  } else {
    set head [sta::sta_to_db_inst $sram]
    set pins {}
    foreach pin [$macro_net getITerms] {
      if {[$pin getInst] eq $head} {
        lappend pins $pin
      }
    }
  }

  # Up the tree while the lead falls short. A tree buffer left without
  # loads goes, and so on up.
  set moves 0
  while 1 {
    estimate_parasitics -placement
    set flops [mean_arrival $clock_pins arrival_max_rise]
    set net [[lindex $pins 0] getNet]
    set buffer [tree_buffer $net]
    if {$flops - [get_property $macro_clock arrival_max_rise] >= $lead - $tolerance || $buffer eq ""} {
      break
    }
    # A parent that would pass the fanout limit is passed over.
    set parent [[$buffer findITerm A] getNet]
    while {[load_count $parent] + [llength $pins] > $max_fanout && [tree_buffer $parent] ne ""} {
      set parent [[[tree_buffer $parent] findITerm A] getNet]
    }
    # A parent whose clock slew the long wire to the macro would push past
    # the limit keeps its loads, and the lead stays short.
    move_pins $pins $parent
    estimate_parasitics -placement
    if {[net_slew $parent] > $max_slew} {
      move_pins $pins $net
      break
    }
    incr moves
    while {$buffer ne "" && [load_count $net] == 0} {
      set parent [[$buffer findITerm A] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      set net $parent
      set buffer [tree_buffer $net]
    }
  }

  # Buffers in front of the head while it leads by too much, each halfway
  # from the driver, so that it also splits a long wire, and of the size
  # that brings the lead nearest to the aim
  set buffers 0
  while {$flops - [get_property $macro_clock arrival_max_rise] > $lead + $tolerance && $buffers < 4} {
    set net [[lindex $pins 0] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set from [[lindex [$net getBTerms] 0] getBBox]
    } else {
      set from [[$driver getInst] getBBox]
    }
    set to [$head getBBox]
    set middle [list [ord::dbu_to_microns [expr {([$from xCenter] + [$to xCenter]) / 2}]] \
                     [ord::dbu_to_microns [expr {([$from yCenter] + [$to yCenter]) / 2}]]]
    set loads [lmap pin $pins {sta::db_to_sta_pin $pin}]
    set added [sta::sta_to_db_inst [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $loads \
                 -location $middle -buffer_name sram_lead -net_name sram_lead]]
    set best {}
    foreach cell $delay_cells {
      $added swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      set miss [expr {abs([mean_arrival $clock_pins arrival_max_rise] - [get_property $macro_clock arrival_max_rise] - $lead)}]
      if {$best eq "" || $miss < [lindex $best 1]} {
        set best [list $cell $miss]
      }
    }
    $added swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    $added setDoNotTouch 1
    incr buffers
    estimate_parasitics -placement
    set flops [mean_arrival $clock_pins arrival_max_rise]
  }

  if {[string match sg13g2_*lgcp* [[$head getMaster] getName]]} {
    $head setDoNotTouch 1
  }

  set sram_slow [get_property $macro_clock arrival_max_rise]
  set fast [expr {[mean_arrival $clock_pins arrival_min_rise] - [get_property $macro_clock arrival_min_rise]}]
  set line [format "%-32s %8.3f %8.3f %8.3f %8.3f %6d %6d" $name $flops $sram_slow [expr {$flops - $sram_slow}] \
              $fast $moves $buffers]
  puts $line
  puts $report $line
}
close $report
