source flow/free_kept_cells.tcl

# SCAN CHAIN ENDS
# Now that the pins are placed, each lockup latch and retiming flop, with
# its tie cell, and then the latch's output buffer, is fixed in the rows
# nearest to its own scan pin, so that the undelayed clock meets the chain
# right at the pins. Fixed cells keep the global and detailed placement
# from pulling them south to the partitions, whose pins they also drive.
set block [ord::get_db_block]

# Rows, and the spans taken in each so far. The hook is sourced inside a
# proc, so both are global.
set ::scan_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::scan_rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set ::scan_taken [dict create]

proc fits {spans x1 x2} {
  foreach span $spans {
    if {$x1 < [lindex $span 1] && [lindex $span 0] < $x2} {
      return 0
    }
  }
  return 1
}

# The cells of a unit go side by side in one row, as near to the pin as the
# rows and the cells already fixed allow.
proc fix_beside {cells pin_x pin_y} {
  upvar #0 scan_rows rows scan_taken taken
  set site [[[lindex $rows 0 0] getSite] getWidth]
  set width 0
  foreach cell $cells {
    incr width [[$cell getMaster] getWidth]
  }
  set best {}
  foreach entry $rows {
    lassign $entry row x_min y_min x_max y_max
    if {$x_max - $x_min < $width} {
      continue
    }
    set spans [expr {[dict exists $taken $row] ? [dict get $taken $row] : {}}]
    set start [expr {$x_min + ($pin_x - $width / 2 - $x_min) / $site * $site}]
    set start [expr {min(max($start, $x_min), $x_max - $width)}]
    for {set step 0} {$step < ($x_max - $x_min) / $site} {incr step} {
      set found ""
      foreach x [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        if {$x >= $x_min && $x + $width <= $x_max && [fits $spans $x [expr {$x + $width}]]} {
          set found $x
          break
        }
      }
      if {$found ne ""} {
        set cost [expr {abs($found + $width / 2 - $pin_x) + abs($y_max - $pin_y)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $row $found $y_min]
        }
        break
      }
    }
  }
  if {$best eq ""} {
    error "no room in the rows for [[lindex $cells 0] getName]"
  }
  lassign $best cost row x y
  dict lappend taken $row [list $x [expr {$x + $width}]]
  foreach cell $cells {
    $cell setOrient [$row getOrient]
    $cell setLocation $x $y
    $cell setPlacementStatus FIRM
    incr x [[$cell getMaster] getWidth]
  }
  return $cost
}

set farthest 0
foreach port $::env(SCAN_LOCKUP_PORTS) {
  foreach {kind pin} {lockup scan_in retime scan_out} {
    set bterm [$block findBTerm "$pin\[$port\]"]
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    if {!$found} {
      error "$pin\[$port\] is not placed"
    }
    set cells [list [$block findInst scan_tie_${kind}_$port] [$block findInst scan_${kind}_$port]]
    if {$kind eq "lockup"} {
      lappend cells [$block findInst scan_lockup_buf_$port]
    }
    set farthest [expr {max($farthest, [fix_beside $cells $pin_x $pin_y])}]
  }
}
puts [format "Lockup latches and retiming flops fixed beside their scan pins, at most %.1f um away" \
  [ord::dbu_to_microns $farthest]]
