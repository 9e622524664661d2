# dtwa_part functional mode

# core clock
create_clock -name clk -period 13.333 [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Scan shift and test mode are off in functional operation, so the scan
# multiplexers and clock gate test enables hold their functional inputs.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# boundary drivers, loads and input transitions
# Outputs carry the largest load that the top may hang on them, and inputs
# may see at most 0.5 ns of transition from the top. The views carry both
# figures as pin limits, so the top's repair and sign-off hold it to them.
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.100 [all_outputs]
set_load 0.070 [get_ports {fwd_out[*] bwd_out[*]}]
set_max_transition 0.5 [all_inputs -no_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# lane exchange
set exchange_in [get_ports {fwd_in[*] bwd_in[*]}]
set exchange_out [get_ports {fwd_out[*] bwd_out[*]}]
set_input_delay {*}$outside -max 2.7 $exchange_in
set_input_delay {*}$outside -min -0.45 $exchange_in
set_output_delay {*}$outside -max 10.433 $exchange_out
set_output_delay {*}$outside -min 0.0 $exchange_out

# plane requests
set requests [get_ports {dist_wr_* dist_rd_valid dist_rd_bank[*] dist_rd_addr[*] label_wr_* label_rd_valid label_rd_queue label_rd_addr[*] queue_push_*}]
set_output_delay {*}$outside -max 9.933 $requests
set_output_delay {*}$outside -min 0.0 $requests

# plane returns
set returns [get_ports {dist_rd_data[*] label_rd_data[*]}]
set_input_delay {*}$outside -max 4.0 $returns
set_input_delay {*}$outside -min 0.0 $returns

# sequencer, reset and ties
set control [get_ports {ctl_* rst_n part_id[*]}]
set_input_delay {*}$outside -max 5.0 $control
set_input_delay {*}$outside -min 0.0 $control

# test
set test_in [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 5.0 $test_in
set_input_delay {*}$outside -min 0.0 $test_in
set_output_delay {*}$outside -max 9.933 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
