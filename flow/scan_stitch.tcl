# Scan chain stitching by location, sourced after global placement
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set test_mode [[$block findBTerm test_mode] getNet]

# Scan flops
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
    lappend flops $inst
  }
}
if {[llength $flops] < $scan_chains} {
  error "scan stitch: [llength $flops] scan flops for $scan_chains chains"
}

# One supply and one clock
# A clock may pass buffers, clock gates and the test side of a clock mux on its way from clk_vec. The trace gives
# the source and whether it passed such a mux.
proc clock_source {iterm} {
  set muxed 0
  for {set step 0} {$step < 50} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list "" $muxed]
    }
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $muxed]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list "" $muxed]
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_buf_* { set iterm [$inst findITerm A] }
      sg13g2_slgcp_* { set iterm [$inst findITerm CLK] }
      sg13g2_mux2_* {
        if {[[$inst findITerm S] getNet] ne $::test_mode} {
          return [list "" $muxed]
        }
        set iterm [$inst findITerm A1]
        set muxed 1
      }
      default { return [list "" $muxed] }
    }
  }
  return [list "" $muxed]
}

set supplies {}
set muxed_clock {}
foreach inst $flops {
  set name [$inst getName]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "POWER"} {
      set net [$iterm getNet]
      dict lappend supplies [expr {$net eq "NULL" ? "none" : [$net getName]}] $name
    }
  }
  lassign [clock_source [$inst findITerm CLK]] clock muxed
  if {$clock ne "clk_vec"} {
    error "scan stitch: $name is clocked from '$clock', not clk_vec"
  }
  dict set muxed_clock $name $muxed
}
if {[dict size $supplies] != 1 || [dict exists $supplies none]} {
  error "scan stitch: scan flops on supplies [dict keys $supplies]"
}

# Synchroniser first stages
# They are found by their instance or output net name. A chain must never end on one, so such a flop is kept
# inside its chain.
proc first_stage {inst} {
  set q [[$inst findITerm Q] getNet]
  set names [list [$inst getName] [expr {$q eq "NULL" ? "" : [$q getName]}]]
  return [expr {[lsearch -regexp $names {_sync\\?/stage1$}] >= 0}]
}

# Chain ends
# The last flop drives scan_out, which must be known from reset on and belong to clk_vec alone in every mode. So it
# has the level's functional reset (the reset of most flops on clk_vec without the test mux), its clock does not
# pass the test mux, and it is no synchroniser's first stage. Resets are traced back through buffers. A flop without
# a reset has its RESET_B on a tie cell;
# the power-loss flops, reset from the site supply's pin, and the register port's flops are left inside chains.
proc reset_net {inst} {
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
    return ""
  }
  set net [$reset getNet]
  for {set step 0} {$step < 50} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getBTerms]] > 0} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      return ""
    } elseif {![string match sg13g2_buf_* $master]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [$net getName]
}

set reset_counts {}
foreach inst $flops {
  set net [reset_net $inst]
  if {$net ne "" && ![dict get $muxed_clock [$inst getName]]} {
    dict incr reset_counts $net
  }
}
if {[dict size $reset_counts] == 0} {
  error "scan stitch: no flop on clk_vec has a reset"
}
set main_reset [lindex [lsort -stride 2 -index 1 -integer -decreasing $reset_counts] 0]
puts "Scan chain ends: functional reset $main_reset ([dict get $reset_counts $main_reset] flops)"

proc chain_end {inst} {
  if {[first_stage $inst] || [dict get $::muxed_clock [$inst getName]]} {
    return 0
  }
  return [expr {[reset_net $inst] eq $::main_reset}]
}

# Stripes of equal count, west to east
# Each stripe becomes one chain, walked in an even number of columns so that it starts and ends on the side of
# its scan pins.
set located {}
foreach inst $flops {
  lassign [$inst getLocation] x y
  lappend located [list $x $y $inst]
}
set located [lsort -integer -index 0 $located]
set pins {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  foreach port [list scan_in\[$chain\] scan_out\[$chain\]] {
    if {[$block findBTerm $port] eq "NULL"} {
      error "scan stitch: no port $port"
    }
  }
  lappend pins [list [[[$block findBTerm scan_in\[$chain\]] getBBox] xMin] $chain]
}
set pins [lsort -integer -index 0 $pins]

# Net changes
# A net left with no load loses its tie cell.
proc release {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1} {
    set inst [[lindex $iterms 0] getInst]
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      set iterms {}
    }
  }
  if {[llength $iterms] == 0} {
    odb::dbNet_destroy $net
  }
}

proc attach {iterm net} {
  set old [$iterm getNet]
  $iterm disconnect
  release $old
  $iterm connect $net
}

proc output_net {inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create $::block "[$inst getName]_scan"]
  }
  return [$q getNet]
}

set report [open $build/scan_chains.txt w]
puts $report "# Scan chains of $level, written by flow/scan_stitch.tcl: index, length, flops from scan_in to scan_out"
set count [llength $located]
set start 0
for {set stripe 0} {$stripe < $scan_chains} {incr stripe} {
  set chain [lindex $pins $stripe 1]
  set length [expr {$count / $scan_chains + ($stripe < $count % $scan_chains)}]
  set members [lrange $located $start [expr {$start + $length - 1}]]
  incr start $length

  # Serpentine walk
  set scan_in [$block findBTerm scan_in\[$chain\]]
  set scan_out [$block findBTerm scan_out\[$chain\]]
  set west [lindex $members 0 0]
  set width [expr {max(1, [lindex $members end 0] - $west)}]
  set ys [lsort -integer [lmap member $members {lindex $member 1}]]
  set height [expr {max(1, [lindex $ys end] - [lindex $ys 0])}]
  set pitch [expr {sqrt(3.0 * $width * $height / $length)}]
  set columns [expr {2 * max(1, round($width / $pitch / 2))}]
  set from_north [expr {[[$scan_in getBBox] yMin] > ([lindex $ys 0] + [lindex $ys end]) / 2}]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set part [lrange $members [expr {$column * $length / $columns}] [expr {($column + 1) * $length / $columns - 1}]]
    set descending [expr {($column % 2 == 0) == $from_north}]
    lappend order {*}[lsort -integer -index 1 [expr {$descending ? "-decreasing" : "-increasing"}] $part]
  }
  set order [lmap member $order {lindex $member 2}]
  for {set last [expr {$length - 1}]} {$last > 0 && ![chain_end [lindex $order $last]]} {incr last -1} {}
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
  if {![chain_end [lindex $order end]]} {
    error "scan stitch: chain $chain has no flop on clk_vec alone with the functional reset, outside the synchronisers' first stages"
  }

  # Connections
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in\[$chain\]]
    $scan_in connect $net
  }
  foreach inst $order {
    attach [$inst findITerm SCD] $net
    attach [$inst findITerm SCE] $scan_enable
    set net [output_net $inst]
  }
  set old [$scan_out getNet]
  $scan_out disconnect
  release $old
  $scan_out connect $net

  set wire 0
  foreach inst [lrange $order 0 end-1] next [lrange $order 1 end] {
    lassign [$inst getLocation] x1 y1
    lassign [$next getLocation] x2 y2
    incr wire [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  }
  set inside [llength [lsearch -all [lmap inst $order {first_stage $inst}] 1]]
  puts [format "Scan chain %d: %d flops in %d columns, %.0f um between flops, %d synchroniser first stages inside" \
    $chain $length $columns [expr {double($wire) / [$block getDbUnitsPerMicron]}] $inside]
  puts $report "$chain $length [lmap inst $order {$inst getName}]"
}
close $report
