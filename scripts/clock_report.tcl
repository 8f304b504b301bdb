# Clock arrival at the registers, the banks and the port registers of a clocked database

proc env_or {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

# Database, libraries and constraints
if {[info exists ::env(ODB)]} {
  read_db $::env(ODB)
} else {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_def $::env(DEF)
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
if {[info exists ::env(SETUP_TCL)]} {
  source $::env(SETUP_TCL)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set bank_margin [env_or BANK_MARGIN 0.1]

# Port registers may lie 3% of the period or 500 ps from the mean, whichever is larger,
# because the block holds macros. This is the sign-off rule, repeated here for every corner.
set skew_share 0.03
set skew_least 0.5
set corner [env_or CORNER slow]
set failures 0
set report [open $::env(REPORT) w]

proc out {text} {
  puts $text
  puts $::report $text
}

proc fail {text} {
  incr ::failures
  out "FAIL: $text"
}

# The database escapes brackets in names, the timer does not
proc inst_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc is_clock_gate {inst} {
  expr {[$inst findITerm GCLK] ne "NULL"}
}

proc is_register {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && [$inst findITerm CLK] ne "NULL" && ![is_clock_gate $inst]}
}

proc is_pass_cell {inst} {
  regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

# Rising-edge arrival of every register clock pin, by clock
# Each pin is taken midway between its early and late arrival, as sign-off does.
set arrival {}
set pin_clock {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set rise [expr {[lindex [$clock waveform] 0] * 1e9}]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      continue
    }
    set full [get_full_name $pin]
    dict set arrival $full [expr {($early + $late) / 2.0 - $rise}]
    dict set pin_clock $full $name
  }
}
if {[dict size $arrival] == 0} {
  error "no register clock pin has an arrival"
}

# Latency and skew at the registers
# Clock gates and macros are not sinks of the tree, so they stay out of these figures.
set sinks {}
foreach inst [$block getInsts] {
  if {[is_register $inst]} {
    set pin "[inst_name $inst]/CLK"
    if {[dict exists $arrival $pin]} {
      dict lappend sinks [dict get $pin_clock $pin] [dict get $arrival $pin]
    }
  }
}
set mean_of {}
out "Clock arrival at the registers, $corner corner (ns)"
out [format "%-6s %9s %8s %8s %8s %8s" clock registers min max mean skew]
foreach clock [lsort [dict keys $sinks]] {
  set values [dict get $sinks $clock]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  dict set mean_of $clock $mean
  out [format "%-6s %9d %8.3f %8.3f %8.3f %8.3f" $clock [llength $values] $low $high $mean [expr {$high - $low}]]
}
foreach clock {clk hclk} {
  if {![dict exists $sinks $clock]} {
    fail "no register is clocked by $clock"
  }
}

# Flops behind a net, through buffers and inverters
proc flops_behind {net depth} {
  set found {}
  if {$net eq "NULL" || $depth > 4} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend found $inst
    } elseif {[is_pass_cell $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend found {*}[flops_behind [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

# Banks against their capture flops
out ""
out "Bank read clock against its capture flops (ns)"
out [format "%-28s %8s %8s %8s %9s %8s" bank A_CLK B_CLK capture later flops]
set banks 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr banks
  set name [inst_name $inst]
  foreach pin {A_CLK B_CLK} {
    if {![dict exists $arrival "$name/$pin"]} {
      fail "$name/$pin has no clock arrival"
      set time($pin) nan
    } else {
      set time($pin) [dict get $arrival "$name/$pin"]
    }
  }
  set capture {}
  foreach iterm [$inst getITerms] {
    if {[string match "B_DOUT*" [[$iterm getMTerm] getName]]} {
      foreach flop [flops_behind [$iterm getNet] 0] {
        set pin "[inst_name $flop]/CLK"
        if {[dict exists $arrival $pin]} {
          lappend capture [dict get $arrival $pin]
        }
      }
    }
  }
  if {[llength $capture] == 0} {
    fail "$name has no capture flop with a clock arrival"
    continue
  }
  set earliest [tcl::mathfunc::min {*}$capture]
  set later [expr {$time(B_CLK) - $earliest}]
  out [format "%-28s %8.3f %8.3f %8.3f %9.3f %8d" $name $time(A_CLK) $time(B_CLK) $earliest $later [llength $capture]]
  if {$later > $bank_margin} {
    fail "$name B_CLK arrives [format %.3f $later] ns after its earliest capture flop, more than $bank_margin"
  }
}
if {$banks == 0} {
  fail "the database holds no bank"
}

# Registers at the ports: inputs forward and outputs backward through logic, up to a register
set input_ports [env_or INPUT_PORTS {trk_* hsel haddr* htrans* hwrite hsize* hwdata* hready scan_in*}]
set output_ports [env_or OUTPUT_PORTS {out_* hreadyout hrdata* hresp irq scan_out*}]

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc registers_from {net} {
  set found {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        if {[[$iterm getMTerm] getName] in {D SCD}} {
          lappend found $inst
        }
      } elseif {![[$inst getMaster] isBlock] && ![is_clock_gate $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc registers_to {net} {
  set found {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        lappend found $inst
      } elseif {![[$inst getMaster] isBlock]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend pending [$input getNet]
          }
        }
      }
    }
  }
  return $found
}

set port_registers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] eq "INPUT" && [matches $name $input_ports]} {
    foreach inst [registers_from [$bterm getNet]] {
      dict set port_registers [inst_name $inst] $name
    }
  } elseif {[$bterm getIoType] eq "OUTPUT" && [matches $name $output_ports]} {
    foreach inst [registers_to [$bterm getNet]] {
      dict set port_registers [inst_name $inst] $name
    }
  }
}

out ""
out "Port registers against their clock's mean arrival (ns)"
out [format "%-6s %9s %8s %8s  %s" clock registers worst allowed register]
set by_clock {}
dict for {inst port} $port_registers {
  set pin "$inst/CLK"
  if {![dict exists $arrival $pin]} {
    fail "port register $inst (at $port) has no clock arrival"
    continue
  }
  set clock [dict get $pin_clock $pin]
  dict lappend by_clock $clock [list [expr {abs([dict get $arrival $pin] - [dict get $mean_of $clock])}] $pin $port]
}
foreach clock [lsort [dict keys $by_clock]] {
  set rows [lsort -real -decreasing -index 0 [dict get $by_clock $clock]]
  set period [get_property [lindex [get_clocks $clock] 0] period]
  set allowed [expr {max($skew_share * $period, $skew_least)}]
  lassign [lindex $rows 0] worst pin port
  out [format "%-6s %9d %8.3f %8.3f  %s (%s)" $clock [llength $rows] $worst $allowed $pin $port]
  set over 0
  foreach row $rows {
    if {[lindex $row 0] > $allowed} {
      incr over
    }
  }
  if {$over} {
    fail "$over port registers of $clock lie more than [format %.3f $allowed] ns from the mean, worst $pin at $port"
  }
}
if {[dict size $by_clock] == 0} {
  fail "no port register found"
}

out ""
out [expr {$failures ? "clock report: FAIL ($failures)" : "clock report: PASS"}]
close $report
if {$failures} {
  exit 1
}
