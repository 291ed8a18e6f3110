# Antenna rounds on the ECO's routed database
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(ECO_ANTENNA_DB)
set eco_out $::env(ECO_OUT)
set_thread_count $::env(ROUTE_THREADS)
routing_setup

# Nets routed again can break the rule that the routed database met. Each round puts diodes on the nets that still
# break it and routes again, for at most three rounds, as the route stage does.
set route_args [list -droute_end_iter 64 -save_guide_updates -verbose 1]
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas]
  puts "Antenna round $round: $violations nets over the ratio"
  if {$violations == 0 || ![repair_antennas $antenna_diode -iterations 1]} {
    break
  }
  global_connect
  detailed_route -output_drc $build/reports/${eco_out}_drc_antenna$round.rpt {*}$route_args
}
check_antennas -report_file $build/reports/${eco_out}_antennas.txt
write_db $build/$eco_out.odb
