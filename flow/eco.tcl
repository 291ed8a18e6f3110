# Timing ECO on the routed database, against extracted parasitics
source $::env(FLOW_DIR)/setup.tcl
set eco_dir $build/eco
file mkdir $eco_dir $build/reports

# Sessions of their own
# Extraction and the timing of the other modes run in separate OpenROAD sessions, so that no extraction
# segments reach the router and each mode reads its own constraints.
proc eco_session {script log args} {
  exec env {*}$args openroad -exit -no_init -threads 2 $::env(FLOW_DIR)/$script >& $::build/logs/$log.log
}
set modes {func shift standby}
set eco_hold_margin 0.05

# Extraction and timing before the repair
eco_session eco_extract.tcl 9_eco_extract_before ECO_EXTRACT_DB=$build/9_route.odb ECO_EXTRACT_SPEF=$eco_dir/9_route
foreach mode $modes {
  eco_session eco_timing.tcl 9_eco_before_$mode SDC_FILE=[mode_sdc $mode] ECO_TIMING_DB=$build/9_route.odb \
    ECO_TIMING_SPEF=$eco_dir/9_route ECO_TIMING_STAGE=9_eco_before_$mode ECO_TIMING_MISSES=$eco_dir/hold_$mode.txt \
    ECO_HOLD_MARGIN=$eco_hold_margin
}

# Repair session
# The resizer works serially, and two threads serve its timing updates.
set_thread_count 2
read_db $build/9_route.odb
design_setup
set ::clock_tree_built 1
foreach timing_corner $corners {
  read_spef -corner $timing_corner $eco_dir/9_route.$timing_corner.spef
}
# Port delays count from a register that is picked as the SDC is read, so the SDC follows the parasitics.
read_constraints

# Shift paths
# The functional constraints hold scan_en at 0, which leaves every flop-to-flop chain link untimed. Freed here, the
# links get their hold repaired with the rest; at 8.574 ns their setup is never at risk.
unset_case_analysis [get_ports scan_en]

# Cells, masters and pins of every net before the repair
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
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Mode hold misses, with the functional hold slack at the same pins
# An unconstrained pin reads an infinite slack, which counts as none.
proc hold_slack {pin} {
  set slack [get_property [get_pins $pin] slack_min]
  if {[string is double -strict $slack] && abs($slack) < 1e6} {
    return $slack
  }
  return ""
}
set mode_misses {}
foreach mode [lrange $modes 1 end] {
  set input [open $eco_dir/hold_$mode.txt]
  foreach {pin slack} [read $input] {
    if {![dict exists $mode_misses $pin] || $slack < [dict get $mode_misses $pin]} {
      dict set mode_misses $pin $slack
    }
  }
  close $input
}
set func_hold_before {}
dict for {pin slack} $mode_misses {
  dict set func_hold_before $pin [hold_slack $pin]
}

# Repair on extracted parasitics
# repair_timing switches a routed design to detailed-routing parasitics, which estimate every net that it changes
# from global routes. This session has none (a crash in the global router's net callback), and routes restored by
# global_route -start_incremental stop it at the first moved pin (GRT-0703, RSZ-0074). Changed nets are estimated
# from placement instead, with the routing layers' own RC, while every other net keeps its extracted parasitics.
rename design_is_routed design_is_routed_checked
proc design_is_routed {args} {
  return 0
}
est::set_parasitics_src placement
foreach timing_corner $corners {
  set_wire_rc -signal -layers {Metal2 Metal3} -corner $timing_corner
  set_wire_rc -clock -layers {Metal2 Metal3} -corner $timing_corner
}

# Electrical repair without the antenna diodes
# The timer counts a diode as a load, which sign-off sets aside, so nets with eight gates and a diode read as fanout
# misses, and buffering them put cells on setup paths. The diodes are taken off their nets for repair_design
# and put back after it.
set diode_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $antenna_diode} {
    set iterm [$inst findITerm A]
    if {[$iterm getNet] ne "NULL"} {
      lappend diode_pins $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}
set eco_electrical_margin 10
repair_design -slew_margin $eco_electrical_margin -cap_margin $eco_electrical_margin
foreach {iterm net} $diode_pins {
  $iterm connect $net
}

set eco_setup_margin 0.05
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
rename design_is_routed {}
rename design_is_routed_checked design_is_routed
strip_block_output_buffers

# Hold in the other modes
# An endpoint that misses hold only in another mode (at the top, flops that take clk_vec through the test clock
# mux in shift mode) gets a delay cell ahead of its pin, for the miss less what functional repair already added
# there. The cell is enlarged, and a second one added, until the pin's functional hold slack has grown by that
# much. A pin whose hold the functional mode does not time gets the largest cell.
set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set mode_delay_cells 0
set mode_pins_left {}
dict for {pin slack} $mode_misses {
  set func_hold [hold_slack $pin]
  set gain 0
  if {$func_hold ne "" && [dict get $func_hold_before $pin] ne ""} {
    set gain [expr {$func_hold - [dict get $func_hold_before $pin]}]
  }
  set needed [expr {$eco_hold_margin - $slack - $gain}]
  if {$needed <= 0} {
    continue
  }
  set setup [get_property [get_pins $pin] slack_max]
  if {[string is double -strict $setup] && $setup < $needed + $eco_setup_margin} {
    lappend mode_pins_left $pin
    continue
  }
  for {set added 0} {$added < 2} {incr added} {
    if {$func_hold ne "" && [hold_slack $pin] >= $func_hold + $needed} {
      break
    }
    insert_buffer -load_pins [get_pins $pin] -buffer_cell [lindex $delay_cells 0] \
      -buffer_name mode_hold_$mode_delay_cells -net_name mode_hold_net_$mode_delay_cells
    incr mode_delay_cells
    # insert_buffer appends a number to the names that it is given, so the cell is found as the pin's driver.
    set name [[[[[$block findITerm $pin] getNet] getFirstOutput] getInst] getName]
    foreach cell [lrange $delay_cells 1 end] {
      if {$func_hold ne "" && [hold_slack $pin] >= $func_hold + $needed} {
        break
      }
      replace_cell [get_cells $name] $cell
    }
    if {$func_hold eq ""} {
      break
    }
  }
}
puts "Mode hold: $mode_delay_cells delay cells, [llength $mode_pins_left] pins left without setup room: $mode_pins_left"

# Placement of the new and resized cells
# Unchanged cells are locked, so that only new and resized cells move and the wires of the rest stay valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name]
      && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement {*}$detail_place_args
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins moved, changed or were added lose their wires, so that the router takes them again.
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  if {![dict exists $before [$net getName]] || [dict get $before [$net getName]] ne [net_pins $net]} {
    odb::dbWire_destroy [$net getWire]
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    incr touched
  }
}
puts "ECO: $touched nets rerouted"

# Global route
# On a routed database the global router takes only the nets without wires, so it writes guides for the changed
# nets and leaves the rest as the detailed router left them.
routing_setup
global_route {*}$global_route_incremental_args -congestion_report_file $build/reports/9_eco_congestion.rpt

# Detailed route
set_thread_count $::env(ROUTE_THREADS)
set route_args [list -droute_end_iter 64 -save_guide_updates -verbose 1]
detailed_route -output_drc $build/reports/9_eco_drc.rpt {*}$route_args

write_db $build/9_eco_before_antennas.odb

# Antennas, in a session of their own
# At the top, whose global route leaves congestion, the detailed router stopped with DRT-0352 (congested guides)
# after repair_antennas in this session. The route stage's antenna rounds run in a session whose global router
# holds no routes, and so do these.
eco_session eco_antennas.tcl 9_eco_antennas ECO_ANTENNA_DB=$build/9_eco_before_antennas.odb

# Extraction and timing after the repair
eco_session eco_extract.tcl 9_eco_extract_after ECO_EXTRACT_DB=$build/9_eco.odb ECO_EXTRACT_SPEF=$eco_dir/9_eco
foreach mode $modes {
  eco_session eco_timing.tcl 9_eco_after_$mode SDC_FILE=[mode_sdc $mode] ECO_TIMING_DB=$build/9_eco.odb \
    ECO_TIMING_SPEF=$eco_dir/9_eco ECO_TIMING_STAGE=9_eco_after_$mode
}
