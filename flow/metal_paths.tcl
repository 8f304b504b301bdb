# Paths of the metal fix in a signed-off layout, for the run record

source [file join [file dirname [info script]] signoff_session.tcl]

set nets [get_nets metal_*]
if {[llength $nets] == 0} {
  error "no metal_ nets in $run"
}
puts "metal paths: [llength $nets] new nets, $corner corner"

# Worst path through each new net
foreach net [lsort [lmap object $nets {get_full_name $object}]] {
  set path [find_timing_paths -through [get_nets $net] -path_delay $side -group_path_count 1]
  if {[llength $path] == 0} {
    error "no timed path through $net"
  }
  set path [lindex $path 0]
  puts [format "%-22s slack %7.3f ns  from %s  to %s" $net [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# The worst of them in full, and the new nets' slew and capacitance
report_checks -through $nets -path_delay $side -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
