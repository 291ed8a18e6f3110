# donghae_seq in functional mode

# Clocks
create_clock -name clk_vec -period 8.574 [get_ports clk_vec]
create_clock -name clk_reg -period 40.0 [get_ports clk_reg]
set_clock_uncertainty -setup 0.26 [get_clocks {clk_vec clk_reg}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_vec clk_reg}]

# Test mode and scan shift are off in functional operation.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] donghae_seq.common.sdc]

# Register port, north edge
set register_clock [at_mean_arrival clk_reg]
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_clock -max 16.0 $register_inputs
set_input_delay {*}$register_clock -min 0.0 $register_inputs
set_output_delay {*}$register_clock -max 16.0 $register_outputs
set_output_delay {*}$register_clock -min 0.0 $register_outputs

# Scan ports, north edge
# Outside shift the chain ends carry functional values, so the scan ports stay timed. 1.5 ns at the pin leaves
# the route across the die and the site's own 4.0 ns scan budget inside the cycle.
set_input_delay {*}$vector_clock -max 1.5 [get_ports {scan_in[*]}]
set_input_delay {*}$vector_clock -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$vector_clock -max 1.5 [get_ports {scan_out[*]}]
set_output_delay {*}$vector_clock -min 0.0 [get_ports {scan_out[*]}]

# Register port crossing
# clk_reg and clk_vec are asynchronous. Only the handshake levels, through two-flop synchronisers, and the held
# words that they qualify pass between them, so every path between the two clocks is bounded to one vector cycle
# in place of an edge relation, and has no hold check.
set_max_delay 8.574 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_vec]
set_max_delay 8.574 -ignore_clock_latency -from [get_clocks clk_vec] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_vec]
set_false_path -hold -from [get_clocks clk_vec] -to [get_clocks clk_reg]

# Asynchronous inputs
# vdd_site_good reaches its synchroniser and the asynchronous set of the power-loss flop, which raises iso_en
# without waiting for a clock. Both paths are bounded to one vector cycle in place of a clocked budget.
set_max_delay 8.574 -ignore_clock_latency -from [get_ports vdd_site_good]
set_false_path -hold -from [get_ports vdd_site_good]

# The resets assert asynchronously and are released by their synchronisers, which the pins reach only at their
# clear inputs. Each is bounded to one cycle of the clock that releases it.
set_max_delay 8.574 -ignore_clock_latency -from [get_ports rst_vec_n]
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_reg_n]
set_false_path -hold -from [get_ports {rst_vec_n rst_reg_n}]
