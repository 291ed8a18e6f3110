# Global placement, port buffers and electrical repair
source $::env(FLOW_DIR)/setup.tcl
read_db $build/4_pdn.odb
design_setup
read_constraints

# Each tie output gets its own cell beside its load.
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

global_placement {*}$global_place_args -density $place_density

# Clock gate split
# Synthesis gives one gate to each enable, however far its registers spread. A gate whose registers span more than
# clock_gate_span along their longer axis gets a copy for each stretch of that length, beside its registers, so that
# each copy's tree stays local (run r06: one gate clocked 266 registers along the 3.5 mm spine).
set block [ord::get_db_block]
set gate_copies 0
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne $clock_gate_cell || [$gate getPlacementStatus] in {FIRM LOCKED COVER}} {
    continue
  }
  set net [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
  }
  if {[llength $loads] < 2 * $clock_gate_min_registers} {
    continue
  }
  set xs [lsort -integer [lmap load $loads {lindex $load 0}]]
  set ys [lsort -integer [lmap load $loads {lindex $load 1}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set parts [expr {min(int(ceil(max($width, $height) / ($clock_gate_span * 1000.0))),
    [llength $loads] / $clock_gate_min_registers)}]
  if {$parts < 2} {
    continue
  }
  set loads [lsort -integer -index $axis $loads]
  for {set part 0} {$part < $parts} {incr part} {
    set members [lrange $loads [expr {$part * [llength $loads] / $parts}] [expr {($part + 1) * [llength $loads] / $parts - 1}]]
    if {$part == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$part"]
      foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set copy_net [odb::dbNet_create $block "[$net getName]_copy$part"]
      $copy_net setSigType CLOCK
      [$copy findITerm GCLK] connect $copy_net
      foreach member $members {
        set iterm [lindex $member 2]
        $iterm disconnect
        $iterm connect $copy_net
      }
      incr gate_copies
    }
    set x [expr {[::tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / [llength $members]}]
    set y [expr {[::tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
    $copy setLocation [expr {$x - [[$copy getMaster] getWidth] / 2}] $y
    $copy setPlacementStatus PLACED
  }
}
puts "Clock gate copies: $gate_copies"
global_connect

# Chains are stitched by location once the cells are placed, by the script the settings name.
if {$scan_stitch_script ne ""} {
  source $scan_stitch_script
}
estimate_parasitics -placement

run_hook post_global_place

# Port buffers and repair
# Inputs held by case analysis in this mode switch in another one and need their buffers, fanout and slew
# repaired like any other net, so the case analysis is lifted for these two steps.
unset_case_analysis [all_inputs]
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
repair_design
strip_block_output_buffers
run_hook post_place_repair

write_db $build/5_gplace.odb
