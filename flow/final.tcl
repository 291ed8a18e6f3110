# Fill, supply connections, hand-off database, DEF, netlist and parasitics
source $::env(FLOW_DIR)/setup.tcl
read_db $build/$::env(FINAL_IN).odb
design_setup
set ::clock_tree_built 1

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
# Sign-off scales the extracted capacitance by corner and keeps the resistance, so each corner reads its own
# SPEF. The nominal one is handed off.
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $build/10_final.spef
foreach timing_corner $corners {
  set scale [dict get $rc_scale $timing_corner]
  adjust_rc -cc_factor $scale -gndc_factor $scale
  write_spef $build/10_final_$timing_corner.spef
  read_spef -corner $timing_corner $build/10_final_$timing_corner.spef
}

# The port delays count from the register nearest the mean clock arrival, which is picked as the SDC is read,
# so the SDC is read once the wires are annotated.
read_constraints
write_timing_reports 10_final
report_design_area
