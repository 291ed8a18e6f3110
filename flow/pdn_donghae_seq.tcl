# Top grid with VDD for the top's cells and macros, VDD_SITE to the sites' south edges and VSS for both

add_global_connection -net VDD -inst_pattern {^(?!u_site\d$).*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
add_global_connection -net VDD_SITE -inst_pattern {^u_site\d$} -pin_pattern {^VDD$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SITE

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set sites {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "seq_site"} {
    lappend sites $inst
  }
}
set sites [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $sites]
set site_bottom [expr {[[[lindex $sites 0] getBBox] yMin] / double($dbu)}]
set site_top [expr {[[[lindex $sites 0] getBBox] yMax] / double($dbu)}]
set site_period [expr {([[[lindex $sites 1] getBBox] xMin] - [[[lindex $sites 0] getBBox] xMin]) / double($dbu)}]
set channel_centre [expr {([[[lindex $sites 0] getBBox] xMax] + [[[lindex $sites 1] getBBox] xMin]) / 2.0 / $dbu}]

define_pdn_grid -name core -voltage_domains CORE

# Rails and upright straps
# TopMetal1 pairs repeat eight times a site period and one pair stands in each channel and margin, where it
# carries VDD down to the south strip's clamps and joins the north and south parts of VSS. Over the sites they
# stop at the sites' own TopMetal1.
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -nets {VDD VSS}
set strap_pitch [expr {$site_period / 8}]
set strap_offset [expr {fmod($channel_centre - 12.0 - $core_x, $strap_pitch)}]
add_pdn_stripe -grid core -layer TopMetal1 -width 10.0 -spacing 4.0 -pitch $strap_pitch -offset $strap_offset \
  -nets {VDD VSS} -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Top grid north of the sites
# TopMetal2 pairs cover the bus channel, both strips, the spine and the north strip only.
set north_start [expr {$site_top + 10.0 - $core_y}]
set north_count [expr {int(($die_height - $site_top - 20.0) / 50.0)}]
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -spacing 15.0 -pitch 50.0 -offset $north_start \
  -number_of_straps $north_count -nets {VDD VSS} -extend_to_boundary
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Site supply bus
# VDD_SITE and VSS run the width of the die on TopMetal2 over the sites' south edges, VDD_SITE the lower one.
# pdngen ties the TopMetal1 stubs below the sites together with a VDD and VSS pair of its own in the south strip.
# In run r21 the bus was 15 um of each net and overlapped the VDD_SITE taps by 3.8 um, so that each tap joined it
# through one row of five cuts; that row and the tap gave 70% of the resistive loss on VDD_SITE (10.9 mV at the
# sites). Both are now 29 um wide: VDD_SITE reaches 14 um further south over the strip's cells, to overlap the taps
# by 17.8 um, and VSS 14 um further north over the sites, where the sites have no TopMetal2. A VSS strap of its own
# beside the pair was dropped by pdngen without a message, so the pair stays one stripe. pdngen's own pair in the
# south strip narrows to 2.5 um in the room left below.
set bus_offset [expr {$site_bottom + 2.0 - $core_y}]
add_pdn_stripe -grid core -layer TopMetal2 -width 29.0 -spacing 5.0 -pitch 500.0 -offset [expr {$bus_offset - 7.0}] \
  -number_of_straps 1 -nets {VDD_SITE VSS} -extend_to_boundary

# VSS across the sites' north edges
# A VSS strap over the sites' north ends joins their VSS straps there to the channels' VSS straps and so to the
# north grid and its three VSS pins, so that the sites' ground current no longer leaves through the south bus
# alone (9.07 mV at u_site0 in run r21).
add_pdn_stripe -grid core -layer TopMetal2 -width 15.0 -pitch 500.0 -offset [expr {$site_top - 16.0 - $core_y}] \
  -number_of_straps 1 -nets {VSS} -extend_to_boundary

# Sites join the bus and the north VSS strap where their TopMetal1 supply pins cross them, and nowhere else.
# The core straps end at a site's halo plus spacing, and with the placement halo on the north edge most VDD
# straps stopped just short of the channel's lowest VDD rail. A zero halo there lets every strap land on it.
define_pdn_grid -name site -macro -cells seq_site -grid_over_boundary \
  -halo [list $site_halo_side $site_halo_edge $site_halo_side 0]
add_pdn_connect -grid site -layers {TopMetal1 TopMetal2}

# Pattern memory
# The stock grid does not reach an SRAM. Its supply pins run upright on Metal4, and Metal5 stripes cross them.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist -grid_over_boundary -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 3.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen -dont_add_pins

# Supply taps
# VDD_SITE enters at six TopMetal1 stubs from the south edge up to its bus, placed halfway between the straps of
# the south strip. pdngen then joins them and the VSS stubs below to the buses in a second pass over the existing
# shapes.
set tech [[ord::get_db] getTech]
set top_metal1 [$tech findLayer TopMetal1]
set bus_bottom [expr {$site_bottom + 2.0 - 7.5}]
set stub_top [expr {$site_bottom - 1.7}]
set site_swire [lindex [[$block findNet VDD_SITE] getSWires] 0]
# Each stub is 30 um wide (10 um in run r21, where one tap carried up to 18.8 mA).
set site_taps {}
for {set i 0} {$i < 6} {incr i} {
  set x [expr {$strap_offset + $core_x + 24.0 + ($strap_pitch - 24.0) / 2 - 15.0 + 6 * $i * $strap_pitch}]
  set box [list [expr {round($x * $dbu)}] 0 [expr {round(($x + 30.0) * $dbu)}] [expr {round($stub_top * $dbu)}]]
  odb::dbSBox_create $site_swire $top_metal1 {*}$box STRIPE
  lappend site_taps $box
}
# The three south VSS pins stand on the channels' VSS straps, 10 um wide, which carried about a third of the
# sites' ground current each down to the south edge. Each gets a 30 um stub east of its strap in the south strip,
# from the edge up to the sites' halo, joined to the strip's VSS strap on TopMetal2; the pin is the stub's end.
# TopMetal1 wider than 30 um needs slits (Slt.c.TM1): the 40 um stubs of run r22 broke that rule at all three.
proc south_strap {net_name x} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set best {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "TopMetal1" || [$sbox yMin] != [$die yMin]} {
        continue
      }
      set distance [expr {abs(([$sbox xMin] + [$sbox xMax]) / 2.0 - $x)}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance [$sbox xMin]]
      }
    }
  }
  return [lindex $best 1]
}
set vss_swire [lindex [[$block findNet VSS] getSWires] 0]
set vss_stub_top [expr {$site_bottom - $site_halo_edge - 1.0}]
set vss_south_stubs {}
foreach site [lrange $sites 0 2] {
  set channel [expr {[[$site getBBox] xMax] + $site_channel * $dbu / 2.0}]
  set x [south_strap VSS $channel]
  set box [list $x 0 [expr {$x + round(30.0 * $dbu)}] [expr {round($vss_stub_top * $dbu)}]]
  odb::dbSBox_create $vss_swire $top_metal1 {*}$box STRIPE
  lappend vss_south_stubs $box
}
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SITE
define_pdn_grid -name taps -existing
add_pdn_connect -grid taps -layers {TopMetal1 TopMetal2}
pdngen -dont_add_pins

# Supply pins
# VDD has four taps on the north edge, VSS three there and three on the south edge at its stubs beside the
# channels, and VDD_SITE the six stubs above. Each is a pin on the TopMetal1 strap's end.
proc supply_pin {net_name box} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[[ord::get_db] getTech] findLayer TopMetal1] {*}$box
  $bpin setPlacementStatus FIRM
}

proc strap_ends {net_name edge} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set ends {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "TopMetal1"} {
        continue
      }
      if {$edge eq "north" && [$sbox yMax] == [$die yMax]} {
        lappend ends [list [$sbox xMin] [expr {[$die yMax] - 2000}] [$sbox xMax] [$die yMax]]
      } elseif {$edge eq "south" && [$sbox yMin] == [$die yMin]} {
        lappend ends [list [$sbox xMin] [$die yMin] [$sbox xMax] [expr {[$die yMin] + 2000}]]
      }
    }
  }
  return $ends
}

proc nearest {ends x} {
  set best {}
  foreach end $ends {
    set distance [expr {abs(([lindex $end 0] + [lindex $end 2]) / 2.0 - $x)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $end]
    }
  }
  return [lindex $best 1]
}

set width [$die xMax]
foreach i {1 3 5 7} {
  supply_pin VDD [nearest [strap_ends VDD north] [expr {$width * $i / 8.0}]]
}
foreach i {1 3 5} {
  supply_pin VSS [nearest [strap_ends VSS north] [expr {$width * $i / 6.0}]]
}
foreach box $vss_south_stubs {
  lassign $box x1 y1 x2 y2
  supply_pin VSS [list $x1 0 $x2 2000]
}
foreach box $site_taps {
  lassign $box x1 y1 x2 y2
  supply_pin VDD_SITE [list $x1 0 $x2 2000]
}

check_power_grid -net VDD_SITE
