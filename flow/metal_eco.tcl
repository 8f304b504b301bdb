# Metal-only ECO on the final_spare layout (final_metal)

read_db $::env(START_DB)
set block [ord::get_db_block]
source $::env(PROJECT_DIR)/flow/fastroute.tcl

proc stop {message} {
  puts "metal eco: ERROR $message"
  exit 1
}

proc is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

proc is_tie {inst} {
  return [string match sg13g2_tie* [[$inst getMaster] getName]]
}

proc signal_terms {inst direction} {
  set terms {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq $direction} {
      lappend terms $iterm
    }
  }
  return $terms
}

# A spare is free while its outputs are open and its inputs sit on ties
proc is_free {inst} {
  foreach iterm [signal_terms $inst OUTPUT] {
    if {[$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  foreach iterm [signal_terms $inst INPUT] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return 0
    }
    set driver_is_tie 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [is_tie [$other getInst]]} {
        set driver_is_tie 1
      }
    }
    if {!$driver_is_tie} {
      return 0
    }
  }
  return 1
}

# A clock net reaches a clock pin; the fix may not touch one, since the tree is frozen
proc is_clock_net {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK GATE GCLK}} {
      return 1
    }
  }
  return 0
}

# Every cell as it stands: master, place and orientation
proc cell_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}
set before [cell_state $block]

# The change list, checked whole
set changes {}
set file [open $::env(CHANGES)]
set number 0
foreach line [split [read $file] "\n"] {
  incr number
  # Names keep their backslashes, so the line is split on white space and not read as a list
  set fields [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
  if {[llength $fields] == 0} {
    continue
  }
  if {[llength $fields] != 4 || [lindex $fields 0] ni {spare load}} {
    stop "line $number: expected 'spare|load CELL PIN NET': $line"
  }
  lappend changes [list $number {*}$fields]
}
close $file
if {[llength $changes] == 0} {
  stop "the change list is empty"
}

set pins_named [dict create]
set used_spares [dict create]
set drivers [dict create]
set tie_loads [dict create]
set spare_inputs [dict create]
set tie_fanout 8
foreach change $changes {
  lassign $change number kind cell pin net
  set inst [$block findInst $cell]
  if {$inst eq "NULL"} {
    stop "line $number: no cell $cell"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    stop "line $number: $cell has no signal pin $pin"
  }
  if {[dict exists $pins_named $cell/$pin]} {
    stop "line $number: $cell/$pin is named again (line [dict get $pins_named $cell/$pin])"
  }
  dict set pins_named $cell/$pin $number
  set target [$block findNet $net]
  if {$target eq "NULL" && ![string match metal_* $net]} {
    stop "line $number: no net $net, and a new net's name must begin with metal_"
  }
  if {$target ne "NULL" && ([$target isSpecial] || [$target getSigType] in {POWER GROUND})} {
    stop "line $number: $net is a supply net"
  }
  if {$target ne "NULL" && [is_clock_net $target]} {
    stop "line $number: $net is a clock net"
  }

  # Loads of the tie nets once the list is applied
  foreach {tie change_by} [list [$iterm getNet] -1 $target 1] {
    if {$tie ne "NULL" && [regexp {^spare_\d+_(hi|lo)\d+$} [$tie getName]]} {
      set name [$tie getName]
      if {![dict exists $tie_loads $name]} {
        dict set tie_loads $name [expr {[llength [$tie getITerms]] - 1}]
      }
      dict incr tie_loads $name $change_by
    }
  }
  if {$kind eq "spare"} {
    if {![is_spare $inst] || [is_tie $inst]} {
      stop "line $number: $cell is not a spare gate or flop"
    }
    if {![dict exists $used_spares $cell] && ![is_free $inst]} {
      stop "line $number: spare $cell is already in use"
    }
    dict set used_spares $cell 1
    if {[regexp {^spare_\d+_(hi|lo)\d+$} $net] && ![string match [join [lrange [split $cell _] 0 1] _]_* $net]} {
      stop "line $number: $net is another cluster's tie"
    }
    if {[$iterm isInputSignal]} {
      dict lappend spare_inputs $cell $net
    }
    if {[$iterm isOutputSignal]} {
      if {![string match metal_* $net] || [$block findNet $net] ne "NULL"} {
        stop "line $number: the output $cell/$pin must drive a new metal_ net"
      }
      if {[dict exists $drivers $net]} {
        stop "line $number: $net has a second driver"
      }
      dict set drivers $net $cell/$pin
    }
  } else {
    if {[is_spare $inst]} {
      stop "line $number: $cell is a spare; name its pins on spare lines"
    }
    if {![$iterm isInputSignal]} {
      stop "line $number: $cell/$pin is not an input"
    }
    if {$pin in {CLK GATE SCD SCE RESET_B}} {
      stop "line $number: $cell/$pin is a clock, scan or reset pin; a logic cell may only take new data"
    }
  }
}
dict for {name loads} $tie_loads {
  if {$loads > $tie_fanout} {
    stop "tie net $name would drive $loads inputs, more than $tie_fanout"
  }
}
foreach change $changes {
  lassign $change number kind cell pin net
  if {[dict exists $drivers $net] && [string match "$cell/*" [dict get $drivers $net]] && $kind eq "spare"
      && $net in [expr {[dict exists $spare_inputs $cell] ? [dict get $spare_inputs $cell] : {}}]} {
    stop "line $number: $cell drives its own input through $net"
  }
  if {[string match metal_* $net] && ![dict exists $drivers $net]} {
    stop "line $number: no spare of the list drives $net"
  }
  if {$kind eq "load" && ![dict exists $drivers $net]} {
    stop "line $number: a logic cell may only move onto a net that a spare of the list drives"
  }
}
puts "metal eco: [llength $changes] changes on [dict size $used_spares] spares, list accepted"

# Pins onto their nets
global_route -start_incremental
set touched [dict create]
foreach change $changes {
  lassign $change number kind cell pin net
  set iterm [[$block findInst $cell] findITerm $pin]
  set target [$block findNet $net]
  if {$target eq "NULL"} {
    set target [odb::dbNet_create $block $net]
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $target
  dict set touched $net 1
}

# Only the nets whose pins changed lose their wires
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
# The detailed router may also move a neighbour's wires to make room
detailed_route -output_drc $::env(REPORTS_DIR)/metal_eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# A diode would be a new cell, so an antenna violation stops the stage
set violations [check_antennas -report_file $::env(REPORTS_DIR)/metal_eco_antennas.log]
if {$violations > 0} {
  stop "$violations antenna violations on the rerouted nets"
}

# The base layers are the start's
set after [cell_state $block]
if {$after ne $before} {
  foreach name [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
    if {![dict exists $before $name] || ![dict exists $after $name] || [dict get $before $name] ne [dict get $after $name]} {
      puts "metal eco: $name changed"
    }
  }
  stop "cells differ from the start"
}

# Spares used and left, and the nets routed again
set report [open $::env(REPORTS_DIR)/metal_eco.txt w]
puts $report "changes [llength $changes], spares used [dict size $used_spares], nets with changed pins [dict size $touched]"
set left [dict create]
foreach inst [$block getInsts] {
  if {[is_spare $inst] && ![is_tie $inst] && ![dict exists $used_spares [$inst getName]]} {
    dict incr left [[$inst getMaster] getName]
  }
}
puts $report "spares left: [lsort -stride 2 [dict get $left]]"
foreach cell [lsort [dict keys $used_spares]] {
  puts $report "used $cell [[[$block findInst $cell] getMaster] getName]"
}
foreach name [lsort [dict keys $touched]] {
  puts $report "rerouted $name"
}
close $report

write_db $::env(RESULTS_DIR)/5_route.odb
