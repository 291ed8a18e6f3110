# Antenna protection at the partition edge, global route, repair against routed wires, antenna repair
source $::env(FLOW_DIR)/setup.tcl
read_db $build/7_cts.odb
design_setup
set ::clock_tree_built 1

# Nets across the sites
# The sites' abstracts block every layer up to TopMetal1, and the channels between them hold no cells. The global
# router does not take a net from the bus channel to the south strip round a site: seven such nets (four scan
# links, a scan enable, a clock and one logic net) crossed the sites through 1,920 tiles of no capacity in run r08.
# Each gets a buffer at either end of the channel nearest to its far pins, so that the wire between them runs down
# the channel.
set block [ord::get_db_block]
set site_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $block_masters} {
    set box [$inst getBBox]
    lappend site_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set crossing_nets 0
if {[llength $site_boxes] > 1} {
  set site_boxes [lsort -integer -index 0 $site_boxes]
  set site_bottom [tcl::mathfunc::min {*}[lmap box $site_boxes {lindex $box 1}]]
  set site_top [tcl::mathfunc::max {*}[lmap box $site_boxes {lindex $box 3}]]
  set channels {}
  foreach west [lrange $site_boxes 0 end-1] east [lrange $site_boxes 1 end] {
    lappend channels [expr {([lindex $west 2] + [lindex $east 0]) / 2}]
  }
  set crossing {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} {
      continue
    }
    set north {}
    set south {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$y > $site_top} {
        lappend north $iterm
      } elseif {$y < $site_bottom} {
        lappend south $iterm
      }
    }
    if {[llength $north] > 0 && [llength $south] > 0} {
      lappend crossing [list $net $north $south]
    }
  }
  foreach entry $crossing {
    lassign $entry net north south
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    if {$driver in $north} {
      set far [lsearch -all -inline -not -exact $south $driver]
      set near_y [expr {$site_top + 8000}]
      set far_y [expr {$site_bottom - 8000}]
    } else {
      set far [lsearch -all -inline -not -exact $north $driver]
      set near_y [expr {$site_bottom - 8000}]
      set far_y [expr {$site_top + 8000}]
    }
    set x 0
    foreach iterm $far {
      set box [$iterm getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    }
    set x [expr {$x / [llength $far]}]
    set channel [lindex $channels 0]
    foreach candidate $channels {
      if {abs($candidate - $x) < abs($channel - $x)} {
        set channel $candidate
      }
    }
    set loads [lmap iterm $far {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    set name cross_$crossing_nets
    foreach end {near far} y [list $near_y $far_y] {
      insert_buffer -load_pins [get_pins $loads] -buffer_cell $crossing_buffer -buffer_name ${name}_$end \
        -location [list [expr {$channel / 1000.0}] [expr {$y / 1000.0}]]
    }
    incr crossing_nets
  }
  detailed_placement {*}$detail_place_args
}
puts "Nets across the sites, buffered at a channel: $crossing_nets"

# Diodes at the edges of hardened blocks
# A site's abstract carries no antenna values, and an SRAM's LEF gives only its pins' own share, so a net that
# crosses a block's edge can break the rule in the merged layout while check_antennas passes at either level. In
# the kit's rule a driver or diode protects a gate only from the metal that joins them, so the diodes stand beside
# the pins and gates that they protect, where a short wire on the lowest layers joins them. The modes in
# edge_diodes are:
#   inputs       beside each input port of this level
#   block_loads  beside each gate that an output of a partition drives
#   block_inputs beside each input pin of each partition, just outside its keep-out on the pin's side
#   macro_inputs the same beside each input pin of each SRAM
# A pin that a tie cell drives gets none: repair_tie_fanout stands one beside each pin that it drives, and its
# diffusion, joined by that short wire, protects the pin as a diode would. Each SRAM of the site has 202 such pins
# of 308; with diodes beside them as well, and beside each gate that an input port drives, the site's first global
# route overflowed by 2,170 tracks, most of them round its SRAMs (r36).
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diodes 0
set diode_counts {}
proc add_diode {net x y} {
  set name edge_diode_$::diodes
  set inst [odb::dbInst_create $::block $::diode_master $name]
  $inst setLocation [expr {$x - 720}] $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr ::diodes
}
proc signal_input_ports {} {
  set ports {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [[$bterm getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    lappend ports $bterm
  }
  return $ports
}
# The placement blockage that holds an instance's box, which floorplan.tcl's keep_out lays over its halo
proc keep_out_box {inst} {
  set box [$inst getBBox]
  set found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach blockage [$::block getBlockages] {
    set b [$blockage getBBox]
    if {[$b xMin] <= [$box xMin] && [$b yMin] <= [$box yMin] && [$b xMax] >= [$box xMax] && [$b yMax] >= [$box yMax]} {
      set found [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
      break
    }
  }
  return $found
}
set mode_start $diodes
if {"inputs" in $edge_diodes} {
  foreach bterm [signal_input_ports] {
    set box [$bterm getBBox]
    set x [expr {min(max([$box xCenter], 2000), [[$block getCoreArea] xMax] - 2000)}]
    set y [expr {min(max([$box yCenter], [[$block getCoreArea] yMin]), [[$block getCoreArea] yMax] - 4000)}]
    add_diode [$bterm getNet] $x $y
  }
}
lappend diode_counts inputs [expr {$diodes - $mode_start}]
set mode_start $diodes
if {"block_loads" in $edge_diodes} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $block_masters} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getIoType] ne "OUTPUT" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[$load getInst] getMaster] ne [$inst getMaster]} {
          set box [[$load getInst] getBBox]
          add_diode $net [$box xMin] [$box yMin]
        }
      }
    }
  }
}
lappend diode_counts block_loads [expr {$diodes - $mode_start}]
set mode_start $diodes
proc diodes_at_inputs {masters} {
  set dbu [$::block getDbUnitsPerMicron]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    lassign [keep_out_box $inst] kx1 ky1 kx2 ky2
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set pin [$iterm getBBox]
      set px [$pin xCenter]
      set py [$pin yCenter]
      # The side of the block nearest the pin; the diode stands one row outside the keep-out there.
      set side [lindex [lsort -integer -index 1 [list \
        [list west [expr {$px - [$box xMin]}]] [list east [expr {[$box xMax] - $px}]] \
        [list south [expr {$py - [$box yMin]}]] [list north [expr {[$box yMax] - $py}]]]] 0 0]
      switch $side {
        west  { set x [expr {$kx1 - 2 * $dbu}]; set y $py }
        east  { set x [expr {$kx2 + $dbu}]; set y $py }
        south { set x $px; set y [expr {$ky1 - 4 * $dbu}] }
        north { set x $px; set y [expr {$ky2 + $dbu}] }
      }
      add_diode $net [expr {$x + 720}] $y
    }
  }
}
if {"block_inputs" in $edge_diodes} {
  diodes_at_inputs $block_masters
}
lappend diode_counts block_inputs [expr {$diodes - $mode_start}]
set mode_start $diodes
if {"macro_inputs" in $edge_diodes} {
  diodes_at_inputs $macro_masters
}
lappend diode_counts macro_inputs [expr {$diodes - $mode_start}]
puts "Edge diodes: $diodes ($diode_counts)"
global_connect
detailed_placement {*}$detail_place_args

run_hook pre_global_route

# Global route
# Metal2 carries the cells' pin access, so more of its capacity is held back there than on the upper layers.
routing_setup
file mkdir $build/reports
global_route {*}$global_route_args -congestion_report_file $build/reports/8_congestion.rpt -verbose
estimate_parasitics -global_routing

# The port delays count from the register nearest the mean clock arrival, picked as the SDC is read, so the SDC is
# read once the routed estimate is in.
read_constraints
write_timing_reports 8_groute_before_repair

# Repair against the routed estimate
# Extracted wires read up to a third more capacitance than this estimate (403 fF on a 300 fF limit in run r05), so
# repair aims below the limits.
# Nets held by case analysis in this mode (scan enable, test mode) switch in another, so their slew and load are
# repaired with the case analysis lifted, as at placement.
unset_case_analysis [all_inputs]
repair_design -slew_margin $route_electrical_margin -cap_margin $route_electrical_margin
read_mode_constraints func -global_routing
strip_block_output_buffers
global_route -start_incremental
detailed_placement {*}$detail_place_args
global_route -end_incremental {*}$global_route_incremental_args -congestion_report_file $build/reports/8_congestion_repair_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin -skip_last_gasp
repair_macro_hold $hold_repair_margin $route_setup_margin -global_routing
repair_timing -hold -hold_margin $hold_repair_margin -setup_margin $route_setup_margin
# The resizer can stop with RSZ-0074 where the incremental router leaves a pin of a net that the repair changed
# outside its route (GRT-0304 before it). Then the whole design is routed again and the functional repairs that
# end repair_hold_in_modes are run once more; a second stop ends the stage.
if {[catch {repair_hold_in_modes -global_routing $hold_repair_margin $route_setup_margin} message]} {
  if {![string match *RSZ-0074* $message]} {
    error $message
  }
  puts "Repair stopped ($message); global route again, then the functional repairs once more"
  global_route {*}$global_route_args -congestion_report_file $build/reports/8_congestion_reroute.rpt
  estimate_parasitics -global_routing
  read_mode_constraints func -global_routing
  repair_timing -setup -setup_margin $route_setup_margin -skip_last_gasp
  repair_timing -hold -hold_margin $hold_repair_margin -setup_margin $route_setup_margin
}
strip_block_output_buffers
global_route -start_incremental
detailed_placement {*}$detail_place_args
global_route -end_incremental {*}$global_route_incremental_args -congestion_report_file $build/reports/8_congestion_repair_timing.rpt

run_hook post_route_repair

# Antennas
repair_antennas $antenna_diode -iterations 5 -ratio_margin 30 {*}$antenna_repair_args
run_hook post_antennas
check_placement -verbose
check_antennas -report_file $build/reports/8_antennas.txt
estimate_parasitics -global_routing

write_timing_reports 8_groute
report_design_area
write_db $build/8_groute.odb
