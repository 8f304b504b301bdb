# Full global route after the router's repairs

set route_args {}
# In the fast revision the share of tracks that the router keeps for timing-critical nets
# overflowed three gcell edges by a track above the north-west corner of the top bank of
# column A, where the track pointers turn east; the same placement routed without that
# reserve has no overflow (run grt-fast-01). Its last route therefore keeps none.
if {[info exists ::env(GRT_CRITICAL_NETS_PERCENTAGE)]} {
  lappend route_args -critical_nets_percentage $::env(GRT_CRITICAL_NETS_PERCENTAGE)
}

# The repairs reroute only their own nets in a few passes and left one gcell edge one
# track over at the corner of the top bank (run grt-base-06). A full route clears it.
global_route -congestion_iterations 30 {*}$route_args -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
repair_antennas
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_final.log
estimate_parasitics -global_routing
