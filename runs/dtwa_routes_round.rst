Top level: taller bands, routes round the macros, planned clock tree
====================================================================

The first global routes of the top overflowed by about 205,000
(``dtwa_congestion.rst``). Four runs followed, each on its own work area from
the same synthesis, judged at global routing. The last one routes globally
with no overflow, and its configuration is the one committed in c95c45b.

=====  =================  =================================================  ==========
run    outline (um)       change                                             overflow
=====  =================  =================================================  ==========
A      2,350 x 2,400      bands of 340 um, layer derates                     stopped
C      2,350 x 2,400      A, with buffers round the block for band-to-band   stopped
                          nets, routability-driven placement at 0.35
F      2,500 x 2,700      bands of 490 um, routes through every opening      599
                          of the three walls, planned clock tree
G      2,500 x 2,700      F, with the detour columns spread                  0
=====  =================  =================================================  ==========

"Stopped" means that the router was still running extra iterations with
thousands of overflowing gcells at the tenth, and we stopped it. A second
trial on C's placement and a repeat of A with the old feedthrough hook were
also stopped for the same reason and are not listed.

Taller bands alone (A)
----------------------

With bands of 340 um the overflow after 10 extra iterations was still about
65,000 (the report lists at most 20,000 gcells). It lay over the partitions
(44,500 vertical) and along the north band (8,500 horizontal). On the placed
database 544 nets had pins in both steering bands within the block's span,
439 of them buffer nets made by the placement repair, and 452 more joined a
band to a cell in the partition channels. The router draws these straight
over the partitions, where met1 to met4 are blocked.

Routes round the block (C)
--------------------------

A hook before the placement repair put two buffers beside the block for each
band-to-band net, one level with its driver and one level with its far
loads. That brought the band-to-band nets within the block's span from 544 to
5, but the overflow hardly fell (64,000 after 10 iterations).

.. image:: dtwa_tall_bands.png

Red gcells overflow horizontally, green ones vertically (drawn by
``flow/common/layout_picture.py`` with ``PICTURE_CONGESTION``; detour buffers
blue, queue manager orange, egress green, steering purple). Reading the nets
of the worst gcells showed three causes. Nets to the partitions' control and
scan pins, which sit on the central channel, still ran over the partitions
(for example ``net318`` from ``u_part3/scan_out[2]`` at y = 1224 to a buffer
at y = 645). Nets from the bands to port 0 of the SRAMs, on the far edge of
each row, ran over the SRAMs. And the north band was full horizontally: about
850 nets crossed each vertical cut through its middle, against about 1,060
tracks at the derates.

Every opening of every wall (F)
-------------------------------

The hook now sees three walls (the two SRAM rows and the partition block) and
the zones between them, including the central channel. Every connection from
a driver to loads on another level gets buffers at the corners of a path
through the nearest opening, both before the placement repair and before
global routing. On the global placement of F it routed 1,380 connections
round the macros, and 619 more before global routing. The die grew to
2,500 x 2,700 um so that each band is 490 um tall, and the clock tree was the
planned one (trunk, H and four register taps). The overflow fell to 599::

   met1   605804   241119   39.80%   4 / 1 / 113
   met3   610036   230703   37.82%   4 / 1 / 206
   Total 2418190   917957   37.96%  11 / 8 / 599

.. image:: dtwa_detour_pileup.png

Nearly all of it was in one ring north-east of the block. Every detour
column through the east side had been clamped to the same x, 8 um off the
block, so about 400 buffers were legalized round one point.

Spread columns (G)
------------------

The columns are now spread over up to 240 um of each opening. Global routing
converged, and the flow's repair after global routing ran::

   met1   605763   225321   37.20%   0 / 0 / 0
   met2   647762   263392   40.66%   0 / 0 / 0
   met3   610036   221729   36.35%   0 / 0 / 0
   met4   440425   123748   28.10%   0 / 0 / 0
   met5   114163    38077   33.35%   0 / 0 / 0
   [INFO GRT-0018] Total wirelength: 7001650 um
   [INFO GRT-0015] Inserted 26 diodes.

.. image:: dtwa_global_route.png

===========================================  ==============  ==============
figure (G, flow's own figures)               after the tree  global route
===========================================  ==============  ==============
setup WNS, ss_100C_1v60                      +0.34 ns        -0.18 ns
setup TNS                                    0.00            -0.18 ns
hold buffers                                 67 (671 um2)    76
standard-cell area                           520,799 um2
nets detoured (both passes)                  1,515
===========================================  ==============  ==============

Clock figures on the tree's database at the slow corner, with the parasitics
of placement (estimates; the SRAM views are typical only):

=====================================  ===============  ===============
figure                                 slow             fast
=====================================  ===============  ===============
partition clock pins                   2.970 ns, all    1.199 ns, all
partition flip-flops (pin + view)      4.83 to 5.32 ns  1.91 to 2.11 ns
top registers on ``clk``               5.07 to 5.40 ns  2.02 to 2.17 ns
registers' mean minus partition flops  -0.005 ns        +0.012 ns
SRAM ``clk1`` minus capture registers  -0.08 to +0.12   
largest insertion                      5.40 ns          2.20 ns
=====================================  ===============  ===============

The floorplan check passes on G's global route (macro orientations, channels,
keep-out and its clock margin, pin edges, layers, scan chains of 2,110,
2,110, 2,111 and 447 flip-flops).

Not done here: detailed routing, extraction and sign-off of G, and the
static IR drop of the new grid. The one setup miss at global route is left
to the post-route repair. The derated clock spread at the slow corner (late
maximum minus early minimum, 0.82 ns) is above 0.7 ns; the target is read on
nominal arrivals (0.33 ns).
