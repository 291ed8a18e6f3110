# Floorplan with die, rows, tracks, macros, keep-outs and pins
source $::env(FLOW_DIR)/setup.tcl

read_verilog $build/1_synth.v
link_design $level
design_setup

# Synthesis buffers are removed here, and the placement stage buffers the nets again.
remove_buffers

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc routing_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# A keep-out is a halo on the instance and a hard placement blockage over it. Halo sides are
# given as seen on the die (west south east north), whatever the orientation.
proc keep_out {inst west south east north} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - round($west * $dbu)}]
  set y1 [expr {[$box yMin] - round($south * $dbu)}]
  set x2 [expr {[$box xMax] + round($east * $dbu)}]
  set y2 [expr {[$box yMax] + round($north * $dbu)}]
  set orient [$inst getOrient]
  if {$orient eq "MX"} {
    lassign [list $north $south] south north
  }
  odb::dbBox_create $inst [expr {round($west * $dbu)}] [expr {round($south * $dbu)}] \
    [expr {round($east * $dbu)}] [expr {round($north * $dbu)}]
  odb::dbBlockage_create $block $x1 $y1 $x2 $y2
}

# Pins stand in the given order, evenly spread from start to end, west to east on the north and south
# edges and south to north on the west and east edges.
proc edge_pins {names edge layer start end} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set count [llength $names]
  set step [expr {($end - $start) / double(max($count - 1, 1))}]
  set index 0
  foreach name $names {
    set along [expr {$start + $index * $step}]
    switch $edge {
      north {set location [list [snap $along 0.48] [expr {[$die yMax] / double($dbu) - 0.36}]]}
      south {set location [list [snap $along 0.48] [expr {[$die yMin] / double($dbu) + 0.36}]]}
      west {set location [list [expr {[$die xMin] / double($dbu) + 0.36}] [snap $along 0.42]]}
      east {set location [list [expr {[$die xMax] / double($dbu) - 0.36}] [snap $along 0.42]]}
    }
    set size [expr {$edge in {north south} ? {0.2 0.72} : {0.72 0.2}}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
    incr index
  }
}

proc port_bits {port} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $port} {
      return [list $name]
    }
    if {[regexp "^[string map {[ \\[ ] \\]} $port]\\\[(\\d+)\\\]$" $name -> bit]} {
      lappend bits [list $bit $name]
    }
  }
  if {$bits eq {}} {
    error "port $port not found"
  }
  return [lmap pair [lsort -integer -index 0 $bits] {lindex $pair 1}]
}

source $::env(FLOW_DIR)/floorplan_$level.tcl

# Rows stop at the keep-outs.
cut_rows

set_routing_layers -signal Metal2-$top_routing_layer -clock Metal2-$top_routing_layer
write_db $build/2_floorplan.odb
