# Spare and decoupling cells on a routed database

read_db $::env(START_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
source $::env(PROJECT_DIR)/flow/fastroute.tcl

# Fill out, start cells locked
set fill_before [llength [$block getInsts]]
remove_fillers
set fill_before [expr {$fill_before - [llength [$block getInsts]]}]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental

# Banks and their channels
set core [$block getCoreArea]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend banks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc on_bank {x y banks} {
  foreach bank $banks {
    lassign $bank x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# A channel is the gap between two banks of one column that face each other
set channels {}
foreach bank [lsort -integer -index 1 $banks] {
  lassign $bank x0 y0 x1 y1
  foreach other $banks {
    lassign $other u0 v0 u1 v1
    if {$u0 == $x0 && $v0 > $y1 && $v0 - $y1 > 20 * $dbu && $v0 - $y1 < 100 * $dbu} {
      lappend channels [list $x0 $y1 $x1 $v0]
    }
  }
}

# Cluster centres: the grid, then two in each channel that no grid point reaches
set columns $::env(SPARE_COLUMNS)
set rows $::env(SPARE_ROWS)
set pitch_x [expr {double([$core dx]) / $columns}]
set pitch_y [expr {double([$core dy]) / $rows}]
set centres {}
set dropped 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {int([$core xMin] + ($column + 0.5) * $pitch_x)}]
    set y [expr {int([$core yMin] + ($row + 0.5) * $pitch_y)}]
    if {[on_bank $x $y $banks]} {
      incr dropped
    } else {
      lappend centres [list grid $x $y]
    }
  }
}
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  if {[llength [lsearch -all -inline -not [lmap centre $centres {
    lassign $centre where x y
    expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
  }] 0]] > 0} {
    continue
  }
  set y [expr {($y0 + $y1) / 2}]
  lappend centres [list channel [expr {$x0 + ($x1 - $x0) / 4}] $y]
  lappend centres [list channel [expr {$x0 + 3 * ($x1 - $x0) / 4}] $y]
}

# Cluster contents: master, count, and the tie that its inputs take. Inputs of AND-type
# gates sit on the tie-high and all others on a tie-low, each at its non-controlling value,
# so that a gate used with fewer inputs keeps the rest where they are.
set mix {
  sg13g2_inv_1 2 lo
  sg13g2_buf_2 1 lo
  sg13g2_nand2_1 1 hi
  sg13g2_nor2_1 1 lo
  sg13g2_and2_1 1 hi
  sg13g2_or2_1 1 lo
  sg13g2_a22oi_1 1 hi
  sg13g2_a21oi_1 1 lo
  sg13g2_o21ai_1 1 lo
  sg13g2_xnor2_1 1 lo
  sg13g2_mux2_1 1 lo
  sg13g2_dfrbp_1 2 lo
}
set tie_fanout 8
set power [$block findNet VDD]
set ground [$block findNet VSS]

proc input_terms {inst} {
  set terms {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      lappend terms $iterm
    }
  }
  return $terms
}

proc new_cell {block db master name x y} {
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# A tie cell for every tie_fanout inputs of its kind
proc tie_inputs {block db prefix kind terms fanout x y} {
  set master [expr {$kind eq "hi" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
  set pin [expr {$kind eq "hi" ? "L_HI" : "L_LO"}]
  set count 0
  set ties {}
  for {set first 0} {$first < [llength $terms]} {incr first $fanout} {
    set tie [new_cell $block $db $master ${prefix}_tie${kind}_$count $x $y]
    set net [odb::dbNet_create $block ${prefix}_$kind$count]
    [$tie findITerm $pin] connect $net
    foreach iterm [lrange $terms $first [expr {$first + $fanout - 1}]] {
      $iterm connect $net
    }
    lappend ties $tie
    incr count
  }
  return $ties
}

set spares {}
set report [open $::env(REPORTS_DIR)/spare_cells.txt w]
puts $report "grid $columns x $rows, pitch [format %.1f [expr {$pitch_x / $dbu}]] x [format %.1f [expr {$pitch_y / $dbu}]] um, $dropped points on banks, [llength $channels] channels"
set index 0
foreach centre $centres {
  lassign $centre where x y
  set prefix [format "spare_%02d" $index]
  set terms [dict create hi {} lo {}]
  set offset 0
  foreach {master count tie} $mix {
    for {set copy 0} {$copy < $count} {incr copy} {
      set name ${prefix}_[string map {sg13g2_ ""} $master]_$copy
      set inst [new_cell $block $db $master $name [expr {$x + $offset}] $y]
      set offset [expr {($offset + 4000) % 24000}]
      lappend spares $inst
      dict lappend terms $tie {*}[input_terms $inst]
    }
  }
  foreach kind {hi lo} {
    lappend spares {*}[tie_inputs $block $db $prefix $kind [dict get $terms $kind] $tie_fanout $x $y]
  }
  puts $report "$prefix $where [format "%.1f %.1f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]"
  incr index
}

# Only the spares move into free sites near their centres
detailed_placement -max_displacement {150 150}
foreach inst $spares {
  $inst setPlacementStatus FIRM
}

# Decoupling cells in every gap of four sites or more, and fill in what is left of a gap.
# The widest cell that fits goes first, so fill takes no more than three sites a gap.
filler_placement [concat $::env(DECAP_CELLS) $::env(GAP_FILL_CELLS)]
check_placement -verbose
global_connect

# Tie nets are new and routed; nets that the new cells' shapes disturb are repaired by the
# detailed router
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/spare_cells_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
set violations [check_antennas -report_file $::env(REPORTS_DIR)/spare_cells_antennas.log]

foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $spares {
  $inst setPlacementStatus PLACED
}

# Cells by kind
set counts [dict create spare 0 decap 0 fill 0]
set areas [dict create spare 0 decap 0 fill 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[string match spare_* $name]} {
    set kind spare
  } elseif {[$master getName] in $::env(DECAP_CELLS)} {
    set kind decap
  } elseif {[$master getName] in $::env(GAP_FILL_CELLS)} {
    set kind fill
  } else {
    continue
  }
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts $report "clusters [llength $centres], fill cells removed $fill_before"
foreach kind {spare decap fill} {
  puts $report "$kind cells [dict get $counts $kind], area [format %.1f [dict get $areas $kind]] um2"
}
puts $report "antenna violations $violations"
close $report

write_db $::env(RESULTS_DIR)/5_route.odb
