# Functional ECO patch on a routed database

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(START_DB)
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(PATCH_DATA)

set ::clock_tree_built 1
read_sdc $::env(ONDES_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set start_names [dict create]
foreach inst [$block getInsts] {
  dict set start_names [$inst getName] 1
}

source $::env(PROJECT_DIR)/flow/fastroute.tcl
remove_fillers
global_route -start_incremental

set report [open $::env(REPORTS_DIR)/eco_patch.txt w]
set touched [dict create]
set boundary [dict create]

# Nets of the cone's inputs in the database: a register pin, or the net after a port's buffer
proc register_net {block name pin} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: register $name is not in the database"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: register $name has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "eco_d8_net_[regsub -all {[^A-Za-z0-9_]} $name _]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "eco: port $name is not in the database"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match "sg13g2_buf_*" [[$buffer getMaster] getName]]} {
      foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} {
          return [$iterm getNet]
        }
      }
    }
  }
  return $net
}

proc resolve {block reference} {
  switch [lindex $reference 0] {
    new {
      set net [$block findNet [lindex $reference 1]]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [lindex $reference 1]]
      }
      return $net
    }
    reg {
      return [register_net $block [lindex $reference 1] [lindex $reference 2]]
    }
    port {
      return [port_net $block [lindex $reference 1]]
    }
  }
  error "eco: unknown reference $reference"
}

# New cells, unplaced for now
set added {}
foreach cell $eco_cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend added $inst
  foreach {pin reference} $pins {
    set net [resolve $block $reference]
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] 1
    if {[lindex $reference 0] ne "new"} {
      dict set boundary [$net getName] 1
    }
  }
}

# Changed registers take their data from the new cones
set old_nets {}
foreach target $eco_targets {
  lassign $target name pin reference
  set iterm [[$block findInst $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [resolve $block $reference]
  lappend old_nets [$old getName]
  dict set touched [$old getName] 1
}

# Old logic that nothing reads any more, back from the registers' old data nets. Antenna
# diodes on such a net go with it.
proc is_logic {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  return [expr {![regexp {^sg13g2_(s?dfr|dll|dlh|slgcp|lgcp|antenna|tie)} [$master getName]]}]
}

set removed {}
set pending $old_nets
while {[llength $pending] > 0} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [$net getBTerms] ne ""} {
    continue
  }
  set driver ""
  set readers 0
  set diodes {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[string match "sg13g2_antenna*" [[$inst getMaster] getName]]} {
      lappend diodes $inst
    } else {
      incr readers
    }
  }
  if {$readers > 0 || $driver eq "" || ![is_logic $driver]} {
    continue
  }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && ![$iterm isOutputSignal] && ![$input isSpecial]} {
      lappend pending [$input getName]
      dict set touched [$input getName] 1
    }
  }
  foreach inst [concat [list $driver] $diodes] {
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}
puts $report "cells removed: [llength $removed]"
foreach name [lsort $removed] {
  puts $report "  removed $name"
}

# Once the old logic is gone, a register output that drives more than the Liberty fanout
# limit of 8 feeds its new readers through a buffer of their own, because the repair may
# not rewire the old readers.
set splits 0
foreach name [dict keys $boundary] {
  set net [$block findNet $name]
  set readers {}
  set new_readers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [string match "sg13g2_antenna*" [[$inst getMaster] getName]]} {
      continue
    }
    lappend readers $iterm
    if {[string match "eco_d8_*" [$inst getName]]} {
      lappend new_readers $iterm
    }
  }
  if {[llength $readers] <= 8} {
    continue
  }
  incr splits
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "eco_d8_split_$splits"]
  set output [odb::dbNet_create $block "eco_d8_net_split_$splits"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  foreach iterm $new_readers {
    $iterm disconnect
    $iterm connect $output
  }
  lappend added $buffer
  dict set touched [$output getName] 1
  set left [expr {[llength $readers] - [llength $new_readers] + 1}]
  puts $report "split $name: [llength $new_readers] new readers behind eco_d8_split_$splits, $left left on the net"
}
puts $report "cells added: [llength $added]"

# Each new cell starts at the mean of the cells that it connects to, counted a few times over
# so that cells inside the cone settle between their neighbours
set added_names [dict create]
foreach inst $added {
  dict set added_names [$inst getName] 1
}
foreach inst $added {
  set places([$inst getName]) {}
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $added {
    set xs 0
    set ys 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[dict exists $added_names [$neighbour getName]]} {
          if {$places([$neighbour getName]) eq ""} {
            continue
          }
          lassign $places([$neighbour getName]) x y
        } else {
          lassign [$neighbour getLocation] x y
        }
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
        incr count
      }
    }
    if {$count > 0} {
      set places([$inst getName]) [list [expr {$xs / $count}] [expr {$ys / $count}]]
    }
  }
}
set core [$block getCoreArea]
foreach inst $added {
  set place $places([$inst getName])
  if {$place eq ""} {
    set place [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
  }
  $inst setLocation {*}$place
  $inst setPlacementStatus PLACED
}

# Cells of the start stay locked while the new ones are legalized and repaired, since the
# repair legalizes around the cells that it sizes too
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement

set distance 0
foreach inst $added {
  lassign $places([$inst getName]) x y
  lassign [$inst getLocation] px py
  set distance [expr {max($distance, abs($px - $x) + abs($py - $y))}]
}
puts $report "largest legalization move: [expr {$distance / 1000.0}] um"

# The synthesized gates were sized without wires, and the cone spans the west strip and the
# slot control: repair it on placement estimates before routing, with every cell and net
# outside the patch left as it is.
set untouchable {}
foreach inst [$block getInsts] {
  if {[dict exists $start_names [$inst getName]]} {
    lappend untouchable $inst
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $touched [$net getName]]} {
    lappend untouchable $net
  }
}
foreach object $untouchable {
  $object setDoNotTouch 1
}
estimate_parasitics -placement
report_worst_slack -max
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
report_worst_slack -max
foreach object $untouchable {
  $object setDoNotTouch 0
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every cell that is not in the start is the patch's, repair buffers too
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $start_names [$inst getName]]} {
    lappend added $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
}
puts $report "cells added after repair: [llength $added]"

# Only the nets whose pins changed are routed again
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts $report "nets rerouted: $rerouted"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_patch_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# Antennas of the new routes
set violations [check_antennas -report_file $::env(REPORTS_DIR)/eco_patch_antennas.log]
if {$violations > 0} {
  foreach inst $locked {
    $inst setPlacementStatus LOCKED
  }
  repair_antennas
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_patch_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  set violations [check_antennas -report_file $::env(REPORTS_DIR)/eco_patch_antennas.log]
}
puts $report "antenna violations: $violations"
close $report

# The cells and nets of the patch, for the repair of the ECO stage
set scope [open $::env(RESULTS_DIR)/5_3_eco_patch.scope w]
foreach inst $added {
  puts $scope "inst [$inst getName]"
}
foreach name [lsort [dict keys $touched]] {
  if {[$block findNet $name] ne "NULL"} {
    puts $scope "net $name"
  }
}
close $scope

write_db $::env(RESULTS_DIR)/5_3_eco_patch.odb
