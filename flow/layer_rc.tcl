# LAYER PARASITICS
# The platform's layer values serve the estimates, but they give every cut
# a tenth of the resistance that the technology LEF states (2 ohm a Via1 to
# Via4 cut against 20), and the extractor takes a cut's resistance from the
# database, where these values land. Sign-off extracts with the LEF's cut
# resistance. On the top's clock nets the router's extraction therefore
# read 1.6 to 6.9 times less resistance than sign-off's (4.5 times less on
# the median net), with the same capacitance, and the routed repair timed
# hold with it. The platform's values are read first, and every
# cut layer then takes its resistance from the technology LEF.
source $::env(PLATFORM_DIR)/setRC.tcl

proc lef_cut_resistance {path} {
  set channel [open $path]
  set layer ""
  set type ""
  set cuts [dict create]
  while {[gets $channel line] >= 0} {
    set line [string trim [lindex [split $line "#"] 0]]
    if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set type ""
    } elseif {[regexp {^TYPE\s+(\S+)\s*;} $line -> kind]} {
      set type $kind
    } elseif {$type eq "CUT" && [regexp {^RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set cuts $layer $ohms
    } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
      set type ""
    }
  }
  close $channel
  return $cuts
}

set cuts [lef_cut_resistance $::env(TECH_LEF)]
if {[dict size $cuts] == 0} {
  error "no cut layer resistance in $::env(TECH_LEF)"
}
foreach via {Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
  if {![dict exists $cuts $via]} {
    error "$via has no resistance in $::env(TECH_LEF)"
  }
  # set_layer_rc takes kilohms here, as the platform's file does.
  set_layer_rc -via $via -resistance [expr {[dict get $cuts $via] / 1000.0}]
}
