# dtwa, the top level: limits of the specification
kind = "block"
kit = "sky130hd"
cells = 30000

[timing]
max_delay_ns = 13.333

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

# ports in func
[[timing.port]]
name = "ingress_*"
modes = ["func"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]

[[timing.port]]
name = "egress_*"
modes = ["func"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.7]
load_ff = 20.0

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 18.0]

# ports in shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 15.0]
output_ns = [0.0, 15.0]

# drivers and loads in every mode
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "met5"
top_supply_layer = "met5"

[power.macro_mw]
sky130_sram_1kbyte_1rw1r_32x256_8 = 8.0
sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0

[[goal]]
figure = "bench_tile_cycles"
max = 2400

# outline at RTL freeze: 2,500 x 2,700 um
[[goal]]
figure = "die_area_um2"
max = 6750000
