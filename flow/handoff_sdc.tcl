# Constraints of one mode, written out as read, with the port budgets resolved against this layout's clock tree
read_db $::env(HANDOFF_DB)
set_thread_count $::env(HANDOFF_THREADS)
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# A written file is read back in a session of its own, which writes nothing.
if {$::env(HANDOFF_WRITTEN_SDC) ne ""} {
  write_sdc -no_timestamp $::env(HANDOFF_WRITTEN_SDC)
}
puts "read $::env(HANDOFF_SDC): [llength [all_clocks]] clocks"
