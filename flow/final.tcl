# Fill, supply connections, hand-off database, DEF, netlist and parasitics
source $::env(FLOW_DIR)/setup.tcl
read_db $build/9_route.odb
design_setup
set ::clock_tree_built 1
read_constraints

run_hook pre_fill

# Fill cells only
# Decap cells break the Metal1 spacing rule (M1.b) on this kit, so the rows get plain fill.
filler_placement $fill_cells
global_connect
check_placement -verbose

# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $build/10_final.odb
write_def $build/10_final.def
write_verilog $build/10_final.v

# Parasitics and routed timing
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $build/10_final.spef
foreach timing_corner $corners {
  read_spef -corner $timing_corner $build/10_final.spef
}
write_timing_reports 10_final
report_design_area
