# ECO settings of seq_site
# Nets with pins on both sides of a macro are kept from the repair (see eco.tcl, Nets across the macros).
set eco_keep_macro_nets 1
# Their cells are kept too in the second round, which then times them on the first round's extraction. The third
# round frees them again: kept, the flop that drives match_flag (0.23 pF, a scan link round the lower SRAM) stayed
# at sg13g2_sdfrbpq_1 and its path missed sign-off's setup by 0.030 ns after a third round (r36, outside the flow).
set eco_keep_macro_cells [expr {$eco_in eq "9_eco"}]

# Port registers' clocks
# Sign-off holds every register on a port path within 0.5 ns of the mean clock arrival of the site's registers, as
# the SDC helper measures it (mean_clock_arrival). In run r32 the capture-gate step put four buffers ahead of the
# clock of port register _36595_ for the setup of its input path, and sign-off read it 0.981 ns after the mean
# (3.605 against 2.625 ns at the slow corner; 32 of 1,873 port registers over). A clock gate's move is kept only if
# it leaves the port registers within 0.45 ns of the mean, or no further from it than before the move. The
# registers are found once, on the functional constraints: every flop whose D an input reaches and every flop that
# reaches an output.
set eco_clock_spread_limit 0.45
proc site_port_clock_pins {} {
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
    if {![string match sg13g2_*df* [get_property [get_cells $cell] ref_name]]} {
      continue
    }
    set pin [get_pins -quiet $cell/CLK]
    if {[llength $pin] == 1} {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    error "ECO clock spread: no port registers found"
  }
  puts "ECO clock spread: [llength $pins] port registers"
  return $pins
}
proc eco_clock_spread {} {
  if {![info exists ::site_port_pins]} {
    set ::site_port_pins [site_port_clock_pins]
  }
  set corner [lindex $::corners 0]
  sta::worst_slack_cmd max
  set target [mean_clock_arrival clk_vec $corner]
  set spread 0.0
  foreach pin $::site_port_pins {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times clk_vec $corner]} {
      error "ECO clock spread: no clk_vec arrival at [get_full_name $pin] at the $corner corner"
    }
    set spread [expr {max($spread, abs([sta::time_sta_ui [dict get $times clk_vec $corner]] - $target))}]
  }
  return $spread
}
