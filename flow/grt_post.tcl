# A full global route after the router's repairs
# The repairs reroute only the nets that they touch, in a few passes, and left one gcell
# edge one track over at the corner of the top bank (run grt-base-06). A full route with
# all its passes clears it. Antennas are repaired again on the new routes.
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
repair_antennas
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_final.log
estimate_parasitics -global_routing
