source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]

# CHAIN TRACE
# Each chain is followed back from its scan output to its scan input on the
# final layout, through the buffers that repair put on the scan nets: from
# a scan flop to the driver of its scan input, from a lockup latch or a
# plain flop (the retiming flop) to the driver of D, and through a hardened
# block from its scan output pin to the driver of the scan input of the
# same bit. Any other cell on the way stops the trace.
proc input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc trace_chain {block bit} {
  set scan_in "scan_in\[$bit\]"
  set net [[$block findBTerm "scan_out\[$bit\]"] getNet]
  set elements {}
  set buffers 0
  while 1 {
    if {$net eq "NULL"} {
      error "chain $bit: an unconnected scan net"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        if {[$bterm getName] ne $scan_in} {
          error "chain $bit reaches [$bterm getName] instead of $scan_in"
        }
        return [list $elements $buffers]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "chain $bit: net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock]} {
      set pin [[$driver getMTerm] getName]
      if {![regexp {^scan_out\[(\d+)\]$} $pin -> inner]} {
        error "chain $bit leaves block $name at $pin"
      }
      set elements [linsert $elements 0 [list block $name [$master getName] $inner]]
      set next [$inst findITerm "scan_in\[$inner\]"]
    } elseif {[$master findMTerm SCD] ne "NULL"} {
      set elements [linsert $elements 0 [list flop $name [$master getName]]]
      set next [$inst findITerm SCD]
    } elseif {[$master findMTerm GATE_N] ne "NULL" || [$master findMTerm GATE] ne "NULL"} {
      set elements [linsert $elements 0 [list latch $name [$master getName]]]
      set next [$inst findITerm D]
    } elseif {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL"} {
      set elements [linsert $elements 0 [list retime $name [$master getName]]]
      set next [$inst findITerm D]
    } else {
      set pins [input_pins $inst]
      if {[llength $pins] != 1} {
        error "chain $bit passes $name ([$master getName]), which has [llength $pins] inputs"
      }
      incr buffers
      set next [lindex $pins 0]
    }
    set net [$next getNet]
  }
}

# Every scan output of the level, in the order of its bit
set bits {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> bit]} {
    lappend bits $bit
  }
}
if {![llength $bits]} {
  error "[$block getName] has no scan outputs"
}

# One line for each element, from the scan input to the scan output, with
# names as the timer writes them
proc line {args} {
  join [lmap word $args {string map {"\\\[" "\[" "\\\]" "\]"} $word}] \t
}

set stream [open $::env(HANDOFF_CHAINS) w]
puts $stream [line chain kind instance master detail]
foreach bit [lsort -integer $bits] {
  lassign [trace_chain $block $bit] elements buffers
  puts $stream [line $bit in "scan_in\[$bit\]" - -]
  foreach element $elements {
    lassign $element kind name master detail
    puts $stream [line $bit $kind $name $master [expr {$detail eq "" ? "-" : $detail}]]
  }
  puts $stream [line $bit out "scan_out\[$bit\]" - $buffers]
}
close $stream
