# donghae_seq in standby
#
# The sites are off, so their outputs are clamped and their clocks stopped, while the loader, the register port
# and the pattern memory keep running. Standby entry and power-up, which run the site clocks with iso_en high,
# are timed in the functional mode, whose constraints this mode takes over.

# iso_en is high in standby, so every clamp enable is low and holds its site's output at 0.
set_case_analysis 0 [get_pins {u_clamp_site*/g_bit[*].u_and/B}]

# The sites' root gates stay closed in standby, so no site clock runs.
set_case_analysis 0 [get_pins {u_gate_site*/u_gate/u_cell/GCLK}]

source [file join [file dirname [info script]] donghae_seq.func.sdc]
