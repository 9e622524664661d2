# One clock for the hold-repair cases
create_clock -name clk -period 13.333 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_input_delay -clock clk 1.0 [get_ports d_in*]
set_output_delay -clock clk 1.0 [get_ports d_out*]
