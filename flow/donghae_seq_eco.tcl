# donghae_seq settings and steps of the timing ECO (flow/eco.tcl)
# Read by the ECO stage only, so that a change here reruns the top's ECO and nothing before it.

# Hold misses at ports
# The timing sessions before the repair list every endpoint under the hold margin, and the mode hold step reads each
# as an instance pin. In a second round on r32's second top layout the list held an output port (site2_code[15],
# within the margin in standby after the first round), and the step stopped at it (STA-2200). A port's hold is left
# to the hold repairs of the repair session, which time ports, so the lists are written without ports here.
rename eco_session eco_session_shared
proc eco_session {script log args} {
  eco_session_shared $script $log {*}$args
  foreach setting $args {
    if {[regexp {^ECO_TIMING_MISSES=(.*)$} $setting -> file]} {
      set input [open $file]
      set lines [split [string trim [read $input]] "\n"]
      close $input
      set kept {}
      set ports {}
      foreach line $lines {
        if {$line eq ""} {
          continue
        }
        if {[string first "/" [lindex $line 0]] < 0} {
          lappend ports [lindex $line 0]
        } else {
          lappend kept $line
        }
      }
      set output [open $file w]
      puts -nonewline $output [join $kept "\n"]
      if {[llength $kept]} {
        puts $output ""
      }
      close $output
      puts "ECO hold misses of $log: [llength $kept] pins, [llength $ports] ports left to the hold repairs: $ports"
    }
  }
}

# Wire model of changed nets
# On the top's ECO of run r23, the wires of the buffers that the ECO inserted or moved came out 29 to 38% heavier
# after rerouting than the placement estimate scaled by the site's 1.17 (place7656 0.190 against 0.246 pF,
# place7586 0.144 against 0.187, _08091_ 0.029 against 0.040): the top's routes cross the bus channel and the
# strips, where the site's are short. Changed nets are estimated with 1.17 times 1.3.
set eco_wire_scale 1.5

# Margins
# The same run met setup on its estimate with +0.096 ns and read -0.219 ns once rerouted and extracted. The setup
# repair now asks for 0.1 ns, and the slow-stage step (a strong buffer beside a weak driver of a long wire) acts on
# every path within 0.3 ns, not only those that still miss after repair: r23's standby path kept the stage of
# _08474_ (sg13g2_nand2_2 on 0.225 pF, 0.884 ns), which the step never saw since repair had met the path.
set eco_setup_margin 0.1
set eco_slow_stage_margin 0.3

# Loads over the limits on extracted wires
# repair_design sizes a net's load from its own estimate of the wire, so it cannot see a routed detour. In runs r22
# and r23 the first detailed route took u_arbiter/write_line[4] (driver and four loads within 250 um) east to
# x = 1,921 um and back: 517 fF against the driver's 300 at the slow corner, and five load pins at 3.5 ns of slew
# against 2.507, after repair_design had passed it. Every driver that the timer, on the extracted wires, finds over
# its capacitance limit, or whose loads are over their slew limit, gets an sg13g2_buf_8 beside it, which takes the
# whole net; the net is rerouted with the ECO's other changed nets. The step runs ahead of repair_design: run after
# it in run r24, it found no pin over a limit where the extraction had 16 slew and 3 capacitance pins, and one of
# them (_04836_/Y, an sg13g2_o21ai_1 driving 300 um to _09698_/D at 2.96 ns) was still over after the ECO.
proc eco_limit_pins {kind} {
  sta::redirect_string_begin
  report_check_types -$kind -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {![string match "*(VIOLATED)*" $line]} {
      continue
    }
    set name [lindex [split [string trim $line]] 0]
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
        error "ECO limits: no pin or port '$name' in the $kind report line '$line'"
      }
      continue
    }
    lappend pins $name
  }
  return [lsort -unique $pins]
}

proc eco_extracted_limits {} {
  set block [ord::get_db_block]
  set nets {}
  set macro_clock_pins {}
  foreach kind {max_capacitance max_slew} {
    set pins [eco_limit_pins $kind]
    puts "ECO limits: [llength $pins] pins over $kind on the extracted wires: $pins"
    foreach name $pins {
      lassign [sta::sta_to_db_pin [sta::find_pin $name]] iterm bterm
      if {$iterm eq "NULL" || $iterm eq ""} {
        if {$bterm eq "NULL" || $bterm eq ""} {
          error "ECO limits: pin $name is neither an instance pin nor a port"
        }
        puts "ECO limits: $name is a port, left to repair_design"
        continue
      }
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [[[$iterm getInst] getMaster] isBlock]
          && $name ni $macro_clock_pins} {
        lappend macro_clock_pins $name
        continue
      }
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getName] in $nets} {
        continue
      }
      lappend nets [$net getName]
    }
  }
  set index 0
  foreach name $nets {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      puts "ECO limits: net $name has no cell driver, left to repair_design"
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set prefix limit_buffer_${index}_
    insert_buffer -net [get_nets $name] -buffer_cell sg13g2_buf_8 \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $prefix -net_name limit_net_${index}_
    set buffer ""
    foreach iterm [[$driver getNet] getITerms] {
      if {[string match "${prefix}*" [[$iterm getInst] getName]]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq ""} {
      error "ECO limits: the buffer on $name was not found after insert_buffer"
    }
    # The driver's side keeps the net's name, since sign-off names a crossing by its register's output net: in run
    # r32 a buffer beside access_rdata[27]'s register left that register's output named limit_net_8_11977, and the
    # crossings check found it unlisted. The buffer's output net takes the new name.
    set driver_net [$driver getNet]
    set load_net [[$buffer findITerm X] getNet]
    set new_name [$driver_net getName]
    if {[$load_net getName] ne $name || ![$load_net rename ${new_name}_loads] || ![$driver_net rename $name]
        || ![$load_net rename $new_name]} {
      error "ECO limits: the nets around [$buffer getName] could not be renamed"
    }
    puts "ECO limits: [$buffer getName] (sg13g2_buf_8) beside [[$driver getInst] getName]/[[$driver getMTerm] getName]\
      takes net $name"
    incr index
  }
  puts "ECO limits: $index buffers"
  # Macro clock pins over the slew limit
  # The tree builder hung the BIST clock pin of the pattern memory's u_bank1_col1 on a leaf net whose buffer stands
  # about 370 um east of the macro, and sign-off read 0.698 ns of slew there against 0.595 at the slow corner (the
  # first top layout of run r32). Such a pin gets a buffer of its own at the pin, on the same clock net.
  set count 0
  foreach name $macro_clock_pins {
    set iterm [lindex [sta::sta_to_db_pin [sta::find_pin $name]] 0]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    insert_buffer -load_pins [get_pins $name] -buffer_cell sg13g2_buf_8 \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name macro_clock_buffer_${count}_ -net_name macro_clock_net_${count}_
    puts "ECO limits: a clock buffer at macro pin $name"
    incr count
  }
  puts "ECO limits: $count clock buffers at macro pins"
}

# Port registers' clocks
# Sign-off holds every register on a port path within 0.5 ns of the mean clock arrival of the top's registers (see
# the balance below). The tree stage balances them (port_clock_balance), but in run r26 the ECO then re-tapped two
# clock gates and put buffers ahead of two more, and the port registers ended 1.022 ns off the mean at the slow
# corner against 0.336 ns at the tree stage. A clock gate's move is now kept only if it leaves the port registers
# within 0.45 ns of the mean, or no further from it than before the move. The registers are found once, on the
# functional constraints.
#
# Sign-off counts a register as a port register when a timed path from an input ends at it, and the tree stage's
# count (port_register_clock_pins) follows the fanout of the inputs instead. In r33 sign-off found 414 such
# registers on clk_vec and the tree stage's count 412. The six that it missed have no input in their data's fanin
# cone, but a timed path from an input reaches them through a pattern macro's clock pin (three of them take their D
# from A_DOUT), and one of them (_08695_) ended 0.622 ns after the mean, against 0.5. The ECO adds the ends of the
# timed paths from the inputs to that count.
set eco_clock_spread_limit 0.45
proc eco_path_port_pins {} {
  set inputs [all_inputs -no_clocks]
  set cells {}
  foreach end [sta::find_timing_paths -from $inputs -path_delay max -group_path_count 10000000] {
    if {[$end is_check]} {
      dict set cells [get_full_name [get_cells -of_objects [[$end target_clk_path] pin]]] 1
    }
  }
  set pins {}
  foreach cell [dict keys $cells] {
    if {![string match sg13g2_*df* [get_property [get_cells $cell] ref_name]]} {
      continue
    }
    set pin [get_pins -quiet $cell/CLK]
    if {[llength $pin] == 1 && "clk_vec" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      lappend pins [get_full_name $pin]
    }
  }
  return $pins
}
proc eco_port_pins {} {
  if {![info exists ::eco_port_clock_pins]} {
    set ::eco_port_clock_pins [lsort -unique [concat [port_register_clock_pins] [eco_path_port_pins]]]
    if {[llength $::eco_port_clock_pins] == 0} {
      error "ECO clock spread: no port registers found"
    }
    puts "ECO clock spread: [llength $::eco_port_clock_pins] port registers"
  }
  return $::eco_port_clock_pins
}
proc eco_clock_spread {} {
  return [lindex [eco_port_offsets [eco_port_pins] [lindex $::corners 0]] 3]
}

# Re-tap onto buffered nets only
# In the trial of commit 13f96f8 on r25's site views, the ECO re-tapped clock gate _08504__copy2 onto
# g_queue[0].u_queue/clk_copy1, the output net of pipeline gate copy u_gate_pipe/u_gate/u_cell_copy1 (an
# sg13g2_slgcp_1), whose only load had been the root buffer beside it. The gate then drove 0.106 pF at 0.667 ns of
# slew at the slow corner (0.687 ns of delay, against 0.223 ns at the uncopied gate, which drives one buffer), and
# the ECO ended with func hold at -0.170 ns (slow) on paths into that branch. In r26's final database the same gate
# output had two loads at 0.63 ns of slew. At the top a gate is re-tapped only onto a net that a buffer drives.
set eco_retap_buffered_only 1

# Port registers' clock balance on the extracted wires
# The tree stage balances the port registers on the placement estimate, which prices a long clock wire at the
# layers' mean RC. In the trial of commit 13f96f8 the tree stage left them 0.336 ns off the mean, and the extraction
# before the ECO read 1.047 ns: _10418_ and _10007_, at the die's south edge, take the clock over two wires of about
# 1,850 and 1,450 um (clkbuf_4_0_0_top_clk_vec to wire9239 to clock_leaf_41), which the estimate put at 0.876 and
# 0.589 ns and the extraction at 0.431 and 0.275 ns, so that they came 0.73 ns earlier than the tree stage had
# balanced them (3.201 ns against a mean of 4.249). After the clock gates' moves, the port registers are balanced
# again on the extracted wires; the setup and hold repairs follow.
#
# The mean that the port registers are held to
# Sign-off holds each port register within 0.5 ns of the mean clock arrival of all the top's registers, as the SDC
# helper measures it (mean_clock_arrival: every register but the macros and the clock gates, midway between the
# early and the late arrival), which is also the arrival that the port delays count from. Up to run r28 the flow
# balanced them against their own mean instead: r28's ECO left them 0.297 ns off their own mean of 4.133 ns, and
# sign-off read 0.606 ns against the registers' mean of 3.977 ns (_09560_ at 4.584 ns, late; 7 of 415 over). The
# port registers' own mean lay 0.27 ns above the registers' mean (4.249 against 3.976 ns on r28's final layout,
# 412 port registers among 1,816), since the tree stage had delayed the early ones up to their own mean. The
# balance below holds them to the registers' mean: a late group's clock gate takes its clock from an earlier net of
# the buffer chain above it, and an early group gets buffers ahead of its clock pins.
#
# The extraction is read again
# The ECO's edits leave its view of the wires wrong in two ways, both reproduced on r28's route. The trials of
# delay_capture_gates that are undone, and the antenna diodes that the electrical repair takes off their nets and
# puts back, leave those nets on the resizer's placement estimates: on r28's route the undone trials put the loader
# gate's branch 0.105 ns early (clkbuf_0_loader_clk_copy1/X at 3.194 ns against 3.299 ns extracted), and _09560_
# 0.15 ns earlier than sign-off read it; with the diodes put back, the setup repair read u_site3/busy to _10204_/D
# (0.67 pF on the site pin's net, which holds a diode) as met, where the extraction after the ECO read -0.136 ns.
# And a net that gains a pin by a re-tap keeps its extracted network, in which the new pin has no wire, so the
# gate's load and wire are missed: the loader branch's re-taps of trial A put three gates on
# clknet_0_loader_clk_copy1, which the ECO read as free, and once routed they took clkbuf_1_1_0_loader_clk_copy1
# from 3.572 to 3.755 ns and the registers behind it 0.18 ns later. est::estimate_parasitic_net leaves a net that a
# SPEF annotates as it is, so such a net is estimated by the resizer's own route: a buffer goes on the whole net and
# comes out again, and the net keeps its name and type. The estimate stands within 0.06 ns of the extraction at
# the registers behind that net (trial A's routed ECO: _09570_/CLK at 4.384 ns estimated, 4.442 ns extracted).
# So the SPEF files are read again, and each net whose pins the ECO has changed is estimated.
set port_clock_late 0.3
proc eco_estimate_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO estimate: no net $name"
  }
  set driver [$net getFirstOutput]
  # A net that a port drives, or that reaches a port, is left on its extracted network: a buffer there would not
  # come out again.
  if {$driver eq "NULL" || [llength [$net getBTerms]] > 0} {
    return 0
  }
  set type [$net getSigType]
  set driver_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  lassign [[$driver getInst] getLocation] x y
  insert_buffer -net [get_nets $name] -buffer_cell sg13g2_buf_2 \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name eco_estimate_ \
    -net_name eco_estimate_net_
  set probe ""
  foreach iterm [[[$block findITerm $driver_pin] getNet] getITerms] {
    if {[string match eco_estimate_* [[$iterm getInst] getName]]} {
      set probe [$iterm getInst]
    }
  }
  if {$probe eq ""} {
    error "ECO estimate: the buffer on $name was not found after insert_buffer"
  }
  set probe_name [$probe getName]
  # remove_buffers given nothing strips every buffer, so the cell must be found first.
  set cells [get_cells -quiet $probe_name]
  if {[llength $cells] != 1} {
    error "ECO estimate: buffer $probe_name on $name not found by the timer"
  }
  remove_buffers $cells
  if {[$block findInst $probe_name] ne "NULL"} {
    error "ECO estimate: buffer $probe_name on $name was not removed"
  }
  set net [[$block findITerm $driver_pin] getNet]
  if {[$net getName] ne $name} {
    $net rename $name
  }
  $net setSigType $type
  return 1
}
# A net counts as changed when its pins' names, places or cells changed. Up to r32 only the names counted, on the
# view that a resized or moved cell keeps its wires; but the ECO routes every such net again, and on r32's second
# top layout the cells that the setup repair sized up were legalised up to 240 um away (_09996_; _06872_ and
# _06873_, 61 and 63 um, on the worst path), so that the ECO read +0.127 ns of setup on the old wires and the
# extraction after its route -0.911 ns. The first place of each cell is that before the ECO.
proc eco_pin_names {pins} {
  return [lsort $pins]
}
proc eco_extraction_again {} {
  foreach timing_corner $::corners {
    read_spef -corner $timing_corner $::eco_dir/$::eco_in.$timing_corner.spef
  }
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {[dict exists $::before $name]
        && [eco_pin_names [dict get $::before $name]] ne [eco_pin_names [net_pins $net]]} {
      lappend changed $name
    }
  }
  set estimated 0
  foreach name $changed {
    incr estimated [eco_estimate_net $name]
  }
  puts "ECO extraction read again: $estimated of [llength $changed] changed nets estimated"
}

# Port registers' arrivals against the registers' mean: {target latest earliest worst_offset over}
proc eco_port_offsets {pins corner} {
  set target [mean_clock_arrival clk_vec $corner]
  set values [dict values [port_clock_arrivals $pins $corner]]
  set latest [tcl::mathfunc::max {*}$values]
  set earliest [tcl::mathfunc::min {*}$values]
  set over 0
  foreach value $values {
    if {abs($value - $target) > 0.5} {
      incr over
    }
  }
  return [list $target $latest $earliest [expr {max($latest - $target, $target - $earliest)}] $over]
}
proc eco_port_report {label pins} {
  foreach corner $::corners {
    lassign [eco_port_offsets $pins $corner] target latest earliest offset over
    puts [format "Port register clocks against the registers' mean, %s, %s: %d registers, %.3f to %.3f ns, mean of all\
      registers %.3f ns, %.3f ns off it, %d over 0.5 ns" $label $corner [llength $pins] $earliest $latest $target \
      $offset $over]
  }
}

# Clock gates on a register's clock path, nearest first, through buffers and gates
proc eco_gates_above {pin} {
  set gates {}
  set net [[lindex [sta::sta_to_db_pin [get_pins $pin]] 0] getNet]
  for {set level 0} {$net ne "NULL" && $level < 40} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {$master eq $::clock_gate_cell} {
      lappend gates $cell
      set net [[$cell findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      break
    }
  }
  return $gates
}

# Late groups: each clock gate on the clock path of a port register that is more than port_clock_late ns after the
# registers' mean may take its clock from an earlier net of the buffer chain above it, up to three buffers up (a
# net that a buffer drives and that has room under the fanout limit). Each candidate net is estimated without and
# with the gate, with the gate's own net estimated each time as well, and the change that the move brings is added
# to the figures before it, so that the estimate's own error on those nets cancels. A move is judged by the latest
# port register against the mean, since the early groups get their buffers after it: in a trial judged by the
# worst offset on either side, the early side (3.212 ns against a mean of 3.983) hid every late move. The move that
# brings the latest port register nearest the mean is kept, by 0.02 ns at least, if it leaves the worst setup slack
# no lower, the total no more than 10% lower, and the worst hold slack above the floor, which the hold repair then
# restores. The extraction is then read again, and the nets that moved gates left or joined are estimated.
proc eco_move_figures {pins corner} {
  lassign [timing_figures] tns setup hold
  lassign [eco_port_offsets $pins $corner] target latest
  return [list [expr {$latest - $target}] $tns $setup $hold]
}
proc eco_clock_late {levels hold_floor} {
  set corner [lindex $::corners 0]
  set pins [eco_port_pins]
  set moved 0
  for {set round 1} {$round <= 3} {incr round} {
    lassign [eco_port_offsets $pins $corner] target
    set gates {}
    dict for {pin arrival} [port_clock_arrivals $pins $corner] {
      if {$arrival - $target > $::port_clock_late} {
        foreach gate [eco_gates_above $pin] {
          if {$gate ni $gates} {
            lappend gates $gate
          }
        }
      }
    }
    if {[llength $gates] == 0} {
      break
    }
    set round_moves 0
    foreach gate $gates {
      set gate_name [$gate getName]
      set pin [$gate findITerm CLK]
      set home [$pin getNet]
      set home_name [$home getName]
      lassign [eco_move_figures $pins $corner] offset_before tns_before setup_before hold_before
      set best $home_name
      set best_offset $offset_before
      foreach net [chain_nets_above $home $levels] {
        if {[net_loads $net] >= $::eco_max_fanout} {
          continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
          continue
        }
        set name [$net getName]
        eco_estimate_net $name
        eco_estimate_net $home_name
        lassign [eco_move_figures $pins $corner] offset_0 tns_0 setup_0 hold_0
        set pin [[[ord::get_db_block] findInst $gate_name] findITerm CLK]
        $pin disconnect
        $pin connect [[ord::get_db_block] findNet $name]
        eco_estimate_net $name
        eco_estimate_net $home_name
        lassign [eco_move_figures $pins $corner] offset_1 tns_1 setup_1 hold_1
        $pin disconnect
        $pin connect [[ord::get_db_block] findNet $home_name]
        eco_estimate_net $name
        eco_estimate_net $home_name
        set offset [expr {$offset_before + $offset_1 - $offset_0}]
        set tns [expr {$tns_before + $tns_1 - $tns_0}]
        set setup [expr {$setup_before + $setup_1 - $setup_0}]
        set hold [expr {$hold_before + $hold_1 - $hold_0}]
        if {$offset < $best_offset - 0.02 && $setup >= $setup_before && $tns >= 1.1 * $tns_before
            && $hold >= min($hold_before, $hold_floor)} {
          set best $name
          set best_offset $offset
        }
      }
      if {$best ne $home_name} {
        set pin [[[ord::get_db_block] findInst $gate_name] findITerm CLK]
        $pin disconnect
        $pin connect [[ord::get_db_block] findNet $best]
        eco_estimate_net $best
        eco_estimate_net $home_name
        incr moved
        incr round_moves
        lassign [eco_move_figures $pins $corner] offset tns setup hold
        puts [format "ECO port register clocks, round %d: gate %s takes its clock from %s instead of %s, %.3f ->\
          %.3f ns from the latest port register to the registers' mean (%.3f predicted), setup %.3f -> %.3f ns, hold\
          %.3f -> %.3f ns" $round $gate_name $best $home_name $offset_before $offset $best_offset \
          [expr {$setup_before * 1e9}] [expr {$setup * 1e9}] \
          [expr {$hold_before * 1e9}] [expr {$hold * 1e9}]]
      }
    }
    if {$round_moves == 0} {
      break
    }
  }
  puts "ECO port register clocks: $moved clock gates moved for late registers"
  eco_extraction_again
}

# Early groups: each group of port registers more than port_clock_early ns before the registers' mean gets a chain
# of port_clock_buffer ahead of its clock pins, one for each stage delay of the gap, in up to four rounds.
proc eco_clock_early {} {
  set corner [lindex $::corners 0]
  set pins [eco_port_pins]
  # Arrivals are read from the timer's paths, which only a timing update brings up to date after the edits.
  sta::worst_slack_cmd max
  set step [expr {[pin_arrival site_lead_0/X $corner] - [pin_arrival site_lead_0/A $corner]}]
  set added 0
  for {set round 1} {$round <= 4} {incr round} {
    lassign [eco_port_offsets $pins $corner] target
    set arrivals [port_clock_arrivals $pins $corner]
    set groups {}
    dict for {pin arrival} $arrivals {
      if {$target - $arrival > $::port_clock_early} {
        dict lappend groups [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
      }
    }
    if {[dict size $groups] == 0} {
      break
    }
    dict for {net group} $groups {
      set gap [expr {$target - [tcl::mathop::+ {*}[lmap pin $group {dict get $arrivals $pin}]] / [llength $group]}]
      set count [expr {max(1, int(round($gap / $step)))}]
      lassign [free_point {*}[centre [lmap pin $group {pin_point [lindex [sta::sta_to_db_pin [get_pins $pin]] 0]}]]] x y
      for {set index 0} {$index < $count} {incr index} {
        insert_buffer -load_pins [get_pins $group] -buffer_cell $::port_clock_buffer -buffer_name eco_port_clock_ \
          -net_name eco_port_clock_net_ -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
        [[lindex [sta::sta_to_db_pin [get_pins [lindex $group 0]]] 0] getNet] setSigType CLOCK
        incr added
      }
      puts [format "ECO port register clocks, round %d: %d registers on %s, %.3f ns before the registers' mean, %d\
        buffers" $round [llength $group] $net $gap $count]
    }
  }
  puts "ECO port register clocks: $added buffers for early registers"
}

# Test clock mux on a near net of the clk_vec tree
# In shift mode the register port's registers take clk_vec through the test input (A1) of the clock mux. The tree
# stage puts that input on the tree net whose arrival, plus 0.4 ns for each millimetre of straight distance to the
# mux, comes nearest the registers' mean less the latency behind the mux. The mux stands in the channel between the
# two rows of pattern macros, and on run r32's second top layout the tree stage chose clknet_4_13_0_top_clk_vec,
# whose driver stands 310 um south of the mux on the other side of u_patmem/u_bank1_col1: the route went round the
# macro over 1,862 um, the mux's test input arrived 0.470 ns after the driver's output at 0.899 ns of slew (slow
# corner), and the mux itself took 0.482 ns against 0.27 ns on r32's first layout. The registers behind the mux came
# about 0.7 ns late, and shift hold read -0.907 ns before the ECO (120 endpoints under the margin, against 24 on the
# first layout), which the ECO's mode hold step met with 157 delay cells among the register port's registers, and
# their reroute did not converge (1,153 router faults). Here the test input is placed again, on the extracted wires,
# by the same rule with the distance taken round the macros and sites: along one of the two L-shaped routes where
# either is clear of them, or else round the nearest side of the blocking box. A net that a buffer of the clk_vec
# tree drives and that has room under the fanout limit is a candidate. Each is scored by its predicted error plus
# 0.1 ns for each millimetre of that route, since a long route is the less certain (the router took 1,862 um where
# the way round the macro is about 770 um), and the best is taken only if its predicted arrival at the mux's test
# input comes at least 0.05 ns nearer the target than the extracted one.
proc eco_block_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}
# The boxes that an axis-parallel segment passes through
proc eco_segment_boxes {x0 y0 x1 y1 boxes} {
  set hit {}
  lassign [list [expr {min($x0, $x1)}] [expr {max($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]] xl xh yl yh
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$xh > $bx0 && $xl < $bx1 && $yh > $by0 && $yl < $by1} {
      lappend hit $box
    }
  }
  return $hit
}
# Route length (mm) between two points, round the boxes: the straight length where one of the two L-shaped routes is
# clear, else the shortest clear route through a corridor 10 um outside a blocking box's side, else three times the
# straight length
proc eco_path_clear {points boxes} {
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    if {[llength [eco_segment_boxes {*}$a {*}$b $boxes]] > 0} {
      return 0
    }
  }
  return 1
}
proc eco_route_distance {x0 y0 x1 y1 boxes} {
  set straight [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  if {[eco_path_clear [list [list $x0 $y0] [list $x0 $y1] [list $x1 $y1]] $boxes]
      || [eco_path_clear [list [list $x0 $y0] [list $x1 $y0] [list $x1 $y1]] $boxes]} {
    return [expr {$straight / 1e6}]
  }
  set best [expr {3 * $straight}]
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    foreach x [list [expr {$bx0 - 10000}] [expr {$bx1 + 10000}]] {
      if {[eco_path_clear [list [list $x0 $y0] [list $x $y0] [list $x $y1] [list $x1 $y1]] $boxes]} {
        set best [expr {min($best, abs($x0 - $x) + abs($x1 - $x) + abs($y1 - $y0))}]
      }
    }
    foreach y [list [expr {$by0 - 10000}] [expr {$by1 + 10000}]] {
      if {[eco_path_clear [list [list $x0 $y0] [list $x0 $y] [list $x1 $y] [list $x1 $y1]] $boxes]} {
        set best [expr {min($best, abs($y0 - $y) + abs($y1 - $y) + abs($x1 - $x0))}]
      }
    }
  }
  return [expr {$best / 1e6}]
}
proc eco_registers_below {net {depth 0}} {
  set found {}
  if {$net eq "NULL" || $depth > 100} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      lappend found {*}[eco_registers_below [[$inst findITerm X] getNet] [expr {$depth + 1}]]
    } elseif {[regexp {^sg13g2_s?lgcp} $master] && $pin eq "CLK"} {
      lappend found {*}[eco_registers_below [[$inst findITerm GCLK] getNet] [expr {$depth + 1}]]
    } elseif {$pin eq "CLK" && [[$inst getMaster] getType] ne "BLOCK"} {
      lappend found "[$inst getName]/CLK"
    }
  }
  return $found
}
proc eco_mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}
proc eco_test_clock_mux {} {
  set block [ord::get_db_block]
  set clock_port [$block findBTerm clk_vec]
  set muxes {}
  foreach inst [$block getInsts] {
    if {[string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A1] getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        lappend muxes $inst
      }
    }
  }
  if {[llength $muxes] != 1} {
    error "ECO test clock mux: [llength $muxes] muxes with a clock on their test input, one expected"
  }
  set mux [lindex $muxes 0]
  set mux_name [$mux getName]
  set mux_registers [eco_registers_below [[$mux findITerm X] getNet]]
  set vector_registers [eco_registers_below [$clock_port getNet]]
  if {[llength $mux_registers] == 0 || [llength $vector_registers] == 0} {
    error "ECO test clock mux $mux_name: [llength $mux_registers] registers behind it, [llength $vector_registers] on clk_vec"
  }
  set own [expr {[eco_mean_arrival $mux_registers] - [get_property [get_pins $mux_name/A0] arrival_max_rise]}]
  set target [expr {[eco_mean_arrival $vector_registers] - $own}]
  set home [[$mux findITerm A1] getNet]
  set now [get_property [get_pins $mux_name/A1] arrival_max_rise]
  set boxes [eco_block_boxes]
  set pin_box [[$mux findITerm A1] getBBox]
  set mx [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set my [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set scored {}
  foreach candidate [$block getInsts] {
    if {![regexp {^(clkbuf|delaybuf)_.*_clk_vec$} [$candidate getName]]} {
      continue
    }
    set net [[$candidate findITerm X] getNet]
    if {$net eq $home || [net_loads $net] >= $::eco_max_fanout} {
      continue
    }
    set box [[$candidate findITerm X] getBBox]
    set distance [eco_route_distance [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
      $mx $my $boxes]
    set predicted [expr {[get_property [get_pins [$candidate getName]/X] arrival_max_rise] + 0.4 * $distance}]
    lappend scored [list [expr {abs($predicted - $target) + 0.1 * $distance}] $net $predicted $distance]
  }
  set scored [lsort -real -index 0 $scored]
  puts [format "ECO test clock mux %s: target arrival %.3f ns (registers behind it %.3f ns after its function input,\
    %d registers on clk_vec), test input on %s at %.3f ns extracted" $mux_name $target $own \
    [llength $vector_registers] [$home getName] $now]
  foreach entry [lrange $scored 0 4] {
    lassign $entry score net predicted distance
    puts [format "  %-40s predicted %.3f ns, %.0f um round the blocks, score %.3f" [$net getName] $predicted \
      [expr {$distance * 1000}] $score]
  }
  if {[llength $scored] == 0} {
    puts "ECO test clock mux $mux_name: no candidate net, left on [$home getName]"
    return $mux_name
  }
  lassign [lindex $scored 0] score net predicted distance
  if {abs($predicted - $target) > abs($now - $target) - 0.05} {
    puts "ECO test clock mux $mux_name: left on [$home getName]"
    return $mux_name
  }
  set pin [$mux findITerm A1]
  $pin disconnect
  $pin connect $net
  puts [format "ECO test clock mux %s: test input from %s to %s" $mux_name [$home getName] [$net getName]]
  return $mux_name
}

proc eco_clock_balance {} {
  set ::top_blocked_boxes [blocked_boxes]
  eco_extraction_again
  set mux [eco_test_clock_mux]
  eco_extraction_again
  puts [format "ECO test clock mux: test input at %.3f ns on the estimate" [get_property [get_pins $mux/A1] arrival_max_rise]]
  set pins [eco_port_pins]
  port_clock_summary "ECO before" $pins
  eco_port_report "ECO before" $pins
  eco_clock_late 3 -0.3e-9
  eco_clock_early
  port_clock_summary "ECO after" $pins
  eco_port_report "ECO after" $pins
}

# Setup misses at early registers
# u_site3/busy reaches _10204_, the register of site 3's clock-gate enable, over the clamp that stands beside its
# loads, 1.2 to 1.9 mm from the site pin: the site's output drives 0.67 pF (3.72 ns at the slow corner), and the
# clamp and the path after it another 3.97 ns. The register takes the clock ahead of the site lead (0.96 ns at the
# slow corner, against 3.98 ns for the registers' mean), as the gate that it enables does, and in run r28 it missed
# setup by 0.110 ns at sign-off, the only miss, after the ECO's setup repair had found no move on the path. A
# register that still misses setup after the repair, and is the only load of its clock net, gets up to four
# sg13g2_buf_8 ahead of its clock pin; the count that gives the most total setup slack is kept, if the worst setup
# slack does not fall and the worst hold slack stays above the floor, which the hold repair then restores.
proc eco_capture_register_delay {buffers hold_floor} {
  set registers {}
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
    set end [get_property $path endpoint]
    if {[get_property $end is_port]} {
      continue
    }
    set cell [get_cells -of_objects $end]
    if {![string match sg13g2_*df* [get_property $cell ref_name]]} {
      continue
    }
    set clock_pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name==CLK"]
    if {[llength $clock_pin] != 1} {
      continue
    }
    set net [lindex [sta::sta_to_db_pin $clock_pin] 0]
    set net [$net getNet]
    if {$net eq "NULL" || [net_loads $net] != 1} {
      continue
    }
    lappend registers [get_full_name $cell]
  }
  puts "Registers behind setup misses on a clock net of their own: [llength $registers]"
  set delayed 0
  foreach name [lsort -unique $registers] {
    lassign [timing_figures] best_tns setup_before hold_before
    if {$setup_before >= 0} {
      break
    }
    set pin [get_pins $name/CLK]
    lassign [free_point {*}[lrange [pin_point [lindex [sta::sta_to_db_pin $pin] 0]] 0 1]] x y
    set added {}
    set best 0
    for {set count 1} {$count <= $buffers} {incr count} {
      insert_buffer -load_pins $pin -buffer_cell sg13g2_buf_8 -buffer_name register_delay_ \
        -net_name register_delay_net_ -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
      [[lindex [sta::sta_to_db_pin $pin] 0] getNet] setSigType CLOCK
      lappend added [get_full_name [clock_pin_driver $pin]]
      lassign [timing_figures] tns setup hold
      if {$tns > $best_tns && $setup >= $setup_before && $hold >= min($hold_before, $hold_floor)} {
        set best_tns $tns
        set best $count
      }
    }
    for {set count $buffers} {$count > $best} {incr count -1} {
      set cells [get_cells -quiet [clock_pin_driver $pin]]
      if {[llength $cells] != 1 || [get_full_name $cells] ne [lindex $added [expr {$count - 1}]]} {
        error "register delay buffer [lindex $added [expr {$count - 1}]] not found for removal"
      }
      remove_buffers $cells
    }
    if {$best > 0} {
      incr delayed
      lassign [timing_figures] tns setup hold
      puts [format "Register %s: %d buffers ahead of its clock pin, setup %.3f -> %.3f ns, tns %.2f ns, hold %.3f ns" \
        $name $best [expr {$setup_before * 1e9}] [expr {$setup * 1e9}] [expr {$tns * 1e9}] [expr {$hold * 1e9}]]
    }
  }
  puts "Registers delayed: $delayed"
}

# Hold in the other modes, on the ECO's own view
# The ECO's repair session times the functional constraints only, and takes the other modes' hold misses from the
# timing before its edits. The clock gates' moves change those modes' clocks too: in trial F of this ECO on r28's
# route, the loader gate's move (u_gate_loader/u_gate/u_cell_copy1 from clknet_4_8_0_top_clk_vec to
# clknet_3_4_1_top_clk_vec) and the re-tap of _08507__copy1 took the scan link _09169_/Q to _10087_/SCD, whose
# capture register takes clk_reg in func and clk_vec through the test clock mux in shift, from +0.233 ns of shift
# hold before the ECO to -0.094 ns at sign-off, where the functional constraints do not time it at all. So once the
# setup repair is done, the session reads each other mode's constraints in turn, on the extraction read again with
# the changed nets estimated, and repairs hold there (as the flow's hold stage does, with the setup margin grown by
# the mode's longer period); the functional constraints are then read back, with scan_en free as before.
proc eco_wire_model {} {
  foreach timing_corner $::corners {
    set scene [sta::find_scene $timing_corner]
    foreach {kind name} {signal signal clock clk} {
      set_wire_rc -$kind -layers {Metal2 Metal3} -corner $timing_corner
      set_wire_rc -$kind -corner $timing_corner -resistance [expr {[est::wire_${name}_resistance $scene] * 1e-9}] \
        -capacitance [expr {[est::wire_${name}_capacitance $scene] * 1e6 * $::eco_wire_scale}]
    }
  }
}
proc eco_mode_view {mode} {
  sta::clear_sta
  if {[info exists ::clock_arrival::referenced]} {
    set ::clock_arrival::referenced {}
  }
  design_setup
  eco_wire_model
  # Every net is estimated first, so that the ECO's new nets have wires; the extraction then replaces the rest.
  estimate_parasitics -placement
  eco_extraction_again
  set ::clock_tree_built 1
  read_constraints [mode_sdc $mode]
  if {$mode eq "func"} {
    unset_case_analysis [get_ports scan_en]
  }
}
# Input budgets across the hierarchy
# Port delays on clk_vec count from the register nearest the mean clock arrival. The ECO's view has the sites' registers only
# through their views, so its mean is the top's registers' own. Flat timing has every register, and the sites' 4 x N
# registers then set the mean, which lies earlier by the gap between the two means when the sites' registers take
# the clock earlier than the top's. An input's hold slack falls by that gap there. The gap is worked out on the
# functional view from each site pin's arrival and the view's mean insertion and register count (the sites take no
# clock in standby), and the input paths of every mode are held to the hold margin plus the gap.
proc flat_mean_gap {corner} {
  lassign [::clock_arrival::measure clk_vec] clock pins means
  set top_count [dict size $pins]
  set top_mean [mean_clock_arrival clk_vec $corner]
  set input [open $::env(BLOCK_VIEWS)/[lindex $::block_masters 0]_$corner.arrival]
  lassign [read $input] clock insertion site_count
  close $input
  if {![string is integer -strict $site_count] || $site_count < 1} {
    error "flat mean gap: no register count in the $corner arrival view of [lindex $::block_masters 0]"
  }
  set sum [expr {$top_count * $top_mean}]
  set count $top_count
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::block_masters} {
      set sum [expr {$sum + $site_count * ([pin_arrival [$inst getName]/clk_vec $corner] + $insertion)}]
      incr count $site_count
    }
  }
  set gap [expr {$top_mean - $sum / $count}]
  puts [format "Flat mean gap, %s: top registers %d at %.3f ns, all registers %d at %.3f ns, gap %.3f ns" $corner \
    $top_count $top_mean $count [expr {$sum / $count}] $gap]
  return $gap
}
proc flat_gap {} {
  sta::worst_slack_cmd max
  set gap 0.0
  foreach corner $::corners {
    set gap [expr {max($gap, [flat_mean_gap $corner])}]
  }
  return $gap
}
proc input_hold_misses {misses mode gap} {
  if {$gap <= 0.0} {
    return $misses
  }
  set limit [expr {$::eco_hold_margin + $gap}]
  set count 0
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay min -group_path_count 10000 \
                  -endpoint_path_count 1 -slack_max $limit -unique_paths_to_endpoint] {
    set end [get_property $path endpoint]
    set launch [get_property $path startpoint_clock]
    if {[get_property $end is_port] || $launch eq "" || [get_name $launch] ne "clk_vec"} {
      continue
    }
    set pin [get_full_name $end]
    set slack [expr {[get_property $path slack] - $gap}]
    if {![dict exists $misses $pin] || $slack < [dict get $misses $pin]} {
      dict set misses $pin $slack
    }
    incr count
  }
  puts [format "ECO input hold in %s: %d pins under %.3f ns, held to the margin plus the gap of %.3f ns" $mode \
    $count $limit $gap]
  return $misses
}

proc eco_hold_in_modes {} {
  set gap [flat_gap]
  set misses {}
  set function_period [get_property [get_clocks clk_vec] period]
  foreach mode {shift standby} {
    eco_mode_view $mode
    set margin [expr {$::eco_setup_margin + max(0.0, [get_property [get_clocks clk_vec] period] - $function_period)}]
    puts "ECO hold in $mode: [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]] ns before, setup margin kept\
      [format %.3f $margin] ns"
    repair_timing -hold -hold_margin $::eco_hold_margin -setup_margin $margin
    puts "ECO hold in $mode: [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]] ns after"
    foreach path [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
                    -slack_max $::eco_hold_margin -unique_paths_to_endpoint] {
      set pin [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {[get_property [get_property $path endpoint] is_port]} {
        puts "ECO hold in $mode: port $pin at [format %.3f $slack] ns, left to the hold repairs"
        continue
      }
      if {![dict exists $misses $pin] || $slack < [dict get $misses $pin]} {
        dict set misses $pin $slack
      }
    }
    set misses [input_hold_misses $misses $mode $gap]
  }
  eco_mode_view func
  set misses [input_hold_misses $misses func $gap]
  puts "ECO func after the other modes' hold: setup [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns, hold\
    [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]] ns"
  # A delay cell that standby's hold repair put on a path that standby does not time for setup (the sites' clocks
  # are stopped there) can take functional setup slack: in trial G, func setup fell from met to -0.033 ns. The
  # functional setup repair runs again, as in the flow's hold stage.
  repair_timing -setup -setup_margin $::eco_setup_margin -skip_last_gasp
  puts "ECO func after its setup repair: setup [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns, hold\
    [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]] ns"
  # The mode hold step that follows the functional hold repair takes its misses from these views, together with the
  # functional hold slack at the same pins as it is now. The shared step takes them from the timing before the ECO,
  # which leaves out what the ECO's clock moves and these repairs changed in the other modes: on r32's second top
  # layout it added 157 delay cells after the shift repair's 135 buffers.
  set ::mode_misses $misses
  set ::func_hold_before {}
  dict for {pin slack} $misses {
    dict set ::func_hold_before $pin [hold_slack $pin]
  }
  puts "ECO mode hold misses after the modes' own repairs: [dict size $misses]"
}

# After the setup repair
# The extraction is read again (the diodes' round trip through the electrical repair left their nets on estimates),
# the setup repair runs once more on that view, and a register that still misses setup on a clock net of its own
# is delayed. Hold is then repaired in the other modes, ahead of the functional hold repair.
# Legalisation ahead of the final one
# The setup repair's resized and new cells are legalised at once, with the other cells locked as in the ECO's own
# legalisation, so that the repair that follows, and the hold repairs, time them where they will stand; the nets
# of the cells that moved are then estimated (eco_extraction_again). Two rounds of legalisation and setup repair
# run.
proc eco_legalise {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::masters_before $name]
        && [dict get $::masters_before $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement {*}$::detail_place_args
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc eco_after_setup {} {
  set ::top_blocked_boxes [blocked_boxes]
  for {set round 1} {$round <= 2} {incr round} {
    eco_legalise
    eco_extraction_again
    puts "ECO setup after legalisation $round, on the extraction read again:\
      [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns"
    repair_timing -setup -setup_margin $::eco_setup_margin -skip_last_gasp
  }
  eco_legalise
  eco_extraction_again
  puts "ECO setup after legalisation 3: [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns"
  eco_capture_register_delay 4 -0.3e-9
  eco_hold_in_modes
}
