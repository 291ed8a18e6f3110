# Abstract of a routed partition for its parent, as LEF and as the Liberty view of one corner
source $::env(FLOW_DIR)/setup.tcl
read_db $build/10_final.odb
design_setup

# Constraints without the driving cells
# write_timing_model would count the clock port's driver into every arc and hide hold misses at the parent.
# The SDC sources its neighbours, so the whole folder is copied without set_driving_cell commands.
set views $::env(BLOCK_VIEWS)
set copies $views/sdc
file mkdir $copies
foreach file [glob [file dirname $::env(SDC_FILE)]/*.sdc] {
  set source [open $file]
  set kept {}
  set skip 0
  foreach line [split [read $source] "\n"] {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
      set skip 1
    }
    if {!$skip} {
      lappend kept $line
    }
    if {![regexp {\\$} $line]} {
      set skip 0
    }
  }
  close $source
  set sink [open $copies/[file tail $file] w]
  puts $sink [join $kept "\n"]
  close $sink
}

# Each corner's view reads that corner's parasitics, the typical one the nominal extraction. The SDC is read once
# the wires are annotated, as at the final stage.
set spef $build/10_final_$corner.spef
if {$corner eq "typ"} {
  set spef $build/10_final.spef
}
read_spef $spef
set sdc $copies/[file tail $::env(SDC_FILE)]
set ::clock_tree_built 1
read_sdc $sdc

# The parent applies its own derates to the block's arcs, so the views are written without them.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib

# Mean register clock arrival
# The parent balances its tree so that its registers take the clock when this level's registers do on average, the
# arrival that both levels' port budgets count from. The view's clock_tree_path arcs give only the earliest and the
# latest register (2.37 and 3.19 ns at the slow corner in run r19), whose midpoint lies 0.17 ns past that mean.
# The register count follows the mean, so that the parent can weigh this level's registers against its own.
lassign [::clock_arrival::measure clk_vec] clock registers means
set arrival [open $views/${level}_$corner.arrival w]
puts $arrival "clk_vec [format %.4f [mean_clock_arrival clk_vec]] [dict size $registers]"
close $arrival
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
