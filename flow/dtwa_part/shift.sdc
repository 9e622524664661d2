# dtwa_part scan shift mode

# core clock at the shift rate
create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Shift holds scan enable and test mode high, so every flop loads from its
# scan input and the clock gates stay open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# every data port
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$outside -max 17.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 17.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs
