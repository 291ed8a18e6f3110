# Copy of a placed database on which the floorplan check must fail: its first macro is flipped, and the flop at
# the end of scan chain 0 takes its reset through a new inverter, away from the functional reset.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    puts "Flipping [$inst getName] from [$inst getOrient]"
    $inst setPlacementStatus PLACED
    $inst setOrient [expr {[$inst getOrient] eq "R0" ? "MX" : "R0"}]
    break
  }
}

# End of chain 0, through any buffers that repair put before the port
set net [[$block findBTerm scan_out\[0\]] getNet]
while {1} {
  set driver [[$net getFirstOutput] getInst]
  if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    break
  }
  set net [[$driver findITerm A] getNet]
}
set reset [$driver findITerm RESET_B]
set old [$reset getNet]
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_1] damage_reset_inverter]
lassign [$driver getLocation] x y
$inverter setLocation $x $y
$inverter setPlacementStatus PLACED
set new [odb::dbNet_create $block damage_reset_net]
$reset disconnect
$reset connect $new
[$inverter findITerm A] connect $old
[$inverter findITerm Y] connect $new
puts "Resetting [$driver getName] through [$inverter getName] in place of [$old getName]"
write_db $::env(DAMAGED_DB)
