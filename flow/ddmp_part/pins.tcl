# Every port lies on the north edge, over the centre column, in one run per
# interface. Clock and reset sit in the middle, next to the stream and pass
# control that feed the input registers at the top of the column.
set block [ord::get_db_block]

# CENTRE COLUMN
set left [ord::dbu_to_microns [[$block getDieArea] xMin]]
set right [ord::dbu_to_microns [[$block getDieArea] xMax]]
set middle [expr {($left + $right) / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[ord::dbu_to_microns [$box xMax]] < $middle} {
    set left [expr {max($left, [ord::dbu_to_microns [$box xMax]])}]
  } else {
    set right [expr {min($right, [ord::dbu_to_microns [$box xMin]])}]
  }
}

# INTERFACES
set interfaces {
  ring     {ring_sel ring_ce ring_se ring_ue ring_si ring_so}
  bist     {bist_*}
  readout  {out_*}
  clock    {clk rst_n ring_clk ring_rst_n}
  identity {part_id*}
  stream   {str_*}
  pass     {pass_*}
  peak     {peak_*}
  test     {test_mode scan_*}
}

set groups {}
set pin_count 0
foreach {name patterns} $interfaces {
  set pins {}
  foreach pattern $patterns {
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]] && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
        lappend pins [$bterm getName]
      }
    }
  }
  if {[llength $pins] > 0} {
    lappend groups $name [lsort -dictionary $pins]
    incr pin_count [llength $pins]
  }
}

# REGIONS
# Each interface gets a share of the span by its pin count, with a gap
# between interfaces.
set gap 10.0
set pitch [expr {min(2.0, ($right - $left - $gap * ([llength $groups] / 2 - 1)) / $pin_count)}]
set length [expr {$pitch * $pin_count + $gap * ([llength $groups] / 2 - 1)}]
set start [expr {($left + $right - $length) / 2}]
foreach {name pins} $groups {
  set end [expr {$start + $pitch * [llength $pins]}]
  set_io_pin_constraint -pin_names $pins -region [format "top:%.2f-%.2f" $start $end]
  puts [format "Pins %-8s %3d at x %.1f to %.1f um" $name [llength $pins] $start $end]
  set start [expr {$end + $gap}]
}
