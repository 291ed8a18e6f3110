# seq_site in scan shift at 25 MHz

create_clock -name clk_vec -period 40.0 [get_ports clk_vec]

# The chains shift with the clock gates transparent, so test mode and the scan enable are both held high.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] seq_site.common.sdc]

# Scan chains
# The top gives its scan pins 10 ns at the tester and needs about 4 ns to carry a chain between its north pins
# and the site, so the site's scan ports get 14 ns.
set_input_delay {*}$vector_clock -max 14.0 [get_ports {scan_in[*]}]
set_input_delay {*}$vector_clock -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$vector_clock -max 14.0 [get_ports {scan_out[*]}]
set_output_delay {*}$vector_clock -min 0.0 [get_ports {scan_out[*]}]
