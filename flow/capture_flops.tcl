# Bank capture flops at the read pins, before global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bank_master RM_IHPSG13_2P_256x16_c2_bm_bist

# Occupied spans of a row: fixed cells already in it, and hard placement blockages (the
# corner jogs)
proc row_spans {block row} {
  set row_box [$row getBBox]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
      lappend boxes [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend boxes [$blockage getBBox]
    }
  }
  set spans {}
  foreach box $boxes {
    if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
      lappend spans [list [$box xMin] [$box xMax]]
    }
  }
  return $spans
}

proc span_free {spans x0 x1} {
  foreach span $spans {
    lassign $span a b
    if {$x0 < $b && $x1 > $a} {
      return 0
    }
  }
  return 1
}

# The rows in front of a bank's pin edge, nearest first: above a mirrored bank, below an
# unmirrored one
proc pin_rows {block bank} {
  set box [$bank getBBox]
  set found {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
      continue
    }
    if {[$bank getOrient] eq "MX"} {
      set gap [expr {[$row_box yMin] - [$box yMax]}]
    } else {
      set gap [expr {[$box yMin] - [$row_box yMax]}]
    }
    if {$gap >= 0} {
      lappend found [list $gap $row]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

set placed 0
set farthest 0.0
foreach bank [$block getInsts] {
  if {[[$bank getMaster] getName] ne $bank_master} {
    continue
  }
  regsub {\.u_ram$} [$bank getName] {} prefix
  set rows [lrange [pin_rows $block $bank] 0 1]
  if {[llength $rows] == 0} {
    error "no row at the pin edge of [$bank getName]"
  }
  set spans [dict create]
  foreach row $rows {
    dict set spans $row [row_spans $block $row]
  }

  foreach iterm [$bank getITerms] {
    if {![regexp {^B_DOUT\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set flop ""
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {$inst ne $bank && [string first "${prefix}.rd_word" [$inst getName]] == 0} {
        set flop $inst
      }
    }
    if {$flop eq ""} {
      continue
    }

    # Nearest free sites to the pin's centre, alternating east and west, in the row at the
    # pin edge and else in the next one. Flops are almost as wide as the pin pitch, so the
    # flop of a pin beside a corner jog goes to the second row.
    set width [[$flop getMaster] getWidth]
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set x ""
    foreach row $rows {
      set site_width [[$row getSite] getWidth]
      set row_box [$row getBBox]
      set row_spans [dict get $spans $row]
      set origin [$row_box xMin]
      set start [expr {$origin + round(double($pin_x - $width / 2 - $origin) / $site_width) * $site_width}]
      for {set step 0} {$step < 40} {incr step} {
        foreach candidate [list [expr {$start + $step * $site_width}] [expr {$start - $step * $site_width}]] {
          if {$candidate >= [$row_box xMin] && $candidate + $width <= [$row_box xMax]
              && [span_free $row_spans $candidate [expr {$candidate + $width}]]} {
            set x $candidate
            break
          }
        }
        if {$x ne ""} {
          break
        }
      }
      if {$x ne ""} {
        break
      }
    }
    if {$x eq ""} {
      error "no free site for [$flop getName] in the two rows at its pin"
    }
    $flop setOrient [$row getOrient]
    $flop setLocation $x [$row_box yMin]
    # Fixed, because the timing-driven placer pulls these flops up to a millimetre toward the
    # syndrome unit, and a later legalization moved a free one 54 um (run grt-fast-02)
    $flop setPlacementStatus FIRM
    dict lappend spans $row [list $x [expr {$x + $width}]]
    set distance [expr {(abs($x + $width / 2 - $pin_x) + abs(([$row_box yMin] + [$row_box yMax]) / 2 - ([$pin_box yMin] + [$pin_box yMax]) / 2)) / double($dbu)}]
    set farthest [expr {max($farthest, $distance)}]
    incr placed
  }
}
if {$placed != 16 * 15} {
  error "placed $placed capture flops, expected [expr {16 * 15}]"
}
puts [format "capture flops placed at their read pins: %d, farthest %.1f um" $placed $farthest]
