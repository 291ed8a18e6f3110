# seq_site clock, port budgets and analysis settings shared by every mode

# Vector clock
set_clock_uncertainty -setup 0.26 [get_clocks clk_vec]
set_clock_uncertainty -hold 0.05 [get_clocks clk_vec]

# Drivers and loads
# The site's pins face the top's port buffers and clamps, and its clock pin the top's clock tree.
set data_inputs [delete_from_list [all_inputs] [get_ports clk_vec]]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk_vec]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
set_load 0.010 [all_outputs]
# Fanout 8 is the kit's Liberty limit, and sign-off holds every net on IHP to it, clocks too.
set_max_fanout 8 [current_design]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port budgets
# The site's budgets come from the top's. Both levels count from the same mean clock arrival, since the top
# balances its tree to the site's leaves, so a cycle leaves 8.574 - 0.26 = 8.31 ns to share across the edge.
# An input delay is the top's part ahead of the site's pin, an output delay the top's part after it, and the
# site keeps the rest. All minimum delays are 0 ns, as at the top.
source /opt/signoff/sdc.tcl
set vector_clock [at_mean_arrival clk_vec]

# Pattern bus, E4 to E5
# The launch register in the spine reaches the farthest site over about 3.1 mm of buffered wire with four loads,
# about 2.7 ns with its clock to output. We give the top 4.0 ns, and the site keeps 4.3 ns for the line compare
# and the capture enable of its buffers.
set bus_inputs [get_ports {bus_valid bus_line[*] bus_data[*] bus_inv_valid bus_inv_line[*]}]
set_input_delay {*}$vector_clock -max 4.0 $bus_inputs
set_input_delay {*}$vector_clock -min 0.0 $bus_inputs

# Line requests, E0 to E1
# The E1 queue register stands beside the site's pins in the bus channel and needs about 1.5 ns for its wire,
# entry select and setup. We give it 3.0 ns, and the site keeps 5.3 ns from its E0 register. The credit comes
# back from the same queue, about 0.8 ns away, and gets 2.0 ns.
set request_outputs [get_ports {req_valid req_demand req_line[*]}]
set_output_delay {*}$vector_clock -max 3.0 $request_outputs
set_output_delay {*}$vector_clock -min 0.0 $request_outputs
set_input_delay {*}$vector_clock -max 2.0 [get_ports req_credit]
set_input_delay {*}$vector_clock -min 0.0 [get_ports req_credit]

# Register bus, run control and reset
# These come from the register port and power control in the top's north strip and return there, up to 0.7 mm
# down and 3.1 mm across, about 2.5 ns with the top's register and read mux. We give the top 4.0 ns each way,
# and the site keeps 4.3 ns for the run between its north edge and its registers in the south band. The reset
# is released by a top register on the free clock, so its recovery and removal are timed like data.
set control_inputs [get_ports {cfg_sel cfg_we cfg_addr[*] cfg_wdata[*] start rst_n}]
set control_outputs [get_ports {cfg_rdata[*] busy}]
set_input_delay {*}$vector_clock -max 4.0 $control_inputs
set_input_delay {*}$vector_clock -min 0.0 $control_inputs
set_output_delay {*}$vector_clock -max 4.0 $control_outputs
set_output_delay {*}$vector_clock -min 0.0 $control_outputs

# Vector and compare returns, south edge
# Between the site's pins and the top's, code passes an AND clamp and fail a port buffer in the 50 um south
# strip, about 0.4 ns. The site's budgets are the top's 4.3 and 3.9 ns with 0.8 ns added for that.
set vector_outputs [get_ports {code[*] code_valid}]
set_output_delay {*}$vector_clock -max 5.1 $vector_outputs
set_output_delay {*}$vector_clock -min 0.0 $vector_outputs
set_input_delay {*}$vector_clock -max 4.7 [get_ports {fail[*]}]
set_input_delay {*}$vector_clock -min 0.0 [get_ports {fail[*]}]
