# Supply pins from a reference layout, after the power grid

set sp_block [ord::get_db_block]
set sp_ref {}
set sp_file [open $::env(SUPPLY_PIN_REFERENCE)]
foreach sp_line [split [read $sp_file] "\n"] {
  if {[string trim $sp_line] eq "" || [string index $sp_line 0] eq "#"} {
    continue
  }
  if {[llength $sp_line] != 6} {
    error "supply_pins: cannot read line '$sp_line' of $::env(SUPPLY_PIN_REFERENCE)"
  }
  lappend sp_ref $sp_line
}
close $sp_file
if {![llength $sp_ref]} {
  error "supply_pins: no shapes in $::env(SUPPLY_PIN_REFERENCE)"
}

# The grid ends each TopMetal1 strap at its last via stack, which lies 0.41 um further south
# over a bottom Metal1 rail than over a bank. With the fast revision's banks elsewhere, two
# VSS straps ended 0.41 um off final 1.1's (run handoff-05), so every strap takes the ends
# of the reference shape at its x.
set sp_used {}
set sp_changed 0
set sp_stacks 0
foreach sp_name {VDD VSS} {
  set sp_net [$sp_block findNet $sp_name]
  set sp_layer [[$sp_block getTech] findLayer TopMetal1]
  foreach sp_swire [$sp_net getSWires] {
    # Straps first, then the stacks that reach beyond a strap's new ends
    set sp_cut {}
    foreach sp_box [$sp_swire getWires] {
      if {[$sp_box isVia] || [$sp_box getTechLayer] ne $sp_layer} {
        continue
      }
      set sp_match {}
      foreach sp_entry $sp_ref {
        lassign $sp_entry net layer x0 y0 x1 y1
        if {$net eq $sp_name && $layer eq "TopMetal1" && $x0 == [$sp_box xMin] && $x1 == [$sp_box xMax]} {
          set sp_match $sp_entry
        }
      }
      if {$sp_match eq ""} {
        error "supply_pins: $sp_name strap at x [$sp_box xMin] has no reference shape"
      }
      lappend sp_used $sp_match
      lassign $sp_match net layer x0 y0 x1 y1
      if {$y0 == [$sp_box yMin] && $y1 == [$sp_box yMax]} {
        continue
      }
      puts "supply_pins: $sp_name strap at x $x0 from y [$sp_box yMin] .. [$sp_box yMax] to $y0 .. $y1"
      set sp_shape [$sp_box getWireShapeType]
      odb::dbSBox_destroy $sp_box
      odb::dbSBox_create $sp_swire $sp_layer $x0 $y0 $x1 $y1 $sp_shape
      lappend sp_cut [list $x0 $y0 $x1 $y1]
      incr sp_changed
    }
    # A via whose TopMetal1 lies on a changed strap but reaches beyond its ends takes its
    # whole stack (the vias and fill of every layer at the same centre) with it. The rail
    # keeps its stacks on the neighbouring straps.
    set sp_centres {}
    foreach sp_box [$sp_swire getWires] {
      if {![$sp_box isVia]} {
        continue
      }
      foreach sp_strap $sp_cut {
        lassign $sp_strap x0 y0 x1 y1
        if {[$sp_box xCenter] < $x0 || [$sp_box xCenter] > $x1} {
          continue
        }
        foreach sp_vbox [$sp_box getViaBoxes] {
          if {[$sp_vbox getTechLayer] eq $sp_layer && ([$sp_vbox yMin] < $y0 || [$sp_vbox yMax] > $y1)} {
            lappend sp_centres [list [$sp_box xCenter] [$sp_box yCenter]]
          }
        }
      }
    }
    foreach sp_centre [lsort -unique $sp_centres] {
      lassign $sp_centre cx cy
      set sp_gone 0
      foreach sp_box [$sp_swire getWires] {
        if {[$sp_box xCenter] == $cx && [$sp_box yCenter] == $cy
            && ([$sp_box isVia] || [$sp_box getWireShapeType] eq "DRCFILL")} {
          odb::dbSBox_destroy $sp_box
          incr sp_gone
        }
      }
      puts "supply_pins: $sp_name stack at ($cx, $cy) removed, $sp_gone shapes"
      incr sp_stacks
    }
  }

  # The pins again, from the reference
  set sp_bterm [$sp_block findBTerm $sp_name]
  if {$sp_bterm eq "NULL"} {
    error "supply_pins: no pin $sp_name"
  }
  set sp_status [[lindex [$sp_bterm getBPins] 0] getPlacementStatus]
  foreach sp_bpin [$sp_bterm getBPins] {
    odb::dbBPin_destroy $sp_bpin
  }
  set sp_bpin [odb::dbBPin_create $sp_bterm]
  foreach sp_entry $sp_ref {
    lassign $sp_entry net layer x0 y0 x1 y1
    if {$net eq $sp_name} {
      odb::dbBox_create $sp_bpin [[$sp_block getTech] findLayer $layer] $x0 $y0 $x1 $y1
    }
  }
  $sp_bpin setPlacementStatus $sp_status
}

set sp_unused [lmap sp_entry $sp_ref {expr {$sp_entry in $sp_used ? [continue] : $sp_entry}}]
if {[llength $sp_unused]} {
  error "supply_pins: reference shapes without a strap: $sp_unused"
}
if {[llength $sp_used] != [llength $sp_ref]} {
  error "supply_pins: [llength $sp_used] straps matched for [llength $sp_ref] reference shapes"
}
puts "supply_pins: [llength $sp_used] straps as the reference, $sp_changed ends moved, $sp_stacks stacks removed"
