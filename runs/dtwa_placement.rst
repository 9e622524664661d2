Top level placed with the partition's views
===========================================

The top was synthesized with the four partitions and eight SRAMs as black
boxes, floorplanned and placed with the partition's routed views of
``dtwa_part_flow.rst`` (commit 1a8dbb6 scripts)::

   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/dtwa/config.mk WORK_HOME=build/dtwa \
        PART_VIEWS=build/dtwa_part/abstract NUM_CORES=6 synth do-floorplan do-place

.. image:: dtwa_placed.png

The picture (drawn by ``flow/common/layout_picture.py`` from the placed DEF,
0.3 pixel per um) shows the SRAM rows north and south, the 2 x 2 partition
block in the middle, egress (blue) east of the block, the queue manager
(orange) and the steering (green) in the bands next to the SRAMs, ingress,
ring node, sequencer and strip link west of the block, and the keep-out frame
in the north-east corner.

Timing from ``scripts/report_stage.tcl`` with placement parasitics::

   worst slack max 1.00
   tns max 0.00
   worst slack min -1.01
   u_egress.egress_data[105]$_DFFE_PP_/DE (sky130_fd_sc_hd__sedfxtp_1)   12.23   11.22    1.00 (MET)
   u_strip_link.line[7]$_DFFE_PN_/D (sky130_fd_sc_hd__sedfxtp_1)   -0.06   -1.07   -1.01 (VIOLATED)

Setup is met with 1.00 ns to spare, on the egress output register's enable.
The hold misses are all on paths out of the partitions. Before the clock tree
the top's registers have no insertion delay while the partition's Liberty view
carries its internal tree, so these paths look a full tree short. The top's
tree must balance its registers to the partitions' flip-flops, as planned,
and hold is judged after it.

The floorplan check passed the macro orientations, the channels, the keep-out
and its clock margin, the pin edges and the layers, and at first failed the
scan chains of the top::

   FAIL scan_chains
        chain 0 is broken after 1055 flops: ends on net u_queue.skid_data\[0\]
        chain 1 is broken after 52 flops: ends on net dist_wr_addr\[17\]

The chains were whole. Repair had buffered four chain nets that also carry
functional loads (``wire21114`` beside a ``nand2`` on chain 0,
``load_slew21095`` beside an SRAM address pin on chain 1), and the check only
followed a buffer that was a net's sole load. The check now searches the
buffer tree behind each net and also holds each chain to one clock, to
balanced lengths and away from synchronizer first stages. On the same
database it passes with chains of 2,110, 2,110, 2,111 and 447 flip-flops, and
``scripts/own/scan_shift.py`` on the placed top netlist with the partition
netlist shifts all 20 chains in exactly their lengths (2,175 cycles). The
stitcher was improved at the same time (chains start and end at their pins'
side, first stages found from the netlist), so both levels are placed again
with it.

The stock clock tree was built and global routing started on this database.
It did not converge: after 30 extra iterations the congestion report still
held 20,000 markers (the report's cap), many of them gcells with no
horizontal capacity over the partitions, which obstruct met1 to met4, and
many at the SRAMs' port-1 pins and in the bands where the queue manager and
the steering spread over both macro rows::

   violation type: Horizontal congestion
           srcs: net:dist_rd_data\[120\] net:dist_rd_data\[88\] net:u_steer.part_dist_bank3\[4\]
           comment: capacity:0 usage:3 overflow:3

We stopped the run after its second round of iterations. The top's
routability is the next work, and ``dtwa_congestion.rst`` records it.

Not run here: the clock tree of the plan (the stock tree builder runs
instead), routing and sign-off.
