# Trial of run r09, outside the flow: delay cells ahead of the scan inputs that miss hold in shift mode.
# Run on build/donghae_seq/7_cts.odb with SDC_FILE=constraints/donghae_seq.shift.sdc and CORNERS="slow fast"; it
# writes no database. Not part of the flow.
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(IN_DB)
design_setup
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set scan_inputs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    lappend scan_inputs "[$inst getName]/SCD"
  }
}
proc worst_hold {pins} {
  set misses {}
  foreach pin $pins {
    set slack [get_property [get_pins $pin] slack_min]
    if {$slack ne "INF" && $slack < $::margin} {
      lappend misses [list $pin $slack]
    }
  }
  return [lsort -real -index 1 $misses]
}
set margin 0.1
set added 0
for {set round 1} {$round <= 6} {incr round} {
  set misses [worst_hold $scan_inputs]
  puts "Shift hold round $round: [llength $misses] scan inputs under $margin ns, worst [lindex $misses 0]"
  if {[llength $misses] == 0} break
  foreach miss $misses {
    lassign $miss pin slack
    set cell [expr {$slack < -0.25 ? "sg13g2_dlygate4sd3_1" : "sg13g2_dlygate4sd1_1"}]
    insert_buffer -load_pins [get_pins $pin] -buffer_cell $cell -buffer_name shift_hold_$added -net_name shift_hold_net_$added
    incr added
  }
  detailed_placement {*}$detail_place_args
  estimate_parasitics -placement
}
puts "Shift hold delay cells: $added"
report_worst_slack -min
report_checks -path_delay min -format end -group_path_count 8
