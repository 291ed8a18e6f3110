# Detailed placement and the placed timing at the slow corner
source $::env(FLOW_DIR)/setup.tcl
read_db $build/5_gplace.odb
design_setup
read_constraints

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_timing_reports 6_dplace
report_design_area
write_db $build/6_dplace.odb
