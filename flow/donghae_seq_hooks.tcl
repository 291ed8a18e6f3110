# donghae_seq steps at the hook points of the shared stages

# Repair cells
# Repair at the top strung sg13g2_buf_1 in chains on high-fanout nets (ten in a row on the functional reset, 6.5 ns,
# in run r09), so it is kept out of every repair here. The timing-driven placer keeps the buffers of its own trial
# repair, which are taken up to sg13g2_buf_2 after it.
proc top_dont_use {} {
  set_dont_use sg13g2_buf_1
}

proc weak_buffers_up {} {
  set stronger [[ord::get_db] findMaster sg13g2_buf_2]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_buf_1"} {
      $inst swapMaster $stronger
      incr count
    }
  }
  puts "sg13g2_buf_1 taken up to sg13g2_buf_2: $count"
}

# Floorplan boxes
# Sites and macros with their halos, where no buffer can stand, and the band of rows beside the sites.
proc blocked_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - 20000}] [expr {[$box yMin] - 20000}] \
      [expr {[$box xMax] + 20000}] [expr {[$box yMax] + 20000}]]
  }
  return $boxes
}

proc site_band {} {
  set bottom {}
  set top {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::block_masters} {
      set box [$inst getBBox]
      lappend bottom [$box yMin]
      lappend top [$box yMax]
    }
  }
  return [list [tcl::mathfunc::min {*}$bottom] [tcl::mathfunc::max {*}$top]]
}

# A buffer that would stand on a site or a macro is moved straight up or down to the nearest free row.
proc free_point {x y} {
  set core [[ord::get_db_block] getCoreArea]
  for {set pass 0} {$pass < 4} {incr pass} {
    set moved 0
    foreach box $::top_blocked_boxes {
      lassign $box x1 y1 x2 y2
      if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
        set y [expr {$y - $y1 < $y2 - $y ? $y1 - 2000 : $y2 + 2000}]
        set moved 1
      }
    }
    set y [expr {min(max($y, [$core yMin] + 2000), [$core yMax] - 6000)}]
    if {!$moved} {
      break
    }
  }
  return [list $x $y]
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}

proc centre {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Groups of at most size pins, none wider than span um (half perimeter), by halving along the longer side
proc pin_groups {points size span} {
  if {[llength $points] <= 1} {
    return [list $points]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $points] <= $size && $width + $height <= $span * 1000} {
    return [list $points]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set half [expr {[llength $points] / 2}]
  return [concat [pin_groups [lrange $points 0 [expr {$half - 1}]] $size $span] \
    [pin_groups [lrange $points $half end] $size $span]]
}

proc add_buffer {master name x y input_net loads} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  lassign [free_point $x $y] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Static and reset nets
# The functional resets, test_mode, scan_en and the sites' rst_n each reach hundreds of pins over the whole top, and
# repair had built them of sg13g2_buf_1 (2.7 ns slew on the test-mode tree, 6.5 ns on the reset in run r09). Each
# now gets a tree of its own: the loads are halved along the longer side until a group holds at most eight pins
# within 150 um, a buf_4 stands at each group's centre, and the same is done level by level with buf_8 on the buffers'
# inputs until eight or fewer remain, which a buf_16 beside the driver takes. Loads south of the sites get a subtree
# of their own, so that only one wire of each net crosses to the south strip. Every site pin gets its own buf_8
# beside it, so that the route across the bus channel ends in a strong driver and the recovery into the site
# (-1.187 ns in flat timing of run r09) starts from a sharp edge.
proc is_buffer {inst} {
  return [regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]
}

proc root_net {net} {
  for {set step 0} {$step < 50} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# The timing-driven placer has already buffered these nets for its trial repair. Those buffers are taken out, so
# that the tree starts from the bare net.
proc absorb_buffers {net} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_buffer $inst]} {
        continue
      }
      set output [[$inst findITerm X] getNet]
      foreach moved [$output getITerms] {
        if {[$moved getInst] ne $inst} {
          $moved disconnect
          $moved connect $net
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set found 1
      break
    }
  }
  return $removed
}

proc distribution_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach port {test_mode scan_en} {
    lappend nets [[$block findBTerm $port] getNet]
  }
  set resets {}
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm RESET_B]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict incr resets [root_net [$iterm getNet]]
    }
    if {[[$inst getMaster] getName] in $::block_masters} {
      foreach pin {rst_n test_mode scan_en} {
        set net [$inst findITerm $pin]
        if {[$net getNet] ne "NULL"} {
          lappend nets [root_net [$net getNet]]
        }
      }
    }
  }
  dict for {net count} $resets {
    set driver [$net getFirstOutput]
    if {$count > 8 && $driver ne "NULL" && ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      lappend nets $net
    }
  }
  # By name: the handles' order is their addresses, which differ between runs (r24, r25 and r26 built the trees in
  # three orders from the same netlist, and their placements and global routes differed).
  set by_name {}
  foreach net $nets {
    dict set by_name [$net getName] $net
  }
  return [lmap name [lsort [dict keys $by_name]] {dict get $by_name $name}]
}

proc build_tree {net prefix} {
  lassign [site_band] band_bottom band_top
  set north {}
  set south {}
  set site_pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] getName] in $::block_masters} {
      lappend site_pins $iterm
    } elseif {[lindex [pin_point $iterm] 1] < $band_bottom} {
      lappend south [pin_point $iterm]
    } else {
      lappend north [pin_point $iterm]
    }
  }
  set count 0
  foreach iterm $site_pins {
    lassign [pin_point $iterm] x y
    set inst [add_buffer sg13g2_buf_8 ${prefix}_site$count $x [expr {$y + 6000}] $net [list $iterm]]
    lappend north [pin_point [$inst findITerm A]]
    incr count
  }
  set tops {}
  foreach side {north south} {
    set points [set $side]
    set level 0
    while {[llength $points] > 8 || ($level == 0 && [llength $points] > 1)} {
      set next {}
      set span [expr {$level == 0 ? 150 : 1e6}]
      set master [expr {$level == 0 ? "sg13g2_buf_4" : "sg13g2_buf_8"}]
      foreach group [pin_groups $points 8 $span] {
        if {[llength $group] == 1} {
          lappend next [lindex $group 0]
          continue
        }
        lassign [centre $group] x y
        set inst [add_buffer $master ${prefix}_${side}_${level}_$count $x $y $net [lmap point $group {lindex $point 2}]]
        lappend next [pin_point [$inst findITerm A]]
        incr count
      }
      set points $next
      incr level
      if {$level > 8} {
        error "tree of [$net getName] does not converge"
      }
    }
    if {$side eq "south" && [llength $points] > 1} {
      lassign [centre $points] x y
      set inst [add_buffer sg13g2_buf_8 ${prefix}_south_root $x $y $net [lmap point $points {lindex $point 2}]]
      set points [list [pin_point [$inst findITerm A]]]
    }
    lappend tops {*}$points
  }
  while {[llength $tops] > 8} {
    set next {}
    foreach group [pin_groups $tops 8 1e6] {
      lassign [centre $group] x y
      set inst [add_buffer sg13g2_buf_8 ${prefix}_join_$count $x $y $net [lmap point $group {lindex $point 2}]]
      lappend next [pin_point [$inst findITerm A]]
      incr count
    }
    set tops $next
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [pin_point $driver] x y
  } else {
    set box [[lindex [$net getBTerms] 0] getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
  }
  add_buffer sg13g2_buf_16 ${prefix}_root $x $y $net [lmap point $tops {lindex $point 2}]
  incr count
  puts "Distribution tree of [$net getName]: $count buffers"
}

# Site clock pins
# A site's clk_vec pin carries 258 fF in its view, which the root gate (sg13g2_slgcp_1) drove straight, with up to
# 1.64 ns of slew at the slow corner (run r09). A buf_16 beside each pin takes it.
proc site_clock_buffers {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::block_masters} {
      continue
    }
    set iterm [$inst findITerm clk_vec]
    set net [$iterm getNet]
    lassign [pin_point $iterm] x y
    set buffer [add_buffer sg13g2_buf_16 [$inst getName]_clock $x [expr {$y + 6000}] $net [list $iterm]]
    [[$buffer findITerm X] getNet] setSigType CLOCK
  }
}

# Clock gate outputs
# The copies of the pipeline gate and the loader gate stand 180 to 400 um from the first buffers of their trees, a
# wire that the gate cell (sg13g2_slgcp_1) drove with 1.46 ns of slew at the slow corner in the first pass of r12.
# Such a gate gets a buf_16 beside its output.
proc clock_gate_buffers {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm GCLK]
    set net [$output getNet]
    lassign [pin_point $output] gate_x gate_y
    set far 0
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
        lassign [pin_point $iterm] x y
        set far [expr {max($far, abs($x - $gate_x) + abs($y - $gate_y))}]
      }
    }
    if {$far > 150000} {
      set buffer [add_buffer sg13g2_buf_16 [$inst getName]_output $gate_x $gate_y $net $loads]
      [[$buffer findITerm X] getNet] setSigType CLOCK
      incr count
    }
  }
  puts "Clock gates buffered at their output: $count"
}

# Clock leaves
# Some leaf nets of the tree reach registers far from their buffer, across a strip or through a margin to the
# south strip (0.70 ns of slew at the typical corner on two south-strip registers, 26 pins over 150 ps in run r09),
# and the tree's own long-wire buffers stood at the driver's end. Registers more than 200 um from their driver get a
# buf_8 at the centre of each group of them within 100 um. Clock gates are left where the tree balanced them: a
# buffer ahead of two copies of the pipeline gate put 1.65 ns between their registers in the first pass of r12.
proc clock_leaf_buffers {} {
  set block [ord::get_db_block]
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [pin_point $driver] driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {df|dll} [[$inst getMaster] getName]]} {
        continue
      }
      lassign [pin_point $iterm] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > 200000} {
        lappend far [pin_point $iterm]
      }
    }
    foreach group [pin_groups $far 8 100] {
      if {[llength $group] == 0} {
        continue
      }
      lassign [centre $group] x y
      set inst [add_buffer sg13g2_buf_8 clock_leaf_$added $x $y $net [lmap point $group {lindex $point 2}]]
      [[$inst findITerm X] getNet] setSigType CLOCK
      incr added
    }
  }
  puts "Clock leaf buffers beside far registers: $added"
}

# Site broadcast nets
# The bus and configuration nets run the length of the bus channel to every site, about 3 mm each, and repair drove
# some of them with sg13g2_buf_2 against a wire estimate that extraction later exceeded (762 fF on a 600 fF limit in
# run r09). Any buffer that drives pins of two or more sites is taken up to sg13g2_buf_8.
proc broadcast_drivers_up {} {
  set strong [[ord::get_db] findMaster sg13g2_buf_8]
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    set sites {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] in $::block_masters} {
        lappend sites [$iterm getInst]
      }
    }
    if {[llength [lsort -unique $sites]] < 2} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} {
      $inst swapMaster $strong
      incr count
    }
  }
  puts "Broadcast drivers taken up to sg13g2_buf_8: $count"
}

# A register or gate that drives pins of two or more sites itself (the launch register of bus_data[84], an
# sg13g2_sdfrbpq_2, carried 754.8 fF of broadcast net against the limit of 600 at sign-off in run r21) gets an
# sg13g2_buf_8 beside it, which takes over the site pins; its other loads stay on it.
proc broadcast_registers_buffered {} {
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set site_pins {}
    set sites {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] in $::block_masters} {
        lappend site_pins $iterm
        lappend sites [$iterm getInst]
      }
    }
    if {[llength [lsort -unique $sites]] < 2} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [is_buffer [$driver getInst]]} {
      continue
    }
    set box [[$driver getInst] getBBox]
    add_buffer sg13g2_buf_8 broadcast_buffer_$count [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] \
      $net $site_pins
    incr count
  }
  puts "Broadcast registers given a buffer: $count"
}

# Clock rules
# The tree builder gives its trunk nets double spacing. Where global route still overflows after its iterations, it
# takes that rule off one net at a time and starts its iterations again, about two minutes a round (thirteen rounds
# in run r09). The rules are taken off every clock net before global route, and both routers then route the tree
# at the default width and spacing.
proc clock_rules_off {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr count
    }
  }
  puts "Non-default rules taken off: $count nets"
}

# Site reset ahead of hold delays
# Hold repair puts its delay cells at the output of the register that forms the sites' reset, where they serve that
# register's other loads, and they cost every site's rst_n their delay in recovery (two cells, 1.3 ns, at the clock
# tree of r12). The gate that forms rst_n then takes its input from a stronger copy of the cell after those delays,
# beside the register and driven straight from it, so that only the other loads keep the delay.
proc hold_cell {inst} {
  return [string match sg13g2_dlygate* [[$inst getMaster] getName]]
}

proc site_reset_ahead_of_holds {} {
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::block_masters} {
      set driver [[root_net [[$inst findITerm rst_n] getNet]] getFirstOutput]
      if {$driver ne "NULL" && [[$driver getInst] getName] ni $gates} {
        lappend gates [[$driver getInst] getName]
      }
    }
  }
  set copies 0
  foreach name $gates {
    foreach iterm [[$block findInst $name] getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set cell [$driver getInst]
      if {[hold_cell $cell] || [llength [$cell getITerms]] != 4} {
        continue
      }
      set source [[$cell findITerm A] getNet]
      set passed 0
      while {[$source getFirstOutput] ne "NULL" && [hold_cell [[$source getFirstOutput] getInst]]} {
        set source [[[[$source getFirstOutput] getInst] findITerm A] getNet]
        incr passed
      }
      if {$passed == 0} {
        continue
      }
      set strong [regsub {_\d+$} [[$cell getMaster] getName] _4]
      set copy [odb::dbInst_create $block [[ord::get_db] findMaster $strong] ${name}_reset_input$copies]
      set net [odb::dbNet_create $block ${name}_reset_input${copies}_net]
      [$copy findITerm A] connect $source
      [$copy findITerm [[$driver getMTerm] getName]] connect $net
      $iterm disconnect
      $iterm connect $net
      set register [$source getFirstOutput]
      $copy setLocation {*}[[expr {$register eq "NULL" ? $cell : [$register getInst]}] getLocation]
      $copy setPlacementStatus PLACED
      puts "Site reset gate $name: [$cell getName] copied ahead of $passed hold cells"
      incr copies
    }
  }
  return $copies
}

# Hold delay cells on long wires
# Hold repair puts its delay cell at the driver, and its weak output then drives the whole net. On the routed top of
# run r18, 66 of the 80 worst setup paths passed through such cells, the worst an sg13g2_dlygate4sd3_1 driving
# 0.50 pF at 3.14 ns, on a net that runs along the bus channel. A delay cell whose net spans more than
# hold_cell_reach um (half perimeter of its pins) gets a buf_8 beside it, which takes the wire: the cell's own
# delay is kept for hold, and the wire is driven by a strong output. The buffers are made through odb, since
# insert_buffer took about ten seconds a cell with the global router's incremental state open.
set hold_cell_reach 150
proc hold_cells_off_long_wires {} {
  set block [ord::get_db_block]
  set ::top_blocked_boxes [blocked_boxes]
  set long {}
  foreach inst [$block getInsts] {
    if {![hold_cell $inst]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [pin_point $iterm] x y
      lappend xs $x
      lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    if {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0] > $::hold_cell_reach * 1000} {
      lappend long [list $inst $net]
    }
  }
  set count 0
  foreach entry $long {
    lassign $entry inst net
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    lassign [pin_point [$inst findITerm X]] x y
    set buffer [add_buffer sg13g2_buf_8 hold_drive_$count $x $y $net $loads]
    incr count
  }
  puts "Hold delay cells on long wires, buffered: $count"
  return $count
}

# Site clock lead
# A site's registers take the clock 2.6 ns after its clk_vec pin on average at the slow corner (its view's mean, run
# r19), and both levels' port budgets count from the same mean arrival, so the plan (Clocking) balances the top's
# tree to the sites' leaves. The tree builder does that only through its delay-buffer balance of the gated branches,
# which put a pattern memory 1.44 ns after its read-data register, and without it the routed top of run r19 clocked
# the site pins with its own registers: 16 of its 20 worst paths left a site. Before the tree is built, every sink of
# clk_vec except the sites' root gates, their enable registers and the test clock mux moves behind one buffer
# (site_lead_0) at the centre of those sinks, so that the tree builder makes a short tree from the port to the root
# gates and the top's own tree below that buffer. Its net's name ends in clk_vec, as the test clock mux's tap search
# in the tree stage expects.
set site_lead_buffer sg13g2_buf_16
proc site_lead_sinks {net} {
  set early {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::block_masters} {
      continue
    }
    set driver [[[$inst findITerm clk_vec] getNet] getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $::clock_gate_cell} {
      error "site clock lead: [$inst getName]/clk_vec is not driven by a root gate"
    }
    set gate [$driver getInst]
    lappend early [$gate findITerm CLK]
    # The enable register resets to 1, so synthesis keeps it inverted, behind an inverter (and a buffer of
    # placement's repair at some gates).
    set enable [[[$gate findITerm GATE] getNet] getFirstOutput]
    for {set level 0} {$level < 4 && $enable ne "NULL"} {incr level} {
      set cell [$enable getInst]
      if {[$cell findITerm CLK] ne "NULL"} {
        lappend early [$cell findITerm CLK]
        break
      }
      if {![regexp {^sg13g2_(buf|inv)_} [[$cell getMaster] getName]]} {
        error "site clock lead: the enable of [$gate getName] comes from [$cell getName], not a register"
      }
      set enable [[[$cell findITerm A] getNet] getFirstOutput]
    }
    if {[llength $early] % 2} {
      error "site clock lead: no enable register found for [$gate getName]"
    }
  }
  foreach iterm $early {
    if {[$iterm getNet] ne $net} {
      error "site clock lead: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not on [$net getName]"
    }
  }
  return $early
}

proc site_lead_split {} {
  set block [ord::get_db_block]
  set net [[$block findBTerm clk_vec] getNet]
  set early [site_lead_sinks $net]
  set late {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || $iterm in $early} {
      continue
    }
    if {[string match sg13g2_mux2_* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "A1"} {
      continue
    }
    lappend late [pin_point $iterm]
  }
  lassign [free_point {*}[centre $late]] x y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::site_lead_buffer] site_lead_0]
  set output [odb::dbNet_create $block top_clk_vec]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  foreach point $late {
    set iterm [lindex $point 2]
    $iterm disconnect
    $iterm connect $output
  }
  $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  puts "Site clock lead: [llength $early] root gate and enable clock pins stay on clk_vec, [llength $late] sinks\
    behind site_lead_0 at ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
}

# Once the tree is built, buffers are added behind site_lead_0, one delay each, until the top's mean register arrival
# (as the SDC measures it) meets the sites' pins' arrival plus their views' mean insertion at the slow corner, where
# setup is timed. The arrivals are midway between early and late, as the SDC counts them; the views' mean is written
# beside each Liberty view by the abstract.
proc view_insertion {corner} {
  set input [open $::env(BLOCK_VIEWS)/[lindex $::block_masters 0]_$corner.arrival]
  lassign [read $input] clock insertion
  close $input
  return $insertion
}

proc pin_arrival {name corner} {
  set pin [get_pins $name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk_vec $corner]} {
    error "site clock lead: no clk_vec arrival at $name at the $corner corner"
  }
  return [sta::time_sta_ui [dict get $times clk_vec $corner]]
}

proc site_lead_error {corner} {
  # Arrivals are read from the timer's paths, which only a timing update brings up to date.
  sta::worst_slack_cmd max
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::block_masters} {
      lappend pins [pin_arrival [$inst getName]/clk_vec $corner]
    }
  }
  set site [expr {[tcl::mathop::+ {*}$pins] / [llength $pins] + [view_insertion $corner]}]
  set top [mean_clock_arrival clk_vec $corner]
  return [list [expr {$site - $top}] $site $top $pins]
}

proc site_lead_balance {} {
  set block [ord::get_db_block]
  set corner [lindex $::corners 0]
  lassign [site_lead_error $corner] lead site top pins
  # The delay of one buffer is read from site_lead_0, which drives the tree's first buffer beside it.
  set step [expr {[pin_arrival site_lead_0/X $corner] - [pin_arrival site_lead_0/A $corner]}]
  set count [expr {max(0, int(round($lead / $step)))}]
  puts [format "Site clock lead, %s: site pins %s ns, site registers %.3f ns, top registers %.3f ns, %.3f ns to\
    add at %.3f ns a buffer: %d buffers" $corner [join [lmap pin $pins {format %.3f $pin}] " "] $site $top $lead \
    $step $count]
  set last [$block findInst site_lead_0]
  for {set index 1} {$index <= $count} {incr index} {
    set net [[$last findITerm X] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    lassign [$last getLocation] x y
    set last [add_buffer $::site_lead_buffer site_lead_$index [expr {$x + 4000}] $y $net $loads]
    [[$last findITerm X] getNet] setSigType CLOCK
  }
}

proc site_lead_report {} {
  foreach corner $::corners {
    lassign [site_lead_error $corner] lead site top pins
    puts [format "Site clock lead, %s, after: site pins %s ns, site registers %.3f ns, top registers %.3f ns, site\
      less top %.3f ns" $corner [join [lmap pin $pins {format %.3f $pin}] " "] $site $top $lead]
  }
}


# Port register clock balance
# The port budgets count from the mean arrival of the top's registers, and sign-off holds each port register within
# 0.5 ns of that mean. This stage balances them against the port registers' own mean, which on run r28's final
# layout lay 0.27 ns above the registers' mean; the ECO balances them again against the registers' mean
# (flow/donghae_seq_eco.tcl). The registers on no clock gate take clk_vec about 1.4 ns before those
# behind the root and pipeline gates (1.360 ns off the mean at sign-off in run r23, 19 of 415 over 0.5 ns). Once the
# tree and the site lead stand, each group of port registers that is more than port_clock_early ns before the mean at
# the slow corner, grouped by the net that clocks them, gets a chain of sg13g2_buf_8 ahead of its clock pins, one
# buffer for each port_clock_step ns of the gap, at the group's centre. Only port registers move: delaying whole
# leaves of the free branch (a trial of run r21) moved 151 buffers' worth of internal registers and tripled the
# tree stage's hold cells. Rounds repeat, with placement in between, until no group is that early.
set port_clock_early 0.3
set port_clock_buffer sg13g2_buf_8
proc port_register_clock_pins {} {
  set cells {}
  foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat -trace_arcs enabled] {
    if {[get_property $pin lib_pin_name] eq "D"} {
      dict set cells [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs enabled] {
    if {![get_property $pin is_port]} {
      dict set cells [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  set pins {}
  foreach cell [dict keys $cells] {
    set master [get_property [get_cells $cell] ref_name]
    if {![string match sg13g2_*df* $master]} {
      continue
    }
    set pin [get_pins -quiet $cell/CLK]
    if {[llength $pin] != 1} {
      continue
    }
    if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] clk_vec] < 0} {
      continue
    }
    lappend pins [get_full_name $pin]
  }
  return $pins
}

proc port_clock_arrivals {pins corner} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin $pins {
    dict set arrivals $pin [pin_arrival $pin $corner]
  }
  return $arrivals
}

proc port_clock_summary {label pins} {
  foreach corner $::corners {
    set arrivals [port_clock_arrivals $pins $corner]
    set values [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set earliest [tcl::mathfunc::min {*}$values]
    set latest [tcl::mathfunc::max {*}$values]
    set over 0
    foreach value $values {
      if {abs($value - $mean) > 0.5} {
        incr over
      }
    }
    puts [format "Port register clocks, %s, %s: %d registers, %.3f to %.3f ns, mean %.3f, off the mean %.3f ns, %d over\
      0.5 ns" $label $corner [llength $values] $earliest $latest $mean [expr {max($latest - $mean, $mean - $earliest)}] $over]
  }
}

proc port_clock_balance {} {
  set block [ord::get_db_block]
  set corner [lindex $::corners 0]
  set pins [port_register_clock_pins]
  port_clock_summary before $pins
  set added 0
  for {set round 1} {$round <= 4} {incr round} {
    set arrivals [port_clock_arrivals $pins $corner]
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set groups {}
    dict for {pin arrival} $arrivals {
      if {$mean - $arrival > $::port_clock_early} {
        set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
        dict lappend groups $net $pin
      }
    }
    if {[dict size $groups] == 0} {
      break
    }
    set step [expr {[pin_arrival site_lead_0/X $corner] - [pin_arrival site_lead_0/A $corner]}]
    dict for {net group} $groups {
      set gap [expr {$mean - [tcl::mathop::+ {*}[lmap pin $group {dict get $arrivals $pin}]] / [llength $group]}]
      set count [expr {max(1, int(round($gap / $step)))}]
      set points [lmap pin $group {pin_point [lindex [sta::sta_to_db_pin [get_pins $pin]] 0]}]
      lassign [free_point {*}[centre $points]] x y
      for {set index 0} {$index < $count} {incr index} {
        insert_buffer -load_pins [get_pins $group] -buffer_cell $::port_clock_buffer -buffer_name port_clock_ \
          -net_name port_clock_net_ -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
        [[lindex [sta::sta_to_db_pin [get_pins [lindex $group 0]]] 0] getNet] setSigType CLOCK
        incr added
      }
      puts [format "Port register clocks, round %d: %d registers on %s, %.3f ns early, %d buffers" $round \
        [llength $group] $net $gap $count]
    }
    global_connect
    detailed_placement {*}$::detail_place_args
    estimate_parasitics -placement
  }
  puts "Port register clocks: $added buffers"
  port_clock_summary after $pins
}

# Hooks

proc hook_post_global_place {} {
  top_dont_use
  weak_buffers_up
  set ::top_blocked_boxes [blocked_boxes]
  set index 0
  foreach net [distribution_nets] {
    puts "Distribution net [$net getName]: [absorb_buffers $net] placement buffers taken out"
    build_tree $net distribution$index
    incr index
  }
  global_connect
  estimate_parasitics -placement
}

proc hook_post_place_repair {} {
  broadcast_registers_buffered
  broadcast_drivers_up
}

proc hook_pre_place_timing_repair {} {
  top_dont_use
  set ::top_blocked_boxes [blocked_boxes]
  site_lead_split
}

proc hook_post_cts {} {
  top_dont_use
  set ::top_blocked_boxes [blocked_boxes]
  site_clock_buffers
  clock_gate_buffers
  clock_leaf_buffers
  global_connect
  detailed_placement {*}$::detail_place_args
  estimate_parasitics -placement
  site_lead_balance
  global_connect
  detailed_placement {*}$::detail_place_args
  estimate_parasitics -placement
  port_clock_balance
  # The port budgets follow the mean arrival that the lead moved.
  read_mode_constraints func -placement
  site_lead_report
}

proc hook_pre_global_route {} {
  top_dont_use
  clock_rules_off
  broadcast_drivers_up
  detailed_placement {*}$::detail_place_args
}

proc hook_post_route_repair {} {
  global_route -start_incremental
  site_reset_ahead_of_holds
  set hold_drives [hold_cells_off_long_wires]
  global_connect
  detailed_placement {*}$::detail_place_args
  global_route -end_incremental {*}$::global_route_incremental_args
  # A delay cell that no longer drives the wire is faster, so hold is repaired once more behind the new buffers
  # (on the tree-stage database of run r19 the buffers took the worst hold from +0.09 to -0.10 ns).
  if {$hold_drives > 0} {
    estimate_parasitics -global_routing
    repair_timing -hold -hold_margin $::hold_repair_margin -setup_margin $::route_setup_margin
    global_route -start_incremental
    detailed_placement {*}$::detail_place_args
    global_route -end_incremental {*}$::global_route_incremental_args
  }

  # Repair on a new global route
  # With the edge diodes the strips beside the pattern memories stay overflowed, and each incremental route there
  # sends some of the changed nets round a memory column (300 um between pins, 1.9 mm of route), which undoes the
  # setup repairs before it. So the whole design is routed again and repaired once on that route, and only the
  # nets that this repair changed are rerouted.
  global_route {*}$::global_route_args -congestion_report_file $::build/reports/8_congestion_reroute.rpt
  estimate_parasitics -global_routing
  read_mode_constraints func -global_routing
  puts [format "Top reroute: setup %.3f ns, hold %.3f ns" [expr {[sta::worst_slack_cmd max] * 1e9}] \
    [expr {[sta::worst_slack_cmd min] * 1e9}]]
  unset_case_analysis [all_inputs]
  repair_design -slew_margin $::route_electrical_margin -cap_margin $::route_electrical_margin
  read_mode_constraints func -global_routing
  repair_timing -setup -setup_margin $::route_setup_margin -skip_last_gasp
  repair_timing -hold -hold_margin $::hold_repair_margin -setup_margin $::route_setup_margin
  puts [format "Top reroute, repaired: setup %.3f ns, hold %.3f ns" [expr {[sta::worst_slack_cmd max] * 1e9}] \
    [expr {[sta::worst_slack_cmd min] * 1e9}]]
  strip_block_output_buffers
  global_route -start_incremental
  detailed_placement {*}$::detail_place_args
  global_route -end_incremental {*}$::global_route_incremental_args
}
