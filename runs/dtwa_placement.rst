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
and its clock margin, the pin edges and the layers, and failed the scan
chains of the top: its trace of chains 0 to 3 stops after 1,055, 52, 2,111
and 229 flip-flops. The cause is being examined and the check stays failed
until it is found.

Not run here: the clock tree of the plan (the stock tree builder runs
instead), routing and sign-off.
