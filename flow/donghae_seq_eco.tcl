# donghae_seq settings and steps of the timing ECO (flow/eco.tcl)
# Read by the ECO stage only, so that a change here reruns the top's ECO and nothing before it.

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
    puts "ECO limits: [$buffer getName] (sg13g2_buf_8) beside [[$driver getInst] getName]/[[$driver getMTerm] getName]\
      takes net $name"
    incr index
  }
  puts "ECO limits: $index buffers"
}

# Port registers' clocks
# Sign-off holds every register on a port path within 0.5 ns of those registers' mean clock arrival. The tree stage
# balances them (port_clock_balance), but in run r26 the ECO then re-tapped two clock gates and put buffers ahead of
# two more, and the port registers ended 1.022 ns off the mean at the slow corner against 0.336 ns at the tree
# stage. A clock gate's move is now kept only if it leaves the port registers within 0.45 ns of their mean, or no
# further from it than before the move. The registers are found once, on the functional constraints.
set eco_clock_spread_limit 0.45
proc eco_port_pins {} {
  if {![info exists ::eco_port_clock_pins]} {
    set ::eco_port_clock_pins [port_register_clock_pins]
    if {[llength $::eco_port_clock_pins] == 0} {
      error "ECO clock spread: no port registers found"
    }
    puts "ECO clock spread: [llength $::eco_port_clock_pins] port registers"
  }
  return $::eco_port_clock_pins
}
proc eco_clock_spread {} {
  set values [dict values [port_clock_arrivals [eco_port_pins] [lindex $::corners 0]]]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [expr {max([tcl::mathfunc::max {*}$values] - $mean, $mean - [tcl::mathfunc::min {*}$values])}]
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
# balanced them (3.201 ns against a mean of 4.249). After the clock gates' moves, each group of port registers that
# is more than port_clock_early ns before the mean on the extracted wires gets a chain of port_clock_buffer ahead of
# its clock pins, as at the tree stage, in up to four rounds; the setup and hold repairs follow.
proc eco_clock_balance {} {
  set block [ord::get_db_block]
  set corner [lindex $::corners 0]
  set pins [eco_port_pins]
  set ::top_blocked_boxes [blocked_boxes]
  port_clock_summary "ECO before" $pins
  set step [expr {[pin_arrival site_lead_0/X $corner] - [pin_arrival site_lead_0/A $corner]}]
  set added 0
  for {set round 1} {$round <= 4} {incr round} {
    set arrivals [port_clock_arrivals $pins $corner]
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set groups {}
    dict for {pin arrival} $arrivals {
      if {$mean - $arrival > $::port_clock_early} {
        dict lappend groups [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
      }
    }
    if {[dict size $groups] == 0} {
      break
    }
    dict for {net group} $groups {
      set gap [expr {$mean - [tcl::mathop::+ {*}[lmap pin $group {dict get $arrivals $pin}]] / [llength $group]}]
      set count [expr {max(1, int(round($gap / $step)))}]
      lassign [free_point {*}[centre [lmap pin $group {pin_point [lindex [sta::sta_to_db_pin [get_pins $pin]] 0]}]]] x y
      for {set index 0} {$index < $count} {incr index} {
        insert_buffer -load_pins [get_pins $group] -buffer_cell $::port_clock_buffer -buffer_name eco_port_clock_ \
          -net_name eco_port_clock_net_ -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
        [[lindex [sta::sta_to_db_pin [get_pins [lindex $group 0]]] 0] getNet] setSigType CLOCK
        incr added
      }
      puts [format "ECO port register clocks, round %d: %d registers on %s, %.3f ns early, %d buffers" $round \
        [llength $group] $net $gap $count]
    }
  }
  puts "ECO port register clocks: $added buffers"
  port_clock_summary "ECO after" $pins
}
