# Timing of a flow database at both corners
set stage $::env(STAGE)
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ODB)
if {$stage ne "3_place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
switch $stage {
  3_place - 4_cts {estimate_parasitics -placement}
  5_1_grt {estimate_parasitics -global_routing}
  default {
    # Extracted parasitics reach the timer only through a SPEF file.
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(REPORT_DIR)/parasitics.spef
    read_spef $::env(REPORT_DIR)/parasitics.spef
  }
}

report_checks -path_delay max -group_count 20 -corner slow -format full -digits 3 > $::env(REPORT_DIR)/setup_paths.txt
report_checks -path_delay min -group_count 20 -corner fast -format full -digits 3 > $::env(REPORT_DIR)/hold_paths.txt

# Worst setup slack of each path group, from the report above
set worst {}
set group ""
set paths [open $::env(REPORT_DIR)/setup_paths.txt r]
foreach line [split [read $paths] \n] {
  if {[regexp {^Path Group: (.+)$} $line -> group]} {
    continue
  }
  if {$group ne "" && [regexp {^\s*(-?[\d.]+)\s+slack} $line -> slack]} {
    if {![dict exists $worst $group]} {
      dict set worst $group $slack
    }
    set group ""
  }
}
close $paths

set summary [open $::env(REPORT_DIR)/summary.txt w]
dict for {group slack} $worst {
  puts $summary "setup_slack \"$group\" $slack"
}
puts $summary "wns_ns [format %.3f [sta::worst_slack -max]]"
puts $summary "tns_ns [format %.3f [sta::total_negative_slack -max]]"
puts $summary "hold_ns [format %.3f [sta::worst_slack -min]]"
close $summary
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
