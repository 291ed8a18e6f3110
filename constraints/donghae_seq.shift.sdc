# donghae_seq in scan shift at 25 MHz

# Clock
# In test mode the register port takes clk_vec through its clock mux, so clk_reg clocks nothing.
create_clock -name clk_vec -period 40.0 [get_ports clk_vec]
set_clock_uncertainty -setup 0.26 [get_clocks clk_vec]
set_clock_uncertainty -hold 0.05 [get_clocks clk_vec]

# The chains shift with the clock gates transparent, so test mode and the scan enable are both held high.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds both resets released and the site supply on while the chains shift.
set_case_analysis 1 [get_ports {rst_vec_n rst_reg_n}]
set_case_analysis 1 [get_ports vdd_site_good]

source [file join [file dirname [info script]] donghae_seq.common.sdc]

# Register port, north edge
# Its registers shift on clk_vec here, so the port keeps its 16 ns against that clock.
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$vector_clock -max 16.0 $register_inputs
set_input_delay {*}$vector_clock -min 0.0 $register_inputs
set_output_delay {*}$vector_clock -max 16.0 $register_outputs
set_output_delay {*}$vector_clock -min 0.0 $register_outputs

# Scan chains, north edge
set_input_delay {*}$vector_clock -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$vector_clock -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$vector_clock -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$vector_clock -min 0.0 [get_ports {scan_out[*]}]
