# Detailed placement, setup repair and the placed timing at the slow corner
source $::env(FLOW_DIR)/setup.tcl
read_db $build/5_gplace.odb
design_setup
read_constraints

detailed_placement {*}$detail_place_args
estimate_parasitics -placement

run_hook pre_place_timing_repair
# A hook's edits through odb leave their nets' parasitics stale, and the resizer then stops with EST-0104 as soon as
# the repair has an endpoint to work on (the trial of the fixed north clamps, whose placement left ten), so the
# nets are estimated again first.
estimate_parasitics -placement

# Setup repair
# Paths are repaired to a margin that leaves room for the clock tree's skew and the routed wires. Hold is left
# to the stages after the tree, where the clock arrivals are known.
repair_timing -setup -setup_margin $setup_repair_margin
strip_block_output_buffers
detailed_placement {*}$detail_place_args
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_timing_reports 6_dplace
report_design_area
write_db $build/6_dplace.odb
