# Clock arrival, skew and slew at the port registers of one level, one corner

set level $::env(LEVEL)
set corner $::env(CORNER)
set out $::env(OUT_DIR)
source flow/kit.tcl
file mkdir $out

# Timing views of the corner, then the database
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
foreach macro $sram_masters {
  read_liberty $kit/sg13g2_sram/lib/${macro}_[dict get $macro_corners $corner].lib
}
foreach view $::env(BLOCK_LIBS) {
  read_liberty [string map [list CORNER $corner] $view]
}
read_db $::env(DB)

# Every macro and block needs its timing view
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock] && [get_lib_cells -quiet */[$master getName]] eq ""} {
      error "no timing view of [$master getName] at the $corner corner"
    }
  }
}

# Parasitics and constraints, on the built tree
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Flip-flops of the kit, by clock pin
# Macros, blocks and clock gates are not port registers, but their clock pins count for the slew.
set flops {}
set sinks [all_registers -edge_triggered -clock_pins]
foreach pin $sinks {
  if {[string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    dict set flops [get_full_name [get_cells -of_objects $pin]] $pin
  }
}

# Registers whose D comes from an input port
# Arcs that case analysis disables are not followed, so scan paths drop out in the functional mode. Reset pins
# are timing endpoints too and are left out.
set port_registers {}
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat -trace_arcs enabled] {
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {[get_property $pin lib_pin_name] eq "D" && [dict exists $flops $cell]} {
    dict set port_registers $cell input
  }
}

# Registers at the end of a timed path from an input port
# Sign-off counts these too. Some have no input in their data's fanin, since the path comes through a macro's clock
# pin (the pattern memory's read data registers).
foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 10000000] {
  if {[$end is_check]} {
    set cell [get_full_name [get_cells -of_objects [[$end target_clk_path] pin]]]
    if {[dict exists $flops $cell]} {
      dict set port_registers $cell input
    }
  }
}

# Registers whose Q reaches an output port
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs enabled] {
  if {[get_property $pin is_port]} {
    continue
  }
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $flops $cell]} {
    dict set port_registers $cell output
  }
}
if {[dict size $port_registers] == 0} {
  error "no port registers found in $level"
}

# Arrivals at the clock pins, midway between early and late as the port budgets count them
set report [open $out/$level.$corner.txt w]
set rows {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals {}
  set slew 0.0
  set slew_pin ""
  foreach pin $sinks {
    if {[lsearch -exact [lmap item [get_property $pin clocks] { get_name $item }] $name] >= 0
        && [get_property $pin slew_max] > $slew} {
      set slew [get_property $pin slew_max]
      set slew_pin [get_full_name $pin]
    }
  }
  foreach {cell pin} $flops {
    if {![dict exists $port_registers $cell]
        || [lsearch -exact [lmap item [get_property $pin clocks] { get_name $item }] $name] < 0} {
      continue
    }

    # A register whose clock net no cell drives hangs on the clock port, with no tree above it.
    if {[get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] eq ""} {
      error "$name reaches [get_full_name $pin] without a clock tree"
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || $late <= 0.0} {
      error "$name has no propagated arrival at [get_full_name $pin] (early $early, late $late)"
    }
    dict set arrivals [get_full_name $pin] [expr {($early + $late) / 2.0}]
  }
  if {[dict size $arrivals] == 0} {
    error "$name clocks no port register in $level"
  }

  # Skew and insertion delay
  set values [dict values $arrivals]
  set earliest [tcl::mathfunc::min {*}$values]
  set latest [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set off_mean [expr {max($latest - $mean, $mean - $earliest)}]
  puts $report "$name: [dict size $arrivals] port registers, arrival [format %.3f $earliest] to [format %.3f $latest] ns,\
    mean [format %.3f $mean] ns, worst clock-pin slew [format %.3f $slew] ns at $slew_pin"
  foreach {pin arrival} $arrivals {
    if {$arrival == $earliest || $arrival == $latest} {
      puts $report "  [format %.3f $arrival] $pin"
    }
  }
  lappend rows [format "%-12s %-5s %-8s %9d %9.3f %9.3f %9.3f %9.3f %9.3f" $level $corner $name [dict size $arrivals] \
    $earliest $latest [expr {$latest - $earliest}] $off_mean $slew]
}
close $report

# Table rows
set file [open $out/$level.$corner.row w]
puts $file [join $rows "\n"]
close $file
