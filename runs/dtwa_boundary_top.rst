Top with the boundary budget, extraction rounds in the ECO
==========================================================

Two builds of the top ran side by side on the partition with its boundary
budget (``dtwa_part_boundary.rst``): a working build in the project folder,
on the partition views of commit 67644fd, and ``make signoff NUM_CORES=8``
in a clean clone, started at commit fa09287 and brought forward, between
stages, to the ECO fixes below. Neither reached the top's sign-off, since
both stopped in the ECO's round 1.

Changes under test
------------------

- The partition views hold the top to 100 fF on plane and scan outputs,
  30 fF on the exchange outputs and 0.5 ns at every input.
- Each stage-4 return register is moved into the band of the partition that
  it feeds (review case T2). Both builds moved 10 of 512::

     steering: 10 of 512 return registers moved into their partition's band

- Detour openings end at hard placement blockages (review case T5)::

     Feedthroughs: wall 2246.0 to 2643.5 um, openings {489.9 549.9} {1029.68 1089.68} {1569.46 1629.46} {2109.24 2290.0}

  The north row's east opening now ends at 2,290 um, the edge of the
  keep-out's margin, where it used to reach into it.
- The ECO runs further rounds on the extracted final route until slew,
  capacitance, fanout and setup are clean, and fails after the fourth.

Working build
-------------

The flow's own figures: +0.06 ns at global route (5 slew and 25 capacitance
misses on estimates), +0.01 ns after routing. The floorplan check on the
routed database passes every rule, ``detour_clearance`` among them, and
fails six of eight on the copy that ``tests/cases/floorplan_faults.tcl``
makes, the new rule included::

   FAIL detour_clearance
        detour buffer feed_469_022189 at (2285.86 2530.00 2290.00 2532.72) against a placement blockage

The ECO's round 0 first stopped at the end of its incremental global route,
which left 10 overflowing gcells::

   [ERROR GRT-0116] Global routing finished with congestion.

In round 0 that route only closes the router's incremental mode before every
net is routed again, so commit 1a02631 lets it end with congestion. Round 0
then ran through: sizing took setup on the flow's extracted route from
-0.42 to +0.11 ns, repair added 73 buffers, every net was routed again, and
antenna repair ran its five rounds (1,133, 74, 9, 3 and 1 nets) and left one
net over the antenna rule. On the extracted result::

   worst slack max -0.34
   worst slack min 0.04
   72 slew, 7 capacitance and 0 fanout violations

The setup miss is review case T1's path, from ``u_part3/label_wr_valid``
round the block through two detours to ``u_steer.seed_offset[14]``
(arrival 17.762 ns against 17.426 ns). Five of the capacitance misses are
partition outputs over their new limits (``u_part3/queue_push_data[23]``
0.13 pF against 0.10), and most slew misses are antenna diodes at 1.01 to
1.05 ns. Round 0 did not see those wires, which is what the later rounds
are for.

Round 1 sized five cells for setup and then stopped in repair::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place21159/X' and net 'net21158' at grid (2363250, 2018250): found route to 1 pins, expected 28

The resized driver's net has no route in the incremental router that
reaches its pins. Four variants of round 1 were run on the same database,
each from a scratch copy of the ECO script, and none is committed:

- Guides dropped before the incremental route: the same RSZ-0074.
- A plain global route before the incremental one: it routed no net
  (``GRT-0014 Routed nets: 0``), since every net has a wire, and RSZ-0074
  came again.
- Wires of the resized cells' nets removed after sizing: the resizer had
  already left them without wires, and RSZ-0074 came again.
- No incremental route at all: the router's callback crashed on the first
  resize (signal 11 in ``grt::GlobalRouter::addDirtyNet``).

Without the sizing step, repair ran but found 31 slew and 26 capacitance
misses with a 10% margin and only resized two cells. So the rounds, as
committed, stop at their first repair, and the extracted misses stay open.

The working build's round 0 also ended with a Tcl parse error after writing
all of its results, because ``flow/dtwa/eco.tcl`` was edited in place while
the session ran: OpenROAD reads a script as it evaluates it. Edits now reach
running builds only through git, which writes a new file.

Clean clone
-----------

The partition passed sign-off (``dtwa_part_boundary.rst``). The top's flow
reported +0.44 ns at global route and +0.14 ns after routing. Its ECO's first
antenna repair stopped in the router::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_1_0_clk_tap_north
   [ERROR GRT-0183] Net net25245: heap underflow during 3D maze routing.

Commit 0ae4509 takes the tree's non-default rules off the clock nets before
the ECO routes every net again, a known way round that fault, and the ECO
was started again from its first round at commit 5842218. Round 0 then ran
through (antenna repair found 1,084, 79 and 17 nets in its first three
rounds and left one net), and the make run printed::

   worst slack max -0.31
   worst slack min 0.07
   ECO: 39 slew, 10 capacitance and 0 fanout violations on the extracted route after round 0

Round 1 stopped as in the working build, and the make run with it::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place20849/X' and net 'net20848' at grid (2363250, 1997550): found route to 1 pins, expected 27
   make: *** [Makefile:230: .../build/dtwa/stamps/eco.done] Error 1

Figures
-------

==============================  ==================  ==================
figure                          working build       clean clone
==============================  ==================  ==================
return registers moved          10 of 512           10 of 512
flow WNS, global route          +0.06 ns            +0.44 ns
flow WNS, routed                +0.01 ns            +0.14 ns
ECO round 0, extracted WNS      -0.34 ns            -0.31 ns
ECO round 0, extracted hold     +0.04 ns            +0.07 ns
ECO round 0, slew / cap misses  72 / 7              39 / 10
ECO round 1                     RSZ-0074            RSZ-0074
==============================  ==================  ==================

.. image:: dtwa_boundary_top.png

The working top after the ECO's round 0: egress in blue, queue manager in
orange, steering in green, ingress in purple, detour buffers in brown,
clock tree in black, keep-out in red.
