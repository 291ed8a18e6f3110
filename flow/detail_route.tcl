# Detailed route, then antenna repair on the routed nets
source $::env(FLOW_DIR)/setup.tcl
read_db $build/8_groute.odb
set_thread_count $::env(ROUTE_THREADS)

routing_setup
run_hook pre_detail_route
set route_args [list -droute_end_iter 64 -save_guide_updates -verbose 1]
detailed_route -output_drc $build/reports/9_route_drc.rpt {*}$route_args
write_db $build/9_route_before_antennas.odb

# Antennas on the routed wires
# Repair on global-route wires left 22 nets over the ratio once routed (run r05). Each round puts diodes on the
# nets that still break the rule and routes again; the router then works only where something changed.
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas]
  puts "Antenna round $round: $violations nets over the ratio"
  if {$violations == 0 || ![repair_antennas $antenna_diode -iterations 1]} {
    break
  }
  global_connect
  detailed_route -output_drc $build/reports/9_route_drc_antenna$round.rpt {*}$route_args
}

check_antennas -report_file $build/reports/9_antennas.txt
write_db $build/9_route.odb
