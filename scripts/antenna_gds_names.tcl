# Names the cell under each gate that the GDS antenna check lists (scripts/antenna_gds_report.py), with the nets
# on its input pins. A gate inside a partition is looked up in the partition's database, after undoing the
# instance's placement; a gate inside an SRAM gives the SRAM.
# Environment: SUMMARY (the check's summary.txt), DB (the level's final database), BLOCK_DB (the partition's final
# database, for a top), OUT (the named list).
set block_db_file [expr {[info exists ::env(BLOCK_DB)] ? $::env(BLOCK_DB) : ""}]
set db [odb::dbDatabase_create]
odb::read_db $db $::env(DB)
set block [[$db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set inner_block ""
if {$block_db_file ne ""} {
  set inner_db [odb::dbDatabase_create]
  odb::read_db $inner_db $block_db_file
  set inner_block [[$inner_db getChip] getBlock]
}

# The smallest instance whose box holds the point, fill and tap cells aside
proc cell_at {block x y} {
  set found ""
  set found_area 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
      continue
    }
    if {[string match sg13g2_fill* [[$inst getMaster] getName]] || [string match sg13g2_decap* [[$inst getMaster] getName]]} {
      continue
    }
    set area [expr {double([$box getDX]) * [$box getDY]}]
    if {$found eq "" || $area < $found_area} {
      set found $inst
      set found_area $area
    }
  }
  return $found
}

# A macro's inputs are too many to list; a cell's are given with their nets.
proc describe {inst} {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    return "[$inst getName] ([[$inst getMaster] getName]), a gate inside it"
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
    }
  }
  return "[$inst getName] ([[$inst getMaster] getName]) [join $nets {, }]"
}

set in [open $::env(SUMMARY)]
set out [open $::env(OUT) w]
set rows 0
while {[gets $in line] >= 0} {
  if {![regexp {^(fails|stands)\s+(\S+)\s+(\S+)\s+(\S+)\s+\d+\s+\(([-0-9.]+), ([-0-9.]+)\) in (\S+)} $line -> verdict rule ratio largest x y cell]} {
    continue
  }
  incr rows
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  # A net wholly inside the partition is given in the partition's own coordinates.
  if {$inner_block ne "" && $cell eq [$inner_block getName]} {
    set inner [cell_at $inner_block $px $py]
    puts $out "$verdict $rule $ratio $largest ($x, $y) in $cell: [expr {$inner eq {} ? {no cell here} : [describe $inner]}]"
    continue
  }
  set inst [cell_at $block $px $py]
  if {$inst eq ""} {
    puts $out "$verdict $rule $ratio $largest ($x, $y) in $cell: no cell here"
    continue
  }
  set name [describe $inst]
  if {$inner_block ne "" && [[$inst getMaster] getType] eq "BLOCK" && [[$inst getMaster] getName] eq [$inner_block getName]} {
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set lx [expr {$px - [$box xMin]}]
    set ly [expr {$py - [$box yMin]}]
    if {$orient in {MY R180}} { set lx [expr {[$box xMax] - $px}] }
    if {$orient in {MX R180}} { set ly [expr {[$box yMax] - $py}] }
    set inner [cell_at $inner_block $lx $ly]
    set name "[$inst getName] / [expr {$inner eq {} ? {no cell here} : [describe $inner]}]"
  }
  puts $out "$verdict $rule $ratio $largest ($x, $y) in $cell: $name"
}
close $in
close $out
puts "named $rows gates into $::env(OUT)"
