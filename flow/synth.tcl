# Synthesis of one level to the IHP SG13G2 cells
yosys -import

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source $::env(FLOW_DIR)/$level.tcl

source $::env(FLOW_DIR)/kit.tcl
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_corners slow].lib

# Cell and macro views
read_liberty -overwrite -setattr liberty_cell -lib $cell_lib
foreach macro $sram_masters {
  read_liberty -overwrite -setattr liberty_cell -lib $kit/sg13g2_sram/lib/${macro}_[dict get $macro_corners slow].lib
}

# RTL
set slang_args [list -D SYNTHESIS --ignore-assertions --keep-hierarchy --top $level]
foreach module $synth_blackboxes {
  lappend slang_args --blackboxed-module $module
}
foreach {name value} $synth_parameters {
  lappend slang_args -G $name=$value
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $level

# Register copies that stand apart for timing, such as the clamp enable beside each site's south clamps, would
# be merged into one flop by the generic optimisation, so they are kept.
foreach module $synth_kept_copies {
  setattr -set keep 1 $module*/t:*dff*
}

# Generic synthesis
scratchpad -set flatten.separator /
synth -flatten -top $level -noabc
opt_clean -purge

# The scan stage ties SCE of these gates to test_mode, so that chains shift through them.
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size $clock_gate_min_registers

# Flops and logic
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt
setundef -zero

# ABC's script maps for delay, since the default one gives slower logic on this kit. Each input is driven
# by a 4x buffer.
set constraint_file $build/abc.constr
set fh [open $constraint_file w]
puts $fh "set_driving_cell sg13g2_buf_4"
puts $fh "set_load 6.0"
close $fh
abc -script $::env(FLOW_DIR)/abc.script -liberty $cell_lib {*}$dont_use_args \
  -constr $constraint_file -D $abc_clock_period_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped

# Cell counts
proc count_cells {pattern} {
  set text [tee -q -s result.string select -count $pattern]
  return [lindex [regexp -inline {(\d+) objects} $text] 1]
}

set total [count_cells "$level/t:*"]
set buffers [count_cells "$level/t:sg13g2_buf_*"]
set inverters [count_cells "$level/t:sg13g2_inv_*"]
set ties [count_cells "$level/t:sg13g2_tie*"]
set flops [count_cells "$level/t:sg13g2_*df*"]
set clock_gates [count_cells "$level/t:sg13g2_slgcp_1"]
set macros [count_cells "$level/t:RM_IHPSG13_*"]
set blocks [count_cells "$level/t:seq_site"]
set logic [expr {$total - $buffers - $ties - $macros - $blocks}]

file mkdir $build/reports
set fh [open $build/reports/synth_cells.txt w]
puts $fh "# Written by flow/synth.tcl: cells of $level after synthesis"
puts $fh "# logic counts every cell but buffers, ties, macros and partitions"
puts $fh [format "%-12s %7d" logic $logic]
puts $fh [format "%-12s %7d" flops $flops]
puts $fh [format "%-12s %7d" clock_gates $clock_gates]
puts $fh [format "%-12s %7d" inverters $inverters]
puts $fh [format "%-12s %7d" buffers $buffers]
puts $fh [format "%-12s %7d" ties $ties]
puts $fh [format "%-12s %7d" macros $macros]
puts $fh [format "%-12s %7d" partitions $blocks]
close $fh
tee -o $build/reports/synth_stat.txt stat -liberty $cell_lib

write_verilog -noexpr -nohex -nodec -noattr $build/1_synth.v

# OpenSTA's Verilog reader takes no parameter values on instances. The partitions are instantiated with their
# defaults only, so the values are dropped from their instances.
if {$synth_blackboxes ne {}} {
  set fh [open $build/1_synth.v]
  set netlist [read $fh]
  close $fh
  foreach module $synth_blackboxes {
    regsub -all "\n(\\s*)$module #\\(\n\[^;\]*?\\) (\\S+) \\(" $netlist "\n\\1$module \\2 (" netlist
  }
  set fh [open $build/1_synth.v w]
  puts -nonewline $fh $netlist
  close $fh
}
