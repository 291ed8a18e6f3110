# Timing ECO on the routed database, against extracted parasitics
source $::env(FLOW_DIR)/setup.tcl
read_db $build/9_route.odb
design_setup
set ::clock_tree_built 1
read_constraints

set rcx_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
extract_parasitics -ext_model_file $rcx_rules
est::set_parasitics_src detailed_routing
write_timing_reports 9_eco_before

# Cells before the repair
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getOrigin] [[$inst getMaster] getName]]
}

# Repair
set eco_setup_margin 0.02
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_repair_margin
detailed_placement
check_placement -verbose

# Nets whose pins moved or changed lose their wires, so that the router takes them again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [$inst getOrigin] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $build/reports/9_eco_congestion.rpt

set_thread_count $::env(ROUTE_THREADS)
set_routing_layers -signal Metal2-$top_routing_layer -clock Metal2-$top_routing_layer
detailed_route -output_drc $build/reports/9_eco_drc.rpt -droute_end_iter 64 -save_guide_updates -verbose 1
check_antennas -report_file $build/reports/9_eco_antennas.txt
write_db $build/9_eco.odb
