# Floorplan and scan check of a placed database against the specification's targets
set level $::env(LEVEL)
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/$level.tcl
read_db $::env(CHECK_DB)

set targets {
  seq_site {top_layer Metal5 supply_layer TopMetal1 chains 8 synchronisers 0 utilisation_pct 52}
  donghae_seq {top_layer TopMetal2 supply_layer TopMetal2 chains 8 synchronisers 6
    taps {VDD {north 4 south 0} VDD_SITE {north 0 south 6} VSS {north 3 south 3}}}
}
set target [dict get $targets $level]

set misses 0
proc judge {ok text} {
  if {$ok} {
    puts "ok    $text"
  } else {
    puts "MISS  $text"
    incr ::misses
  }
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
proc um {value} {
  return [format %.2f [expr {$value / double($::dbu)}]]
}

set cells {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# Utilisation
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set macro_area 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight]}]
}
set utilisation [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilisation %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2, %d cells)" \
  $utilisation [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}] \
  [expr {$core_area / $dbu / $dbu}] [llength $cells]]
if {[dict exists $target utilisation_pct]} {
  set limit [dict get $target utilisation_pct]
  judge [expr {$utilisation <= $limit}] [format "utilisation %.1f%% within %d%%" $utilisation $limit]
}

# Keep-outs
# Every macro and partition has a halo on each side, a hard placement blockage over it, and no cell inside it.
set keep_outs {}
foreach inst $macros {
  set name [$inst getName]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    judge 0 "$name has a halo"
    continue
  }
  set sides [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
  if {[$inst getOrient] eq "MX"} {
    set sides [list [$halo xMin] [$halo yMax] [$halo xMax] [$halo yMin]]
  }
  lassign $sides west south east north
  judge [expr {min($west, $south, $east, $north) > 0}] \
    "$name halo west [um $west] south [um $south] east [um $east] north [um $north]"
  set box [$inst getBBox]
  set area [list [expr {[$box xMin] - $west}] [expr {[$box yMin] - $south}] \
    [expr {[$box xMax] + $east}] [expr {[$box yMax] + $north}]]
  set covered 0
  foreach blockage [$block getBlockages] {
    set b [$blockage getBBox]
    if {![$blockage isSoft] && [$b xMin] <= [lindex $area 0] && [$b yMin] <= [lindex $area 1]
        && [$b xMax] >= [lindex $area 2] && [$b yMax] >= [lindex $area 3]} {
      set covered 1
    }
  }
  judge $covered "$name has a hard placement blockage over its halo"
  lappend keep_outs $name $area
}
set intruders 0
foreach inst $cells {
  if {![$inst isPlaced]} {
    continue
  }
  set b [$inst getBBox]
  foreach {name area} $keep_outs {
    lassign $area x1 y1 x2 y2
    if {[$b xMax] > $x1 && [$b xMin] < $x2 && [$b yMax] > $y1 && [$b yMin] < $y2} {
      incr intruders
    }
  }
}
judge [expr {$intruders == 0}] "no cell inside a keep-out ($intruders found)"

# Pin sides and order
proc side_of {bterm} {
  set box [$bterm getBBox]
  set die $::die
  if {[$box yMax] == [$die yMax]} {
    return north
  } elseif {[$box yMin] == [$die yMin]} {
    return south
  } elseif {[$box xMin] == [$die xMin]} {
    return west
  } elseif {[$box xMax] == [$die xMax]} {
    return east
  }
  return inside
}

proc formatter_order {prefix} {
  set order {}
  for {set n 0} {$n < 24} {incr n} {
    lappend order ${prefix}code\[[expr {2 * $n}]\] ${prefix}code\[[expr {2 * $n + 1}]\] ${prefix}fail\[$n\]
  }
  lappend order ${prefix}code_valid
  return $order
}

if {$level eq "seq_site"} {
  set south_order [formatter_order ""]
} else {
  set south_order {}
  foreach k {0 1 2 3} {
    lappend south_order {*}[formatter_order site${k}_]
  }
}

proc expected_side {name} {
  global level
  if {$name in $::south_order} {
    return south
  }
  if {$level eq "donghae_seq" && [string match load_* $name]} {
    return west
  }
  return north
}

set wrong 0
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set side [side_of $bterm]
  if {$side ne [expected_side [$bterm getName]]} {
    puts "      [$bterm getName] on the $side edge"
    incr wrong
  }
}
judge [expr {$wrong == 0 && $signal_pins > 0}] "$signal_pins signal pins on their edges ($wrong misplaced)"

set previous -1
set out_of_order 0
foreach name $south_order {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    puts "      $name missing"
    incr out_of_order
    continue
  }
  set x [[$bterm getBBox] xMin]
  if {$x <= $previous} {
    incr out_of_order
  }
  set previous $x
}
judge [expr {$out_of_order == 0}] "south pins in formatter order, west to east ($out_of_order out of order)"

# Macro orientation
proc by_name {pattern} {
  set found {}
  foreach inst $::macros {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

if {$level eq "seq_site"} {
  set srams [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} \
    [by_name RM_IHPSG13_2P_512x32_c2_bm_bist]]
  judge [expr {[llength $srams] == 2}] "two cache data macros"
  lassign $srams upper lower
  if {[llength $srams] == 2} {
    judge [expr {[$upper getOrient] eq "R0"}] "orientation of the upper macro [$upper getName]: [$upper getOrient], R0 wanted"
    judge [expr {[$lower getOrient] eq "MX"}] "orientation of the lower macro [$lower getName]: [$lower getOrient], MX wanted"
    foreach inst $srams {
      set box [$inst getBBox]
      set west_gap [expr {[$box xMin] - [$die xMin]}]
      set east_gap [expr {[$die xMax] - [$box xMax]}]
      judge [expr {abs($west_gap - $east_gap) <= 2 * $dbu}] \
        "[$inst getName] centred (columns [um $west_gap] and [um $east_gap])"
    }
  }
} else {
  set srams [by_name RM_IHPSG13_1P_512x64_c2_bm_bist]
  judge [expr {[llength $srams] == 8}] "eight pattern memory macros"
  foreach inst $srams {
    set name [$inst getName]
    if {![regexp {bank(\d+)_col(\d+)} $name -> bank column]} {
      judge 0 "$name names its bank and column"
      continue
    }
    set box [$inst getBBox]
    set place($bank,$column) [list [$box xMin] [$box yMin]]
    set want [expr {$bank == 0 ? "R0" : "MX"}]
    judge [expr {[$inst getOrient] eq $want}] "orientation of $name: [$inst getOrient], $want wanted"
  }
  for {set column 0} {$column < 4} {incr column} {
    if {[info exists place(0,$column)] && [info exists place(1,$column)]} {
      lassign $place(0,$column) x0 y0
      lassign $place(1,$column) x1 y1
      judge [expr {$x0 == $x1 && $y0 > $y1}] "column $column: bank 0 above bank 1"
      if {$column > 0 && [info exists place(0,[expr {$column - 1}])]} {
        judge [expr {[lindex $place(0,[expr {$column - 1}]) 0] < $x0}] "column $column east of column [expr {$column - 1}]"
      }
    }
  }
  set sites [by_name seq_site]
  judge [expr {[llength $sites] == 4}] "four site partitions"
  foreach inst $sites {
    if {[regexp {u_site(\d)} [$inst getName] -> k]} {
      set site_x($k) [[$inst getBBox] xMin]
    }
    judge [expr {[$inst getOrient] eq "R0"}] "orientation of [$inst getName]: [$inst getOrient], R0 wanted"
  }
  judge [expr {[array size site_x] == 4 && $site_x(0) < $site_x(1) && $site_x(1) < $site_x(2)
    && $site_x(2) < $site_x(3)}] "sites 0 to 3 west to east"

  # Plain channels between the sites
  set sites [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $sites]
  set in_channels 0
  foreach west_site [lrange $sites 0 end-1] east_site [lrange $sites 1 end] {
    set x1 [[$west_site getBBox] xMax]
    set x2 [[$east_site getBBox] xMin]
    set y1 [[$west_site getBBox] yMin]
    set y2 [[$west_site getBBox] yMax]
    foreach inst $cells {
      set b [$inst getBBox]
      if {[$inst isPlaced] && [$b xMax] > $x1 && [$b xMin] < $x2 && [$b yMax] > $y1 && [$b yMin] < $y2} {
        incr in_channels
      }
    }
    judge [expr {$x2 - $x1 <= 40 * $dbu}] "channel [$west_site getName] to [$east_site getName] [um [expr {$x2 - $x1}]] um"
  }
  judge [expr {$in_channels == 0}] "no cell in the channels ($in_channels found)"
}

# Scan
set plain {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(df.*)$} $master -> flop] && [[ord::get_db] findMaster sg13g2_s$flop] ne "NULL"} {
    lappend plain [$inst getName]
  }
}
judge [expr {[llength $plain] == 0}] "no plain flop that has a scan twin ([llength $plain] left)"
judge [expr {$scan_chains == [dict get $target chains]}] "scan chain setting $scan_chains"

# Chains, traced from each scan_out port back to its scan_in port
# Repair may put buffers and delay cells on a chain. A synchroniser's first stage is known by its instance or
# output net name, and the count of them found must match the level's, so that a change of names cannot hide one.
proc first_stage {inst} {
  set q [[$inst findITerm Q] getNet]
  set names [list [$inst getName] [expr {$q eq "NULL" ? "" : [$q getName]}]]
  return [expr {[lsearch -regexp $names {_sync\\?/stage1$}] >= 0}]
}

# A flop without a reset has its RESET_B on a tie cell.
proc has_reset {inst} {
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
    return 0
  }
  set driver [[$reset getNet] getFirstOutput]
  return [expr {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
}

proc source_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      return [list pin $driver "[$inst getName]/[[$driver getMTerm] getName]"]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {none {} nothing}
}

# A register's clock, traced back through buffers, delay cells, clock gates and the test side of a clock mux:
# its source and whether it passed the mux.
proc clock_trace {iterm} {
  set muxed 0
  for {set step 0} {$step < 200} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $muxed]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    switch -regexp [[$inst getMaster] getName] {
      {^sg13g2_(buf|dlygate|dlyb)} { set iterm [$inst findITerm A] }
      {^sg13g2_s?lgcp} { set iterm [$inst findITerm CLK] }
      {^sg13g2_mux2} {
        set iterm [$inst findITerm A1]
        set muxed 1
      }
      default { return [list "[$inst getName]/[[$driver getMTerm] getName]" $muxed] }
    }
  }
  return [list "" $muxed]
}

set scan_flops {}
set first_stages 0
set reset_counts {}
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
    lappend scan_flops $inst
    incr first_stages [first_stage $inst]
    if {[has_reset $inst] && ![lindex [clock_trace [$inst findITerm CLK]] 1]} {
      dict incr reset_counts [lindex [source_of [[$inst findITerm RESET_B] getNet]] end]
    }
  }
}
# The functional reset is the one that most flops on the clock without the test mux take.
set main_reset [lindex [lsort -stride 2 -index 1 -integer -decreasing $reset_counts] 0]
puts "functional reset: $main_reset"
judge [expr {$first_stages == [dict get $target synchronisers]}] \
  "synchroniser first stages found by name: $first_stages, [dict get $target synchronisers] in the design"

set lengths {}
set on_chains 0
for {set chain 0} {$chain < [dict get $target chains]} {incr chain} {
  set scan_out [$block findBTerm scan_out\[$chain\]]
  set scan_in [$block findBTerm scan_in\[$chain\]]
  if {$scan_out eq "NULL" || $scan_in eq "NULL"} {
    judge 0 "scan chain $chain has its ports"
    continue
  }
  set length 0
  set last ""
  set source [source_of [$scan_out getNet]]
  while {[lindex $source 0] eq "pin" && $length <= [llength $scan_flops]} {
    set driver [lindex $source 1]
    set inst [$driver getInst]
    if {[[$driver getMTerm] getName] ne "Q" || [[$inst getMaster] findMTerm SCD] eq "NULL"} {
      break
    }
    if {$last eq ""} {
      set last $inst
    }
    incr length
    set source [source_of [[$inst findITerm SCD] getNet]]
  }
  set reached [expr {$source eq [list port scan_in\[$chain\]] && $length > 0}]
  judge $reached \
    "scan chain $chain: $length flops from scan_in\[$chain\] to scan_out\[$chain\] (trace ends at [lindex $source end])"
  if {$reached} {
    judge [expr {![first_stage $last]}] "scan chain $chain ends on [$last getName], no synchroniser first stage"
    judge [has_reset $last] "scan chain $chain ends on [$last getName], a flop with a reset (scan_out known from reset)"
    set end_reset [lindex [source_of [[$last findITerm RESET_B] getNet]] end]
    lassign [clock_trace [$last findITerm CLK]] end_clock end_muxed
    judge [expr {$end_reset eq $main_reset}] \
      "scan chain $chain ends on [$last getName], reset from the functional reset $main_reset (here $end_reset)"
    judge [expr {$end_clock eq "clk_vec" && !$end_muxed}] \
      "scan chain $chain ends on [$last getName], clocked from clk_vec without the test clock mux"
  }
  lappend lengths $length
  incr on_chains $length
}
set lengths [lsort -integer $lengths]
judge [expr {[llength $lengths] > 0 && [lindex $lengths end] - [lindex $lengths 0] <= 1}] \
  "scan chains balanced: $lengths"
judge [expr {$on_chains == [llength $scan_flops]}] "[llength $scan_flops] scan flops, $on_chains on chains"
set enabled 0
foreach inst $scan_flops {
  if {[source_of [[$inst findITerm SCE] getNet]] eq {port scan_en}} {
    incr enabled
  }
}
judge [expr {$enabled == [llength $scan_flops]}] "$enabled scan flops enabled by scan_en"

# Site chains through the top
# Chain 8k+8+n enters site k at scan_in[n] and leaves it at scan_out[n], through the site's output clamp.
if {$level eq "donghae_seq"} {
  set passed 0
  for {set chain 8} {$chain < 40} {incr chain} {
    set site [$block findInst u_site[expr {($chain - 8) / 8}]]
    set pin [expr {$chain % 8}]
    if {$site eq "NULL"} {
      continue
    }
    set source [source_of [[$block findBTerm scan_out\[$chain\]] getNet]]
    if {[lindex $source 0] eq "pin" && [regexp {^sg13g2_and2_} [[[[lindex $source 1] getInst] getMaster] getName]]} {
      set source [source_of [[[[lindex $source 1] getInst] findITerm A] getNet]]
    }
    set out_ok [expr {[lindex $source end] eq "[$site getName]/scan_out\[$pin\]"}]
    set in_ok [expr {[source_of [[$site findITerm scan_in\[$pin\]] getNet]] eq [list port scan_in\[$chain\]]}]
    if {$out_ok && $in_ok} {
      incr passed
    } else {
      puts "      scan chain $chain: [$site getName] pin $pin not between scan_in\[$chain\] and scan_out\[$chain\]"
    }
  }
  judge [expr {$passed == 32}] "site scan chains through the top: $passed of 32"
}

set tied 0
foreach inst $cells {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    set net [[$inst findITerm SCE] getNet]
    foreach iterm [$net getITerms] {
      if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
        incr tied
      }
    }
  }
}
judge [expr {$tied == 0}] "no clock gate with its test enable tied ($tied found)"

# Routing layers
set top_layer [dict get $target top_layer]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
judge [expr {$top_routing_layer eq $top_layer}] "flow setting: signals up to $top_routing_layer"
judge [expr {[$block getMaxRoutingLayer] == $top_level}] \
  "database: signals up to [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]"
set high 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level_of [[$box getTechLayer] getRoutingLevel]
      if {[$bterm getSigType] in {POWER GROUND}} {
        set limit [[$tech findLayer [dict get $target supply_layer]] getRoutingLevel]
      } else {
        set limit $top_level
      }
      if {$level_of > $limit} {
        incr high
      }
    }
  }
}
judge [expr {$high == 0}] "no pin above its layer ($high found)"

# Supply pins
# A partition's supply pins are its TopMetal1 straps. The top's are taps on the north and south edges.
if {$level eq "seq_site"} {
  foreach net_name {VDD VSS} {
    set shapes 0
    set net [$block findNet $net_name]
    if {$net ne "NULL"} {
      foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
          foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq "TopMetal1"} {
              incr shapes
            }
          }
        }
      }
    }
    judge [expr {$shapes > 0}] "$net_name pins on TopMetal1 ($shapes shapes)"
  }
} else {
  dict for {net_name sides} [dict get $target taps] {
    set count [dict create north 0 south 0 west 0 east 0 inside 0]
    set bterm [$block findBTerm $net_name]
    if {$bterm ne "NULL"} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[$box yMax] == [$die yMax]} {
            dict incr count north
          } elseif {[$box yMin] == [$die yMin]} {
            dict incr count south
          } else {
            dict incr count inside
          }
        }
      }
    }
    judge [expr {[dict get $count north] == [dict get $sides north] && [dict get $count south] == [dict get $sides south]
      && [dict get $count inside] == 0}] \
      "$net_name taps: [dict get $count north] north, [dict get $count south] south, [dict get $count inside] elsewhere"
  }
}

if {$misses > 0} {
  puts "check_floorplan: $misses misses"
  exit 1
}
puts "check_floorplan: all targets held"
