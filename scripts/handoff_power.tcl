# Power of each supply rail in the full-load window of the workload, on the flat design

set out $::env(OUT_FILE)
set corner typ
set sites {u_site0 u_site1 u_site2 u_site3}
source flow/kit.tcl

# Libraries, netlists and parasitics at the corner of sign-off's power and IR checks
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

# Activity from the dump alone, as in the idle-ratio check: a clock on a pin would set its whole network's
# activity from the period and hide the stopped site clocks.
set period 8.574
create_clock -name virtual -period $period
read_vcd -scope donghae_seq_tb/dut $::env(LOAD_VCD)
with_output_to_variable annotation { report_activity_annotation }
if {![regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated] || $unannotated > 0} {
  error "pins without activity from the dump:\n$annotation"
}
lassign [get_property [get_ports clk_vec] activity] clock_density duty origin
set expected [expr {2.0 / ($period * 1e-9)}]
if {$origin ne "vcd" || abs($clock_density / $expected - 1.0) > 0.01} {
  error "clk_vec toggles at $clock_density per second ($origin) in the window, $expected expected"
}

# Sum by rail
# Every cell under a site is on VDD_SITE, everything else on VDD, and VSS carries both.
set totals [dict create top 0.0]
foreach site $sites {
  dict set totals $site 0.0
}
foreach instance [sta::network_leaf_instances] {
  set name [get_full_name $instance]
  set group top
  if {[regexp {^(u_site\d)/} $name -> site]} {
    set group $site
  }
  set total [lindex [sta::instance_power $instance [sta::cmd_scene]] 3]
  dict set totals $group [expr {[dict get $totals $group] + $total}]
}

set result [open $out w]
dict for {group watts} $totals {
  puts $result [format "%-8s %.6e" $group $watts]
}
close $result
puts [string trim [read [open $out]]]
puts "written: power by rail in $out"
