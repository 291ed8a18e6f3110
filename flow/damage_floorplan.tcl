# Copy of a placed database with its first macro flipped, on which the floorplan check must fail
read_db $::env(CHECK_DB)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    puts "Flipping [$inst getName] from [$inst getOrient]"
    $inst setPlacementStatus PLACED
    $inst setOrient [expr {[$inst getOrient] eq "R0" ? "MX" : "R0"}]
    break
  }
}
write_db $::env(DAMAGED_DB)
