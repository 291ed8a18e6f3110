# Abstract and netlists of one level for the chip
read_db $::env(HANDOFF_DB)
set_thread_count $::env(HANDOFF_THREADS)
set level [[ord::get_db_block] getName]
set out $::env(HANDOFF_DIR)

write_verilog $out/netlist/$level.v
write_verilog -include_pwr_gnd $out/netlist/$level.pg.v

# Every routed layer is blocked whole, so the chip routes only to the pins on the edges.
if {$::env(HANDOFF_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}
puts "written: netlists of $level[expr {$::env(HANDOFF_LEF) ne "" ? " and its abstract" : ""}]"
