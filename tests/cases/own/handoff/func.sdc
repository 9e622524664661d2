# Small hand-off block, functional mode

# Core clock
create_clock -name clk -period 13.333 [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Functional operation holds test_mode low, so the multiplexer passes q_mid.
set_case_analysis 0 [get_ports test_mode]

# Drivers, loads and derates
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Ports, against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 5.3 [get_ports d_in]
set_input_delay {*}$core -min 0.2 [get_ports d_in]
set_output_delay {*}$core -max 6.7 [get_ports d_out]
set_output_delay {*}$core -min 0.0 [get_ports d_out]
