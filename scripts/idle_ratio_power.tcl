# Standard-cell power of the idle and full-load windows, from their dumps, on the flat design

set out $::env(OUT_DIR)
set corner typ
set sites {u_site0 u_site1 u_site2 u_site3}
source flow/kit.tcl

# Libraries, netlists and parasitics
# Power is taken at the typical corner, with the slow corner's parasitics, which are the ones extracted at
# maximum RC.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
foreach macro $sram_masters {
  read_liberty $kit/sg13g2_sram/lib/${macro}_[dict get $macro_corners $corner].lib
}
read_verilog $::env(SITE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design donghae_seq
foreach site $sites {
  set count [llength [get_cells -quiet $site/*]]
  if {$count < 1000} {
    error "$site holds $count cells: the site's netlist is not linked in it"
  }
}
read_spef $::env(TOP_SPEF)
foreach site $sites {
  read_spef -path $site $::env(SITE_SPEF)
}

# A clock on a pin would set the activity of its whole network from its period, root gates or not, and hide the
# stopped site clocks. A virtual clock, at the bench's period, leaves every pin to the dump.
set period 8.574
create_clock -name virtual -period $period

# Power of one window
# The Macro group holds the SRAMs, and the sites' own cells count among the standard cells, since the sites are
# linked from their netlist. Pad is empty, and Clock too, since no pin carries a clock.
set result [open $out/idle_ratio.txt w]
foreach window {idle load} {
  read_vcd -scope donghae_seq_tb/dut $out/$window.vcd
  with_output_to_variable annotation { report_activity_annotation }
  report_activity_annotation -report_unannotated > $out/unannotated_$window.txt
  with_output_to_variable power { report_power -digits 6 }
  set file [open $out/power_$window.txt w]
  puts $file $annotation
  puts $file $power
  close $file

  # Share of annotated pins
  if {![regexp -line {^vcd\s+(\d+)} $annotation -> annotated] || ![regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated]} {
    error "activity annotation of the $window window not understood:\n$annotation"
  }
  set share [expr {100.0 * $annotated / ($annotated + $unannotated)}]

  # The clock port's toggle rate checks the window's length.
  lassign [get_property [get_ports clk_vec] activity] clock_density duty origin
  set expected [expr {2.0 / ($period * 1e-9)}]
  if {$origin ne "vcd" || abs($clock_density / $expected - 1.0) > 0.01} {
    error "clk_vec toggles at $clock_density per second ($origin) in the $window window, $expected expected"
  }

  # Standard cells
  foreach group {Sequential Combinational Clock Macro Total} {
    if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $power -> total] || ![string is double -strict $total]} {
      error "report_power of the $window window has no $group line"
    }
    dict set watts $window $group $total
  }
  set cells [expr {[dict get $watts $window Sequential] + [dict get $watts $window Combinational] + [dict get $watts $window Clock]}]
  dict set watts $window cells $cells
  puts $result [format "%-5s standard_cells_w %.6e  macros_w %.6e  annotated_pins_pct %.2f" \
    $window $cells [dict get $watts $window Macro] $share]
  flush $result
  if {$unannotated > 0} {
    error "$unannotated pins ([format %.2f [expr {100.0 - $share}]]%) have no activity from the $window window's dump"
  }
}

# Ratio
set ratio [expr {100.0 * [dict get $watts idle cells] / [dict get $watts load cells]}]
puts $result [format "idle_ratio_pct %.2f" $ratio]
close $result
