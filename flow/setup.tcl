# Views, wire models and timing setup shared by the OpenROAD stages

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source $::env(FLOW_DIR)/$level.tcl
source $::env(FLOW_DIR)/${level}_route.tcl
source $::env(FLOW_DIR)/kit.tcl

# Level hooks
# A level can add its own steps at fixed points of the shared stages, as procs named hook_POINT in
# flow/LEVEL_hooks.tcl, so that a change there reruns only that level.
if {[file exists $::env(FLOW_DIR)/${level}_hooks.tcl]} {
  source $::env(FLOW_DIR)/${level}_hooks.tcl
}
proc run_hook {point} {
  if {[info procs ::hook_$point] ne ""} {
    puts "Hook $point"
    ::hook_$point
  }
}
set_thread_count 4

# Physical views
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macro_masters {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
foreach block $block_masters {
  read_lef $::env(BLOCK_VIEWS)/$block.lef
}

# Timing views
# Stages after the clock tree repair hold at the fast corner and setup at the slow one, so they load both
# (CORNERS). The abstract writes each corner's view in a session of its own (CORNER).
set corners slow
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
if {[info exists ::env(CORNER)]} {
  set corners $::env(CORNER)
}
set corner [lindex $corners 0]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach timing_corner $corners {
  set corner_option {}
  if {[llength $corners] > 1} {
    set corner_option [list -corner $timing_corner]
  }
  read_liberty {*}$corner_option $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_corners $timing_corner].lib
  foreach macro $macro_masters {
    read_liberty {*}$corner_option $kit/sg13g2_sram/lib/${macro}_[dict get $macro_corners $timing_corner].lib
  }
  foreach block $block_masters {
    read_liberty {*}$corner_option $::env(BLOCK_VIEWS)/${block}_$timing_corner.lib
  }
}

# Cell choices and wire models, set once a design is linked
proc design_setup {} {
  set_dont_use $::dont_use_cells

  # Per-layer values are the open flow's IHP correlation against extraction. We keep them until our own
  # routed runs give better ones.
  set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
  set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.69121E-04
  set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.82832E-04
  set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.66454E-04
  set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 8.57431E-05
  set_layer_rc -via Via1 -resistance 2.0E-3
  set_layer_rc -via Via2 -resistance 2.0E-3
  set_layer_rc -via Via3 -resistance 2.0E-3
  set_layer_rc -via Via4 -resistance 2.0E-3
  set_layer_rc -via TopVia1 -resistance 0.4E-3
  set_layer_rc -via TopVia2 -resistance 0.22E-3
  set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.73072E-04
  set_wire_rc -clock -resistance 2.48603E-03 -capacitance 1.44812E-04
}

# Constraints, with 5% derates on cells and nets
proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  set_timing_derate -early -cell_delay 0.95
  set_timing_derate -early -net_delay 0.95
  set_timing_derate -late -cell_delay 1.05
  set_timing_derate -late -net_delay 1.05
}

proc write_timing_reports {stage} {
  set reports $::build/reports
  file mkdir $reports
  report_tns > $reports/${stage}_timing.txt
  report_wns >> $reports/${stage}_timing.txt
  report_worst_slack -max >> $reports/${stage}_timing.txt
  report_worst_slack -min >> $reports/${stage}_timing.txt
  report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout} \
    -format full_clock_expanded > $reports/${stage}_paths.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
}

# Routing layers and capacity, for every stage that routes
proc routing_setup {} {
  set_routing_layers -signal Metal2-$::top_routing_layer -clock Metal2-$::top_routing_layer
  foreach {layer adjustment} $::route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Partition outputs
# A site output may float while VDD_SITE is off, so nothing but its clamp may load it. Repair would put a buffer on
# the top's supply between the site pin and the clamp, so every such buffer is taken out again after each repair:
# its loads go back to the site's net. (A don't-touch on these nets stops the resizer with ODB-0373 instead, and
# remove_buffers given names that it does not match strips every buffer in the design.)
proc strip_block_output_buffers {} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::block_masters} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getIoType] ne "OUTPUT"} {
        continue
      }
      set pending [list $net]
      while {[llength $pending] > 0} {
        set site_net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach load [$site_net getITerms] {
          set buffer [$load getInst]
          if {![regexp {^sg13g2_(buf|dlygate)} [[$buffer getMaster] getName]]} {
            continue
          }
          set output [[$buffer findITerm X] getNet]
          if {[llength [$output getBTerms]] > 0} {
            error "buffer [$buffer getName] on a partition output drives a port"
          }
          foreach moved [$output getITerms] {
            if {[$moved getInst] ne $buffer} {
              $moved disconnect
              $moved connect $site_net
            }
          }
          odb::dbInst_destroy $buffer
          odb::dbNet_destroy $output
          incr removed
          lappend pending $site_net
          break
        }
      }
    }
  }
  puts "Buffers on partition outputs taken out: $removed"
}
