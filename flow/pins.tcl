# Pin placement by edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

proc bit_of {name} {
  if {[regexp {\[(\d+)\]$} $name -> bit]} {
    return $bit
  }
  return 0
}

# Ports sorted by their bus in the given order, then by bit
proc order_by_groups {names groups} {
  set keyed {}
  foreach name $names {
    regsub {\[\d+\]$} $name {} bus
    set rank [lsearch -exact $groups $bus]
    if {$rank < 0} {
      error "port $name has no place in the pin order"
    }
    lappend keyed [list $rank [bit_of $name] $name]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}

proc on_grid {value pitch} {
  expr {round($value / $pitch) * $pitch}
}

# Ports by edge
set track_pins [lrepeat 32 {}]
set east_pins {}
set north_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[regexp {^trk_(sym|valid|dropout|qual|dss)} $name -> field]} {
    set bit [bit_of $name]
    switch $field {
      sym {set track [expr {$bit / 8}]; set rank [expr {7 - $bit % 8}]}
      valid {set track $bit; set rank 8}
      dropout {set track $bit; set rank 9}
      qual {set track [expr {$bit / 2}]; set rank [expr {11 - $bit % 2}]}
      dss {set track $bit; set rank 12}
    }
    lset track_pins $track [concat [lindex $track_pins $track] [list [list $rank $name]]]
  } elseif {[string match out_* $name]} {
    lappend east_pins $name
  } else {
    lappend north_pins $name
  }
}

# West edge, Metal3, from the north end down
set track_slot [expr {$die_height / 32.0}]
set west_sorted {}
for {set track 0} {$track < 32} {incr track} {
  set pins [lsort -integer -index 0 [lindex $track_pins $track]]
  set step [expr {$track_slot / ([llength $pins] + 1)}]
  set top [expr {$die_height - $track * $track_slot}]
  set slot 1
  foreach pin $pins {
    set y [on_grid [expr {$top - $slot * $step}] 0.42]
    lappend west_sorted [lindex $pin 1]
    place_pin -pin_name [lindex $pin 1] -layer Metal3 -location [list 0 $y] -pin_size {1.2 0.3} -force_to_die_boundary
    incr slot
  }
}

# East edge, Metal3, beside the bank columns where the output stage sits
set east_sorted [order_by_groups $east_pins {out_valid out_first out_last out_ncorr out_nerase out_uncorr out_ranked out_tag out_data}]
set east_pitch 2.52
set east_middle [expr {$die_height * 0.4}]
set y [expr {$east_middle + [llength $east_sorted] * $east_pitch / 2}]
foreach name $east_sorted {
  place_pin -pin_name $name -layer Metal3 -location [list $die_width [on_grid $y 0.42]] -pin_size {1.2 0.3} -force_to_die_boundary
  set y [expr {$y - $east_pitch}]
}

# North edge, Metal2, west to east: fabric bus over the bridge, then clocks, resets and scan
set north_sorted [order_by_groups $north_pins {hclk hresetn hsel htrans hwrite hsize haddr hwdata hready hreadyout hresp hrdata irq clk rst_n scan_en test_mode scan_in scan_out}]
set north_pitch 3.84
set x 120.0
foreach name $north_sorted {
  place_pin -pin_name $name -layer Metal2 -location [list [on_grid $x 0.48] $die_height] -pin_size {0.3 1.2} -force_to_die_boundary
  set x [expr {$x + $north_pitch}]
}
puts "pins: [llength $west_sorted] west, [llength $east_sorted] east, [llength $north_sorted] north"

# Pin order for the hand-off: edge, position along it and the pin's centre
set order [open $::env(RESULTS_DIR)/pin_order.txt w]
puts $order "# edge index port layer x_um y_um"
foreach edge {west east north} names [list $west_sorted $east_sorted $north_sorted] {
  set index 0
  foreach name $names {
    set bterm [$block findBTerm $name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    puts $order [format "%s %d %s %s %.3f %.3f" $edge $index $name $layer \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    incr index
  }
}
close $order
