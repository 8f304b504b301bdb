# Timing of a signed-off layout at a speed grade, for the run records

source [file join [file dirname [info script]] signoff_session.tcl]
set out $::env(OUT)
set margin [expr {[info exists ::env(MARGIN)] ? $::env(MARGIN) : 0.3}]
file mkdir $out

# The unit of a flat name is its first level, without its index
proc unit {name} {
  set first [lindex [split $name .] 0]
  if {[string first / $first] >= 0 && [string first . $name] < 0} {
    return "top"
  }
  regsub {\[.*} $first {} first
  return $first
}

# Register-to-register and port endpoints under the margin, by start and end unit
set ends [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max $margin]
set count [dict create]
set worst [dict create]
set worst_path [dict create]
foreach path_end $ends {
  set slack [get_property $path_end slack]
  set to [get_full_name [get_property $path_end endpoint]]
  set from [get_full_name [get_property $path_end startpoint]]
  set key "[unit $from] -> [unit $to]"
  dict incr count $key
  if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
    dict set worst $key $slack
    dict set worst_path $key [list $from $to]
  }
}
set file [open $out/units.txt w]
puts $file "# $corner corner, $side paths, clk at [get_property [get_clocks clk] period] ns: endpoints under $margin ns by start and end unit"
puts $file [format "%-34s %9s %10s" "start -> end" endpoints "worst ns"]
foreach key [lsort -command {apply {{a b} {
  upvar worst worst
  expr {[dict get $worst $a] < [dict get $worst $b] ? -1 : 1}
}}} [dict keys $worst]] {
  puts $file [format "%-34s %9d %10.3f" $key [dict get $count $key] [dict get $worst $key]]
}
set failing 0
foreach path_end $ends {
  if {[get_property $path_end slack] < 0} {
    incr failing
  }
}
puts $file "endpoints under 0 ns: $failing"
close $file

# The worst path of each pair
set file [open $out/paths.txt w]
close $file
foreach key [dict keys $worst_path] {
  lassign [dict get $worst_path $key] from to
  set to_pin [get_pins -quiet $to]
  if {[llength $to_pin] == 0} {
    continue
  }
  report_checks -path_delay $side -to $to_pin -format full -fields {fanout cap slew} -digits 3 >> $out/paths.txt
}

# Bank read paths
set file [open $out/banks.txt w]
puts $file "# $corner corner: B_DOUT to the capture flops of each bank, $side paths"
puts $file [format "%-5s %10s %13s %12s %14s %10s" bank "worst ns" "longest um" "B_CLK ns" "capture ns" "skew ns"]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
for {set bank 0} {$bank < 16} {incr bank} {
  set ram [sta::sta_to_db_inst [get_cells "gen_bank\[$bank\].u_bank.u_ram"]]
  set bank_worst ""
  set longest 0.0
  set capture_arrival {}
  foreach iterm [$ram getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![regexp {^B_DOUT\[(\d+)\]$} $pin_name -> bit] || $bit > 14} {
      continue
    }
    set pin [get_pins "gen_bank\[$bank\].u_bank.u_ram/$pin_name"]
    set path_ends [find_timing_paths -through $pin -path_delay $side]
    foreach path_end $path_ends {
      set slack [get_property $path_end slack]
      if {$bank_worst eq "" || $slack < $bank_worst} {
        set bank_worst $slack
      }
    }
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set flop [get_cells -quiet "gen_bank\[$bank\].u_bank.rd_word\[$bit\]\$_DFF_P_"]
    if {[llength $flop] == 1} {
      set db_flop [sta::sta_to_db_inst $flop]
      set flop_box [$db_flop getBBox]
      set flop_x [expr {([$flop_box xMin] + [$flop_box xMax]) / 2.0}]
      set flop_y [expr {([$flop_box yMin] + [$flop_box yMax]) / 2.0}]
      set distance [expr {(abs($flop_x - $pin_x) + abs($flop_y - $pin_y)) / $dbu}]
      if {$distance > $longest} {
        set longest $distance
      }
      lappend capture_arrival [get_property [get_pins "[get_full_name $flop]/CLK"] arrival_${side}_rise]
    }
  }
  set bank_clock [get_property [get_pins "gen_bank\[$bank\].u_bank.u_ram/B_CLK"] arrival_${side}_rise]
  set capture_mean [expr {[tcl::mathop::+ {*}$capture_arrival] / [llength $capture_arrival]}]
  puts $file [format "%-5d %10.3f %13.1f %12.3f %14.3f %10.3f" $bank $bank_worst $longest $bank_clock $capture_mean \
    [expr {$capture_mean - $bank_clock}]]
}
puts $file "skew: the capture flops' mean clock arrival less the bank's B_CLK arrival (positive: the capture clock is later)"
close $file
puts "speed report: $corner written to $out"
