# Bank capture flops at the read pins, before global placement
#
# Each bank's read-data capture flop goes into the channel row next to the bank's pin edge,
# under its B_DOUT pin, and is fixed so that global placement keeps it there. The timing-
# driven placer otherwise pulls the flops toward the syndrome unit, up to a millimetre from
# the pins, and the SRAM's access then shares the cycle with that wire. The flops are set
# free again after global placement (flow/scan_stitch.tcl), so that legalization may shift
# them by a site or two.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bank_master RM_IHPSG13_2P_256x16_c2_bm_bist

# Occupied spans of a row: fixed cells already in it
proc row_spans {block row} {
  set row_box [$row getBBox]
  set spans {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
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

# The row that touches a bank's pin edge: above a mirrored bank, below an unmirrored one
proc pin_row {block bank} {
  set box [$bank getBBox]
  set best ""
  set best_gap ""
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
    if {$gap >= 0 && ($best_gap eq "" || $gap < $best_gap)} {
      set best $row
      set best_gap $gap
    }
  }
  return $best
}

set placed 0
set farthest 0.0
foreach bank [$block getInsts] {
  if {[[$bank getMaster] getName] ne $bank_master} {
    continue
  }
  regsub {\.u_ram$} [$bank getName] {} prefix
  set row [pin_row $block $bank]
  if {$row eq ""} {
    error "no row at the pin edge of [$bank getName]"
  }
  set site_width [[$row getSite] getWidth]
  set row_box [$row getBBox]
  set spans [row_spans $block $row]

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

    # Nearest free sites to the pin's centre, alternating east and west
    set width [[$flop getMaster] getWidth]
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set origin [$row_box xMin]
    set start [expr {$origin + round(double($pin_x - $width / 2 - $origin) / $site_width) * $site_width}]
    set x ""
    for {set step 0} {$step < 200} {incr step} {
      foreach candidate [list [expr {$start + $step * $site_width}] [expr {$start - $step * $site_width}]] {
        if {$candidate >= [$row_box xMin] && $candidate + $width <= [$row_box xMax]
            && [span_free $spans $candidate [expr {$candidate + $width}]]} {
          set x $candidate
          break
        }
      }
      if {$x ne ""} {
        break
      }
    }
    if {$x eq ""} {
      error "no free site for [$flop getName] in its channel row"
    }
    $flop setOrient [$row getOrient]
    $flop setLocation $x [$row_box yMin]
    $flop setPlacementStatus FIRM
    lappend spans [list $x [expr {$x + $width}]]
    set distance [expr {(abs($x + $width / 2 - $pin_x) + abs(([$row_box yMin] + [$row_box yMax]) / 2 - ([$pin_box yMin] + [$pin_box yMax]) / 2)) / double($dbu)}]
    set farthest [expr {max($farthest, $distance)}]
    incr placed
  }
}
if {$placed != 16 * 15} {
  error "placed $placed capture flops, expected [expr {16 * 15}]"
}
puts [format "capture flops placed at their read pins: %d, farthest %.1f um" $placed $farthest]
