# Delivered SDC of one mode and corner, from the project's SDC on the routed layout
set mode $::env(MODE)
set corner $::env(CORNER)

foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_def $::env(DEF)
read_spef $::env(SPEF)

# Queries, remembered with the words that made them. Only calls from the project's files
# count, not those that at_mean_arrival makes. The originals stay in the sta namespace, where
# their own calls resolve.
namespace eval handoff {
  variable queries {}
  variable commands {}
  variable root [pwd]/
  variable reading 0
}

proc ::handoff::caller {} {
  if {!$::handoff::reading} {
    return {}
  }
  set frame [info frame [expr {[info frame] - 2}]]
  if {![dict exists $frame file] || ![dict exists $frame line]} {
    return {}
  }
  set file [file normalize [dict get $frame file]]
  if {![string match $::handoff::root* $file]} {
    return {}
  }
  return [list $file [dict get $frame line]]
}
foreach query {get_ports get_pins get_cells get_nets get_clocks all_inputs all_outputs all_clocks all_registers} {
  rename ::sta::$query ::sta::recorded_$query
  proc ::sta::$query {args} [string map [list QUERY $query] {
    set found [uplevel 1 [linsert $args 0 ::sta::recorded_QUERY]]
    if {[llength [::handoff::caller]]} {
      lappend ::handoff::queries [list $found [concat QUERY $args]]
    }
    return $found
  }]
  catch {rename ::$query {}}
  interp alias {} ::$query {} ::sta::$query
}

# Constraints, recorded with the file and line that set them
# The wrappers avoid {*}, because OpenSTA reads the command words of every frame as a list
# when it looks for the SDC line of an exception.
set recorded_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_propagated_clock set_clock_groups set_clock_sense set_sense set_case_analysis set_logic_zero
  set_logic_one set_timing_derate set_driving_cell set_input_transition set_load set_max_transition
  set_max_capacitance set_max_fanout set_input_delay set_output_delay set_max_delay set_min_delay
  set_false_path set_multicycle_path set_disable_timing set_clock_gating_check set_min_pulse_width
  group_path
}
set recorded_commands [lmap command $recorded_commands {
  expr {[llength [info commands ::sta::$command]] ? $command : [continue]}
}]
foreach command $recorded_commands {
  rename ::sta::$command ::sta::recorded_$command
  proc ::sta::$command {args} [string map [list COMMAND $command] {
    set where [::handoff::caller]
    if {[llength $where]} {
      lappend ::handoff::commands [list COMMAND $args $where]
    }
    uplevel 1 [linsert $args 0 ::sta::recorded_COMMAND]
  }]
  catch {rename ::$command {}}
  interp alias {} ::$command {} ::sta::$command
}

# The project's SDC, from the project's root as sign-off reads it. Every constraint that it
# sets is written out again below, with each -reference_pin of at_mean_arrival replaced by
# the clock arrival at that pin as a plain number, so that the file loads in any timer.
set ::clock_tree_built 1
set project_sdc $::env(SDC)
set ::handoff::reading 1
uplevel #0 [list source $project_sdc]
set ::handoff::reading 0
set_propagated_clock [all_clocks]

# Source files of the constraints, and no command in them that goes unrecorded
set project_file [file normalize $project_sdc]
set sources [lsort -unique [lmap entry $::handoff::commands {lindex $entry 2 0}]]
set sources [concat [list $project_file] [lsearch -all -inline -not -exact $sources $project_file]]
foreach file $sources {
  set number 0
  foreach line [split [read [set channel [open $file]]] \n] {
    incr number
    if {[regexp {^\s*((set|create|group|remove|reset)_\w+)} $line -> word] && $word ni $recorded_commands} {
      error "$file:$number: $word is not carried into the delivered SDC"
    }
  }
  close $channel
}

# Writing
proc word {text} {
  if {[regexp {^[-\w.]+$} $text]} {
    return $text
  }
  return "{$text}"
}

proc object_type {item} {
  if {[regexp {^_[0-9a-f]+_p_(\w+)$} $item -> type]} {
    return $type
  }
  return ""
}

proc is_objects {value} {
  if {[catch {llength $value}] || [llength $value] == 0} {
    return 0
  }
  foreach item $value {
    if {[object_type $item] eq ""} {
      return 0
    }
  }
  return 1
}

# Objects as the queries that found them, or by name where no query gave exactly that run
proc objects {items} {
  set parts {}
  set loose {}
  set at 0
  while {$at < [llength $items]} {
    set best ""
    set best_size 0
    foreach query $::handoff::queries {
      lassign $query found text
      set size [llength $found]
      if {$size > $best_size && [lrange $items $at [expr {$at + $size - 1}]] eq $found} {
        set best $text
        set best_size $size
      }
    }
    if {$best_size == 0} {
      lappend loose [lindex $items $at]
      incr at
      continue
    }
    if {[llength $loose]} {
      lappend parts [named $loose]
      set loose {}
    }
    lappend parts "\[[join [lmap piece $best {word $piece}]]\]"
    incr at $best_size
  }
  if {[llength $loose]} {
    lappend parts [named $loose]
  }
  if {[llength $parts] == 1} {
    return [lindex $parts 0]
  }
  return "\[concat [join $parts]\]"
}

proc named {items} {
  set query [dict get {Port get_ports Pin get_pins Instance get_cells Net get_nets Clock get_clocks} [object_type [lindex $items 0]]]
  foreach item $items {
    if {[object_type $item] ne [object_type [lindex $items 0]]} {
      error "mixed object list: [object_type $item] after [object_type [lindex $items 0]]"
    }
  }
  set names [lmap item $items {expr {$query eq "get_clocks" ? [get_name $item] : [get_full_name $item]}}]
  return "\[$query {[join $names]}\]"
}

proc render {command arguments} {
  set words [list $command]
  foreach argument $arguments {
    if {[is_objects $argument]} {
      lappend words [objects $argument]
    } else {
      lappend words [word $argument]
    }
  }
  return [join $words]
}

# A port delay against a reference pin becomes one against its clock. The timer takes the
# pin's late arrival for a -max delay and its early arrival for a -min delay, for inputs and
# outputs alike, so an input's budget adds that arrival and an output's budget subtracts it.
proc plain_port_delays {command arguments} {
  set at [lsearch -exact $arguments -reference_pin]
  if {$at < 0} {
    return [list [render $command $arguments]]
  }
  if {"-clock_fall" in $arguments} {
    error "$command -clock_fall with -reference_pin is not carried into the delivered SDC"
  }
  set pin [lindex $arguments $at+1]
  set arguments [lreplace $arguments $at $at+1]
  set positions {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set argument [lindex $arguments $index]
    if {$argument eq "-clock"} {
      incr index
      set clock [lindex $arguments $index]
    } elseif {![string match -* $argument] || [string is double -strict $argument]} {
      lappend positions $index
    }
  }
  set delay_at [lindex $positions 0]
  set delay [lindex $arguments $delay_at]
  set arrival [dict create max [get_property $pin arrival_max_rise] min [get_property $pin arrival_min_rise]]
  dict set ::references [get_full_name $pin] [list [get_name [get_clocks $clock]] [dict get $arrival min] [dict get $arrival max]]

  set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
  set sides [lmap side {max min} {expr {"-$side" in $arguments ? $side : [continue]}}]
  if {![llength $sides]} {
    set sides {max min}
  }
  set lines {}
  foreach side $sides {
    set value [format %.4f [expr {$delay + $sign * [dict get $arrival $side]}]]
    set words [lreplace $arguments $delay_at $delay_at $value]
    if {"-$side" ni $words} {
      set words [linsert $words 0 -$side]
    }
    lappend lines [render $command $words]
  }
  return $lines
}

# Comments of a source file between the last command written and this one, with the blank
# lines between groups. A comment block is kept where the line below it sets a constraint or
# a variable, so the notes on the flow's own switches and on at_mean_arrival stay behind.
proc comments_before {file line} {
  if {![info exists ::source_lines($file)]} {
    set channel [open $file]
    set ::source_lines($file) [split [read $channel] \n]
    close $channel
    set ::written_upto($file) 0
  }
  set text {}
  set block {}
  set blank 0
  for {set number [expr {$::written_upto($file) + 1}]} {$number <= $line} {incr number} {
    set source [string trim [lindex $::source_lines($file) $number-1]]
    if {[string match #* $source]} {
      lappend block $source
      continue
    }
    if {$number == $line || ([llength $block] && [regexp {^(set\s|set_|create_|group_path)} $source])} {
      if {$blank} {
        lappend text ""
      }
      lappend text {*}$block
      set blank 0
    }
    if {$source eq ""} {
      set blank 1
    }
    set block {}
  }
  set ::written_upto($file) $line
  return $text
}

set ::references {}
set body {}
foreach entry $::handoff::commands {
  lassign $entry command arguments where
  if {$command eq "set_propagated_clock"} {
    continue
  }
  lappend body {*}[comments_before {*}$where]
  if {$command in {set_input_delay set_output_delay}} {
    lappend body {*}[plain_port_delays $command $arguments]
  } else {
    lappend body [render $command $arguments]
  }
}

# Header: what the file was made from, and the arrivals that went into the port budgets
proc relative {path} {
  string map [list $::handoff::root {}] $path
}
set mode_name [dict get {func functional shift {scan shift}} $mode]
set header [list \
  "# Ondes-RSD constraints, $mode_name mode, $corner corner" \
  "#" \
  "# Generated by flow/handoff_sdc.tcl (make handoff) from [join [lmap file $sources {relative $file}] { and }]," \
  "# on the routed database [relative $::env(DATABASE)] (sha256 [string range [lindex [exec sha256sum $::env(DATABASE)] 0] 0 15])," \
  "# read as [relative $::env(DEF)], with the parasitics [file tail $::env(SPEF)] and the libraries" \
  {*}[lmap lib $::env(LIBS) {format "#   %s" [file tail $lib]}] \
  "# Edit the project's SDC, not this file." \
  "#" \
  "# The project's SDC sets each port budget against the clock arrival at one register of its" \
  "# clock, the one nearest the mean arrival. Here that arrival is added in as a number, the late" \
  "# one to -max budgets and the early one to -min budgets, so the values hold for this corner" \
  "# and this layout only. Reference registers, arrival in ns:" \
  "#"]
dict for {pin arrival} $::references {
  lassign $arrival clock early late
  lappend header [format "#   %-5s %-48s early %.4f  late %.4f" $clock $pin $early $late]
}

set channel [open $::env(OUT) w]
puts $channel [join $header \n]
puts $channel [join $body \n]
puts $channel ""
puts $channel "# Clock trees are built"
puts $channel "set_propagated_clock \[all_clocks\]"
close $channel
puts "handoff_sdc: wrote [relative $::env(OUT)]"

# Slack through sample ports, for the comparison with the delivered SDC
set channel [open $::env(PORT_SLACK) w]
foreach port $::env(PORTS) {
  foreach side {max min} {
    set paths [find_timing_paths -through [get_ports $port] -path_delay $side]
    set slack none
    if {[llength $paths]} {
      set slack [format %.4f [get_property [lindex $paths 0] slack]]
    }
    puts $channel "port $port $side $slack"
  }
}
close $channel
