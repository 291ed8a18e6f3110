# Picture of the placed layout, drawn by klayout from a DEF
source $::env(FLOW_DIR)/setup.tcl
read_db $build/6_dplace.odb

set def $build/6_dplace.def
write_def $def

set lefs [list [file normalize $kit/sg13g2_stdcell/lef/sg13g2_tech.lef] [file normalize $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef]]
foreach macro $macro_masters {
  lappend lefs [file normalize $kit/sg13g2_sram/lef/$macro.lef]
}
foreach block $block_masters {
  lappend lefs [file normalize $::env(BLOCK_VIEWS)/$block.lef]
}
set die [[ord::get_db_block] getDieArea]
set aspect [expr {double([$die dy]) / [$die dx]}]
# Cells and macros only by default; IMAGE_LAYERS adds the grid's top metals when asked for.
set layers [list OUTLINE PLACEMENT_BLK]
if {[info exists ::env(IMAGE_LAYERS)]} {
  set layers $::env(IMAGE_LAYERS)
}
exec klayout -zz -rd def_file=$def -rd lefs=[join $lefs] -rd layers=$layers \
  -rd out_file=$build/$level.png -rd width=1000 -rd aspect=$aspect -r $::env(FLOW_DIR)/layout_image.py
