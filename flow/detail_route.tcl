# Detailed route
source $::env(FLOW_DIR)/setup.tcl
read_db $build/8_groute.odb
set_thread_count $::env(ROUTE_THREADS)

routing_setup
detailed_route -output_drc $build/reports/9_route_drc.rpt -droute_end_iter 64 -save_guide_updates -verbose 1

check_antennas -report_file $build/reports/9_antennas.txt
write_db $build/9_route.odb
