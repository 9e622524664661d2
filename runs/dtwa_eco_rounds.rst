Top ECO, extracted rounds that run
==================================

The ECO's round 1 had stopped at its first repair in both top builds of the
boundary budget (``dtwa_boundary_top.rst``). This record gives the cause, the
repair that replaced it and its trial runs. Every trial ran by hand, with
``ECO_ROUND`` set, on copies of the clean clone's round-0 result (clean
clone of commit 5842218: ``6_1_fill.odb`` with ``after_slow.spef`` and
``after_fast.spef``), in scratch folders with 7 threads, and with the
scripts of the commit named. Figures are from the ECO's own OpenSTA
session on OpenRCX extraction (ss for setup and slew, ff for hold), not
from sign-off.

Starting point
--------------

Round 0 of the clean clone, on its extracted route::

   worst slack max -0.31
   worst slack min 0.07
   39 slew pins over 1.0 ns (worst feed_898_022728/A, 1.23 ns, and four
   antenna diodes on the same net), 10 capacitance pins over their limits
   (worst u_part3/queue_push_data[24], 0.12 pF against 0.10), one antenna net

Why round 1 stopped
-------------------

``repair_timing`` marks a routed design's parasitics as coming from detailed
routing (its Tcl procedure calls ``est::set_parasitics_src
"detailed_routing"`` when ``design_is_routed``). ``repair_design`` then
builds the tree of every net it examines from the global routes, which the
router derives from the wires, and one of them reached 1 of its 27 pins::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place20849/X' and net 'net20848' at grid (2363250, 1997550): found route to 1 pins, expected 27

Trials
------

1. ``estimate_parasitics -placement`` and the SPEF read again after it: the
   repair stopped at once with ``[ERROR EST-0104] inconsistent parasitics
   state``.
2. Sizing for setup first (as before), then ``est::set_parasitics_src
   "placement"`` and ``repair_design -slew_margin 10 -cap_margin 10``
   (commit e12872e's script otherwise): no stop. Sizing took setup from
   -0.310 to +0.134 ns with 4 cells upsized. The repair found the misses on
   the extracted loads but rebuffered each net against the placement
   estimate, which saw none of them::

      [INFO RSZ-0034] Found 24 slew violations.
      [INFO RSZ-0036] Found 26 capacitance violations.
      [INFO RSZ-0039] Resized 1 instances.
      [INFO RSZ-0038] Inserted 1 buffers in 49 nets.

   Stopped in its antenna rounds once this was seen.
3. How far the estimate falls short, measured in one OpenSTA session on the
   round-0 route (10,522 nets whose pins span more than 150 um; extracted
   against ``estimate_parasitics -placement`` with the kit's RC values):

   ==============  =====  ==================  ==================
   pin span (um)   nets   wire C, extracted   far-end slew,
                          over estimate       extracted over
                          (median, p90)       estimate (median,
                                              p90, max)
   ==============  =====  ==================  ==================
   150 to 300      4,250  1.20, 1.46          1.13, 1.35, 2.67
   300 to 600      4,371  1.29, 1.81          1.25, 1.71, 5.21
   600 to 1,000    1,674  1.29, 1.82          1.31, 1.87, 4.14
   over 1,000        227  1.21, 1.50          1.27, 1.77, 2.76
   ==============  =====  ==================  ==================

   The worst net, net14582 (828 um from ``place14583``, a ``buf_12``, to a
   detour buffer and four diodes), read 0.341 pF and 1.23 ns extracted
   against 0.143 pF and 0.30 ns estimated. 25 nets were over 0.9 ns
   extracted, one on the estimate.
4. Commit e787f80: as trial 2, with the estimate's resistance and
   capacitance doubled for this repair (the wire's share of slew four times
   larger), wire length alone starting no repair, and a clock buffer beside
   any input port whose net fails (``ring_clk``: 1.06 ns on its 480 um wire
   to the ring clock's root buffer). In 25 minutes::

      worst slack max 0.13          (after sizing, 4 cells)
      ECO: port ring_clk reads 1.059 ns on its net, sky130_fd_sc_hd__clkbuf_16 beside it
      [INFO RSZ-0034] Found 24 slew violations.
      [INFO RSZ-0036] Found 26 capacitance violations.
      [INFO RSZ-0039] Resized 1 instances.
      [INFO RSZ-0038] Inserted 49 buffers in 49 nets.
      ECO: 53 new or resized cells
      max displacement          191.6 u
      [INFO GRT-0009] rerouting 103 nets.

   On the new extraction::

      max capacitance
      u_part2/bwd_out[13]                     0.03    0.03   -0.00 (VIOLATED)
      worst slack max 0.25
      worst slack min 0.07

   No slew miss was left, one capacitance pin and the antenna net. The
   remaining pin's net (``bwd_in[29]``) had 29.8 fF of wire on a 55 um run:
   the repair's buffer had been put at the wire's bend towards the load,
   13 um below the partition, and the pin read 34.9 fF against 30 fF.
5. Commit e787f80 as round 2 on trial 4's result: a ``buf_4`` beside each
   partition output over its limit, 4 um outside the block's edge::

      ECO: u_part2/bwd_out[13] drives 0.0349 pF against 0.0300, buf_4 beside it on the east
      max displacement            1.9 u

   The antenna net again took a diode and then, as the script of that
   commit does for a net that a diode did not mend, its other buffer was
   upsized (``place17555``, ``buf_2`` to ``buf_8``). The next check still
   failed the same pin, so the run was stopped::

      Pin:   u_queue_mgr.own_distance\[91\]$_DFFE_PP_/SCD (sky130_fd_sc_hd__sedfxtp_1)
        Layer: met1
          Partial area ratio:  404.86
          Required ratio:  400.00 (Side area) (VIOLATED)

   The failing met1 piece ends at the flop's scan input alone; the diodes
   that each round added (ten by then, in the same row) were joined above
   it, so the required ratio never rose above the plain 400.
6. ``repair_antennas -jumper_only`` on trial 4's routed result, in a
   session of its own: the router found the violation and inserted no
   jumper, and nothing was rerouted. Stopped.
7. Commit 3d4872c as round 2 on trial 4's result, in 15 minutes: the
   partition output buffered as in trial 5, one diode on the antenna net,
   and at the next antenna round a ``buf_8`` in front of the scan input::

      ECO: antenna net qm_dist_rd_data\[104\] still fails at u_queue_mgr.own_distance\[91\]$_DFFE_PP_/SCD (sky130_fd_sc_hd__sedfxtp_1) after a diode, buf_8 in front of it
      max displacement            4.1 u
      [INFO DRT-0199]   Number of violations = 0.
      [INFO ANT-0002] Found 0 net violations.

   On the new extraction no slew, capacitance or fanout pin failed
   (``violations.txt``: ``0 0 0``) and::

      worst slack max 0.25
      worst slack min 0.07

   So on this build round 0 and two later rounds leave nothing for the ECO
   to repair. Sign-off has not judged this database; the ``make signoff``
   runs that carry these scripts are recorded in the sections below.

Sign-off of the clean clone's top
---------------------------------

``make signoff NUM_CORES=8`` in the clean clone of the boundary-budget
builds (``dtwa_boundary_top.rst``). Its partition and its top up to the
flow's final database were built there from a clean checkout at commit
5842218. For this run the checkout was moved to commit e787f80 with
``flow/dtwa/steering.tcl`` kept at 5842218 (commit c01530e only rewrote
that file's band limits as one procedure, and a changed file would have
placed the top again), so that only the ECO stage and the steps after it
ran. After round 0 had read its script, ``flow/dtwa/eco.tcl`` was brought
to commit 3d4872c, so round 0 ran the script of e787f80 and round 1 that of
3d4872c. This is therefore not the closing clean run that the project
needs; the section after it is.

- ECO round 0, 61 minutes: sizing took the flow's extracted route from
  -0.35 to +0.17 ns, repair, every net routed again, five antenna rounds
  (3, 1, 1, 1 and 1 nets), and one net left over the antenna rule. Then::

     ECO: 38 slew, 10 capacitance and 0 fanout violations and 2 setup endpoints on the extracted route after round 0

- Round 1, 17 minutes: 4 cells upsized for setup (-0.31 to +0.136 ns), a
  ``clkbuf_16`` beside ``ring_clk`` (1.061 ns), a ``buf_4`` beside each of
  the 10 partition outputs over their limits, 36 buffers from the repair on
  doubled estimates, 100 nets rerouted, and the antenna net's scan input
  given a ``buf_8`` at its second antenna round. Then::

     ECO: 0 slew, 0 capacitance and 0 fanout violations and 0 setup endpoints on the extracted route after round 1
     [INFO ANT-0002] Found 0 net violations.

- Sign-off. ``dtwa_part``: SIGNOFF PASS (setup +0.649 ns, hold +0.052 ns,
  as in ``dtwa_part_boundary.rst``). ``dtwa``: every check passed except
  three items::

     FAIL  electrical   19 of 20 items passed, 216 s
             fail pending/*: nothing fails under the pending row dtwa:electrical: remove the row
     FAIL  slack        48 of 49 items passed, 218 s
             fail pending/*: nothing fails under the pending row dtwa:slack: remove the row
     FAIL  record       15 of 16 items passed, 0 s
             fail excepted_endpoints: 466, recorded as 498 (within 0.02)
     figures: bench_tile_cycles=2339 synth_cells=25990 die_area_um2=6.75e+06 core_area_um2=6.6361e+06 cell_area_um2=5.3207e+05 wire_length_um=6.0484e+06 power_mw=201.22 period_ns=13.333 setup_slack_ns=0.23438 hold_slack_ns=0.070514 timed_endpoints=42671 exceptions=18 excepted_endpoints=466 max_delays_ns=13.333
     SIGNOFF FAIL dtwa (not signed off): 27 passed; failed: slack, electrical, record; not applicable: lock, frozen, rebuilt, faults

  ``lock`` is not applicable because the clone has no lock folder beside
  it. So the design met every limit, and what failed were the two pending
  rows, now removed, and the record of an older top. ``runs/signoff.csv``
  was then renewed from this database by ``signoff run signoff/dtwa.toml
  --only bench,size,exceptions,slack,electrical,power,routing,parasitics,corners,record
  --record`` and ``--only placement,constrained,goals,clocks,record
  --record``; all of them passed except ``goals``, which failed only because
  ``bench`` was left out of that second run and the goals read its figure.
- Own checks, all 7 passed::

     flat timing func ss_100C_1v60: worst setup 0.219 ns, worst hold 0.436 ns
     flat timing func ff_n40C_1v95: worst setup 4.388 ns, worst hold 0.071 ns
     flat timing shift ss_100C_1v60: worst setup 8.901 ns, worst hold 0.436 ns
     flat timing shift ff_n40C_1v95: worst setup 12.169 ns, worst hold 0.071 ns
     Core domain at ss_100C_1v60: insertion 4.778 to 5.230 ns against 6.0 ns, skew 0.452 ns against 0.7 ns, PASS.
     Core domain at ff_n40C_1v95: insertion 1.799 to 1.965 ns against 6.0 ns, skew 0.166 ns against 0.7 ns, PASS.
     0 of 16 SRAM clock pins are more than 0.3 ns, the skew budget between an SRAM clock pin and its capture registers, from their data registers.
     PASS: 20 chains shift through dtwa in exactly their lengths (2175 cycles at 50 ns)
     dtwa_part: 62 hold buffers, 620.6 of 154284.2 um2 of standard cells, 0.40%
     dtwa: 73 hold buffers, 720.7 of 514183.1 um2 of standard cells, 0.14%
     PASS: no unknown control output after both resets, and known egress and ring data
     static drop: top 0.057%, partition 0.008%, sum 0.064% (limit 3.0%)
     own checks: 7 passed, 0 failed

  The floorplan check passed its 8 rules on the routed top; its
  ``scan_chains`` rule printed "(not stitched at this stage)".

``dtwa_eco_rounds.png`` is this run's final top (partitions and SRAMs in
blue, the keep-out in red, steering, queue, ingress, egress and detour
buffers in their colours).

Closing clean run
-----------------

A ``make signoff NUM_CORES=8`` in a new clean clone: ``make part-views``
and ``make top-finish`` from a clean checkout of commit e12872e (an earlier
``make top-finish`` there had stopped at once, since top synthesis then did
not wait for the partition's views; commit baba1de mends that). The flow
gave the same top as the first clean clone: +0.44 ns at global route,
+0.14 ns in its final report, 10 of 512 return registers moved.

- First ``make signoff``, checkout moved to commit 3d4872c (then b1541e5
  and b1e1eed, which changed only records and documents): the ECO's round 0
  stopped in its second antenna round, when the antenna script named
  placement as the parasitics' source after the repair had estimated them
  from global routes::

     ECO: antenna net net21973 still fails at place14964/A (sky130_fd_sc_hd__buf_4) after a diode, buf_8 in front of it
     [ERROR EST-0104] inconsistent parasitics state

  That round's antenna rounds had found 1,084 and then 79 nets. Commit
  3dfc399 estimates placement parasitics there instead, and keeps buffers
  for a net's third failing round. In a session of its own on trial 7's
  routed result, estimates from global routes, then from placement, and a
  ``buf_8`` inserted in the router's incremental mode ran through without
  an error.
- Second ``make signoff`` at commit 3dfc399: it ended with the session in
  ECO round 1 and gave no result.

Round 1's route that did not converge
-------------------------------------

Two ``make signoff`` runs at commit 628fe98: the closing clone's build
resumed at the ECO with ``NUM_CORES=6``, and a new clone with an empty
build, ``HOME`` empty, ``NUM_CORES=8``. The new clone built the partition
(sign-off stages 14:39 to 15:11) and the top through finish (15:12 to
16:41) from the clean checkout. Both ECOs gave the same figures, the
router's counts included, at either thread count:

- Round 0: 40 slew, 10 capacitance and 2 setup endpoints on the extracted
  route, as before. Its antenna rounds found 17, 5, 4 and then 2 nets.
- Round 1: 53 new or resized cells (repeaters sized up, mostly to
  ``buf_16``; ``ring_clk`` buffered with a ``clkbuf_16``; 10 partition
  outputs buffered beside their pins), wires of 105 nets taken out. The
  incremental detailed route then went from 2,122 violations at its first
  iteration to 4 at its 13th and 3 at its 19th::

     [INFO DRT-0199]   Number of violations = 3.
     Viol/Layer        met1
     Short                3

  and kept those three shorts through its 60th iteration, where one
  stubborn-tile pass ran for over 50 minutes. Both runs were stopped by
  hand (at iterations 60 and 43).
- A trial that ran the same round 1 on the resumed build's round-0
  database and stopped its route after 7 iterations put 158 of the 168
  violations then left in one 50 um square, x 2,000 to 2,050 um and
  y 1,750 to 1,800 um: the band north of a partition, crowded with antenna
  diodes, egress return registers and feedthrough buffers. No cell that the
  round changed lies there; the nets routed again through it belong to the
  round's resized repeaters and partition-output buffers.

Commit 630779a stops each detailed route of the top's ECO after 20
iterations. When violations remain, it takes out the wires of each signal
net that the router's report names and of each net on a cell within 2 um
of a violation, and routes them again on their guides. The ECO stops with
an error if three such passes still leave violations. Its report parser
read the trial's 168 violations and failed on a report with an unread
line.

A trial of commit 630779a ran round 1 again on the resumed build's round-0
database. Its route stopped at 20 iterations with the same three shorts,
all on met1 at y 1,758.24 um between ``part_label_rd_data[200]`` and
``net20827``::

     violation type: Short
             srcs: net:part_label_rd_data\[200\] net:net20827
             bbox = (2039.5700, 1758.2400) - (2040.7050, 1758.3800) on Layer met1

The ECO then stopped with its own error, because the parser had read the
sources as a Tcl list and so dropped the escapes of the bus bits, and the
block has no net ``part_label_rd_data[200]`` without them. Commit e804172
splits the sources on blanks. The function of that commit then read both
reports on the trial's databases: 168 violations (533 nets taken out) and
the three shorts (11 nets taken out).

A trial of commit e804172 on the same round-0 database, at 7 threads, shows
that rip-up alone does not clear them::

     ECO: detailed route leaves 3 violations after rip-up pass 0
     ECO: wires of 11 nets taken out around 3 violations
     ECO: detailed route leaves 6 violations after rip-up pass 1
     ECO: wires of 11 nets taken out around 6 violations

Pass 1 went from 268 violations to 6 by its 5th iteration and kept them to
its 20th; all six are shorts between the same two nets. Pass 2 had 11
violations at its 5th iteration when this record was written.
The database names the cause: ``part_label_rd_data[200]`` is the scan data
into the SCD pin, and ``net20827`` the scan enable into the SCE pin, of
``u_steer.egress_dist_rd_data[36]`` (``sedfxtp_1`` at x 2,034.58, y
1,757.12 um), and the shorts lie on met1 over that cell, where its SCD and
SCE pins sit side by side. Taking out the wires of every net on that cell
leaves the router the same access to the same two pins. The fix has to
change that access (move the cell or its neighbours in the rip-up pass, or
keep scan flops out of the row beside the partition's edge); it is not yet
written. Commit 702ad0e keeps the failing route's database and report for
that work.

Moving the cell, and the router's stale markers
-----------------------------------------------

Commit cd5aa27 changes the rip-up pass: each placed cell under a remaining
violation moves to the nearest free spot within 8 rows and 40 um that does
not overlap its old outline and leaves a free site on each side, and the
wires of its nets and of the nets that the report names are taken out and
routed again on guides from an incremental global route. The 2 um
neighbourhood rip-up of commit 630779a is gone, since its trial ended worse
than it began. On the resumed build's round-0 database the function moved
``u_steer.egress_dist_rd_data[36]`` from (2,034.58, 1,757.12) to
(2,034.12, 1,746.24) um, and ``check_placement`` passed.

A trial of commit cd5aa27 ran round 1 again on that database, at 7 threads
(log ``eco_round1.log`` of its work folder). The router's first route gave
the same three met1 shorts after 20 iterations; the pass then moved the
cell, as above, and took out 6 nets. The next three passes each reported
the same three shorts, at the same boxes (x 2,039.57 to 2,040.705 um,
y 1,758.24 um), and the ECO stopped with its error::

     ECO: detailed route leaves 3 violations after rip-up pass 0
     ECO: u_steer.egress_dist_rd_data\[36\]$_DFFE_PP_ sky130_fd_sc_hd__sedfxtp_1 moved from (2034.58, 1757.12) to (2034.12, 1746.24) um, R0
     ECO: wires of 6 nets taken out around 3 violations
     ECO: detailed route leaves 3 violations after rip-up pass 1
     ...
     ECO: detailed route leaves 3 violations after rip-up pass 3

The databases that the ECO kept show that those three were not there:

- In ``eco_route_failed.odb`` neither net has a wire shape within x 2,036
  to 2,044 um and y 1,755 to 1,761 um; the scan data net reaches the
  moved cell's SCD pin on met1 at y 1,747.43 um.
- A new OpenROAD session that read ``eco_route_failed.odb`` and ran
  ``detailed_route`` on it found 0 violations at its first iteration.
- ``drt::check_drc`` over the whole die, each in a session of its own,
  found the three shorts on ``eco_route_first.odb`` and not on
  ``eco_route_failed.odb``. On both it also reported the same ten
  zero-area li1 markers ("Metal Spacing" and "NS Metal", inside standard
  cells at y 2,653.275 and 679.404 um and one at 1,832.175 um), which the
  router's route reports never list; they are not routing shapes, and the
  sign-off DRC judges the cells' li1.
- Over the box x 2,035 to 2,045 um, y 1,755 to 1,762 um it found the three
  shorts on the first database when given in database units, and nothing
  when given in microns: ``-box`` is in database units. Each such call took
  1.3 to 2.8 s.

A second ``detailed_route`` in one session keeps the design that the first
read (its log has no "Reading design" then) and so the markers of places
that it does not route again. Commit b6ccc4d therefore checks each reported
violation again with ``drt::check_drc`` on the box around it, once per
20 um tile and widened by 1 um, and counts only those that the check finds;
the others are logged as not found again. On the two kept databases, in a
session of their own, the function found 3 of 3 and 0 of 3. Its report
parser failed on a missing report, on an unread line and on a violation
without a box.

A trial of commit b6ccc4d ran round 1 again on the same round-0 database,
at 7 threads. The check confirmed the three shorts of the first route, the
pass moved the cell, and the router's next route reported them again at the
old place, where the check no longer found them::

     ECO: detailed route leaves 3 violations after rip-up pass 0
     ECO: the router's check finds 3 of them
     ECO: u_steer.egress_dist_rd_data\[36\]$_DFFE_PP_ sky130_fd_sc_hd__sedfxtp_1 moved from (2034.58, 1757.12) to (2034.12, 1746.24) um, R0
     ECO: wires of 6 nets taken out around 3 violations
     ECO: detailed route leaves 3 violations after rip-up pass 1
     ECO: the router's check finds 0 of them

The first antenna round then found 5 nets and put 5 diodes in, and the next
detailed route stopped before its first iteration::

     [ERROR DRT-0352] Input route guides are congested.

The antenna repair's own incremental global route had run without
``-allow_congestion``. The corner north-east of ``u_part2``, among the
feedthrough corner buffers, is where the round-0 antenna repairs left 4
gcells over capacity, by 1 each, in the three runs whose congestion reports
were read (the resumed build at 628fe98, the new clone's ECO restarted at
e804172, and an earlier ECO of the resumed build). The global
router wrote those reports under garbled file names into the checkout's
root. Commit 0162aec passes ``-allow_congestion`` to the antenna repair and
to the antenna buffers' global route, as round 0's global routes and the
rip-up pass's already did, and moves the ECO into its own work folder, where such
reports now land. The router's check and the sign-off DRC judge the routes.

A trial of commit 0162aec ran round 1 and then round 2 on the same
round-0 database, at 7 threads. Round 1: the first route's three shorts
were confirmed, the cell moved, the next route's report kept them at the
old place and the check found none; one antenna round with 5 diodes, whose
route's report again held only those three stale markers; then 0 antenna
violations, fill, and on the extracted route 30 slew, 1 capacitance and 0
fanout violations and 0 setup endpoints (``violations.txt`` and
``setup_violations.txt``), with::

     worst slack max 0.23
     worst slack min 0.07

All 30 slew misses (1.04 to 1.17 ns) and the capacitance miss are on the
moved cell's nets. Their wires, against the round-0 database (lengths from
the database's wires, HPWL from the pins):

=============================  ====  ========  ===============  ===============
net                            pins  HPWL um   wire um, before  wire um, after
=============================  ====  ========  ===============  ===============
``net20827`` (scan enable)     24    351.6     528.6            1,686.3
``part_label_rd_data[200]``    3     147.8     139.4            1,236.7
``net22346`` (data enable)     15    142.9     275.9            1,258.0
=============================  ====  ========  ===============  ===============

The incremental global route put each of them on a detour of about 1 mm
round the congested corner (``part_label_rd_data[200]`` runs north to
y 1,976 um and east to x 2,340 um before it comes back to the cell at
x 2,040 um). Round 2 sized the three drivers up (the scan data flop to
``sedfxtp_4``, ``place20828`` to ``buf_12``, ``feed_705_022347`` to
``clkbuf_8``), routed with 0 violations and left 3 slew misses and nothing else::

     u_steer.egress_dist_rd_data[36]$_DFFE_PP_/SCD    1.00    1.31   -0.31 (VIOLATED)
     place17726/A                            1.00    1.24   -0.24 (VIOLATED)
     u_steer.part_label_rd_data[200]$_DFFE_PP_/Q    1.00    1.24   -0.24 (VIOLATED)

on the 1.2 mm detour of ``part_label_rd_data[200]``, whose driver is now
the largest scan flop. The repair builds its trees from the pins, where
that net is 148 um long, so later rounds would not buffer it. Moving a cell
in this corner sends its nets round it; the move is the wrong fix here.

Mirroring the cell in place
---------------------------

On the trial's first-route database (``eco_route_first.odb`` of the trial
of commit 0162aec), in a session of its own at 7 threads,
``u_steer.egress_dist_rd_data[36]`` was mirrored from R0 to MY on the same
sites, ``check_placement`` passed, the wires of its six nets (the clock
leaf ``clknet_leaf_207_clk_tap_north`` among them) were taken out, and
``detailed_route`` ran on the guides as they were, without a global route.
It had 143 violations after iteration 0, 54, 43, 40 and 40 after
iterations 1 to 4, and 0 after iteration 5. The nets kept their lengths:

=================================  ====================  ===================
net                                wire um, round 0      wire um, mirrored
=================================  ====================  ===================
``net20827`` (scan enable)         528.6                 553.7
``part_label_rd_data[200]``        139.4                 137.9
``net22346`` (data enable)         275.9                 258.3
``net16012`` (data)                1,147.6               1,165.4
``egress_dist_rd_data[36]``        44.2                  63.1
``clknet_leaf_207_clk_tap_north``  154.0                 149.0
=================================  ====================  ===================

Commit 1c1a4ae makes that the rip-up pass: each placed cell under a
confirmed violation is mirrored once on its own sites, and the wires of its
nets and of the nets that the report names are routed again on their
guides; the move is gone. The function mirrored the cell on that database,
took out 6 nets, then 2 on a second call (the cell already mirrored), and
failed on a cell in R90.

Clean build of commit cfca119
-----------------------------

A new machine came with an empty build folder, so ``make signoff
NUM_CORES=8 SIGNOFF_ARGS=--release`` started again from a clean clone of
commit cfca119, with ``HOME`` empty. The partition was built to its views
from the clean checkout (23:42 to 00:55), and ``signoff run
signoff/dtwa_part.toml --release -j 6`` on that build, run beside the top's
flow, gave::

   PASS  slack        42 of 42 items passed, 326 s
   PASS  drc          3 of 3 items passed, 554 s
   figures: ... setup_slack_ns=0.64852 hold_slack_ns=0.05214 timed_endpoints=12590 ...
   SIGNOFF PASS dtwa_part: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults

Lock is not applicable in a clone outside the working folder. Setup and
hold slack are those of the earlier clean clones (+0.649 and +0.052 ns).

The top's flow gave the same final report as before: +0.14 ns worst setup
slack and 0.00 ns TNS in its final report. Its stages took longer on this
machine than the earlier clean clones' 89 minutes through finish: placement
53 minutes, clock tree 8, global route 28, detailed route and antenna
repair 92, finish 7. With the ECO's rounds, the views and both sign-offs, a
build from an empty folder takes longer than one working session here.

The run was stopped once, two minutes into the top's detailed route, and
started again at commit 491fe5f, whose Makefile saves every finished ECO
round (only the Makefile and the README changed, and no stage hashes the
Makefile). Detailed route then started again from the global route's
result. The ECO's round 0 had routed every net to 0 violations at
its first pass, with no rip-up pass, and was in its antenna rounds when
this record was written; the run had not reached round 1, so the mirrored
cell of commit 1c1a4ae has not yet been tried in a make run.

``dtwa_clean_cfca119.png`` is that build's top after the flow's finish,
before the ECO, drawn from its final database (colours as in
``dtwa_eco_rounds.png``).

The same build was resumed in the next session at the ECO, whose round 1
ran the mirrored cell, and ended in SIGNOFF PASS at both levels
(``dtwa_release.rst``).
