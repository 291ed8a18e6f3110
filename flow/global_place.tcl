# Global placement, port buffers and electrical repair
source $::env(FLOW_DIR)/setup.tcl
read_db $build/4_pdn.odb
design_setup
read_constraints

# Each tie output gets its own cell beside its load.
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

global_placement {*}$global_place_args -density $place_density

# Chains are stitched by location once the cells are placed, by the script the settings name.
if {$scan_stitch_script ne ""} {
  source $scan_stitch_script
}
estimate_parasitics -placement

# Port buffers and repair
# Inputs held by case analysis in this mode switch in another one and need their buffers, fanout and slew
# repaired like any other net, so the case analysis is lifted for these two steps.
unset_case_analysis [all_inputs]
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
repair_design
strip_block_output_buffers

write_db $build/5_gplace.odb
