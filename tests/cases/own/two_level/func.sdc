# Small two-level design, functional mode
create_clock -name clk -period 13.333 [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_propagated_clock [get_clocks clk]

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 [get_ports d_in]
set_load 0.01 [get_ports d_out]
set_input_delay -clock clk 2.0 [get_ports d_in]
set_output_delay -clock clk 2.0 [get_ports d_out]
