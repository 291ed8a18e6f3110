# Utilisation of one level's final layout: cells and macros over the core, fill left out

set db_file $::env(DB)
set out_dir $::env(OUT_DIR)
if {![file isfile $db_file]} {
  puts stderr "utilisation: no database $db_file"
  exit 1
}
read_db $db_file
set block [ord::get_db_block]
set level [$block getName]
set dbu [$block getDbUnitsPerMicron]

proc area_um2 {box} {
  return [expr {double([$box dx]) * [$box dy] / $::dbu / $::dbu}]
}

proc master_area_um2 {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

# Instances by kind
# Synthesis buffers are removed at the floorplan, so every buffer and delay cell here came from the flow:
# the clock tree, repair of slew, capacitance and timing, and hold repair.
set area [dict create logic 0.0 buffers 0.0 diodes 0.0 fill 0.0 macros 0.0 sites 0.0]
set buffer_area [dict create tree 0.0 hold 0.0 repair 0.0]
set sites {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isFiller]} {
    set kind fill
  } elseif {$name eq "seq_site"} {
    set kind sites
    lappend sites $inst
  } elseif {[$master isBlock]} {
    set kind macros
  } elseif {[$master getType] eq "CORE_ANTENNACELL"} {
    set kind diodes
  } elseif {[regexp {^sg13g2_(buf|dlygate)} $name]} {
    set kind buffers
    set origin repair
    if {[regexp {^(clkbuf|clkload|delaybuf)} [$inst getName]]} {
      set origin tree
    } elseif {[string match hold* [$inst getName]]} {
      set origin hold
    }
    dict set buffer_area $origin [expr {[dict get $buffer_area $origin] + [master_area_um2 $master]}]
  } elseif {[$master isCore]} {
    set kind logic
  } else {
    puts stderr "utilisation: [$inst getName] is a [$master getType] cell ($name), which has no place in the count"
    exit 1
  }
  dict set area $kind [expr {[dict get $area $kind] + [master_area_um2 $master]}]
}

if {[dict get $area logic] == 0.0} {
  puts stderr "utilisation: $level has no logic cells"
  exit 1
}

# Core, and the top's own core outside the sites
set core [$block getCoreArea]
set core_um2 [area_um2 $core]
if {$core_um2 <= 0.0} {
  puts stderr "utilisation: $level has no core area"
  exit 1
}
set site_core_um2 0.0
foreach inst $sites {
  set box [$inst getBBox]
  set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
  set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
  if {$width > 0 && $height > 0} {
    set site_core_um2 [expr {$site_core_um2 + double($width) * $height / $dbu / $dbu}]
  }
}

# Table
# The top's first row leaves the sites out of both cells and core. Its second row counts them as macros.
set cells_um2 [expr {[dict get $area logic] + [dict get $area buffers] + [dict get $area diodes]}]
set rows [list [list $level [dict get $area macros] [expr {$core_um2 - $site_core_um2}]]]
if {$sites ne {}} {
  lappend rows [list $level+sites [expr {[dict get $area macros] + [dict get $area sites]}] $core_um2]
}
set format "%-22s %11s %11s %10s %11s %11s %12s %8s"
set lines [list [format $format view logic_um2 buffers_um2 diodes_um2 cells_um2 macros_um2 core_um2 util_pct]]
foreach row $rows {
  lassign $row view macros_um2 view_core_um2
  if {$view_core_um2 <= 0.0} {
    puts stderr "utilisation: $view has no core area outside the sites"
    exit 1
  }
  set utilisation [expr {100.0 * ($cells_um2 + $macros_um2) / $view_core_um2}]
  lappend lines [format $format $view [format %.0f [dict get $area logic]] [format %.0f [dict get $area buffers]] \
    [format %.0f [dict get $area diodes]] [format %.0f $cells_um2] [format %.0f $macros_um2] \
    [format %.0f $view_core_um2] [format %.2f $utilisation]]
}
set die [$block getDieArea]
lappend lines "# database $db_file"
lappend lines [format "# die %.2f x %.2f um, core %.2f x %.2f um" [expr {[$die dx] / double($dbu)}] \
  [expr {[$die dy] / double($dbu)}] [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
lappend lines [format "# buffers by name: clock tree %.0f, hold %.0f, other repair %.0f um2" \
  [dict get $buffer_area tree] [dict get $buffer_area hold] [dict get $buffer_area repair]]
lappend lines [format "# fill of %.0f um2 left out, %d sites" [dict get $area fill] [llength $sites]]

file mkdir $out_dir
set out_file $out_dir/$level.txt
set channel [open $out_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
puts "written $out_file"
