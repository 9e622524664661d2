Trial synthesis of the partition
================================

We synthesized ``dtwa_part`` with ``LANES_PER_PART = 4`` through the
partition flow's own synthesis step (Yosys 0.69 with read_slang, ABC with the
area script, no adder map, the lanes kept as their own hierarchy) and sized
the outline from the result. The command was::

   make part-synth part-floorplan

which runs ``$FLOW_HOME/Makefile`` with ``flow/dtwa_part/config.mk``. The cell
figures come from ``reports/.../synth_stat.txt`` and the outline from the
floorplan hook's log line.

Result
------

The lane RTL was still changing while we ran, so the table gives the first
synthesis that went through the floorplan and the one that the partition flow
record uses.

=============================  ============  ==============  ==============
figure                         plan          first trial     flow run
=============================  ============  ==============  ==============
cells in the partition         13,000        16,413          16,184
cells in one lane              3,000         3,579 to 3,619  3,535 to 3,556
cell area                      143,000 um2   137,264 um2     123,931 um2
flip-flops                                   2,420           2,476
clock gates                    1             1               1
scan growth                                  15,150 um2      15,500 um2
die                            780 x 390 um  799.7 x 399.8   767.0 x 383.5
=============================  ============  ==============  ==============

In the flow run the flip-flops are 1,388 ``dfxtp_1``, 512 ``edfxtp_1``,
568 ``dfrtp_1`` and 8 ``dfstp_1``, 46% of the cell area. Each of them becomes
its scan twin in the floorplan step.

The cell count is 24% over the plan's estimate but the area is 13% under it,
because the cells are smaller on average (7.7 um2 against 11 um2). Four lanes
per partition stay, well inside the locked limit of 26,000 cells. The log
line of the floorplan hook in the flow run reads::

   Outline: cell area 123931 um2, scan growth 15500 um2, core 755.8 x 372.6 um,
   die 767.0 x 383.5 um, starting utilization 49.5%

So the partition is 767.0 x 383.5 um, a 2:1 rectangle, close to the plan's
first cut of 780 x 390 um. The four instances with 30 um channels take a
block of 1,564 x 797 um in place of 1,590 x 810 um. The outline follows the
synthesized area at every run, so it moves with the RTL, and the top's
floorplan must read it from the partition's abstract rather than assume it.

Not checked here
----------------

The cell count was taken before placement. Repair, the clock tree and hold
buffers add to it, as the partition flow record shows.
