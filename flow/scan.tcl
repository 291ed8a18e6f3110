# Scan flop replacement, ahead of the power grid
source $::env(FLOW_DIR)/setup.tcl
read_db $build/2_floorplan.odb
design_setup

# Inferred clock gates
# Synthesis ties their SCE low. We tie it to test_mode instead, so that the gates are open while chains shift.
set block [ord::get_db_block]
set test_mode [[$block findBTerm test_mode] getNet]
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set sce [$inst findITerm SCE]
  set driver [[$sce getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set tie [$driver getInst]
  if {[[$tie getMaster] getName] eq "sg13g2_tielo"} {
    $sce disconnect
    $sce connect $test_mode
    incr gates
    set net [[$tie findITerm L_LO] getNet]
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
    }
  }
}
puts "Inferred clock gates on test_mode: $gates"

set_dft_config -max_chains $scan_chains -clock_mixing no_mix
report_dft_config
scan_replace

write_db $build/3_scan.odb
