# SRAM CLOCK LEAD
# The clock head of each SRAM (its clock gate, or the macro's own clock pins
# where the clock runs free) is moved up the tree until the macro's clock
# pin leads the flops around it by SRAM_CLOCK_LEAD at the slow corner. It is
# then held back by buffers in front of it where it leads by more. The lead
# is measured without derates, which the constraints set again afterwards.
source flow/sram_clocks.tcl

set tolerance 0.05
# Routing takes about 0.25 ns off a lead measured here: the placement
# estimate of the flops' deeper branches is that much slower than their
# routed wires (partition 1.69 against 1.43 ns, top 2.54 against 2.21 to
# 2.38 ns at slow), while the SRAM's own path is short. The aim here is the
# lead wanted on the routed layout plus that loss.
set routing_loss 0.25
set lead [expr {$::env(SRAM_CLOCK_LEAD) + $routing_loss}]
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

# The tree cell that drives a net, buffer or inverter, if any
proc tree_cell {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match {sg13g2_[bi][un][fv]_*} [[[$driver getInst] getMaster] getName]]} {
    return [$driver getInst]
  }
  return ""
}

proc driver_centre {net} {
  set driver [$net getFirstOutput]
  set box [expr {$driver eq "NULL" ? [[lindex [$net getBTerms] 0] getBBox] : [[$driver getInst] getBBox]}]
  list [$box xCenter] [$box yCenter]
}

set_timing_derate -early 1.0
set_timing_derate -late 1.0
set taps 0

set report [open $::env(REPORTS_DIR)/sram_clock_lead.rpt w]
puts $report [format "%-32s %8s %8s %8s %8s %6s %6s %4s" sram flops_ns sram_ns lead_ns fast_ns moves buffers tap]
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

  # DEDICATED TAP
  # Where the lead still falls short, the head takes its clock through a
  # buffer of its own from a net higher up the tree, of the same polarity,
  # placed beside that net's driver: the long wire then hangs on the new
  # buffer and not on the tree net, whose slew stopped the moves above, and
  # the tree net's other loads keep their arrival.
  # The net that gives the longest lead within the slew limit is kept, and
  # the buffers below trim the lead if it comes out too long. The report's
  # last column counts the tap's cells.
  set flops [mean_arrival $clock_pins arrival_max_rise]
  set lead_now [expr {$flops - [get_property $macro_clock arrival_max_rise]}]
  set tapped 0
  if {$lead_now < $lead - $tolerance} {
    set net [[lindex $pins 0] getNet]
    set ancestors {}
    set walk $net
    set inverted 0
    while {[set cell [tree_cell $walk]] ne ""} {
      set inverted [expr {$inverted ^ [string match *inv* [[$cell getMaster] getName]]}]
      set walk [[$cell findITerm A] getNet]
      if {!$inverted} {
        lappend ancestors $walk
      }
    }
    if {[llength $ancestors]} {
      # The tap is a chain of one to three buffers, the first beside the
      # tree net's driver and the others spread evenly towards the head, so
      # that a long way to the head stays within the slew limit.
      set chain {}
      set chain_nets {}
      foreach index {0 1 2} {
        set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] sram_tap_${taps}_$index]
        set cell_net [odb::dbNet_create $block sram_tap_${taps}_${index}_out]
        $cell_net setSigType CLOCK
        [$cell findITerm X] connect $cell_net
        $cell setPlacementStatus PLACED
        lappend chain $cell
        lappend chain_nets $cell_net
      }
      set to [$head getBBox]
      set best [list $net $lead_now]
      foreach ancestor $ancestors {
        # A tree net that is already over the limit may take the tap as
        # long as its own slew hardly moves.
        move_pins $pins $net
        estimate_parasitics -placement
        set ancestor_limit [expr {max($max_slew, [net_slew $ancestor] + 0.005)}]
        lassign [driver_centre $ancestor] x y
        foreach stages {1 2 3} {
          set from $ancestor
          for {set index 0} {$index < $stages} {incr index} {
            set cell [lindex $chain $index]
            $cell setLocation [expr {$x + ([$to xCenter] - $x) * $index / $stages}] \
                              [expr {$y + ([$to yCenter] - $y) * $index / $stages}]
            [$cell findITerm A] connect $from
            set from [lindex $chain_nets $index]
          }
          move_pins $pins $from
          foreach size {sg13g2_buf_8 sg13g2_buf_16} {
            foreach cell $chain {
              $cell swapMaster [[ord::get_db] findMaster $size]
            }
            estimate_parasitics -placement
            set tried [expr {[mean_arrival $clock_pins arrival_max_rise] - [get_property $macro_clock arrival_max_rise]}]
            set slews [lmap cell_net [lrange $chain_nets 0 [expr {$stages - 1}]] {net_slew $cell_net}]
            if {[tcl::mathfunc::max {*}$slews] <= $max_slew && [net_slew $ancestor] <= $ancestor_limit
                && $tried > [lindex $best 1]} {
              set best [list $ancestor $tried $stages $size [lmap cell $chain {$cell getLocation}]]
            }
          }
          foreach cell $chain {
            [$cell findITerm A] disconnect
          }
        }
      }
      if {[lindex $best 0] eq $net} {
        move_pins $pins $net
        foreach cell $chain cell_net $chain_nets {
          odb::dbInst_destroy $cell
          odb::dbNet_destroy $cell_net
        }
      } else {
        lassign $best ancestor lead_now stages size places
        set from $ancestor
        for {set index 0} {$index < 3} {incr index} {
          set cell [lindex $chain $index]
          if {$index < $stages} {
            $cell swapMaster [[ord::get_db] findMaster $size]
            $cell setLocation {*}[lindex $places $index]
            [$cell findITerm A] connect $from
            $cell setDoNotTouch 1
            set from [lindex $chain_nets $index]
          } else {
            odb::dbInst_destroy $cell
            odb::dbNet_destroy [lindex $chain_nets $index]
          }
        }
        move_pins $pins $from
        incr taps
        set tapped $stages
        while {[set cell [tree_cell $net]] ne "" && [load_count $net] == 0} {
          set parent [[$cell findITerm A] getNet]
          odb::dbInst_destroy $cell
          odb::dbNet_destroy $net
          set net $parent
        }
      }
      estimate_parasitics -placement
      set flops [mean_arrival $clock_pins arrival_max_rise]
    }
  }

  # Buffers in front of the head while it leads by too much, each halfway
  # from the driver, so that it also splits a long wire, and of the size
  # that brings the lead nearest to the aim within the slew limit on both
  # sides (a sg13g2_buf_1 here once drove an SRAM's clock pin at 0.28 ns)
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
    set best [list [lindex $delay_cells end] inf]
    foreach cell $delay_cells {
      $added swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      set miss [expr {abs([mean_arrival $clock_pins arrival_max_rise] - [get_property $macro_clock arrival_max_rise] - $lead)}]
      set slew [expr {max([net_slew $net], [net_slew [[$added findITerm X] getNet]])}]
      if {$slew <= $max_slew && $miss < [lindex $best 1]} {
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
  set line [format "%-32s %8.3f %8.3f %8.3f %8.3f %6d %6d %4d" $name $flops $sram_slow [expr {$flops - $sram_slow}] \
              $fast $moves $buffers $tapped]
  puts $line
  puts $report $line
}
close $report
