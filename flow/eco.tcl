# Timing ECO on the routed database, against extracted parasitics
# ECO_IN and ECO_OUT name the database that a round starts from and the one it writes (9_route and 9_eco for the
# first round); a second round starts from the first one's routed result, which its own extraction then times.
source $::env(FLOW_DIR)/setup.tcl
set eco_in [expr {[info exists ::env(ECO_IN)] ? $::env(ECO_IN) : "9_route"}]
set eco_out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "9_eco"}]
set eco_dir $build/eco/$eco_out
file mkdir $eco_dir $build/reports

# Sessions of their own
# Extraction and the timing of the other modes run in separate OpenROAD sessions, so that no extraction
# segments reach the router and each mode reads its own constraints.
proc eco_session {script log args} {
  exec env {*}$args openroad -exit -no_init -threads 2 $::env(FLOW_DIR)/$script >& $::build/logs/$log.log
}
set modes {func shift standby}

# Settings
# A level's own ECO file (flow/LEVEL_eco.tcl, read only where it exists) may change these and define the steps
# eco_clock_balance, eco_extracted_limits and eco_after_setup, which run after the clock gates' moves, ahead of the
# electrical repair and after the setup repair.
set eco_hold_margin 0.05
set eco_wire_scale 1.17
set eco_electrical_margin 10
set eco_setup_margin 0.05
set eco_level_file $::env(FLOW_DIR)/$::env(LEVEL)_eco.tcl
if {[file exists $eco_level_file]} {
  puts "ECO level settings: $eco_level_file"
  source $eco_level_file
}
if {![info exists eco_slow_stage_margin]} {
  set eco_slow_stage_margin $eco_setup_margin
}
proc eco_level_step {name} {
  if {[info procs ::$name] ne ""} {
    puts "ECO level step: $name"
    ::$name
  }
}

# Extraction and timing before the repair
eco_session eco_extract.tcl ${eco_out}_extract_before ECO_EXTRACT_DB=$build/$eco_in.odb ECO_EXTRACT_SPEF=$eco_dir/$eco_in
foreach mode $modes {
  eco_session eco_timing.tcl ${eco_out}_before_$mode SDC_FILE=[mode_sdc $mode] ECO_TIMING_DB=$build/$eco_in.odb \
    ECO_TIMING_SPEF=$eco_dir/$eco_in ECO_TIMING_STAGE=${eco_out}_before_$mode ECO_TIMING_MISSES=$eco_dir/hold_$mode.txt \
    ECO_HOLD_MARGIN=$eco_hold_margin
}

# Repair session
# The resizer works serially, and two threads serve its timing updates.
set_thread_count 2
read_db $build/$eco_in.odb
design_setup
set ::clock_tree_built 1
foreach timing_corner $corners {
  read_spef -corner $timing_corner $eco_dir/$eco_in.$timing_corner.spef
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

# Nets across the macros
# A net with pins on both sides of a macro was routed around it. Once the repair changed it, the incremental global
# route took it straight through the macro (run r31: a buffer on one such net left 26 shorts), so where the level asks
# for it these nets are don't-touch during the repair, and no buffer goes on them. Clock nets stay free for the
# clock gates' moves.
set kept_macro_nets {}
if {[info exists eco_keep_macro_nets] && $eco_keep_macro_nets} {
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macro_boxes [$inst getBBox]
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] < 2} {
      continue
    }
    set clock 0
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        set clock 1
        break
      }
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {$clock} {
      continue
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    lassign [list [lindex $xs 0] [lindex $xs end] [lindex $ys 0] [lindex $ys end]] x0 x1 y0 y1
    foreach macro $macro_boxes {
      set across_y [expr {$y0 < [$macro yMin] && $y1 > [$macro yMax] && $x1 > [$macro xMin] && $x0 < [$macro xMax]}]
      set across_x [expr {$x0 < [$macro xMin] && $x1 > [$macro xMax] && $y1 > [$macro yMin] && $y0 < [$macro yMax]}]
      if {$across_y || $across_x} {
        lappend kept_macro_nets $net
        break
      }
    }
  }
}
puts "Nets across macros kept from the repair: [llength $kept_macro_nets]"
set kept_macro_net_names {}
foreach net $kept_macro_nets {
  lappend kept_macro_net_names [$net getName]
}
# Routes kept for the reroute
# Unkept, these nets' changed routes (a resized or removed cell on one of them) went straight through the macro in
# the incremental global route, which never searched as far as the way round. So the guides of every net on a cell
# of a kept net are stored with the pins that they served, and a changed net whose pins all served such nets gets
# their guides back after the global route.
set kept_guides [dict create]
set kept_pin_net [dict create]
proc guide_records {net} {
  set records {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set via [$guide getViaLayer]
    lappend records [list [$guide getLayer] [expr {$via eq "NULL" ? [$guide getLayer] : $via}] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  return $records
}
proc pin_key {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
foreach net $kept_macro_nets {
  foreach iterm [$net getITerms] {
    foreach other [[$iterm getInst] getITerms] {
      set other_net [$other getNet]
      if {$other_net eq "NULL" || [$other_net isSpecial] || [dict exists $kept_guides [$other_net getName]]} {
        continue
      }
      dict set kept_guides [$other_net getName] [guide_records $other_net]
      foreach pin [$other_net getITerms] {
        dict set kept_pin_net [pin_key $pin] [$other_net getName]
      }
      foreach port [$other_net getBTerms] {
        dict set kept_pin_net "port/[$port getName]" [$other_net getName]
      }
    }
  }
}
puts "Routes kept for the reroute: [dict size $kept_guides] nets"
proc restore_kept_routes {touched} {
  set block [ord::get_db_block]
  set restored {}
  set left {}
  foreach name $touched {
    set net [$block findNet $name]
    set sources {}
    set unknown 0
    set across 0
    set keys {}
    foreach iterm [$net getITerms] {
      lappend keys [pin_key $iterm]
    }
    foreach port [$net getBTerms] {
      lappend keys "port/[$port getName]"
    }
    foreach key $keys {
      if {![dict exists $::kept_pin_net $key]} {
        set unknown 1
        continue
      }
      set source [dict get $::kept_pin_net $key]
      if {$source ni $sources} {
        lappend sources $source
      }
      if {$source in $::kept_macro_net_names} {
        set across 1
      }
    }
    if {!$across} {
      continue
    }
    if {$unknown} {
      lappend left $name
      continue
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    set boxes {}
    foreach source $sources {
      foreach record [dict get $::kept_guides $source] {
        lassign $record layer via x0 y0 x1 y1 congested jumper term
        set box [odb::Rect]
        $box init $x0 $y0 $x1 $y1
        set guide [odb::dbGuide_create $net $layer $via $box $congested]
        $guide setIsJumper $jumper
        $guide setIsConnectedToTerm $term
        lappend boxes [list [$layer getName] $x0 $y0 $x1 $y1]
      }
    }
    # A resized cell that the placement moved may stand outside its old guides: it gets guides on the lower layers
    # from its pin to the nearest old guide.
    foreach iterm [$net getITerms] {
      set pin [$iterm getBBox]
      set covered 0
      set nearest ""
      set distance -1
      foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        set dx [expr {max(0, max($x0 - [$pin xMax], [$pin xMin] - $x1))}]
        set dy [expr {max(0, max($y0 - [$pin yMax], [$pin yMin] - $y1))}]
        if {$layer eq "Metal1" && $dx == 0 && $dy == 0} {
          set covered 1
          break
        }
        if {$distance < 0 || $dx + $dy < $distance} {
          set distance [expr {$dx + $dy}]
          set nearest $box
        }
      }
      if {$covered || $nearest eq ""} {
        continue
      }
      lassign $nearest layer x0 y0 x1 y1
      foreach layer_name {Metal1 Metal2 Metal3} {
        set layer [[[ord::get_db] getTech] findLayer $layer_name]
        set box [odb::Rect]
        $box init [expr {min($x0, [$pin xMin])}] [expr {min($y0, [$pin yMin])}] \
          [expr {max($x1, [$pin xMax])}] [expr {max($y1, [$pin yMax])}]
        odb::dbGuide_create $net $layer $layer $box 0
      }
      puts "ECO: $name: pin [pin_key $iterm] [ord::dbu_to_microns $distance] um outside its old guides"
    }
    lappend restored $name
  }
  puts "ECO: old routes restored on [llength $restored] nets across macros: $restored"
  puts "ECO: [llength $left] nets across macros with new pins keep their global route: $left"
}

# The resizer's pin swaps and gate clones connect pins to a net without asking whether it is kept (ODB-0373 on the
# first pass in a trial), so they are left out while nets are kept.
set keep_repair_args [expr {[llength $kept_macro_nets] ? {-skip_pin_swap -skip_gate_cloning} : {}}]
# Cells on the kept nets
# A resized cell on a kept net makes the timer estimate the whole net from placement, as a straight wire through the
# macro: in run r32's first site ECO the second round repaired setup to +0.068 ns on that estimate and read
# -0.098 ns once extracted, on the path through net10615. Where the level sets eco_keep_macro_cells, the cells on the
# kept nets are kept from the electrical and setup repairs too, so that those nets keep their extracted wires. The
# first round leaves them free: kept from the start, the weak drivers of the kept nets (sg13g2_buf_2 on 0.29 pF)
# could not be sized up, and a trial ended the first round at -0.549 ns. The hold repair keeps only the nets: with
# the cells kept as well it found no load to buffer and stopped (RSZ-3009).
set kept_macro_insts {}
if {[info exists eco_keep_macro_cells] && $eco_keep_macro_cells} {
  foreach net $kept_macro_nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock] && $inst ni $kept_macro_insts} {
        lappend kept_macro_insts $inst
      }
    }
  }
}
puts "Cells on nets across macros kept from the repair: [llength $kept_macro_insts]"
proc keep_macro_nets {kept {cells 1}} {
  foreach net $::kept_macro_nets {
    $net setDoNotTouch $kept
  }
  if {$cells} {
    foreach inst $::kept_macro_insts {
      $inst setDoNotTouch $kept
    }
  }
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

# Wire model of changed nets
# The layers' capacitance is fitted to global routes, whose detours a placement estimate leaves out. On the routed
# site the extraction read 1.17 times the placement estimate's wire capacitance over 400 two- and three-pin nets
# longer than 150 um (run r17), so changed nets are estimated with that much more (eco_wire_scale, set above).
foreach timing_corner $corners {
  set scene [sta::find_scene $timing_corner]
  foreach {kind name} {signal signal clock clk} {
    set_wire_rc -$kind -layers {Metal2 Metal3} -corner $timing_corner
    set_wire_rc -$kind -corner $timing_corner -resistance [expr {[est::wire_${name}_resistance $scene] * 1e-9}] \
      -capacitance [expr {[est::wire_${name}_capacitance $scene] * 1e6 * $eco_wire_scale}]
  }
  puts "ECO wire model, $timing_corner: [est::wire_signal_resistance $scene] ohm/m,\
    [est::wire_signal_capacitance $scene] F/m"
}

# Weak drivers on long wires
# Setup misses on the routed site end in single-strength cells that have no larger size (sg13g2_nand4_1,
# sg13g2_o21ai_1) driving long wires at 0.4 to 1.4 ns of slew, and repair's own buffers stood mid-wire (run r17).
# The slowest such stage of each missing path gets a strong buffer beside its driver, kept only if the endpoint's
# slack grows. The step follows repair_timing: run ahead of it, it left the timer's levels stale and the repair
# stopped (STA-2300).
proc stage_buffer {driver prefix} {
  foreach iterm [[$driver getNet] getITerms] {
    if {[string match "${prefix}*" [[$iterm getInst] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Cells destroyed through odb left the timer's levels stale, and the next repair stopped (STA-2300), so the
# buffer is taken out by remove_buffers. Given no cell, that command strips every buffer in the design.
proc undo_stage_buffer {buffer} {
  set cells [get_cells -quiet [$buffer getName]]
  if {[llength $cells] != 1} {
    error "slow stage buffer [$buffer getName] not found for removal"
  }
  remove_buffers $cells
}

set slow_stage_count 0
proc buffer_slow_stages {setup_margin slew_limit buffer_cell} {
  set block [ord::get_db_block]
  set treated {}
  set kept 0
  set undone 0
  for {set round 1} {$round <= 3} {incr round} {
    set inserted 0
    # The paths are read out before any edit, since an edit invalidates them.
    set stages {}
    foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                    -slack_max $setup_margin -unique_paths_to_endpoint] {
      set endpoint [get_full_name [get_property $path endpoint]]
      set driver ""
      set worst_slew $slew_limit
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
          continue
        }
        set iterm [$block findITerm [get_full_name $pin]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] in $treated
            || [[$iterm getNet] getName] in $::kept_macro_net_names} {
          continue
        }
        set slew [get_property $pin slew_max]
        if {$slew > $worst_slew} {
          set worst_slew $slew
          set driver [get_full_name $pin]
        }
      }
      if {$driver ne ""} {
        lappend stages [list $endpoint $driver $worst_slew]
      }
    }
    foreach stage $stages {
      lassign $stage endpoint driver_name worst_slew
      set driver [$block findITerm $driver_name]
      if {[[$driver getNet] getName] in $treated} {
        continue
      }
      set slack_before [get_property [get_pins $endpoint] slack_max]
      if {$slack_before >= $setup_margin} {
        continue
      }
      lappend treated [[$driver getNet] getName]
      set prefix slow_stage_[incr ::slow_stage_count]_
      lassign [[$driver getInst] getLocation] x y
      insert_buffer -net [get_nets [[$driver getNet] getName]] -buffer_cell $buffer_cell \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name $prefix -net_name slow_stage_net_${::slow_stage_count}_
      set buffer [stage_buffer $driver $prefix]
      if {$buffer eq ""} {
        error "slow stage at [[$driver getInst] getName]: inserted buffer not found"
      }
      lappend treated [[[$buffer findITerm X] getNet] getName] [[$driver getNet] getName]
      set slack_after [get_property [get_pins $endpoint] slack_max]
      set line "Slow stage [[$driver getInst] getName]/[[$driver getMTerm] getName] ([format %.3f $worst_slew] ns):\
        $endpoint [format %.3f $slack_before] -> [format %.3f $slack_after] ns"
      if {$slack_after > $slack_before} {
        incr kept
        incr inserted
        puts $line
      } else {
        undo_stage_buffer $buffer
        incr undone
        puts "$line, undone"
      }
    }
    if {$inserted == 0} {
      break
    }
  }
  puts "Slow stages: $kept buffers kept, $undone undone"
}

# Clock gates moved by slack
# The tree builder balances gated branches coarsely. At the top it put the pipeline gate's copies behind chains of up
# to 30 delay buffers, and the copy that clocks the second macro column came 0.8 to 1.2 ns after the others, so the
# macros' read paths (6.8 ns of access at the slow corner) missed setup by 0.62 ns (run r18). At the site, the
# configuration registers behind gate _31503_ are clocked 0.46 ns before the register that the port budgets count
# from, and the input paths into them miss (run r17). A gate that clocks the start of a missing path may take its
# clock from an earlier net of the buffer chain above it, and a gate that clocks the end of one may get up to five
# buffers ahead of its clock pin. Each choice is kept only if the total setup slack grows, the worst setup slack
# does not fall and the worst hold slack stays above the floor, which the hold repair below then restores.
proc chain_nets_above {net levels} {
  set nets {}
  for {set level 0} {$level < $levels} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      break
    }
    lappend nets $net
  }
  return $nets
}

proc timing_figures {} {
  return [list [sta::total_negative_slack_cmd max] [sta::worst_slack_cmd max] [sta::worst_slack_cmd min]]
}

# Clock spread that a gate's move may not widen
# A level may define eco_clock_spread, which returns the spread (ns) of the registers whose clocks it holds within
# eco_clock_spread_limit. A move is then kept only if that spread stays within the limit or within its value before
# the move. Without the proc every move passes this test.
proc clock_spread {} {
  if {[info procs ::eco_clock_spread] eq ""} {
    return 0.0
  }
  return [::eco_clock_spread]
}
proc clock_spread_kept {before} {
  if {[info procs ::eco_clock_spread] eq ""} {
    return 1
  }
  set after [::eco_clock_spread]
  return [expr {$after <= max($before, $::eco_clock_spread_limit)}]
}

# Gates that clock the start of a path that misses setup, found through the buffers above each start's clock pin
proc launching_gates {paths} {
  set gates {}
  foreach path [find_timing_paths -path_delay max -group_path_count $paths -endpoint_path_count 1 -slack_max 0] {
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $start]]
    set net ""
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {CLK A_CLK B_CLK}} {
        set net [$iterm getNet]
        break
      }
    }
    for {set level 0} {$net ne "" && $net ne "NULL" && $level < 12} {incr level} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set cell [$driver getInst]
      if {[[$cell getMaster] getName] eq $::clock_gate_cell} {
        if {$cell ni $gates} {
          lappend gates $cell
        }
        break
      }
      if {![string match sg13g2_buf_* [[$cell getMaster] getName]]} {
        break
      }
      set net [[$cell findITerm A] getNet]
    }
  }
  return $gates
}

set eco_max_fanout 8
if {![info exists eco_retap_buffered_only]} {
  set eco_retap_buffered_only 0
}
proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc retap_clock_gates {levels hold_floor} {
  global eco_max_fanout
  set moved 0
  set gates [launching_gates 500]
  puts "Clock gates ahead of setup misses: [llength $gates]"
  foreach gate $gates {
    set pin [$gate findITerm CLK]
    set home [$pin getNet]
    lassign [timing_figures] best_tns setup_before hold_before
    if {$setup_before >= 0} {
      break
    }
    set spread_before [clock_spread]
    set best $home
    foreach net [chain_nets_above $home $levels] {
      # A net that already drives the kit's fanout limit takes no more loads: a gate re-tapped onto a full net of
      # the top's tree left its driver at 9 loads against 8 at sign-off (run r24).
      if {[net_loads $net] >= $eco_max_fanout} {
        continue
      }
      # With eco_retap_buffered_only set, only a net that a buffer drives takes the gate; a clock gate's own output
      # (sg13g2_slgcp_1) does not.
      if {$::eco_retap_buffered_only} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
          continue
        }
      }
      $pin disconnect
      $pin connect $net
      lassign [timing_figures] tns setup hold
      if {$tns > $best_tns && $setup >= $setup_before && $hold >= min($hold_before, $hold_floor)
          && [clock_spread_kept $spread_before]} {
        set best_tns $tns
        set best $net
      }
    }
    $pin disconnect
    $pin connect $best
    if {$best ne $home} {
      incr moved
      lassign [timing_figures] tns setup hold
      puts "Clock gate [$gate getName]: clock from [$home getName] to [$best getName], setup\
        [format %.3f [expr {$setup_before * 1e9}]] -> [format %.3f [expr {$setup * 1e9}]] ns, tns\
        [format %.2f [expr {$tns * 1e9}]] ns, hold [format %.3f [expr {$hold * 1e9}]] ns, clock spread\
        [format %.3f $spread_before] -> [format %.3f [clock_spread]] ns"
    }
  }
  puts "Clock gates re-tapped: $moved"
}


# Gates that clock the end of a path that misses setup
proc capturing_gates {paths} {
  set gates {}
  set names {}
  foreach path [find_timing_paths -path_delay max -group_path_count $paths -endpoint_path_count 1 -slack_max 0] {
    set end [get_property $path endpoint]
    if {[get_property $end is_port]} {
      continue
    }
    # A clock gate whose own enable misses is delayed itself: a later clock at its pin gives its enable longer.
    set end_cell [get_cells -of_objects $end]
    if {[get_property $end_cell ref_name] eq $::clock_gate_cell} {
      if {[get_full_name $end_cell] ni $names} {
        lappend names [get_full_name $end_cell]
        lappend gates $end_cell
      }
      continue
    }
    set pin [get_pins -quiet -of_objects $end_cell -filter "lib_pin_name==CLK"]
    for {set level 0} {[llength $pin] == 1 && $level < 12} {incr level} {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      if {[llength $driver] != 1} {
        break
      }
      set cell [get_cells -of_objects $driver]
      set master [get_property $cell ref_name]
      if {$master eq $::clock_gate_cell} {
        if {[get_full_name $cell] ni $names} {
          lappend names [get_full_name $cell]
          lappend gates $cell
        }
        break
      }
      if {![string match sg13g2_buf_* $master]} {
        break
      }
      set pin [get_pins -of_objects $cell -filter "lib_pin_name==A"]
    }
  }
  return $gates
}

proc clock_pin_driver {pin} {
  return [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
}

proc delay_capture_gates {buffers buffer_cell hold_floor} {
  set delayed 0
  set gates [capturing_gates 500]
  puts "Clock gates behind setup misses: [llength $gates]"
  foreach gate $gates {
    lassign [timing_figures] best_tns setup_before hold_before
    if {$setup_before >= 0} {
      break
    }
    set pin [get_pins -of_objects $gate -filter "lib_pin_name==CLK"]
    set spread_before [clock_spread]
    set added {}
    set best 0
    for {set count 1} {$count <= $buffers} {incr count} {
      insert_buffer -load_pins $pin -buffer_cell $buffer_cell -buffer_name capture_delay_ \
        -net_name capture_delay_net_
      lappend added [get_full_name [clock_pin_driver $pin]]
      lassign [timing_figures] tns setup hold
      if {$tns > $best_tns && $setup >= $setup_before && $hold >= min($hold_before, $hold_floor)
          && [clock_spread_kept $spread_before]} {
        set best_tns $tns
        set best $count
      }
    }
    # The buffers past the best count come out again, nearest the gate first.
    for {set count $buffers} {$count > $best} {incr count -1} {
      set cells [get_cells -quiet [clock_pin_driver $pin]]
      if {[llength $cells] != 1 || [get_full_name $cells] ne [lindex $added [expr {$count - 1}]]} {
        error "capture delay buffer [lindex $added [expr {$count - 1}]] not found for removal"
      }
      remove_buffers $cells
    }
    if {$best > 0} {
      incr delayed
      lassign [timing_figures] tns setup hold
      puts "Clock gate [get_full_name $gate]: $best buffers ahead of its clock pin, setup\
        [format %.3f [expr {$setup_before * 1e9}]] -> [format %.3f [expr {$setup * 1e9}]] ns, tns\
        [format %.2f [expr {$tns * 1e9}]] ns, hold [format %.3f [expr {$hold * 1e9}]] ns, clock spread\
        [format %.3f $spread_before] -> [format %.3f [clock_spread]] ns"
    }
  }
  puts "Clock gates delayed: $delayed"
}

retap_clock_gates 30 -0.3e-9
delay_capture_gates 5 sg13g2_buf_8 -0.3e-9
eco_level_step eco_clock_balance

eco_level_step eco_extracted_limits

# Electrical repair without the antenna diodes
# The timer counts a diode as a load, which sign-off sets aside, so nets with eight gates and a diode read as fanout
# misses, and buffering them put cells on setup paths. The diodes are taken off their nets for repair_design
# and put back after it.
# The resizer stops with RSZ-3006 where it would buffer ahead of a net's loads and one of them is a kept cell (r34's
# second site round, net10286 with wire16491 on a kept net). The repair then runs again with the cells free and the
# nets kept, as in the first round.
proc electrical_repair {} {
  set diode_pins {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $::antenna_diode} {
      set iterm [$inst findITerm A]
      if {[$iterm getNet] ne "NULL"} {
        lappend diode_pins $iterm [$iterm getNet]
        $iterm disconnect
      }
    }
  }
  keep_macro_nets 1
  if {[catch {repair_design -slew_margin $::eco_electrical_margin -cap_margin $::eco_electrical_margin} message]} {
    puts "ECO electrical repair with the kept cells stopped ($message), again with only the nets kept"
    keep_macro_nets 0
    keep_macro_nets 1 0
    repair_design -slew_margin $::eco_electrical_margin -cap_margin $::eco_electrical_margin
  }
  keep_macro_nets 0
  foreach {iterm net} $diode_pins {
    $iterm connect $net
  }
}
electrical_repair

keep_macro_nets 1
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp {*}$keep_repair_args
keep_macro_nets 0
buffer_slow_stages $eco_slow_stage_margin 0.3 sg13g2_buf_8
eco_level_step eco_after_setup

# Limits broken by the setup repair
# The setup repair takes buffers out and sizes cells up without checking their drivers' capacitance limits, an SRAM
# output's 64 fF among them, so the electrical repair runs again after it.
electrical_repair

keep_macro_nets 1 0
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin {*}$keep_repair_args
keep_macro_nets 0 0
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
set mode_pins_kept {}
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
  # A pin on a net kept across a macro gets its delay cell too. The cell stands beside the pin, so the kept net
  # ends there instead of at the pin and keeps its global route (above); left out, u_lookahead/data_q[1005]'s scan
  # link missed sign-off's hold by 0.001 ns at _33978_/SCD in r36's site.
  set pin_net [[$block findITerm $pin] getNet]
  if {$pin_net ne "NULL" && [$pin_net getName] in $kept_macro_net_names} {
    lappend mode_pins_kept $pin
  }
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
puts "Mode hold: [llength $mode_pins_kept] of the pins on nets across macros: $mode_pins_kept"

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
set touched_names {}
set touched_kept {}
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
    lappend touched_names [$net getName]
    if {[$net getName] in $kept_macro_net_names} {
      lappend touched_kept [$net getName]
    }
  }
}
puts "ECO: $touched nets rerouted"
puts "ECO: [llength $touched_kept] of them across macros: $touched_kept"

# Global route
# On a routed database the global router takes only the nets without wires, so it writes guides for the changed
# nets and leaves the rest as the detailed router left them.
routing_setup
global_route {*}$global_route_incremental_args -congestion_report_file $build/reports/${eco_out}_congestion.rpt
restore_kept_routes $touched_names

# Detailed route
set_thread_count $::env(ROUTE_THREADS)
set route_args [list -droute_end_iter 64 -save_guide_updates -verbose 1]
detailed_route -output_drc $build/reports/${eco_out}_drc.rpt {*}$route_args

write_db $build/${eco_out}_before_antennas.odb

# Antennas, in a session of their own
# At the top, whose global route leaves congestion, the detailed router stopped with DRT-0352 (congested guides)
# after repair_antennas in this session. The route stage's antenna rounds run in a session whose global router
# holds no routes, and so do these.
eco_session eco_antennas.tcl ${eco_out}_antennas ECO_ANTENNA_DB=$build/${eco_out}_before_antennas.odb ECO_OUT=$eco_out

# Extraction and timing after the repair
eco_session eco_extract.tcl ${eco_out}_extract_after ECO_EXTRACT_DB=$build/$eco_out.odb ECO_EXTRACT_SPEF=$eco_dir/$eco_out
foreach mode $modes {
  eco_session eco_timing.tcl ${eco_out}_after_$mode SDC_FILE=[mode_sdc $mode] ECO_TIMING_DB=$build/$eco_out.odb \
    ECO_TIMING_SPEF=$eco_dir/$eco_out ECO_TIMING_STAGE=${eco_out}_after_$mode
}
