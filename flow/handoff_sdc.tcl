# Delivered SDC of one mode and corner, as the timer holds the project's SDC on the routed layout
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_def $::env(DEF)
read_spef $::env(SPEF)

# The project's SDC from the project's root, after the clock tree, as sign-off reads it
set clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(OUT)

# Origin and use, above the timer's own banner
set channel [open $::env(OUT)]
set constraints [read $channel]
close $channel
set root [pwd]/
set header [list \
  "# Ondes-RSD constraints, $::env(MODE) mode, $::env(CORNER) corner" \
  "# Written by make handoff from [string map [list $root {}] $::env(SDC)] on" \
  "# [string map [list $root {}] $::env(DEF)]. Edit the project's SDC, not this file." \
  "# Port budgets count from the clock arrival at one register (-reference_pin), so read the" \
  "# file with the netlist, [file tail $::env(SPEF)] and propagated clocks."]
set channel [open $::env(OUT) w]
puts $channel [join $header \n]
puts -nonewline $channel $constraints
close $channel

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
