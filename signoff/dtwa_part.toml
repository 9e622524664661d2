# dtwa_part, the lane partition
include = "signoff/dtwa_part.limits.toml"
design = "designs/dtwa_part.json"

[files]
synth = "build/dtwa_part/results/sky130hd/dtwa_part/base/1_2_yosys.v"
odb = "build/dtwa_part_eco/results/sky130hd/dtwa_part/base/6_final.odb"
gds = "build/dtwa_part_eco/results/sky130hd/dtwa_part/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/dtwa_part/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/dtwa_part/shift.sdc"]

# Port budgets, derived in the partition budget document

# lane exchange
[[timing.port]]
name = "fwd_in*"
modes = ["func"]
input_ns = [-0.45, 2.7]

[[timing.port]]
name = "bwd_in*"
modes = ["func"]
input_ns = [-0.45, 2.7]

[[timing.port]]
name = "fwd_out*"
modes = ["func"]
output_ns = [0.0, 10.433]

[[timing.port]]
name = "bwd_out*"
modes = ["func"]
output_ns = [0.0, 10.433]

# plane requests and scan outputs, flip-flop to the steering band
[[timing.port]]
name = "dist_wr_*"
modes = ["func"]
output_ns = [0.0, 9.933]

[[timing.port]]
name = "dist_rd_valid"
modes = ["func"]
output_ns = [0.0, 9.933]

[[timing.port]]
name = "dist_rd_bank*"
modes = ["func"]
output_ns = [0.0, 9.933]

[[timing.port]]
name = "dist_rd_addr*"
modes = ["func"]
output_ns = [0.0, 9.933]

[[timing.port]]
name = "label_wr_*"
modes = ["func"]
output_ns = [0.0, 9.933]

[[timing.port]]
name = "label_rd_valid"
modes = ["func"]
output_ns = [0.0, 9.933]

[[timing.port]]
name = "label_rd_queue"
modes = ["func"]
output_ns = [0.0, 9.933]

[[timing.port]]
name = "label_rd_addr*"
modes = ["func"]
output_ns = [0.0, 9.933]

[[timing.port]]
name = "queue_push_*"
modes = ["func"]
output_ns = [0.0, 9.933]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 9.933]

# plane returns from the steering registers
[[timing.port]]
name = "dist_rd_data*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "label_rd_data*"
modes = ["func"]
input_ns = [0.0, 4.0]

# sequencer controls, reset, ties and test inputs
[[timing.port]]
name = "ctl_*"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "part_id*"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 5.0]

# every port in shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 17.0]
output_ns = [0.0, 17.0]

# boundary loads in every mode: an exchange wire runs up to 122 um between
# pins at the turn of the chain, and every other output may carry up to
# 100 fF before the top buffers its wire
[[timing.port]]
name = "fwd_out*"
load_ff = 70.0

[[timing.port]]
name = "bwd_out*"
load_ff = 70.0

[[timing.port]]
name = "dist_*"
load_ff = 100.0

[[timing.port]]
name = "label_*"
load_ff = 100.0

[[timing.port]]
name = "queue_push_*"
load_ff = 100.0

[[timing.port]]
name = "scan_out*"
load_ff = 100.0

# drivers in every mode
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement, and the RTL ties the scan outputs low"

# The plane SRAMs stand in the top's RTL, which the bench simulates around
# the partition.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
