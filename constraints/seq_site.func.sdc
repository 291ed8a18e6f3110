# seq_site in functional mode

create_clock -name clk_vec -period 8.574 [get_ports clk_vec]

# Test mode and scan shift are off in functional operation.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] seq_site.common.sdc]

# Scan ports
# Outside shift the chain ends carry functional values, so the scan ports keep the register bus's budgets.
set_input_delay {*}$vector_clock -max 4.0 [get_ports {scan_in[*]}]
set_input_delay {*}$vector_clock -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$vector_clock -max 4.0 [get_ports {scan_out[*]}]
set_output_delay {*}$vector_clock -min 0.0 [get_ports {scan_out[*]}]
