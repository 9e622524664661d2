# dtwa, the top level
include = "signoff/dtwa.limits.toml"
design = "design.json"
patience = 4

[vars]
part_views = "build/dtwa_part/abstract"
sram_views = "build/dtwa/sram"

[files]
synth = "build/dtwa/results/sky130hd/dtwa/base/1_2_yosys.v"
odb = "build/dtwa_eco/results/sky130hd/dtwa/base/6_final.odb"
gds = "build/dtwa_eco/results/sky130hd/dtwa/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/dtwa/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/dtwa/shift.sdc"]

# Hardened partition, from the partition flow's views
[[macro]]
name = "dtwa_part"
lef = "$part_views/dtwa_part.lef"
gds = "$part_views/dtwa_part.gds"
lib = { slow = "$part_views/dtwa_part_slow.lib", typical = "$part_views/dtwa_part_typ.lib", fast = "$part_views/dtwa_part_fast.lib" }

# Plane SRAMs, with the run-time views that flow/dtwa/sram_views.tcl writes
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$sram_views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = { typical = "$sram_views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" }

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$sram_views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = { typical = "$sram_views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }

[[timing.macro_pin]]
name = ["u_*.u_sram/din0*", "u_*.u_sram/addr0*", "u_*.u_sram/addr1*", "u_*.u_sram/wmask0*",
        "u_*.u_sram/csb0", "u_*.u_sram/csb1", "u_*.u_sram/web0", "u_*.u_sram/clk0", "u_*.u_sram/clk1"]
reason = "the kit characterizes the SRAM inputs to 0.04 ns of slew, which no cell meets over the wire to the pin; the SDC holds them to 1.0 ns"

[[allow]]
what = "constant_output"
names = ["egress_data[15]", "egress_data[31]", "egress_data[47]", "egress_data[63]", "egress_data[79]", "egress_data[95]", "egress_data[111]", "egress_data[127]"]
reason = "bit 15 of each egress pixel is reserved and driven zero (doc/interface.rst, egress beat)"

# Clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_fifo.wr_gray*", "u_cmd_fifo.rd_gray*", "u_rsp_fifo.wr_gray*", "u_rsp_fifo.rd_gray*", "u_cmd_fifo.rd_binary[2]", "u_rsp_fifo.rd_binary[2]"]
stages = 3
reason = "Gray-coded FIFO pointers into three-stage synchronizers; the top bit of a Gray count equals the binary count's, and synthesis keeps one register for both"

[[crossing]]
scheme = "qualified"
from = ["u_cmd_fifo.memory*", "u_rsp_fifo.memory*"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "ring_rst_n"]
stages = 2
gated_by = ["test_mode"]
modes = ["func"]
reason = "each FIFO side takes the other domain's raw reset into a two-stage synchronizer of its own"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside resets, asserted asynchronously and released through reset_sync in their own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in shift the reset synchronizers pass the pins straight through, so the tester drives every reset"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_part*.scan_in"]
modes = ["func"]
reason = "the tester holds the scan inputs in functional mode, and with scan_en at 0 they select no register's data"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's chains 0 to 3 are stitched after global placement, and the RTL ties their scan outputs low"
