# Placed design checks: constraints, macros and supplies

set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL $text"
}

read_db $::env(ODB)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
set block [ord::get_db_block]

# Queries that match nothing
set ::unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename ::sta::$query ::sta::${query}_unchecked
  proc ::sta::$query {args} [string map [list QUERY $query] {
    set found [uplevel 1 [list ::sta::QUERY_unchecked {*}$args]]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
  catch {rename ::$query {}}
  interp alias {} ::$query {} ::sta::$query
}
read_sdc $::env(SDC)
foreach query $::unmatched {
  fail "sdc: $query matches nothing"
}

# Timing checks; check_setup gives 1 when clean
foreach flag {-unconstrained_endpoints -no_clock -no_output_delay -multiple_clock -loops -generated_clocks} {
  if {![check_setup -verbose $flag]} {
    fail "timing: check_setup $flag"
  }
}

# Inputs without a delay: only the asynchronous core reset may lack one
set report $::env(REPORT_DIR)/unset_inputs.txt
check_setup -verbose -no_input_delay > $report
set missing {}
set report_file [open $report r]
foreach line [split [read $report_file] \n] {
  set name [string trim $line]
  if {$name ne "" && ![string match "Warning*" $name]} {
    lappend missing $name
  }
}
close $report_file
foreach name $missing {
  if {$name ni $::env(ASYNC_INPUTS)} {
    fail "timing: input $name has no input delay"
  }
}

# Macros: fixed, R0 or MX, inside the core, on the manufacturing grid, apart from each other
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    fail "macro $name has orientation [$inst getOrient]"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "macro $name at $x $y is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  lassign [lindex $macros $i] name x0 y0 x1 y1
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    lassign [lindex $macros $j] other u0 v0 u1 v1
    if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
      fail "macros $name and $other overlap"
    }
  }
}
if {[catch {check_placement -verbose} message]} {
  fail "placement: $message"
}

# Supplies: every supply pin on a supply net, and each grid in one piece
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      fail "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} connected] || !$connected} {
    fail "supply: grid of $net is not connected"
  }
}

puts "macros checked: [llength $macros]"
if {[llength $failures] > 0} {
  puts "placement check: [llength $failures] failures"
  exit 1
}
puts "placement check: passed"
