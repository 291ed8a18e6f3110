# Top outline, partitions, pattern memory strips and pins

# Four sites with their margins and channels set the width, and the die is 1.6:1.
# The channel is rounded down to the placement grid, since it may not exceed its width.
set site_master [[ord::get_db] findMaster seq_site]
set site_width [expr {[$site_master getWidth] / 1000.0}]
set site_height [expr {[$site_master getHeight] / 1000.0}]
set site_channel [expr {floor($site_channel / 0.48) * 0.48}]
set die_width [snap [expr {4 * $site_width + 2 * $site_margin + 3 * $site_channel}] 0.48]
set die_height [snap [expr {$die_width / 1.6}] 0.42]
set core_x [snap $core_margin 0.48]
set core_y [snap $core_margin 0.42]
set row_count [expr {int(($die_height - 2 * $core_y) / 3.78)}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$die_width - $core_x}] [expr {$core_y + $row_count * 3.78}]]
routing_tracks

# Sites
# The channels between sites are plain. A blockage keeps cells out of each, and its straps carry VDD and VSS
# down to the south strip. The sites' own halos are kept small, since pdngen cuts straps at halos.
set site_y [snap $south_strip 0.42]
foreach inst [macros_of seq_site] {
  regexp {u_site(\d)} [$inst getName] -> k
  set x [snap [expr {$site_margin + $k * ($site_width + $site_channel)}] 0.48]
  place_macro -macro_name [$inst getName] -location [list $x $site_y] -orientation R0
  keep_out $inst $site_halo_side $site_halo_edge $site_halo_side $site_halo_edge
  if {$k > 0} {
    set channel_x [expr {$x - $site_channel}]
    create_blockage -region [list $channel_x $site_y $x [expr {$site_y + $site_height}]]
  }
}

# Pattern memory
# Bank 0 is strip A (R0, pins down) and bank 1 strip B (MX, pins up), so both face the spine's capture
# registers. Column c holds bits 64c+63 to 64c and stands c columns from the west.
set sram_master [[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set sram_width [expr {[$sram_master getWidth] / 1000.0}]
set sram_height [expr {[$sram_master getHeight] / 1000.0}]
set strip_b_y [snap [expr {$site_y + $site_height + $bus_channel}] 0.42]
set strip_a_y [snap [expr {$strip_b_y + $sram_height + $macro_spine}] 0.42]
set first_x [expr {($die_width - 4 * $sram_width - 3 * $macro_gap) / 2}]
foreach inst [macros_of RM_IHPSG13_1P_512x64_c2_bm_bist] {
  regexp {bank(\d+)_col(\d+)} [$inst getName] -> bank column
  set x [snap [expr {$first_x + $column * ($sram_width + $macro_gap)}] 0.48]
  if {$bank == 0} {
    place_macro -macro_name [$inst getName] -location [list $x $strip_a_y] -orientation R0
    keep_out $inst $macro_halo $macro_halo_pin_side $macro_halo $macro_halo
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $strip_b_y] -orientation MX
    keep_out $inst $macro_halo $macro_halo $macro_halo $macro_halo_pin_side
  }
}

# South pins
# Each site's vector pins stand right below the same pins of that site, in its formatter order.
foreach inst [macros_of seq_site] {
  regexp {u_site(\d)} [$inst getName] -> k
  set origin [lindex [$inst getOrigin] 0]
  foreach mterm [$site_master getMTerms] {
    set name [$mterm getName]
    if {![regexp {^(code|fail|code_valid)(\[\d+\])?$} $name]} {
      continue
    }
    set box [$mterm getBBox]
    set x [expr {($origin + ([$box xMin] + [$box xMax]) / 2) / 1000.0}]
    place_pin -pin_name site${k}_$name -layer $pin_layer -location [list $x 0.36] -pin_size {0.2 0.72} \
      -force_to_die_boundary -placed_status
  }
}

# North and west pins
# The loader sits at the west end of the spine, so its pins span the two strips and the spine.
set north {}
foreach port $north_pins {
  lappend north {*}[port_bits $port]
}
edge_pins $north north $pin_layer $pin_corner_margin [expr {$die_width - $pin_corner_margin}]

set west {}
foreach port $west_pins {
  lappend west {*}[port_bits $port]
}
edge_pins $west west $west_pin_layer $strip_b_y [expr {$strip_a_y + $sram_height}]

# Root clock gates
# Each site's gate stands in the bus channel just above the site's clock pin, with its enable register beside it,
# so that the register and the gate take the clock at one point of the tree. Both are fixed before placement.
set block [ord::get_db_block]
set clock_box [[$site_master findMTerm clk_vec] getBBox]
set gate_row [expr {int(($site_y + $site_height + $site_halo_edge - $core_y) / 3.78) + 2}]
set gate_y [expr {$core_y + $gate_row * 3.78}]
set gate_rows [lsort -command {apply {{a b} {
  expr {round(abs([lindex [$a getOrigin] 1] - $::gate_y * 1000) - abs([lindex [$b getOrigin] 1] - $::gate_y * 1000))}
}}} [$block getRows]]
set gate_y [expr {[lindex [[lindex $gate_rows 0] getOrigin] 1] / 1000.0}]
set gate_orientation [[lindex $gate_rows 0] getOrient]
foreach inst [macros_of seq_site] {
  regexp {u_site(\d)} [$inst getName] -> k
  # Synthesis keeps the hierarchy in the names, with an escaped separator.
  set gate [$block findInst "u_gate_site$k\\/u_gate\\/u_cell"]
  set x [snap [expr {([lindex [$inst getOrigin] 0] + [$clock_box xCenter]) / 1000.0}] 0.48]
  place_inst -name [$gate getName] -location [list $x $gate_y] -orientation $gate_orientation -status FIRM
  # The register holds the enable inverted where its reset value is 1, so an inverter may stand between.
  set x [expr {$x + [[$gate getMaster] getWidth] / 1000.0 + 0.96}]
  set driver [[[[$gate findITerm GATE] getNet] getFirstOutput] getInst]
  while {[string match "sg13g2_inv_*" [[$driver getMaster] getName]]} {
    place_inst -name [$driver getName] -location [list [snap $x 0.48] $gate_y] -orientation $gate_orientation \
      -status FIRM
    set x [expr {$x + [[$driver getMaster] getWidth] / 1000.0 + 0.96}]
    set driver [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
  }
  if {![string match "sg13g2_*df*" [[$driver getMaster] getName]]} {
    error "root gate u_gate_site$k: its enable is not driven by a register"
  }
  place_inst -name [$driver getName] -location [list [snap $x 0.48] $gate_y] -orientation $gate_orientation \
    -status FIRM
}

# South clamp enables
# Each site's copy of the clamp enable stands in the south strip below the middle of the site, so that its
# 49 clamps are reached without crossing the site. The gate that forms the enable and its two registers are fixed.
proc nearest_row {y} {
  set rows [lsort -command {apply {{a b} {
    expr {round(abs([lindex [$a getOrigin] 1] - $::row_target) - abs([lindex [$b getOrigin] 1] - $::row_target))}
  }}} [[ord::get_db_block] getRows]]
  return [lindex $rows 0]
}
set ::row_target [expr {round(($core_y + 5 * 3.78) * 1000)}]
set enable_row [nearest_row $::row_target]
set enable_y [expr {[lindex [$enable_row getOrigin] 1] / 1000.0}]
set enable_orientation [$enable_row getOrient]
foreach inst [macros_of seq_site] {
  regexp {u_site(\d)} [$inst getName] -> k
  set clamp [$block findInst "u_clamp_site${k}_code\\/g_bit\\\[0\\\].u_and"]
  set enable_gate [[[[$clamp findITerm B] getNet] getFirstOutput] getInst]
  set x [expr {[lindex [$inst getOrigin] 0] / 1000.0 + $site_width / 2}]
  set cells {}
  set pending [list $enable_gate]
  while {[llength $pending] > 0} {
    set cell [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$cell in $cells} {
      continue
    }
    lappend cells $cell
    if {[string match "sg13g2_*df*" [[$cell getMaster] getName]]} {
      continue
    }
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
        lappend pending [[$net getFirstOutput] getInst]
      }
    }
  }
  set registers [lsearch -all -inline -glob [lmap cell $cells {[$cell getMaster] getName}] "sg13g2_*df*"]
  if {[llength $registers] != 2 || [llength $cells] > 8} {
    error "south clamp enable of site $k: [llength $registers] registers in [llength $cells] cells, 2 expected"
  }
  foreach cell $cells {
    place_inst -name [$cell getName] -location [list [snap $x 0.48] $enable_y] -orientation $enable_orientation \
      -status FIRM
    set x [expr {$x + 40.0}]
  }
}
