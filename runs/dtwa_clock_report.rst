Clock report of the release run
===============================

Generated file: written by ``scripts/own/clock_report.tcl`` through ``make
handoff`` (``clock_report.rst`` of the hand-off folder) in the release run
of commit b57ee28 (``dtwa_release.rst``), and copied here below this
paragraph without its own title line, otherwise unchanged.

Clock insertion at ss_100C_1v60
-------------------------------

Written by scripts/own/clock_report.tcl from the netlists build/signoff/dtwa/layout/final.v and build/signoff/dtwa_part/layout/final.v, the parasitics build/signoff/dtwa/parasitics/ss_100C_1v60.spef and build/signoff/dtwa_part/parasitics/ss_100C_1v60.spef, and the constraints flow/dtwa/func.sdc. Arrivals are in ns from the clock port, nominal, without OCV derates.

===================  =====  =====  =====  =======  =====
sinks                count  least  mean   largest  skew
===================  =====  =====  =====  =======  =====
u_part0 flip-flops   2476   4.917  5.092  5.170    0.252
u_part1 flip-flops   2476   4.916  5.091  5.168    0.252
u_part2 flip-flops   2476   4.916  5.091  5.168    0.252
u_part3 flip-flops   2476   4.917  5.093  5.170    0.252
top's own registers  6331   4.794  4.998  5.237    0.444
SRAM clock pins      16     4.841  5.069  5.208    0.367
core domain (clk)    16251  4.794  5.055  5.237    0.444
ring_clk tree        447    1.672  1.687  1.700    0.028
===================  =====  =====  =====  =======  =====

The SRAM clock pins below carry the load of the kit's typical-only Liberty view at every corner. The offset is the pin's arrival less the mean arrival of its data registers.

==========================  =======  =================  =====  =====  =====  =======  ======
SRAM clock pin              arrival  registers          count  least  mean   largest  offset
==========================  =======  =================  =====  =====  =====  =======  ======
u_dist0.g_256.u_sram/clk0   5.208    launch write data  41     4.932  4.944  4.994    +0.263
u_dist0.g_256.u_sram/clk1   5.056    capture read data  32     4.977  4.998  5.055    +0.058
u_dist1.g_256.u_sram/clk0   5.103    launch write data  41     4.944  4.962  5.009    +0.141
u_dist1.g_256.u_sram/clk1   5.031    capture read data  32     4.859  5.010  5.030    +0.021
u_dist2.g_256.u_sram/clk0   5.072    launch write data  41     4.922  4.994  5.046    +0.078
u_dist2.g_256.u_sram/clk1   5.161    capture read data  32     4.995  5.006  5.013    +0.155
u_dist3.g_256.u_sram/clk0   5.141    launch write data  41     4.913  4.940  5.018    +0.201
u_dist3.g_256.u_sram/clk1   5.018    capture read data  32     4.915  4.922  4.928    +0.096
u_label0.g_256.u_sram/clk0  5.090    launch write data  64     4.934  5.036  5.108    +0.054
u_label0.g_256.u_sram/clk1  4.949    capture read data  32     4.951  4.959  4.964    -0.009
u_label1.g_256.u_sram/clk0  5.112    launch write data  74     4.909  5.016  5.099    +0.096
u_label1.g_256.u_sram/clk1  5.024    capture read data  32     5.003  5.009  5.023    +0.015
u_label2.g_256.u_sram/clk0  5.205    launch write data  76     4.934  5.059  5.105    +0.146
u_label2.g_256.u_sram/clk1  5.087    capture read data  32     5.064  5.097  5.149    -0.010
u_queue.g_512.u_sram/clk0   5.009    launch write data  42     4.839  4.936  4.958    +0.073
u_queue.g_512.u_sram/clk1   4.841    capture read data  64     4.794  4.809  4.840    +0.032
==========================  =======  =================  =====  =====  =====  =======  ======

0 of 16 SRAM clock pins are more than 0.3 ns, the skew budget between an SRAM clock pin and its capture registers, from their data registers.

Core domain at ss_100C_1v60: insertion 4.794 to 5.237 ns against 6.0 ns, skew 0.444 ns against 0.7 ns, PASS.

Clock insertion at ff_n40C_1v95
-------------------------------

Written by scripts/own/clock_report.tcl from the netlists build/signoff/dtwa/layout/final.v and build/signoff/dtwa_part/layout/final.v, the parasitics build/signoff/dtwa/parasitics/ff_n40C_1v95.spef and build/signoff/dtwa_part/parasitics/ff_n40C_1v95.spef, and the constraints flow/dtwa/func.sdc. Arrivals are in ns from the clock port, nominal, without OCV derates.

===================  =====  =====  =====  =======  =====
sinks                count  least  mean   largest  skew
===================  =====  =====  =====  =======  =====
u_part0 flip-flops   2476   1.869  1.909  1.931    0.062
u_part1 flip-flops   2476   1.868  1.909  1.931    0.062
u_part2 flip-flops   2476   1.869  1.909  1.931    0.062
u_part3 flip-flops   2476   1.869  1.909  1.931    0.062
top's own registers  6331   1.808  1.874  1.956    0.148
SRAM clock pins      16     1.829  1.907  1.974    0.145
core domain (clk)    16251  1.808  1.895  1.974    0.166
ring_clk tree        447    0.636  0.642  0.648    0.011
===================  =====  =====  =====  =======  =====

The SRAM clock pins below carry the load of the kit's typical-only Liberty view at every corner. The offset is the pin's arrival less the mean arrival of its data registers.

==========================  =======  =================  =====  =====  =====  =======  ======
SRAM clock pin              arrival  registers          count  least  mean   largest  offset
==========================  =======  =================  =====  =====  =====  =======  ======
u_dist0.g_256.u_sram/clk0   1.974    launch write data  41     1.858  1.862  1.878    +0.112
u_dist0.g_256.u_sram/clk1   1.905    capture read data  32     1.870  1.879  1.904    +0.025
u_dist1.g_256.u_sram/clk0   1.924    launch write data  41     1.860  1.867  1.883    +0.058
u_dist1.g_256.u_sram/clk1   1.895    capture read data  32     1.830  1.887  1.895    +0.008
u_dist2.g_256.u_sram/clk0   1.897    launch write data  41     1.842  1.869  1.898    +0.028
u_dist2.g_256.u_sram/clk1   1.928    capture read data  32     1.869  1.874  1.878    +0.054
u_dist3.g_256.u_sram/clk0   1.933    launch write data  41     1.838  1.849  1.878    +0.084
u_dist3.g_256.u_sram/clk1   1.876    capture read data  32     1.839  1.842  1.845    +0.034
u_label0.g_256.u_sram/clk0  1.927    launch write data  64     1.843  1.885  1.921    +0.042
u_label0.g_256.u_sram/clk1  1.865    capture read data  32     1.867  1.871  1.873    -0.006
u_label1.g_256.u_sram/clk0  1.924    launch write data  74     1.838  1.875  1.908    +0.049
u_label1.g_256.u_sram/clk1  1.885    capture read data  32     1.876  1.879  1.885    +0.007
u_label2.g_256.u_sram/clk0  1.944    launch write data  76     1.843  1.889  1.908    +0.055
u_label2.g_256.u_sram/clk1  1.901    capture read data  32     1.889  1.902  1.920    -0.002
u_queue.g_512.u_sram/clk0   1.896    launch write data  42     1.824  1.864  1.873    +0.032
u_queue.g_512.u_sram/clk1   1.829    capture read data  64     1.808  1.815  1.829    +0.014
==========================  =======  =================  =====  =====  =====  =======  ======

0 of 16 SRAM clock pins are more than 0.3 ns, the skew budget between an SRAM clock pin and its capture registers, from their data registers.

Core domain at ff_n40C_1v95: insertion 1.808 to 1.974 ns against 6.0 ns, skew 0.166 ns against 0.7 ns, PASS.
