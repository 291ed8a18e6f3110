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
# Sign-off times the standard cells with the open flow's copy of their Liberty (revision 0.1.3), whose pin
# capacitances differ from the kit's 0.1.4 and read 0.13 to 0.16 ns less setup delay on the site's worst paths. The
# flow keeps the kit's: with the copy, the site's placement left 74 nets between the spine and the north band that
# the global router could only take across the upper data macro (2,232 overflow in run r16).
set cell_libraries $kit/sg13g2_stdcell/lib
foreach timing_corner $corners {
  set corner_option {}
  if {[llength $corners] > 1} {
    set corner_option [list -corner $timing_corner]
  }
  read_liberty {*}$corner_option $cell_libraries/sg13g2_stdcell_[dict get $cell_corners $timing_corner].lib
  foreach macro $macro_masters {
    read_liberty {*}$corner_option $kit/sg13g2_sram/lib/${macro}_[dict get $macro_corners $timing_corner].lib
  }
  foreach block $block_masters {
    read_liberty {*}$corner_option $::env(BLOCK_VIEWS)/${block}_$timing_corner.lib
  }
}

# Sign-off's capacitance scale on the extraction, by corner
set rc_scale {slow 1.12 typ 1.0 fast 0.88}

# Buffers that repair may not use
# Repair strung chains of the smallest buffer on long nets (three and ten of them on the top's worst paths in run
# r09, and a scan-enable tree over the slew limit in run r07), so both levels keep sg13g2_buf_1 out of repair.
# Buffers that synthesis placed stay, and repair may size them up.
if {![info exists repair_dont_use_cells]} {
  set repair_dont_use_cells {sg13g2_buf_1}
}

# Cell choices and wire models, set once a design is linked
proc design_setup {} {
  set_dont_use [concat $::dont_use_cells $::repair_dont_use_cells]

  # Wire RC of the estimates, at each corner
  # Resistance and cuts are the extraction rules' and the LEF's. Capacitance is a fit of the extracted nets of runs
  # r07 and r09 against their routed lengths, divided by 1.19, by which the estimate from global routes still
  # exceeded the extraction on r07, and scaled as sign-off scales the extraction (1.12 slow, 0.88 fast).
  set layer_rc {
    Metal1 6.875E-04 1e-10
    Metal2 4.4E-04 1.28E-04
    Metal3 4.4E-04 1.62E-04
    Metal4 4.4E-04 1.29E-04
    Metal5 4.4E-04 1.77E-04
    TopMetal1 1.1E-05 0.56E-04
    TopMetal2 5.5E-06 1.10E-04
  }
  foreach timing_corner $::corners {
    set scale [dict get $::rc_scale $timing_corner]
    set corner_option {}
    if {[llength $::corners] > 1} {
      set corner_option [list -corner $timing_corner]
    }
    foreach {layer resistance capacitance} $layer_rc {
      set_layer_rc {*}$corner_option -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
    foreach {via resistance} {Via1 20E-3 Via2 20E-3 Via3 20E-3 Via4 20E-3 TopVia1 4.0E-3 TopVia2 2.2E-3} {
      set_layer_rc {*}$corner_option -via $via -resistance $resistance
    }
  }
  set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.73072E-04
  set_wire_rc -clock -resistance 2.48603E-03 -capacitance 1.44812E-04
}

# Constraints, with 5% derates on cells and nets
proc read_constraints {{sdc ""}} {
  if {$sdc eq ""} {
    set sdc $::env(SDC_FILE)
  }
  read_sdc $sdc
  set_timing_derate -early -cell_delay 0.95
  set_timing_derate -early -net_delay 0.95
  set_timing_derate -late -cell_delay 1.05
  set_timing_derate -late -net_delay 1.05
}

# Constraints of one mode
# A mode's SDC can't be read over another's, since an input delay with a reference pin can be neither replaced nor
# unset, so the timer's constraints are cleared first. Cell choices and wire models are set again with them.
proc mode_sdc {mode} {
  set sdc [regsub {\.func\.sdc$} $::env(SDC_FILE) ".$mode.sdc"]
  if {![file exists $sdc]} {
    error "no constraints for mode $mode: $sdc"
  }
  return $sdc
}
proc read_mode_constraints {mode parasitics} {
  sta::clear_sta
  if {[info exists ::clock_arrival::referenced]} {
    set ::clock_arrival::referenced {}
  }
  design_setup
  estimate_parasitics $parasitics
  read_constraints [mode_sdc $mode]
  estimate_parasitics $parasitics
}

# Hold in every mode
# Shift and standby time paths that the functional mode does not (scan links into SCD, registers behind clock gates
# held open in test mode, the top's stopped site clocks), so hold is repaired in each of them in turn. The functional
# constraints are read last, and setup is repaired there against what the delay cells took. Hold repair never
# spends setup slack that a path does not have. In a mode with a longer clk_vec period (shift) a register's setup
# slack grows by the difference, so the margin kept there grows by it too: a delay cell then goes only where the
# functional setup slack can take it, as on the scan links, which the functional mode does not time.
if {![info exists hold_repair_modes]} {
  set hold_repair_modes {shift standby}
}
proc repair_hold_in_modes {parasitics hold_margin setup_margin} {
  set function_period [get_property [get_clocks clk_vec] period]
  foreach mode $::hold_repair_modes {
    read_mode_constraints $mode $parasitics
    set mode_margin [expr {$setup_margin + max(0.0, [get_property [get_clocks clk_vec] period] - $function_period)}]
    puts "Mode $mode before hold repair, setup margin kept [format %.3f $mode_margin] ns:"
    report_worst_slack -min
    repair_timing -hold -hold_margin $hold_margin -setup_margin $mode_margin
    report_worst_slack -min
  }
  read_mode_constraints func $parasitics
  puts "Mode func after hold repair in $::hold_repair_modes:"
  report_worst_slack -max
  report_worst_slack -min
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
}

# Hold at the data macros
# A macro's hold requirement is long (0.10 to 0.46 ns at the fast corner), and repair_timing puts its delay cell
# at the driver, where it can also slow the driver's other loads. Each macro input that misses hold gets its delay
# cell beside the macro pin instead, when the pin's setup slack can take it.
if {![info exists macro_hold_at_pins]} {
  set macro_hold_at_pins 1
}
proc repair_macro_hold {hold_margin setup_margin parasitics} {
  if {!$::macro_hold_at_pins} {
    return
  }
  set block [ord::get_db_block]
  set added 0
  for {set round 1} {$round <= 4} {incr round} {
    set misses {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ni $::macro_masters} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
          continue
        }
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        set hold [get_property $pin slack_min]
        set setup [get_property $pin slack_max]
        if {$hold eq "INF" || $hold >= $hold_margin} {
          continue
        }
        set need [expr {$hold_margin - $hold}]
        set cell [expr {$need < 0.12 ? "sg13g2_dlygate4sd1_1" : ($need < 0.25 ? "sg13g2_dlygate4sd2_1" : "sg13g2_dlygate4sd3_1")}]
        if {$setup ne "INF" && $setup < $setup_margin + 3 * $need} {
          continue
        }
        lappend misses [list $pin $cell $iterm]
      }
    }
    puts "Macro hold round $round: [llength $misses] pins under $hold_margin ns"
    if {[llength $misses] == 0} {
      break
    }
    foreach miss $misses {
      lassign $miss pin cell iterm
      set box [$iterm getBBox]
      insert_buffer -load_pins $pin -buffer_cell $cell -buffer_name macro_hold_$added -net_name macro_hold_net_$added \
        -location [list [expr {[$box xCenter] / 1000.0}] [expr {[$box yCenter] / 1000.0}]]
      incr added
    }
    detailed_placement {*}$::detail_place_args
    estimate_parasitics $parasitics
  }
  puts "Macro hold delay cells: $added"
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
  # The buffers go out through remove_buffers, which keeps the resizer's parasitics in step. Taken out through odb (as
  # up to commit 3985cec), a removed buffer's net stayed on the resizer's list of stale parasitics after it was
  # destroyed, and the next repair_timing stopped with EST-0104 (run r25's global route, which took one buffer out
  # just ahead of its setup repair; those of r24 and r26 took none there).
  set block [ord::get_db_block]
  set removed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::block_masters} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [$iterm getIoType] ne "OUTPUT"} {
        continue
      }
      while {1} {
        set buffer ""
        foreach load [[$iterm getNet] getITerms] {
          if {[regexp {^sg13g2_(buf|dlygate)} [[[$load getInst] getMaster] getName]]} {
            set buffer [$load getInst]
            break
          }
        }
        if {$buffer eq ""} {
          break
        }
        set name [$buffer getName]
        if {[llength [[[$buffer findITerm X] getNet] getBTerms]] > 0} {
          error "buffer $name on a partition output drives a port"
        }
        set cells [get_cells -quiet $name]
        if {[llength $cells] != 1} {
          error "buffer $name on a partition output not found by the timer"
        }
        remove_buffers $cells
        if {[$block findInst $name] ne "NULL"} {
          error "buffer $name on a partition output was not removed"
        }
        incr removed
      }
    }
  }
  puts "Buffers on partition outputs taken out: $removed"
}
