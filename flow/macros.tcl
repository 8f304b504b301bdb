# Codeword buffer placement: two columns of four facing bank pairs

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]

# Columns and rows, in um from the core origin
# The west strip is about 260 um wide. At 220 um the global route of the first clock tree
# run came 56 tracks short on the vertical layers beside the top bank, where the 32 lanes
# meet the slot control, out of about 540 (grt-base-01). The 30 um gap between the columns
# carries about 60 wires north and south. Column A starts 0.1 um east of a line of the
# global router's 7.2 um grid, so that no grid cell beside its north-west corner is cut
# by the bank (grt-base-08).
set column_x {263.62 713.62}
# The fast revision moves both columns east by BANK_COLUMN_SHIFT um (flow/config.mk), a
# whole number of gcells, to widen the west strip: its track inputs, slot control's pointer
# copies and the top banks' words filled the strip's north-south tracks at the height of the
# top channel of column A. At 86.4 um, the whole gcells nearest the 88.3 um pitch of the
# TopMetal1 straps, each bank keeps its place against the straps within 1.9 um (run
# grt-fast-04).
if {[info exists ::env(BANK_COLUMN_SHIFT)]} {
  set column_x [lmap x $column_x {expr {$x + $::env(BANK_COLUMN_SHIFT)}}]
}
# Channels of 60.9 um and backs 5.9 um apart put the top edge of the column 0.4 um above
# a line of the global router's 7.2 um grid. With 60 and 5 um it lay 1.5 um into a grid
# row, which then lost its horizontal tracks beside the top bank's corner (run
# grt-base-05).
set channel 60.9
set pair_gap 5.9
set bank_master RM_IHPSG13_2P_256x16_c2_bm_bist

proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

# Banks by query, sorted by their index
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} {
    continue
  }
  if {![regexp {bank\D*(\d+)} [$inst getName] -> index]} {
    error "bank index not found in [$inst getName]"
  }
  lappend banks [list $index $inst]
}
set banks [lsort -integer -index 0 $banks]
if {[llength $banks] != 16} {
  error "expected 16 banks of $bank_master, found [llength $banks]"
}

set bank_width [expr {[[[lindex $banks 0 1] getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[[lindex $banks 0 1] getMaster] getHeight] / double($dbu)}]
set pair_pitch [expr {2 * $bank_height + $channel + $pair_gap}]

# Place and fix
# Bank b is written by tracks b/2 mod 8 + {0, 8, 16, 24}, so banks 2j and 2j+1 hear the
# same four tracks and share one channel. Pair j goes to row j/2 counted from the north,
# in column A for even j and B for odd j, because the middle of its four tracks moves south
# by one track per j.
foreach entry $banks {
  lassign $entry index inst
  set pair [expr {$index / 2}]
  set row_from_north [expr {$pair / 2}]
  set level [expr {3 - $row_from_north}]
  set x [expr {$core_x0 + [lindex $column_x [expr {$pair % 2}]]}]
  set y [expr {$core_y0 + $level * $pair_pitch}]
  if {$index % 2 == 0} {
    # Lower bank mirrored so that its pins face up into the channel
    set orient MX
  } else {
    set orient R0
    set y [expr {$y + $bank_height + $channel}]
  }
  $inst setOrient $orient
  $inst setLocation [expr {round([snap $x 0.005] * $dbu)}] [expr {round([snap $y 0.005] * $dbu)}]
  # FIRM is written as FIXED in DEF
  $inst setPlacementStatus FIRM
  puts [format "bank %2d %-40s %-2s at %8.3f %8.3f" $index [$inst getName] $orient $x $y]
}

# Corner jogs: hard blockages in two steps beyond each bank corner, where wires turn around
# the bank. At 16 by 8 um the global route still overflowed beside the north-west corner
# of the top bank (run grt-base-02).
set jog_long 24.0
set jog_short 12.0
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

proc blockage {block box core_box soft} {
  lassign $box ax ay bx by
  lassign $core_box cx0 cy0 cx1 cy1
  set x0 [expr {max(min($ax, $bx), $cx0)}]
  set x1 [expr {min(max($ax, $bx), $cx1)}]
  set y0 [expr {max(min($ay, $by), $cy0)}]
  set y1 [expr {min(max($ay, $by), $cy1)}]
  if {$x1 <= $x0 || $y1 <= $y0} {
    return
  }
  set created [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  if {$soft} {
    $created setSoft
  }
}

set long [expr {round($jog_long * $dbu)}]
set short [expr {round($jog_short * $dbu)}]
foreach entry $banks {
  set box [[lindex $entry 1] getBBox]
  foreach {x dx} [list [$box xMin] -1 [$box xMax] 1] {
    foreach {y dy} [list [$box yMin] -1 [$box yMax] 1] {
      blockage $block [list $x $y [expr {$x + $dx * $long}] [expr {$y + $dy * $short}]] $core_box 0
      blockage $block [list $x $y [expr {$x + $dx * $short}] [expr {$y + $dy * $long}]] $core_box 0
    }
  }
}

# Fast revision: the track pointers that slot control copies leave the west strip above the
# north-west corner of the top bank of column A. With cells placed right above that corner
# the wires turned east hugging the bank's top edge, and the fast revision's global route
# stayed a track over on up to nine gcell edges there (runs grt-fast-01 and grt-fast-02).
# A hard blockage above the corner (TOP_CORNER_BLOCKAGE, width and height in um) keeps their
# ends further north, so that they cross into the north band over a taller span.
if {[info exists ::env(TOP_CORNER_BLOCKAGE)]} {
  lassign $::env(TOP_CORNER_BLOCKAGE) corner_width corner_height
  set top_y [tcl::mathfunc::max {*}[lmap entry $banks {[[lindex $entry 1] getBBox] yMax}]]
  set west_x [tcl::mathfunc::min {*}[lmap entry $banks {[[lindex $entry 1] getBBox] xMin}]]
  blockage $block [list $west_x $top_y [expr {$west_x + round($corner_width * $dbu)}] \
    [expr {$top_y + round($corner_height * $dbu)}]] $core_box 0
  # TOP_CORNER_WEST_BLOCKAGE (width and height in um) keeps cells off the strip beside the
  # corner, below the top edge, where those wires run north along the bank before they turn.
  # With the wider strip slot control's cells filled that place, and the last gcell edge one
  # track over stood there (run grt-fast-04).
  if {[info exists ::env(TOP_CORNER_WEST_BLOCKAGE)]} {
    lassign $::env(TOP_CORNER_WEST_BLOCKAGE) west_width west_height
    blockage $block [list [expr {$west_x - round($west_width * $dbu)}] \
      [expr {$top_y - round($west_height * $dbu)}] $west_x $top_y] $core_box 0
  }
}

# Channel mouths: soft blockages at both ends of every channel, so that the placer leaves
# the entries to the wires while buffers may still go there
set mouth [expr {round(20.0 * $dbu)}]
foreach {lower upper} [lmap entry $banks {lindex $entry 1}] {
  set low_box [$lower getBBox]
  set high_box [$upper getBBox]
  set y0 [$low_box yMax]
  set y1 [$high_box yMin]
  foreach x [list [$low_box xMin] [$low_box xMax]] {
    blockage $block [list [expr {$x - $mouth}] $y0 [expr {$x + $mouth}] $y1] $core_box 1
  }
}
