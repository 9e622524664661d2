Clock report of release 1.1
===========================

Generated file: written by ``scripts/own/clock_report.tcl`` through ``make
handoff`` (``clock_report.rst`` of the hand-off folder) in the release 1.1
build of commit 168770c (``dtwa_release_1_1.rst``), and copied here below
this paragraph without its own title line, otherwise unchanged.

Clock insertion at ss_100C_1v60
-------------------------------

Written by scripts/own/clock_report.tcl from the netlists build/signoff/dtwa/layout/final.v and build/signoff/dtwa_part/layout/final.v, the parasitics build/signoff/dtwa/parasitics/ss_100C_1v60.spef and build/signoff/dtwa_part/parasitics/ss_100C_1v60.spef, and the constraints flow/dtwa/func.sdc. Arrivals are in ns from the clock port, nominal, without OCV derates.

===================  =====  =====  =====  =======  =====
sinks                count  least  mean   largest  skew
===================  =====  =====  =====  =======  =====
u_part0 flip-flops   2476   4.924  5.066  5.139    0.216
u_part1 flip-flops   2476   4.922  5.064  5.138    0.216
u_part2 flip-flops   2476   4.922  5.064  5.138    0.216
u_part3 flip-flops   2476   4.924  5.066  5.139    0.216
top's own registers  6331   4.642  4.927  5.197    0.554
SRAM clock pins      16     4.683  4.979  5.143    0.460
core domain (clk)    16251  4.642  5.011  5.197    0.554
ring_clk tree        447    1.700  1.717  1.735    0.035
===================  =====  =====  =====  =======  =====

The SRAM clock pins below carry the load of the kit's typical-only Liberty view at every corner. The offset is the pin's arrival less the mean arrival of its data registers.

==========================  =======  =================  =====  =====  =====  =======  ======
SRAM clock pin              arrival  registers          count  least  mean   largest  offset
==========================  =======  =================  =====  =====  =====  =======  ======
u_dist0.g_256.u_sram/clk0   5.110    launch write data  41     4.653  4.784  4.826    +0.326
u_dist0.g_256.u_sram/clk1   4.831    capture read data  32     4.731  4.774  4.830    +0.057
u_dist1.g_256.u_sram/clk0   4.878    launch write data  41     4.751  4.776  4.808    +0.102
u_dist1.g_256.u_sram/clk1   4.818    capture read data  32     4.737  4.761  4.812    +0.057
u_dist2.g_256.u_sram/clk0   5.143    launch write data  41     4.777  4.948  5.191    +0.194
u_dist2.g_256.u_sram/clk1   5.115    capture read data  32     5.079  5.088  5.112    +0.027
u_dist3.g_256.u_sram/clk0   5.136    launch write data  41     4.878  5.000  5.169    +0.136
u_dist3.g_256.u_sram/clk1   5.002    capture read data  32     4.971  4.981  5.003    +0.021
u_label0.g_256.u_sram/clk0  4.941    launch write data  64     4.803  5.042  5.192    -0.101
u_label0.g_256.u_sram/clk1  4.791    capture read data  32     4.789  4.794  4.829    -0.003
u_label1.g_256.u_sram/clk0  5.127    launch write data  74     4.803  5.048  5.192    +0.080
u_label1.g_256.u_sram/clk1  5.114    capture read data  32     5.041  5.067  5.107    +0.047
u_label2.g_256.u_sram/clk0  5.079    launch write data  76     4.803  5.070  5.192    +0.009
u_label2.g_256.u_sram/clk1  5.010    capture read data  32     4.983  5.072  5.115    -0.062
u_queue.g_512.u_sram/clk0   4.891    launch write data  42     4.693  4.810  4.827    +0.081
u_queue.g_512.u_sram/clk1   4.683    capture read data  64     4.648  4.664  4.683    +0.019
==========================  =======  =================  =====  =====  =====  =======  ======

1 of 16 SRAM clock pins are more than 0.3 ns, the skew budget between an SRAM clock pin and its capture registers, from their data registers.

Core domain at ss_100C_1v60: insertion 4.642 to 5.197 ns against 6.0 ns, skew 0.554 ns against 0.7 ns, PASS.

Clock insertion at ff_n40C_1v95
-------------------------------

Written by scripts/own/clock_report.tcl from the netlists build/signoff/dtwa/layout/final.v and build/signoff/dtwa_part/layout/final.v, the parasitics build/signoff/dtwa/parasitics/ff_n40C_1v95.spef and build/signoff/dtwa_part/parasitics/ff_n40C_1v95.spef, and the constraints flow/dtwa/func.sdc. Arrivals are in ns from the clock port, nominal, without OCV derates.

===================  =====  =====  =====  =======  =====
sinks                count  least  mean   largest  skew
===================  =====  =====  =====  =======  =====
u_part0 flip-flops   2476   1.870  1.898  1.918    0.048
u_part1 flip-flops   2476   1.869  1.897  1.917    0.048
u_part2 flip-flops   2476   1.869  1.897  1.917    0.048
u_part3 flip-flops   2476   1.870  1.898  1.918    0.048
top's own registers  6331   1.744  1.842  1.933    0.189
SRAM clock pins      16     1.762  1.868  1.947    0.185
core domain (clk)    16251  1.744  1.876  1.947    0.203
ring_clk tree        447    0.659  0.666  0.671    0.012
===================  =====  =====  =====  =======  =====

The SRAM clock pins below carry the load of the kit's typical-only Liberty view at every corner. The offset is the pin's arrival less the mean arrival of its data registers.

==========================  =======  =================  =====  =====  =====  =======  ======
SRAM clock pin              arrival  registers          count  least  mean   largest  offset
==========================  =======  =================  =====  =====  =====  =======  ======
u_dist0.g_256.u_sram/clk0   1.947    launch write data  41     1.745  1.797  1.813    +0.150
u_dist0.g_256.u_sram/clk1   1.818    capture read data  32     1.777  1.795  1.818    +0.024
u_dist1.g_256.u_sram/clk0   1.838    launch write data  41     1.784  1.793  1.804    +0.045
u_dist1.g_256.u_sram/clk1   1.816    capture read data  32     1.780  1.790  1.813    +0.026
u_dist2.g_256.u_sram/clk0   1.914    launch write data  41     1.785  1.845  1.929    +0.069
u_dist2.g_256.u_sram/clk1   1.906    capture read data  32     1.886  1.893  1.905    +0.013
u_dist3.g_256.u_sram/clk0   1.921    launch write data  41     1.834  1.863  1.920    +0.058
u_dist3.g_256.u_sram/clk1   1.865    capture read data  32     1.851  1.855  1.866    +0.010
u_label0.g_256.u_sram/clk0  1.868    launch write data  64     1.801  1.877  1.933    -0.009
u_label0.g_256.u_sram/clk1  1.800    capture read data  32     1.802  1.804  1.821    -0.003
u_label1.g_256.u_sram/clk0  1.917    launch write data  74     1.801  1.877  1.930    +0.039
u_label1.g_256.u_sram/clk1  1.910    capture read data  32     1.878  1.890  1.907    +0.020
u_label2.g_256.u_sram/clk0  1.893    launch write data  76     1.801  1.887  1.930    +0.006
u_label2.g_256.u_sram/clk1  1.870    capture read data  32     1.861  1.890  1.907    -0.020
u_queue.g_512.u_sram/clk0   1.847    launch write data  42     1.766  1.812  1.818    +0.035
u_queue.g_512.u_sram/clk1   1.762    capture read data  64     1.747  1.753  1.762    +0.009
==========================  =======  =================  =====  =====  =====  =======  ======

0 of 16 SRAM clock pins are more than 0.3 ns, the skew budget between an SRAM clock pin and its capture registers, from their data registers.

Core domain at ff_n40C_1v95: insertion 1.744 to 1.947 ns against 6.0 ns, skew 0.203 ns against 0.7 ns, PASS.
