set_thread_count $::env(THREADS)

set corner $::env(CORNER)
set sdc_file $::env(SDC)
set mode [file rootname [file tail $sdc_file]]

# LIBRARIES
# The settings file holds the flow's lists of Liberty files by corner. The
# block's own timing views are left out, because the block is linked from its
# netlist.
set block [expr {[info exists ::env(BLOCK)] ? $::env(BLOCK) : ""}]
set libraries {}
set settings [open $::env(LIB_SETTINGS)]
foreach line [split [read $settings] \n] {
  if {[regexp "^[string toupper $corner]_LIB_FILES: (.*)$" $line -> files]} {
    set libraries $files
  }
}
close $settings
if {![llength $libraries]} {
  error "no [string toupper $corner]_LIB_FILES in $::env(LIB_SETTINGS)"
}
foreach library $libraries {
  if {$block ne "" && [string match "${block}_*.lib" [file tail $library]]} continue
  read_liberty $library
}

# NETLISTS
read_verilog $::env(NETLIST)
if {$block ne ""} {
  read_verilog $::env(BLOCK_NETLIST)
}
link_design $::env(DESIGN)

set block_instances {}
if {$block ne ""} {
  foreach instance [get_cells *] {
    if {[get_property $instance ref_name] eq $block} {
      lappend block_instances [get_full_name $instance]
    }
  }
  if {![llength $block_instances]} {
    error "$::env(DESIGN) holds no instance of $block"
  }
}

# PARASITICS
# The level's own file first, then the block's file once for each copy.
read_spef $::env(SPEF)
foreach instance $block_instances {
  read_spef -path $instance $::env(BLOCK_SPEF)
}

# CONSTRAINTS
# Port budgets follow the built tree, as in the flow after clock tree
# synthesis. In a flat run the mean arrival that they refer to counts the
# block's flip-flops too.
set ::clock_tree_built 1
source $sdc_file
set_propagated_clock [all_clocks]

# The block's SDC budgets its ports, which are inner pins here and are timed
# on real paths. Its clock exceptions have twins in the top's SDC under the
# same clock names. Only constraints on the block's inner pins are carried
# over, once for each instance. Any command other than case analysis that
# names an inner object stops the run, so that a new exception is never
# dropped unseen.
set carried 0
if {$block ne ""} {
  set block_files [list [file join $::env(BLOCK_SDC_DIR) $mode.sdc]]
  set lines {}
  while {[llength $block_files]} {
    set block_files [lassign $block_files file_name]
    set stream [open $file_name]
    foreach line [split [read $stream] \n] {
      if {[regexp {^\s*source\s+(\S+)\s*$} $line -> sourced]} {
        lappend block_files $sourced
      }
      lappend lines [list $file_name $line]
    }
    close $stream
  }
  foreach entry $lines {
    lassign $entry block_sdc line
    if {![regexp {get_(pins|cells|nets)} $line]} continue
    if {![regexp {^\s*set_case_analysis\s+(\S+)\s+\[get_pins\s+\{?([^\]\}]+)\}?\]\s*$} $line -> value pattern]} {
      error "$block_sdc: no flat form for: [string trim $line]"
    }
    foreach instance $block_instances {
      set pins [get_pins $instance/$pattern]
      if {![llength $pins]} {
        error "$block_sdc: $instance/$pattern matches no pin"
      }
      set_case_analysis $value $pins
      incr carried [llength $pins]
    }
  }
}
puts "carried over from the block's SDC: $carried pins"

# Constraints of the top that only a flat run can apply, on the blocks'
# inner registers
set flat_sdc [file join [file dirname $sdc_file] flat.tcl]
if {[file exists $flat_sdc]} {
  source $flat_sdc
}

if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
  source $::env(EXTRA_SDC)
}
