# Timing ECO on the routed database, against extracted parasitics
source $::env(FLOW_DIR)/setup.tcl
read_db $build/9_route.odb
design_setup
set ::clock_tree_built 1
read_constraints

# Shift paths
# The functional constraints hold scan_en at 0, which leaves every flop-to-flop chain link untimed. Freed here, the
# links get their hold repaired with the rest; at 8.574 ns their setup is never at risk.
unset_case_analysis [get_ports scan_en]

set rcx_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
extract_parasitics -ext_model_file $rcx_rules
est::set_parasitics_src detailed_routing
write_timing_reports 9_eco_before

# Pins of every net before the repair, with their places
set block [ord::get_db_block]
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getOrigin] [[$inst getMaster] getName]]
  }
  return [lsort $pins]
}
set before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_pins $net]
  }
}

# Repair
set eco_setup_margin 0.02
routing_setup
global_route -start_incremental -allow_congestion
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_repair_margin
strip_block_output_buffers
detailed_placement {*}$detail_place_args
check_placement -verbose

# Nets whose pins moved, changed or were added lose their wires, so that the router takes them again.
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  if {![dict exists $before [$net getName]] || [dict get $before [$net getName]] ne [net_pins $net]} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
puts "ECO: $touched nets rerouted"
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/9_eco_congestion.rpt

set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $build/reports/9_eco_drc.rpt -droute_end_iter 64 -save_guide_updates -verbose 1

# Antennas
# Nets routed again by the detailed router can break the rule that global routing's diodes met, so diodes are
# added where the routed wires need them and the router runs again, for at most three rounds.
set rounds 0
while {[check_antennas] > 0 && $rounds < 3} {
  repair_antennas $antenna_diode -ratio_margin 30
  detailed_route -output_drc $build/reports/9_eco_drc.rpt -droute_end_iter 64 -save_guide_updates -verbose 1
  incr rounds
}
check_antennas -report_file $build/reports/9_eco_antennas.txt
write_db $build/9_eco.odb
