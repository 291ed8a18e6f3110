# Timing of one mode on a routed database, from the SPEF files of eco_extract.tcl
source $::env(FLOW_DIR)/setup.tcl
set_thread_count 2
read_db $::env(ECO_TIMING_DB)
design_setup
set ::clock_tree_built 1
foreach timing_corner $corners {
  read_spef -corner $timing_corner $::env(ECO_TIMING_SPEF).$timing_corner.spef
}

# The port delays count from the register nearest the mean clock arrival, which is picked as the SDC is read,
# so the SDC is read once the wires are annotated.
read_constraints

set stage $::env(ECO_TIMING_STAGE)
write_timing_reports $stage

# Summary, one line for each corner
set summary [open $build/reports/${stage}_summary.txt w]
puts $summary [format "%-6s %9s %9s %9s %9s" corner setup hold setup_tns hold_tns]
foreach timing_corner $corners {
  set scene [sta::find_scene $timing_corner]
  set figures {}
  foreach {function min_max} {worst_slack_scene max worst_slack_scene min total_negative_slack_scene_cmd max
                              total_negative_slack_scene_cmd min} {
    lappend figures [sta::format_time [sta::$function $scene $min_max] 3]
  }
  puts $summary [format "%-6s %9s %9s %9s %9s" $timing_corner {*}$figures]
}
puts $summary "slew_pins [sta::max_slew_violation_count]"
puts $summary "capacitance_pins [sta::max_capacitance_violation_count]"
puts $summary "fanout_pins [sta::max_fanout_violation_count]"
close $summary

# Hold misses, for the repair session
# Each endpoint under the margin goes out with its worst hold slack over the corners.
if {[info exists ::env(ECO_TIMING_MISSES)]} {
  set misses [open $::env(ECO_TIMING_MISSES) w]
  foreach path [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
                  -slack_max $::env(ECO_HOLD_MARGIN) -unique_paths_to_endpoint] {
    puts $misses "[get_full_name [get_property $path endpoint]] [get_property $path slack]"
  }
  close $misses
}
