# Small two-level design, functional mode
create_clock -name clk -period 13.333 [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_propagated_clock [get_clocks clk]

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 [get_ports d_in]
set_load 0.01 [get_ports d_out]
set_input_delay -clock clk 2.0 [get_ports d_in]
set_output_delay -clock clk 2.0 [get_ports d_out]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set srams [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -early -cell_delay 0.60 $srams
set_timing_derate -late -cell_delay 2.20 $srams
set_timing_derate -late -cell_check 2.55 $srams
