# Clock tree, then setup and hold repair against the propagated clocks
source $::env(FLOW_DIR)/setup.tcl
read_db $build/6_dplace.odb
design_setup
read_constraints

# Test clock mux
# The register port's clock mux passes clk_reg in function and clk_vec in test mode. Left on clk_vec, its test input
# is one more sink to the tree, balanced to the full insertion of the level's registers, so that the registers
# behind the mux take clk_vec a whole clk_reg tree later than the rest (4.7 ns in run r08). The test input is taken
# off clk_vec for the tree and joined to it afterwards (below). A level without such a mux is left as it is.
set block [ord::get_db_block]
set test_clock_muxes {}
set clock_port [$block findBTerm clk_vec]
if {$clock_port ne "NULL" && [$clock_port getNet] ne "NULL"} {
  foreach iterm [[$clock_port getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_mux2_* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A1"} {
      lappend test_clock_muxes $inst
    }
  }
}
foreach inst $test_clock_muxes {
  [$inst findITerm A1] disconnect
  puts "Test clock mux [$inst getName]: test input taken off clk_vec for the tree"
}

# Clock gates beside their registers
# A gate that placement left by its enable logic drives its own tree's root over a long wire from its weak output
# (1,062 um and 1.06 ns of slew at seq_site's _31503_ in a trial of this run), and the tree builder then delays every
# other branch to match. With clock_gates_to_sinks set, each gate moves to the centre of its registers before the
# tree is built, and its enable is buffered at the driver further down.
if {![info exists clock_gates_to_sinks]} {
  set clock_gates_to_sinks 0
}
set moved_gates 0
if {$clock_gates_to_sinks} {
  foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne $clock_gate_cell || [$gate getPlacementStatus] in {FIRM LOCKED COVER}} {
      continue
    }
    set x 0
    set y 0
    set sinks 0
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set box [[$iterm getInst] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
      incr sinks
    }
    if {$sinks == 0} {
      continue
    }
    $gate setLocation [expr {$x / $sinks - [[$gate getMaster] getWidth] / 2}] [expr {$y / $sinks}]
    incr moved_gates
  }
  detailed_placement {*}$detail_place_args
}
puts "Clock gates moved to their registers: $moved_gates"

# Clock pin buffer
# With clock_pin_buffer set, the clock port drives one strong buffer placed beside it, and the tree is built below
# that buffer, so that the parent's tree sees one buffer's input at the pin rather than the first level of this
# tree (258 fF at seq_site's clk_vec in run r07).
if {![info exists clock_pin_buffer]} {
  set clock_pin_buffer ""
}
set clock_root_net "NULL"
if {$clock_port ne "NULL"} {
  set clock_root_net [$clock_port getNet]
}
if {$clock_pin_buffer ne "" && $clock_root_net ne "NULL"} {
  set box [$clock_port getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xCenter], [$core xMin] + 10000), [$core xMax] - 10000)}]
  set y [expr {min(max([$box yCenter], [$core yMin] + 5000), [$core yMax] - 5000)}]
  set port_net $clock_root_net
  set pin_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_pin_buffer] clock_pin_buffer]
  set clock_root_net [odb::dbNet_create $block clock_pin_net]
  $clock_root_net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $clock_root_net
  }
  [$pin_buffer findITerm A] connect $port_net
  [$pin_buffer findITerm X] connect $clock_root_net
  $pin_buffer setLocation $x $y
  $pin_buffer setPlacementStatus PLACED
  puts "Clock pin buffer: $clock_pin_buffer at ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
}

# Clock bands
# The tree builder gives both branches of each H-tree level the same number of sinks. In seq_site seven in ten of the
# free registers lie north of the data macros, so that northern clusters hung on southern branches across both
# macros (up to 950 um of unbuffered wire and 0.5 ns late in run r07). Each band, north of the macros, beside and
# between them, and south of them, gets a tree of its own behind a buffer at the centre of its sinks. The macros'
# clock pins stay on the root net.
if {![info exists clock_bands]} {
  set clock_bands 0
}
if {$clock_bands} {
  set macro_rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $macro_masters} {
      set box [$inst getBBox]
      lappend macro_rows [list [$box yMin] [$box yMax]]
    }
  }
  set macro_rows [lsort -integer -index 0 $macro_rows]
  set band_bottom [lindex $macro_rows 0 0]
  set band_top [lindex $macro_rows end 1]
  set clock_net $clock_root_net
  set band_sinks [dict create north {} middle {} south {}]
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y > $band_top} {
      dict lappend band_sinks north $iterm
    } elseif {$y > $band_bottom} {
      dict lappend band_sinks middle $iterm
    } else {
      dict lappend band_sinks south $iterm
    }
  }
  set band_master [[ord::get_db] findMaster $cts_root_buffer]
  dict for {band iterms} $band_sinks {
    set x 0
    set y 0
    foreach iterm $iterms {
      set box [[$iterm getInst] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    }
    set buffer [odb::dbInst_create $block $band_master clock_band_$band]
    set net [odb::dbNet_create $block clock_band_net_$band]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $clock_net
    [$buffer findITerm X] connect $net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
    $buffer setPlacementStatus PLACED
    puts "Clock band $band: [llength $iterms] sinks"
  }
}

# Tree
# The kit's fanout limit of 8 binds the tree too, so leaf clusters hold at most 8 sinks.
if {![info exists cts_macro_args]} {
  set cts_macro_args {}
}
repair_clock_inverters
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter {*}$cts_macro_args \
  -distance_between_buffers $cts_buffer_distance -repair_clock_nets

# Leaf buffers beside their sinks
# Where a cluster's centre falls on a macro, its buffer is legalised to the nearest free row, which can lie across
# the macro from the registers that it drives (640 um and 249 ps of clock-pin slew in run r05). A buffer that drives
# only sinks is moved to their centre, with the dummy loads that the tree builder hung beside it. With
# clock_leaf_moves at macro, only a buffer that stands on a macro moves: one moved from a free row lengthens its
# parent's net, unseen by the tree builder (0.25 ns more skew in seq_site's banded tree).
if {![info exists clock_leaf_moves]} {
  set clock_leaf_moves all
}
set block [ord::get_db_block]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
proc on_macro {inst boxes} {
  set box [$inst getBBox]
  foreach macro $boxes {
    if {[$box xMax] > [$macro xMin] && [$box xMin] < [$macro xMax] && [$box yMax] > [$macro yMin]
        && [$box yMin] < [$macro yMax]} {
      return 1
    }
  }
  return 0
}
set moved_buffers 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  if {$clock_leaf_moves eq "macro" && ![on_macro $inst $macro_boxes]} {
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

# Far clock sinks
# A gate copy whose registers lie on both sides of a data macro gets the lower levels of its tree pushed off the
# macro into the spine, up to 500 um from the registers on the far side (0.44 ns of clock-pin slew at the typical
# corner after global route in a trial of this run). With clock_sink_reach set, the registers and gates farther
# than that from their clock driver get a buffer of their own at their centre, one for each side of the driver.
if {![info exists clock_sink_reach]} {
  set clock_sink_reach 0
}
set far_buffers 0
if {$clock_sink_reach > 0} {
  foreach inst [$block getInsts] {
    set output [$inst findITerm X]
    if {$output eq "NULL" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set box [$inst getBBox]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set groups [dict create]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {abs($x - $driver_x) + abs($y - $driver_y) > $clock_sink_reach * 1000} {
        dict lappend groups [expr {$y > $driver_y}] $iterm
      }
    }
    dict for {side iterms} $groups {
      set x 0
      set y 0
      set pins {}
      foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
        lappend pins "[[$iterm getInst] getName]/CLK"
      }
      set x [expr {$x / [llength $iterms] / 1000.0}]
      set y [expr {$y / [llength $iterms] / 1000.0}]
      insert_buffer -load_pins [get_pins $pins] -buffer_cell sg13g2_buf_8 -buffer_name clock_far_$far_buffers \
        -location [list $x $y]
      [[lindex $iterms 0] getNet] setSigType CLOCK
      incr far_buffers
    }
  }
  detailed_placement {*}$detail_place_args
}
puts "Buffers for far clock sinks: $far_buffers"
estimate_parasitics -placement

# Test clock mux, joined to the tree
# Its test input goes on a net of the clk_vec tree ahead of the clock gates, so that the registers behind the mux
# take clk_vec with the rest in test mode: the net's arrival should lead the mean arrival at the registers on clk_vec
# by the latency from the mux's function input to its own registers. Among nets that can take one more load, each is
# scored by its arrival error plus 0.4 ns for each millimetre of wire to the mux; the arrivals are the slow
# corner's, read here with the tree built.
proc registers_below {net {depth 0}} {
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
      lappend found {*}[registers_below [[$inst findITerm X] getNet] [expr {$depth + 1}]]
    } elseif {[regexp {^sg13g2_s?lgcp} $master] && $pin eq "CLK"} {
      lappend found {*}[registers_below [[$inst findITerm GCLK] getNet] [expr {$depth + 1}]]
    } elseif {$pin eq "CLK" && [[$inst getMaster] getType] ne "BLOCK"} {
      lappend found "[$inst getName]/CLK"
    }
  }
  return $found
}
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}
foreach inst $test_clock_muxes {
  set mux_registers [registers_below [[$inst findITerm X] getNet]]
  set vector_registers [registers_below [$clock_port getNet]]
  if {[llength $mux_registers] == 0 || [llength $vector_registers] == 0} {
    error "test clock mux [$inst getName]: [llength $mux_registers] registers behind it,\
      [llength $vector_registers] on clk_vec"
  }
  set function_input [get_property [get_pins [$inst getName]/A0] arrival_max_rise]
  set own_latency [expr {[mean_arrival $mux_registers] - $function_input}]
  set target [expr {[mean_arrival $vector_registers] - $own_latency}]
  lassign [$inst getLocation] mux_x mux_y
  set scored {}
  foreach candidate [$block getInsts] {
    if {![regexp {^(clkbuf|delaybuf)_.*_clk_vec$} [$candidate getName]]} {
      continue
    }
    set net [[$candidate findITerm X] getNet]
    if {[llength [$net getITerms]] > 8} {
      continue
    }
    lassign [$candidate getLocation] x y
    set distance [expr {(abs($x - $mux_x) + abs($y - $mux_y)) / 1000.0}]
    set arrival [get_property [get_pins [$candidate getName]/X] arrival_max_rise]
    lappend scored [list [expr {abs($arrival - $target) + 0.4e-3 * $distance}] $net $arrival $distance]
  }
  if {[llength $scored] == 0} {
    error "test clock mux [$inst getName]: no clk_vec tree net can take another load"
  }
  set scored [lsort -real -index 0 $scored]
  puts [format "Test clock mux %s: target arrival %.3f ns (registers behind it %.3f ns after its function input,\
    %d registers on clk_vec)" [$inst getName] $target $own_latency [llength $vector_registers]]
  foreach entry [lrange $scored 0 4] {
    lassign $entry score net arrival distance
    puts [format "  %-40s arrival %.3f ns, %.0f um away, score %.3f" [$net getName] $arrival $distance $score]
  }
  set net [lindex $scored 0 1]
  [$inst findITerm A1] connect $net
  puts "Test clock mux [$inst getName]: test input on [$net getName]"
}
if {[llength $test_clock_muxes] > 0} {
  estimate_parasitics -placement
}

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

run_hook post_cts

# Repair
repair_timing -setup -setup_margin $setup_repair_margin -skip_last_gasp
repair_macro_hold $hold_repair_margin $setup_repair_margin -placement
repair_timing -hold -hold_margin $hold_repair_margin -setup_margin $setup_repair_margin
repair_hold_in_modes -placement $hold_repair_margin $setup_repair_margin
strip_block_output_buffers
detailed_placement {*}$detail_place_args
check_placement -verbose
estimate_parasitics -placement

write_timing_reports 7_cts
report_design_area
write_db $build/7_cts.odb
