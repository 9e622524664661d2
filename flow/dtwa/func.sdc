# dtwa functional mode

# Core clock
create_clock -name clk -period 13.333 [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Ring clock
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.4 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Functional operation holds both test inputs low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {egress_valid egress_last egress_data[*]}]
set_max_transition 1.0 [current_design]

# Budgets are counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Ingress
set core [at_mean_arrival clk]
set ingress_in [get_ports {ingress_valid ingress_last ingress_data[*]}]
set_input_delay {*}$core -max 5.3 $ingress_in
set_input_delay {*}$core -min 0.0 $ingress_in
set_output_delay {*}$core -max 5.3 [get_ports ingress_ready]
set_output_delay {*}$core -min 0.0 [get_ports ingress_ready]

# Egress
set_input_delay {*}$core -max 6.7 [get_ports egress_ready]
set_input_delay {*}$core -min 0.0 [get_ports egress_ready]
set egress_out [get_ports {egress_valid egress_last egress_data[*]}]
set_output_delay {*}$core -max 6.7 $egress_out
set_output_delay {*}$core -min 0.0 $egress_out

# Control ring
set ring [at_mean_arrival ring_clk]
set ring_in [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -max 18.0 $ring_in
set_input_delay {*}$ring -min 0.0 $ring_in
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -max 18.0 $ring_out
set_output_delay {*}$ring -min 0.0 $ring_out

# Clock domain crossings
# Every path between clk and ring_clk runs through a dual-clock FIFO (Gray
# pointers into three-stage synchronizers) or a reset synchronizer. We bound
# each such path to one clk period so that the pointer bits keep their order
# at the far side, and drop its hold check, which has no meaning between
# asynchronous clocks.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Asynchronous resets
# Both resets assert asynchronously and are released through synchronizers in
# each domain, and the FIFOs also take the other domain's raw reset into a
# synchronizer. We bound the reset wires instead of timing them to a clock.
set resets [get_ports {rst_n ring_rst_n}]
set_max_delay 13.333 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Scan ports
# scan_in and scan_out are static in functional operation, since scan_en
# closes every scan multiplexer, and the shift mode times them. We only bound
# their wires here. Each scan input ends at the scan data pin of its chain's
# first register or at a partition's scan input, so the bound runs to the
# registers' data pins alone: the antenna diodes on these nets are inputs
# without a check, which the bound would otherwise time and count.
set scan_in [get_ports {scan_in[*]}]
set scan_ends [all_registers -data_pins]
set_max_delay 13.333 -ignore_clock_latency -from $scan_in -to $scan_ends
set_false_path -hold -from $scan_in -to $scan_ends
set scan_out [get_ports {scan_out[*]}]
set_max_delay 13.333 -ignore_clock_latency -to $scan_out
set_false_path -hold -to $scan_out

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
