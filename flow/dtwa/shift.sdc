# dtwa scan shift mode

# Clocks
# The tester shifts both domains at 50 ns. They stay asynchronous, since
# their chains never meet.
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# scan_en selects the scan inputs of every flop. test_mode forces the clock
# gates on, bypasses the reset synchronizers and deselects the SRAMs.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {egress_valid egress_last egress_data[*]}]
set_max_transition 1.0 [current_design]

source /opt/signoff/sdc.tcl

# Core domain ports
# Chain 3 and the ring ports belong to ring_clk, every other port to clk.
set core [at_mean_arrival clk]
set core_in [get_ports {rst_n ingress_valid ingress_last ingress_data[*] egress_ready
  scan_in[0] scan_in[1] scan_in[2] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]
  scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19]}]
set_input_delay {*}$core -max 15.0 $core_in
set_input_delay {*}$core -min 0.0 $core_in
set core_out [get_ports {ingress_ready egress_valid egress_last egress_data[*]
  scan_out[0] scan_out[1] scan_out[2] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]
  scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19]}]
set_output_delay {*}$core -max 15.0 $core_out
set_output_delay {*}$core -min 0.0 $core_out

# Ring domain ports
set ring [at_mean_arrival ring_clk]
set ring_in [get_ports {ring_rst_n ring_in_valid ring_in_data[*] scan_in[3]}]
set_input_delay {*}$ring -max 15.0 $ring_in
set_input_delay {*}$ring -min 0.0 $ring_in
set ring_out [get_ports {ring_out_valid ring_out_data[*] scan_out[3]}]
set_output_delay {*}$ring -max 15.0 $ring_out
set_output_delay {*}$ring -min 0.0 $ring_out

# Clock domain crossings
# Between the domains only the FIFO pointers and data and the reset wires
# connect, as in functional mode. We keep the same one-period bound and drop
# the hold check between the asynchronous clocks.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical Liberty view only, which stands in at every corner.
# We scale its read delay and its setup by the standard cells' spread from
# tt_025C_1v80 to ss_100C_1v60 (late) and ff_n40C_1v95 (early), which is
# wider than the kit's slow and fast views of an earlier build of the macro
# give. Both corners run with one set of factors, so each corner also carries
# the other's, which only adds pessimism.
# The SRAMs' hold time is negative, so an early check derate below 1 would be
# the safe side, but the sign-off takes any such factor as a relief. We keep
# the typical hold here, and the SRAM margin check holds every SRAM hold path
# to a hold time of zero instead.
set srams [get_lib_cells {*/sky130_sram_1kbyte_1rw1r_32x256_8 */sky130_sram_2kbyte_1rw1r_32x512_8}]
set_timing_derate -early -cell_delay 0.60 $srams
set_timing_derate -late -cell_delay 2.20 $srams
set_timing_derate -late -cell_check 2.55 $srams
