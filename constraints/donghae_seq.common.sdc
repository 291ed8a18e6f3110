# donghae_seq port budgets and analysis settings on the vector clock, shared by every mode

# Drivers and loads
# Outside pins are driven by mid-size buffers and load the chip's routes to the formatters and the host.
set data_inputs [delete_from_list [all_inputs] [get_ports {clk_vec clk_reg}]]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_vec clk_reg}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
set_load 0.020 [all_outputs]
# Fanout 8 is the kit's Liberty limit, and sign-off holds every net on IHP to it, clocks too.
set_max_fanout 8 [current_design]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port budgets on clk_vec
source /opt/signoff/sdc.tcl
set vector_clock [at_mean_arrival clk_vec]

# Pattern load, west edge
set load_inputs [get_ports {load_valid load_data[*]}]
set_input_delay {*}$vector_clock -max 3.4 $load_inputs
set_input_delay {*}$vector_clock -min 0.0 $load_inputs
set_output_delay {*}$vector_clock -max 3.4 [get_ports load_ready]
set_output_delay {*}$vector_clock -min 0.0 [get_ports load_ready]

# Site vectors and compare returns, south edge
set vector_outputs [get_ports {site*_code[*] site*_code_valid}]
set_output_delay {*}$vector_clock -max 4.3 $vector_outputs
set_output_delay {*}$vector_clock -min 0.0 $vector_outputs
set_input_delay {*}$vector_clock -max 3.9 [get_ports {site*_fail[*]}]
set_input_delay {*}$vector_clock -min 0.0 [get_ports {site*_fail[*]}]
