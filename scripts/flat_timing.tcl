# Flat timing of donghae_seq with the site's netlist and parasitics in each u_site instance, one mode and corner

set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT_DIR)
set sites {u_site0 u_site1 u_site2 u_site3}
source flow/kit.tcl
file mkdir $out

# Libraries of the corner
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
foreach macro $sram_masters {
  read_liberty $kit/sg13g2_sram/lib/${macro}_[dict get $macro_corners $corner].lib
}

# Both netlists, the site's first
# A seq_site module in the top's netlist would replace the site's netlist, so each instance must hold the
# site's cells after linking.
read_verilog $::env(SITE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design donghae_seq
foreach site $sites {
  set count [llength [get_cells -quiet $site/*]]
  if {$count < 1000} {
    error "$site holds $count cells: the site's netlist is not linked in it"
  }
}

# Parasitics of each level
read_spef $::env(TOP_SPEF)
foreach site $sites {
  read_spef -path $site $::env(SITE_SPEF)
}

# Unannotated drivers
# Drivers without loads (tree dummy loads, unused macro outputs, unconnected ports) carry no parasitics.
# Any other one means that a SPEF is missing or does not match its netlist.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [regexp {^Found } $name]} {
    continue
  }
  if {[get_pins -quiet $name] ne ""} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    lappend missing $name
    continue
  }
  if {$net eq "" || $net eq "NULL"} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction==output"]
  if {[llength $loads] + [llength $outputs] > 0} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  error "[llength $missing] loaded drivers have no parasitics, first [lrange $missing 0 4]"
}

# Constraints of the mode, on the built tree
# The SDC's port budgets count from the mean clock arrival once clock_tree_built is set.
set ::clock_tree_built 1
read_sdc constraints/donghae_seq.$mode.sdc
set_propagated_clock [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Worst path of a search over every path group: its slack, a line for the report, and its start and end pins;
# "none" where nothing is constrained
proc worst_path {args} {
  set path ""
  foreach candidate [find_timing_paths {*}$args] {
    if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} {
      set path $candidate
    }
  }
  if {$path eq ""} {
    return {none none {} {}}
  }
  set slack [format %.3f [get_property $path slack]]
  set from [get_property $path startpoint]
  set to [get_property $path endpoint]
  return [list $slack "$slack  [get_full_name $from] -> [get_full_name $to]" $from $to]
}

set report [open $out/$mode.$corner.txt w]
puts $report "Flat timing of donghae_seq, mode $mode, corner $corner"
puts $report "Top netlist $::env(TOP_NETLIST)"
puts $report "Site netlist $::env(SITE_NETLIST)"
puts $report "Top parasitics $::env(TOP_SPEF)"
puts $report "Site parasitics $::env(SITE_SPEF)"
puts $report "Parasitics: [join [lsearch -all -inline -regexp [split $annotation "\n"] {^Found }] { }]"

# Whole design
lassign [worst_path -path_delay max] setup_wns setup_line
lassign [worst_path -path_delay min] hold_wns hold_line
set setup_tns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
set hold_tns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
puts $report "\n== Design"
puts $report "setup WNS $setup_line"
puts $report "setup TNS $setup_tns"
puts $report "hold WNS $hold_line"
puts $report "hold TNS $hold_tns"

# Partition ports, into and out of the sites
set site_inputs [get_pins -filter "direction==input" [lmap site $sites { string cat $site /* }]]
set site_outputs [get_pins -filter "direction==output" [lmap site $sites { string cat $site /* }]]
if {[llength $site_inputs] == 0 || [llength $site_outputs] == 0} {
  error "no site pins found"
}
puts $report "\n== Partition ports ([llength $site_inputs] inputs, [llength $site_outputs] outputs)"
set worst {max {none {} {}} min {none {} {}}}
foreach {direction pins} [list into $site_inputs out_of $site_outputs] {
  foreach {check delay} {setup max hold min} {
    lassign [worst_path -through $pins -path_delay $delay] slack line from to
    puts $report "$check $direction sites $line"
    set least [lindex [dict get $worst $delay] 0]
    if {$slack ne "none" && ($least eq "none" || $slack < $least)} {
      dict set worst $delay [list $slack $from $to]
    }
  }
}
set port_setup_wns [lindex [dict get $worst max] 0]
set port_hold_wns [lindex [dict get $worst min] 0]

# Worst port paths in full
puts $report "\n== Worst port paths"
close $report
foreach delay {max min} {
  lassign [dict get $worst $delay] slack from to
  if {$slack ne "none"} {
    report_checks -through $from -to $to -path_delay $delay -format full_clock_expanded \
      -fields {slew capacitance fanout} -digits 3 >> $out/$mode.$corner.txt
  }
}

# Every section must be in the report, with a full path for each worst port slack
set file [open $out/$mode.$corner.txt]
set text [read $file]
close $file
foreach section {"== Design" "setup WNS" "setup TNS" "hold WNS" "hold TNS" "== Partition ports" "setup into sites"
                 "hold into sites" "setup out_of sites" "hold out_of sites" "== Worst port paths"} {
  if {[string first $section $text] < 0} {
    error "section '$section' is missing from $out/$mode.$corner.txt"
  }
}
set paths [regexp -all {slack \((MET|VIOLATED)\)} [string range $text [string first "== Worst port paths" $text] end]]
set expected [llength [lsearch -all -not [list $port_setup_wns $port_hold_wns] none]]
if {$paths != $expected} {
  error "$paths full port paths in $out/$mode.$corner.txt, $expected expected"
}

# Table row
set row [open $out/$mode.$corner.row w]
puts $row [format "%-8s %-5s %9s %9s %9s %9s %10s %10s" $mode $corner $setup_wns $hold_wns $port_setup_wns \
  $port_hold_wns $setup_tns $hold_tns]
close $row
