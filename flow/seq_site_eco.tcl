# ECO settings of seq_site
# Nets with pins on both sides of a macro are kept from the repair (see eco.tcl, Nets across the macros).
set eco_keep_macro_nets 1
