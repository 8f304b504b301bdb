# Scan chains stitched by location, after global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set band_height 40.0
set core_chains 7

# The clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_source {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set iterm $next
  }
  return ""
}

# Synchronizer instances from synthesis
set sync_paths {}
set sync_file [open $::env(SCAN_SYNC_LIST) r]
foreach line [split [read $sync_file] \n] {
  if {[string trim $line] ne ""} {
    lappend sync_paths [string trim $line]
  }
}
close $sync_file

proc sync_of {name sync_paths} {
  foreach path $sync_paths {
    if {[string first "$path." $name] == 0} {
      return $path
    }
  }
  return ""
}

# Scan flops by clock; synchronizer stages gathered per synchronizer
set units [dict create clk {} hclk {}]
set groups {}
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  set data [$inst findITerm SCD]
  if {$enable eq "NULL" || $data eq "NULL" || [$inst findITerm GCLK] ne "NULL"} {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  if {$clock ni {clk hclk}} {
    error "scan flop [$inst getName] is clocked from '$clock'"
  }
  set sync [sync_of [$inst getName] $sync_paths]
  if {$sync eq ""} {
    lassign [$inst getLocation] x y
    dict lappend units $clock [list $x $y [list $inst]]
  } else {
    dict lappend groups $sync $inst
    dict set group_clock $sync $clock
  }
}

# Stage lines inside a synchronizer, one for each bit: each stage reads the Q of the one
# before, and the first stage reads something outside. A line goes into its chain as one
# unit, in stage order, so that a first stage feeds only its second and no chain ends on a
# first stage.
dict for {sync members} $groups {
  set placed {}
  foreach first $members {
    set source_net [[$first findITerm D] getNet]
    set from_inside 0
    foreach other $members {
      if {$other ne $first && [[$other findITerm Q] getNet] eq $source_net} {
        set from_inside 1
      }
    }
    if {$from_inside} {
      continue
    }
    set line {}
    set current $first
    while {$current ne ""} {
      lappend line $current
      lappend placed $current
      set next ""
      set q_net [[$current findITerm Q] getNet]
      foreach other $members {
        if {$other ni $placed && $q_net ne "NULL" && [[$other findITerm D] getNet] eq $q_net} {
          set next $other
        }
      }
      set current $next
    }
    if {[llength $line] < 2} {
      error "synchronizer $sync: [$first getName] starts no line of stages"
    }
    lassign [$first getLocation] x y
    dict lappend units [dict get $group_clock $sync] [list $x $y $line]
  }
  if {[llength $placed] != [llength $members]} {
    error "synchronizer $sync: stages do not form lines"
  }
}
puts "scan stitch: [dict size $groups] synchronizers kept in stage order"

# Snake order: bands from south to north, west to east in even bands
proc snake_key {unit band} {
  lassign $unit x y
  set row [expr {int($y / $band)}]
  set along [expr {$row % 2 == 0 ? $x : -$x}]
  list $row $along
}

proc snake {units band} {
  set keyed [lmap unit $units {list {*}[snake_key $unit $band] $unit}]
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}

# Units cut into chains of nearly equal flop counts
proc split_chains {units count} {
  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 2]]
  }
  set chains {}
  set chain {}
  set done 0
  set index 1
  foreach unit $units {
    lappend chain {*}[lindex $unit 2]
    incr done [llength [lindex $unit 2]]
    if {$index < $count && $done >= round($total * $index / double($count))} {
      lappend chains $chain
      set chain {}
      incr index
    }
  }
  lappend chains $chain
  return $chains
}

# Chains 0 to 6 on clk and chain 7 on hclk, so that no chain crosses clocks
set band [expr {round($band_height * $dbu)}]
set chains [split_chains [snake [dict get $units clk] $band] $core_chains]
lappend chains [lindex [split_chains [snake [dict get $units hclk] $band] 1] 0]

# Output net of a flop, made if Q drives nothing yet
proc q_net {block inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_q_[string map {. _ [ _ ] _ \\ _ $ _} [$inst getName]]"]
    $q connect $net
  }
  return $net
}

# Buffers, inverters and ties left driving nothing, removed back to their source
proc remove_unloaded {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_(buf|inv|tie)} [[$inst getMaster] getName]]} {
      return
    }
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_unloaded $input
  }
}

# Port buffer: a buffer placed at a scan port, between the port's net and the chain.
# The flow buffers the ports before this stitch, so the scan ports would otherwise meet a
# flop directly. The buffers are kept from timing repair, which removed scan_in_buffer_2
# in the final revision's first build and left the port on a flop.
set port_buffer [[ord::get_db] findMaster sg13g2_buf_2]
proc port_buffer {block master bterm name from to} {
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $from
  [$buffer findITerm X] connect $to
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
}

# Stitch
set chain_index 0
foreach chain $chains {
  set scan_in [$block findBTerm "scan_in\[$chain_index\]"]
  set scan_out [$block findBTerm "scan_out\[$chain_index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan ports of chain $chain_index not found"
  }
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$chain_index\]"]
    $scan_in connect $port_net
  }
  set net [odb::dbNet_create $block "scan_in_buffered_$chain_index"]
  port_buffer $block $port_buffer $scan_in "scan_in_buffer_$chain_index" $port_net $net
  foreach inst $chain {
    [$inst findITerm SCD] connect $net
    set net [q_net $block $inst]
  }

  # The RTL ties scan_out low; its buffer and tie go with the old net.
  set old [$scan_out getNet]
  $scan_out disconnect
  remove_unloaded $old
  set out_net [odb::dbNet_create $block "scan_out_buffered_$chain_index"]
  $scan_out connect $out_net
  port_buffer $block $port_buffer $scan_out "scan_out_buffer_$chain_index" $net $out_net
  puts "scan chain $chain_index: [llength $chain] flops"
  incr chain_index
}

# Supplies of the port buffers
global_connect

# Standard cells fixed before global placement (the fast revision's capture flops) keep
# their size from here on, since no legalization can move them around a larger cell
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setDoNotTouch 1
  }
}
