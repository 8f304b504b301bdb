# Track port buffers at their pins (in no released layout)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Rows that touch the west core edge, by their lower edge
set core_box [$block getCoreArea]
set west_rows {}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box xMin] == [$core_box xMin]} {
    lappend west_rows [list [$row_box yMin] [$row_box yMax] $row]
  }
}
set west_rows [lsort -integer -index 0 $west_rows]
if {[llength $west_rows] == 0} {
  error "port buffers: no row starts at the west core edge"
}

proc row_at {rows y} {
  set best ""
  set best_gap ""
  foreach entry $rows {
    lassign $entry y0 y1 row
    set gap [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
    if {$best_gap eq "" || $gap < $best_gap} {
      set best $row
      set best_gap $gap
    }
  }
  return $best
}

# Rows already taken by a moved buffer, so that neighbours go one row up or down
set taken [dict create]
set moved 0
set run_before 0.0
set run_after 0.0

# The timing-driven placer takes each trk_* buffer to its lane, so the port nets ran up to
# 1,424 um along the west edge (fast build b5). With the buffers moved, the route still had
# 5 gcell edges one track over there (run grt-fast-03), so the flow leaves this step out.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match trk_* $name]} {
    continue
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] != 1} {
    error "port buffers: $name drives [llength $loads] pins, expected its one port buffer"
  }
  set buffer [[lindex $loads 0] getInst]
  if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
    error "port buffers: $name drives [[$buffer getMaster] getName], not a buffer"
  }
  set pin_box [$bterm getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  lassign [$buffer getLocation] old_x old_y
  set run_before [expr {$run_before + abs($old_y - $pin_y) / double($dbu)}]

  # The pin's row, else the nearest free one above or below it
  set index [lsearch -exact [lmap entry $west_rows {lindex $entry 2}] [row_at $west_rows $pin_y]]
  set chosen ""
  for {set step 0} {$step < 32 && $chosen eq ""} {incr step} {
    foreach candidate [list [expr {$index + $step}] [expr {$index - $step}]] {
      if {$candidate >= 0 && $candidate < [llength $west_rows] && ![dict exists $taken $candidate]} {
        set chosen $candidate
        break
      }
    }
  }
  if {$chosen eq ""} {
    error "port buffers: no free west row near $name"
  }
  dict set taken $chosen 1
  set row [lindex $west_rows $chosen 2]
  set row_box [$row getBBox]
  # Two sites in from the edge, clear of the row's end cap
  set x [expr {[$row_box xMin] + 2 * [[$row getSite] getWidth]}]
  $buffer setOrient [$row getOrient]
  $buffer setLocation $x [$row_box yMin]
  # Left PLACED, so the later legalizations may shift it along its row
  $buffer setPlacementStatus PLACED
  set run_after [expr {$run_after + abs([$row_box yMin] - $pin_y) / double($dbu)}]
  incr moved
}
if {$moved == 0} {
  error "port buffers: no trk_* port found"
}
puts [format "port buffers: %d trk_* buffers moved to their pins' rows, port net run north-south %.0f um before, %.0f um after" \
  $moved $run_before $run_after]

source $::env(FLOW_DIR)/scan_stitch.tcl
