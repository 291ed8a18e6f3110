# Site outline, macros and pins

# The top is 4 sites and 240 um of margins and channels wide, 1.6:1, and its strips take 712 um of its height.
set die_width [snap $site_width 0.48]
set top_width [expr {4 * $site_width + 240}]
set die_height [snap [expr {$top_width / 1.6 - $top_strips_height}] 0.42]
set core_x [snap $core_margin 0.48]
set core_y [snap $core_margin 0.42]
set row_count [expr {int(($die_height - 2 * $core_y) / 3.78)}]
set core_top [expr {$core_y + $row_count * 3.78}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$die_width - $core_x}] $core_top]
routing_tracks

# Cache data macros
# Both face the spine between them, the upper one R0 with its pins down and the lower one MX with its pins up.
# The bus capture, lookahead and tags sit north of them, the sequencer, compare and registers south.
lassign [macros_of RM_IHPSG13_2P_512x32_c2_bm_bist] upper lower
set master [$upper getMaster]
set macro_width [expr {[$master getWidth] / 1000.0}]
set macro_height [expr {[$master getHeight] / 1000.0}]
set free_height [expr {$core_top - $core_y - 2 * $macro_height - $macro_spine}]
set north_band [expr {round($free_height * $north_band_fraction / 3.78) * 3.78}]
set macro_x [snap [expr {($die_width - $macro_width) / 2}] 0.48]
set upper_y [expr {$core_top - $north_band - $macro_height}]
set lower_y [expr {$upper_y - $macro_spine - $macro_height}]
place_macro -macro_name [$upper getName] -location [list $macro_x $upper_y] -orientation R0
place_macro -macro_name [$lower getName] -location [list $macro_x $lower_y] -orientation MX
keep_out $upper $macro_halo $macro_halo_pin_side $macro_halo $macro_halo
keep_out $lower $macro_halo $macro_halo $macro_halo $macro_halo_pin_side

# Pins
# The south edge follows the formatter, with code[2n], code[2n+1] and fail[n] for each channel and code_valid last.
set south {}
for {set n 0} {$n < 24} {incr n} {
  lappend south code\[[expr {2 * $n}]\] code\[[expr {2 * $n + 1}]\] fail\[$n\]
}
lappend south code_valid
edge_pins $south south $pin_layer $pin_corner_margin [expr {$die_width - $pin_corner_margin}]

set north {}
foreach port $north_pins {
  lappend north {*}[port_bits $port]
}
edge_pins $north north $pin_layer $pin_corner_margin [expr {$die_width - $pin_corner_margin}]
