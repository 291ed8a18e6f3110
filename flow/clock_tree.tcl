# Clock tree, then setup and hold repair against the propagated clocks
source $::env(FLOW_DIR)/setup.tcl
read_db $build/6_dplace.odb
design_setup
read_constraints

# Tree
# The kit's fanout limit of 8 binds the tree too, so leaf clusters hold at most 8 sinks.
repair_clock_inverters
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -repair_clock_nets

# Leaf buffers beside their sinks
# Where a cluster's centre falls on a macro, its buffer is legalised to the nearest free row, which can lie across
# the macro from the registers that it drives (640 um and 249 ps of clock-pin slew in run r05). A buffer that drives
# only sinks is moved to their centre, with the dummy loads that the tree builder hung beside it.
set block [ord::get_db_block]
set moved_buffers 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set sinks {}
  set dummies {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    set load [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      continue
    } elseif {[string match clkbuf_* [$load getName]]} {
      set sinks {}
      break
    } elseif {[string match clkload* [$load getName]]} {
      lappend dummies $load
    } else {
      lappend sinks $load
    }
  }
  if {[llength $sinks] == 0} {
    continue
  }
  set x 0
  set y 0
  foreach sink $sinks {
    set box [$sink getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$x / [llength $sinks]}]
  set y [expr {$y / [llength $sinks]}]
  set box [$inst getBBox]
  if {abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2) < $clock_leaf_reach * 1000} {
    continue
  }
  foreach cell [concat [list $inst] $dummies] {
    $cell setLocation [expr {$x - [[$cell getMaster] getWidth] / 2}] $y
  }
  incr moved_buffers
}
puts "Leaf clock buffers moved to their sinks: $moved_buffers"
set_propagated_clock [all_clocks]
detailed_placement {*}$detail_place_args
estimate_parasitics -placement

# Port budgets follow the tree
# The SDC places its port delays at the mean clock arrival, so it is read again once the tree is built.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew > $build/reports/7_cts_skew.txt
report_clock_latency >> $build/reports/7_cts_skew.txt

# Clock gate enables
# A gate stands among its registers, often far from the logic that forms its enable, and that logic ends in a small
# cell of one size only, so setup repair leaves the long enable wire on it (a22oi_1 with 1.8 ns slew in run r05).
# Each enable gets a strong buffer beside its driver.
set enable_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set net [[$inst findITerm GATE] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [string match "sg13g2_*df*" [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set location [[$driver getInst] getLocation]
  insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_8 -buffer_name gate_enable_$enable_buffers \
    -net_name gate_enable_net_$enable_buffers -location [list [expr {[lindex $location 0] / 1000.0}] \
    [expr {[lindex $location 1] / 1000.0}]]
  incr enable_buffers
}
puts "Clock gate enables buffered: $enable_buffers"
detailed_placement {*}$detail_place_args
estimate_parasitics -placement

# Repair
repair_timing -setup -setup_margin $setup_repair_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_repair_margin
strip_block_output_buffers
detailed_placement {*}$detail_place_args
check_placement -verbose
estimate_parasitics -placement

write_timing_reports 7_cts
report_design_area
write_db $build/7_cts.odb
