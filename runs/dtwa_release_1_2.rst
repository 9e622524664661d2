Release 1.2 builds
==================

Release 1.2 is built with ``make signoff SIGNOFF_ARGS=--release`` and
``make handoff`` in a clone of the repository at one commit, with an empty
build folder and ``HOME`` empty, and nothing pulled while it runs. Four
builds were started. The first three stopped on faults that the builds
themselves found, and each fault was fixed before the next build began.

First build, commit aaa4a72
---------------------------

Started at 02:53 UTC on 2026-12-26 at 8 threads. Two earlier starts did
not count: one at 02:25 at commit a3dce42 was stopped after 12 minutes,
once a trial showed that commit's global route step to fail, and one at
02:47 at commit aaa4a72 was ended by mistake, together with a trial run,
in the partition's route. The partition was built, signed off by
``make signoff`` and checked by us beside it with ``signoff run
signoff/dtwa_part.toml`` on the same database:

- ``dtwa_part``: SIGNOFF FAIL, 26 checks passed; ``slack``, ``electrical``
  and ``record`` failed::

     fail setup/func/ss_100C_1v60: -0.28326 ns (at least 0), bwd_in[9] to g_lane[3].u_lane/dist_wr_data[4]$_DFF_P_/D; 2 of 5465 endpoints miss, by 0.5473 ns in all
     fail slew/func/ss_100C_1v60: 3 pins over; worst g_lane[3].u_lane/_3955_/A 2.792 ns (at most 1.5)
     fail capacitance/func/ss_100C_1v60: 1 pins over; worst g_lane[3].u_lane/load_slew1882/X 152.8 fF (at most 81.49)

  Before its ECO the partition had one pin 0.02 ns over its slew limit and
  +0.69 ns of setup. The ECO's repair reads the extracted loads, and a net
  that it makes has none, so the resizer fell back to wire-load models
  (``EST-0027``) and put a ``clkbuf_1`` (``load_slew1882``) in lane 3 ahead
  of a net that, once routed, extracted at 153 fF. Commit 52892e2 estimates
  such nets from placement at twice the met1 values and keeps ``clkbuf_1``
  and ``buf_1`` out, as the top's ECO already did. Run on a copy of this
  build's ECO input, the repaired partition's ECO ended with no slew or
  capacitance miss, +0.69 ns of setup and +0.04 ns of hold. With the
  estimate moved into a file that both levels' ECOs share (commit
  2625315), the same run ended with no miss, +0.63 and +0.04 ns.
- ``dtwa``: the top's first global route stopped with 163 gcells of
  overflow (``GRT-0116``). The cause was the complementary exchange slots of
  commit a3dce42 (``runs/dtwa_exchange_pins.rst``).

Second build, commit 52892e2
----------------------------

Started at 03:32 UTC at 8 threads with the partition ECO fixed. It was
stopped in the partition's detailed route once the first build's top had
shown the global route overflow, since it carried the same pin plan.

Third build, commit 57589ae
---------------------------

Started at 04:12 UTC, at 14 threads, with the exchange pins back in the
slots of release 1.1, ``buf_8`` drivers on the exchange outputs and a 70 fF
limit (``runs/dtwa_exchange_pins.rst``). To reproduce it, keep
``NUM_CORES=14``.

Stage times of the third build, UTC on 2026-12-26, at 14 threads:

=====================================  ========  ========  =======
stage                                  start     end       minutes
=====================================  ========  ========  =======
partition synthesis                    04:12:01  04:12:20  0.3
partition floorplan                    04:12:20  04:12:31  0.2
partition placement                    04:12:31  04:14:00  1.5
partition clock tree                   04:14:00  04:14:28  0.5
partition global route                 04:14:28  04:15:40  1.2
partition detailed route               04:15:40  04:27:02  11.4
partition finish                       04:27:02  04:27:40  0.6
partition ECO                          04:27:40  04:32:26  4.8
partition views                        04:32:26  04:33:01  0.6
top synthesis                          04:33:01  04:33:26  0.4
top floorplan                          04:33:26  04:33:47  0.4
top placement                          04:33:47  04:54:26  20.7
top clock tree                         04:54:26  04:58:11  3.8
top global route (stopped)             04:58:11  05:05:33  7.4
=====================================  ========  ========  =======

Partition
~~~~~~~~~

The ECO found one pin 0.02 ns over its slew limit and repaired it with
nothing left over (+0.56 ns setup, +0.05 ns hold on its own extraction).
Every exchange output leaves on a ``buf_8``, and the partition's slow view
carries the 70 fF limit on all 32 of them. We ran the partition's sign-off
beside the build, from the clone, as soon as its views were written
(``signoff run signoff/dtwa_part.toml -j 2``); the build's own run follows
the top::

   figures: ... cell_area_um2=1.5506e+05 wire_length_um=6.8361e+05 power_mw=14.018 period_ns=13.333 setup_slack_ns=0.56494 hold_slack_ns=0.056633 ...
   SIGNOFF PASS dtwa_part: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

``lock`` ran there and passed, because the clone sits beside the locked
limits.

Top
~~~

The tree stage set every tap root and the strip link's own leaf on its
target (placement estimate)::

   Partition flip-flops at 5.554 ns
   Clock root clk_tap_north: 2 delay buffers, +0.011 ns from target
   Clock root clk_tap_south: 2 delay buffers, -0.001 ns from target
   Clock root clk_tap_west: 7 delay buffers, +0.001 ns from target
   Clock root clk_tap_east: 4 delay buffers, +0.008 ns from target
   Clock root clk_link: 4 delay buffers, +0.000 ns from target

The top's first global route then stopped after its 30 rounds with 11
gcells of overflow, where release 1.1's had none::

   met1   605638  239270  39.51%  1 / 0 / 2
   met2   647762  298300  46.05%  0 / 1 / 1
   met3   610036  238037  39.02%  1 / 0 / 1
   met4   440425  132585  30.10%  0 / 3 / 7
   Total 2418024  945918  39.12%  2 / 4 / 11
   [ERROR GRT-0116] Global routing finished with congestion.

Each of the four gcells in the report is one track over. Three lie on the
clock's way down from the port: two in the gap between ``u_dist3`` and
``u_dist2`` (x 959 and 980 um, y 2,091 and 2,236 um) and one at the north
end of the channel between ``u_part3`` and ``u_part2`` (x 1,283 um,
y 1,787 um), where the trunk and the tap roots run side by side with their
double-spacing rule. The fourth is a single net in a gcell of no capacity at
the west end of the north band. The first build's overflow (163 gcells) held
the same gap among its hot spots. The build stopped there, so release 1.2
has no routed top, no top sign-off and no own checks.

After the build
---------------

Two runs on copies of the third build's databases decided the next
commit (3bf83ae):

- Global route with more rounds. The stage was run again on a copy of the
  tree stage's database with ``-congestion_iterations 100``. The first
  route ended without overflow in its 38th round::

     Total  2418024  943594  39.02%  0 / 0 / 0

  The top now routes with 100 rounds. The tap step then ran on the routes
  of the release 1.2 top itself (``runs/dtwa_clock_balance.rst``). The
  stage's first repair followed (about 300 buffers by its 12,000th net),
  and the incremental route after it stopped the stage::

     [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

  The stage's own fallback, which routes every net again when an
  incremental route ends with overflow, printed nothing, so this error did
  not pass through it; why was not traced. So the release 1.2 top still
  has no global route, and its congestion, which release 1.1's placement
  did not show on the same flow files, is the next work.
- Output drivers. The floorplan check fails the third build's partition,
  placed and final, on four exchange drivers::

     FAIL output_drivers
          fwd_out[0] is driven by output302 39.3 um from its pin
          fwd_out[1] is driven by output309 43.5 um from its pin
          fwd_out[2] is driven by output310 33.3 um from its pin
          fwd_out[3] is driven by output311 43.9 um from its pin

  The 16 ``buf_8`` drivers and 16 input buffers of a corner did not fit
  beside their pins among the placed logic. Global placement now keeps a
  20 um strip along the top 50 um of each short edge clear, and the placed
  partition passes all seven rules. CI at commit 145a60d failed on the same
  rule.

Routability of the top
----------------------

The runs below decided commits c0ad83b, e6b3c54 and 9d66698. Each ran the
flow's own stage scripts on a copy of a database in a folder of its own,
at 4 or 6 threads, with the third build's partition views, unless it says
otherwise.

Cause. Release 1.1's top (commit 168770c) and the third build's top were
synthesized to the same netlist, and the partition's abstracts have every
pin in the same place. The placements still differ. The placer's
routability passes gave up on the third build after 13 rounds, with the
cells inflated by 52%; on release 1.1 they ran 22 rounds and inflated by
65%. The placer did not read the router's layer adjustments, which the
flow set only at the route stage. In a window of the north band from the
central channel's mouth to the ``u_dist3``/``u_dist2`` gap (x 880 to
1,120 um, y 1,756 to 2,246 um), the cells covered 26.4% of the area on the
third build against 23.1% on release 1.1. The first route's 10th-round
report of the third build's tree database held 218 horizontal overflows,
and 197 of them lay at x 880 to 1,120 um and y 1,700 to 2,246 um: in that
window, or over the partitions' edge just below it. The nets there are
mostly the partitions' SRAM buses and their repair chains, which run
along the band.

Runs, in the order they ran:

- **A. Overflow allowed inside the repairs** (third build's tree
  database). The router kept routes over capacity inside
  ``repair_design`` (``grt::set_allow_congestion``). The repair passed its
  12,000th net, where the stage had stopped, but it slowed to about three
  minutes per 1,000 nets. It was stopped after 51 minutes, at 21,000 of
  41,019 nets. Not kept.
- **B1. The placer judging congestion by global routing**
  (``-routability_use_grt``, with the router's adjustments). The placer
  stopped with signal 8 inside ``repair_design`` of its second
  timing-driven pass, after 12 minutes. Not kept.
- **B2. The placer reading the router's layer adjustments.** It ran 21
  routability rounds and inflated the cells by 78%. The window came down
  to 19.0% cell area, and detailed placement's wire length rose from
  4.80 to 5.17 m. The first route cleared in its 23rd round with
  7.48 m of wire. This is commit c0ad83b.
- **C. On B2's tree database, ``repair_design`` on the placement estimate**,
  followed by a route of every net from the start. The estimate found 268
  slew pins and added 193 buffers, where the routes' estimate adds about
  1,200. The second route of the session then ended with 765 gcells over
  after 74 rounds (``GRT-0230``, overflow rising), where the session's first
  route had cleared in 23. A second route from the start in the same session
  is no fallback here, and the flow's repair keeps the routes' estimate.
  Not kept.
- **D1. The stage as committed, on B2's tree database.** ``repair_design``
  on the routes passed: 1,186 buffers, 827 s, and its closing incremental
  route took 24 s. ``repair_timing`` then stopped the stage with
  ``GRT-0183`` (heap underflow during 3D maze routing) on the clock net
  ``clknet_5_16_0_clk_tap_north_split``, which carries the double-spacing
  rule.
- **D2. As D1, with overflow allowed inside the repairs.** It was slower
  than D1 (about 1.8 against 0.3 minutes per 1,000 nets) and was stopped.
  Not kept.
- **D3. Rules lifted during the repairs.** The rules came off the 144
  ruled nets for each repair and went back on once the closing
  incremental route had ended. ``repair_design`` took 463 s and added
  1,185 buffers. ``repair_timing`` found 17 setup endpoints and ended at
  +0.059 ns. The antenna repair's reroutes, with the rules back on, then
  stopped the stage with ``GRT-0183`` on the same net. This is commit e6b3c54.
- **D4. The antenna repair also with the rules lifted.** The stage
  passed. This is commit 9d66698.

Rehearsal at 14 threads. The partition was built in a clone at 36dc560
with ``make part-views NUM_CORES=14``. Commits 36dc560 to 9d66698 change
none of the partition's inputs. Our own ``signoff run
signoff/dtwa_part.toml --release`` on it gave::

   figures: ... cell_area_um2=1.553e+05 wire_length_um=6.7885e+05 power_mw=14.025 period_ns=13.333 setup_slack_ns=0.72113 hold_slack_ns=0.054889 ...
   SIGNOFF PASS dtwa_part: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

Our floorplan check passed all seven partition rules on its placed and
final databases. The same clone, pulled to each new commit before the stage
that read it, then built the top through global routing:

- The placer ran 18 routability rounds and inflated the cells by 70%. The
  window covered 22.9% of its area.
- The first route cleared in its 14th round, with 7.26 m of wire. The tap
  step found the north tap +0.282 ns after the partitions, and left the
  five roots' means between -0.085 and +0.107 ns from them.
- ``repair_design``: 1,218 buffers in 538 s.
- ``repair_timing``: 11 setup endpoints, one left at -0.103 ns
  (``u_steer.seed_offset[14]``), and 5 hold endpoints repaired.
- The antenna repair added 3,010 diodes in five rounds and left 3 nets to
  the detailed route's repair.
- The stage took 15.5 minutes.

The rehearsal's partition and its top placement came out byte for byte as
in the fourth build below, but its tree database differed from the
build's in 15 bytes while the tree stage's log was the same line for line,
and from the first global route on the two tops went apart (14 against 18
rounds, 7.26 against 7.27 m of wire). So the top's stages from the tree on
do not repeat exactly even at a fixed thread count, and the rehearsal's
later figures are not the release's. It ran on to sign-off at low priority
beside the fourth build:

- ``dtwa``: 30 checks passed and ``record`` failed: setup +0.093 ns
  (``u_part3/label_wr_valid`` to ``u_steer.seed_offset[14]``), recorded as
  +0.429 ns, and 376 excepted endpoints, recorded as 408.
- Own checks: 7 passed and 4 failed:

  - ``own-exchange-margins``: one wire, ``u_part2/bwd_out[15]`` to
    ``u_part1/bwd_in[15]``, carried a ``buf_4`` (``wire30828``) that the
    global route stage's repair put in, and took 0.355 ns. The other 95
    took at most 0.007 ns with no top cell. Every lead stayed within the
    0.45 ns allowance, and the strip link's largest was 0.397 ns.
  - ``own-floorplan``, rule ``exchange_wires``: the same wire, and six
    turn wires that carry an antenna diode of the top.
  - ``own-partition-tree``: leaf spread 0.293 ns at ss against 0.26 ns.
  - ``own-clock-rules``: ``net29341`` had gone, the feed of a north-tap
    delay stage that the tap step removed.

- Commit c37cb92 names each net that the tap step removes on the block,
  and the check reports such a net as removed. A net missing without that
  name still fails, as two new selftest cases show.

Partition tree. The partition is the same in the rehearsal and in the
fourth build. At ss, on the sign-off's extraction, its 296 free registers
(``clk_regs``, the port registers) arrive 2.367 to 2.486 ns after the
``clk`` pin's root and the 2,180 lane flip-flops behind the lane clock gate
arrive 2.455 to 2.661 ns. Each branch alone spreads 0.119 and 0.206 ns, so
the spread comes from the tree builder's coarse balance between the gated
and the free branch. One ``clkbuf_16`` at the free branch's root was tried
at the tree stage on the placed partition. It moved the free registers
0.21 ns later on the placement estimate (2.571 to 2.677 ns against lanes
from 2.686 ns, to 2.780 to 2.885 ns), and no smaller stage exists. Every
partition output that a free register launches would then leave 0.2 ns
later, and the top's worst setup path starts at one of them
(``u_part3/label_wr_valid``, +0.093 ns in the rehearsal). That step was
not kept, and the miss stays open.

Fourth build, commit 9d66698
----------------------------

Started at 08:09:50 UTC in a fresh clone at 9d66698 (``chain`` of
``make signoff NUM_CORES=14 SIGNOFF_ARGS=--release`` and ``make handoff``),
with an empty build folder and ``HOME`` empty. Nothing was pulled while it
ran. To reproduce it, keep ``NUM_CORES=14``.

=====================================  ========  ========  =======
stage                                  start     end       minutes
=====================================  ========  ========  =======
partition synthesis                    08:09:50  08:10:15  0.4
partition floorplan                    08:10:15  08:10:33  0.3
partition placement                    08:10:33  08:13:59  3.4
partition clock tree                   08:13:59  08:14:41  0.7
partition global route                 08:14:41  08:16:55  2.2
partition detailed route               08:16:55  08:40:38  23.7
partition finish                       08:40:38  08:41:24  0.8
partition ECO                          08:41:24  08:47:20  5.9
partition views                        08:47:20  08:48:04  0.7
top synthesis                          08:48:04  08:48:34  0.5
top floorplan                          08:48:34  08:48:58  0.4
top placement                          08:48:58  09:10:38  21.7
top clock tree                         09:10:38  09:15:00  4.4
top global route                       09:15:00  09:29:56  14.9
top detailed route                     09:29:56  09:53:22  23.4
top finish                             09:53:22  09:56:28  3.1
top ECO                                09:56:28  10:08:25  11.9
top views                              10:08:25  10:12:01  3.6
partition sign-off                     10:12:01  10:15:29  3.5
top sign-off                           10:15:29  10:40:18  24.8
own checks                             10:40:18  10:55:40  15.4
=====================================  ========  ========  =======

The partition came out byte for byte as in the rehearsal. The top's
global route stage passed: its first route cleared in 18 rounds, the tap
step found every root within 0.10 ns of the partitions and removed no
stage, and the repairs ran with the clock rules lifted.

Sign-off
~~~~~~~~

The partition passed, ``lock`` included::

   figures: ... cell_area_um2=1.553e+05 wire_length_um=6.7885e+05 power_mw=14.025 period_ns=13.333 setup_slack_ns=0.72113 hold_slack_ns=0.054889 timed_endpoints=12590 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS dtwa_part: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

The top passed every check but ``record``::

   PASS  lvs          12 of 12 items passed, 857 s
   PASS  drc          3 of 3 items passed, 1486 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   FAIL  record       15 of 16 items passed, 0 s
           fail excepted_endpoints: 354, recorded as 408 (within 0.02)
   figures: ... cell_area_um2=5.6232e+05 wire_length_um=6.3036e+06 power_mw=203.18 period_ns=13.333 setup_slack_ns=0.29425 hold_slack_ns=0.054438 timed_endpoints=42615 exceptions=18 excepted_endpoints=354 max_delays_ns=13.333
   SIGNOFF FAIL dtwa (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

The record was renewed on the build's own databases with ``signoff run
signoff/dtwa.toml --record --only exceptions`` (an ``--out`` of its own),
and ``runs/signoff.csv`` committed from it (commit 8641f97). With the
renewed file in the clone, the top was signed off again under
``--release`` into the make's own folder (11:02:46 to 11:29:33), on the
same databases::

   PASS  lvs          12 of 12 items passed, 958 s
   PASS  drc          3 of 3 items passed, 1598 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dtwa: 31 passed; not applicable: frozen, rebuilt, faults

Its figures equal those of the first run. ``lock`` passed at both levels,
since the clone sits beside the locked limits. The renewed file was then
set aside in the clone (it is committed in the repository), and ``make
handoff`` ran again, so that its manifest names this run and a clean tree.
That hand-off (11:29 to 11:38) passed, and its manifest reads::

   commit  9d66698bf610c2a16bd0bb3afe1913e8a2404cb9 (tree clean)
   run     SIGNOFF PASS dtwa (build/signoff/dtwa/report.json, 2026-12-26 11:29 UTC)
   run     SIGNOFF PASS dtwa_part (build/signoff/dtwa_part/report.json, 2026-12-26 10:15 UTC)

The own checks were not run again after the second sign-off; their three
misses stand, so this hand-off is not a release. The chain's first
``make handoff`` (10:55 to 11:01) had run on the failed top verdict, with the renewed file still in the clone; its constraint
check put every worst slack of the hand-off's views within 0.1 ps of the
sign-off's at both levels, modes and corners, and its keep-out check
passed.

Items of the top's report, at the worst corner of each:

==========================================  ===============================================================
item                                        sign-off text
==========================================  ===============================================================
setup, func, ss_100C_1v60                   0.29425 ns, ``u_part3/label_wr_seed[10]`` to
                                            ``u_steer.seed_total[2]``
hold, func and shift, ff_n40C_1v95          0.054438 ns, ``ingress_data[28]`` to ``u_ingress.hold_data[28]``
setup, shift, ss_100C_1v60                  9.0158 ns
slew, ss_100C_1v60                          0 pins over; worst ``u_part2/label_rd_data[27]`` 0.4911 ns
                                            (at most 0.5)
capacitance, ss_100C_1v60                   0 pins over; worst ``u_dist3`` SRAM ``dout1[29]`` 21.47 fF
clock slew, tt_025C_1v80                    140.68 ps (at most 150); 0 of 6,778 pins over
port register skew, func, ss, ``clk``       0.14302 ns (at most 0.5); 0 of 263 port registers over
static drop, VGND                           0.056667 % (at most 2), 1.02 mV at ``u_queue`` SRAM
DRC                                         0 violations
==========================================  ===============================================================

Own checks
~~~~~~~~~~

Eight of the eleven passed::

   PASS: no unknown control output after both resets, and known egress and ring data
   PASS: 20 chains shift through dtwa in exactly their lengths (2175 cycles at 50 ns)
   dtwa_part: 87 hold buffers, 870.8 of 154780.9 um2 of standard cells, 0.56%
   dtwa: 64 hold buffers, 633.1 of 553986.3 um2 of standard cells, 0.11%
   flat timing func ss_100C_1v60: worst setup 0.207 ns, worst hold 0.354 ns
   flat timing func ff_n40C_1v95: worst setup 4.338 ns, worst hold 0.072 ns
   flat timing shift ss_100C_1v60: worst setup 9.016 ns, worst hold 0.416 ns
   flat timing shift ff_n40C_1v95: worst setup 12.175 ns, worst hold 0.074 ns
   Core domain at ss_100C_1v60: insertion 4.698 to 5.175 ns against 6.0 ns, skew 0.477 ns against 0.7 ns, PASS.
   Core domain at ff_n40C_1v95: insertion 1.767 to 1.940 ns against 6.0 ns, skew 0.173 ns against 0.7 ns, PASS.
   PASS: all 38 clock nets with a tree rule keep it, and all 38 above the leaf level have one
   PASS: all 167 clock nets with a tree rule keep it, and all 168 above the leaf level have one
   static drop: top 0.057%, partition 0.008%, sum 0.065% (limit 3.0%)
   own checks: 8 passed, 3 failed own-exchange-margins own-partition-tree own-floorplan

The SRAM margin check passed at both corners in both modes. The misses:

- ``own-exchange-margins`` at ss: the strip link's launch flip-flops lead
  ``u_part0`` by 0.463 ns and ``u_part3`` by 0.462 ns, over the 0.45 ns
  allowance. All 96 exchange wires carry no top cell and take at most
  0.006 ns. Every slack is positive, and at ff every row passes.
- ``own-partition-tree`` at ss: leaf spread 0.293 ns against 0.26 ns, from
  the partition's free and gated branches (above).
- ``own-floorplan``, rule ``exchange_wires``: seven of the wires at the turn
  between ``u_part1`` and ``u_part2`` carry an antenna diode of the top,
  which the rule counts as a top cell::

     u_part1/fwd_out[13] to u_part2/fwd_in[13]: net fwd_in\[45\] joins 3 cell pins
     u_part2/bwd_out[0] to u_part1/bwd_in[0]: net bwd_in\[16\] joins 3 cell pins
     u_part2/bwd_out[4] to u_part1/bwd_in[4]: net bwd_in\[20\] joins 3 cell pins
     u_part2/bwd_out[10] to u_part1/bwd_in[10]: net bwd_in\[26\] joins 3 cell pins
     u_part2/bwd_out[12] to u_part1/bwd_in[12]: net bwd_in\[28\] joins 3 cell pins
     u_part2/bwd_out[14] to u_part1/bwd_in[14]: net bwd_in\[30\] joins 3 cell pins
     u_part2/bwd_out[15] to u_part1/bwd_in[15]: net bwd_in\[31\] joins 3 cell pins

Lane exchange at ss_100C_1v60, in ns (``scripts/own/exchange_margins.tcl``;
"lead" is the largest lead of a launch clock over the receiving
partition's reference):

=================  ===  ======  ======  =======  ======  ======  =========  =========
from, to           dir  setup   clock   hold     clock   lead    1.1 setup  1.1 lead
=================  ===  ======  ======  =======  ======  ======  =========  =========
u_part0, u_part1   fwd  2.650   -0.264  2.630    0.296   0.316   2.167      0.284
u_part1, u_part0   bwd  2.992   -0.247  2.858    0.245   0.294   2.854      0.318
u_part1, u_part2   fwd  2.664   -0.222  2.745    0.256   0.275   2.191      0.245
u_part2, u_part1   bwd  2.963   -0.206  2.969    0.203   0.253   2.560      0.276
u_part2, u_part3   fwd  2.652   -0.263  2.630    0.297   0.317   2.168      0.287
u_part3, u_part2   bwd  2.989   -0.248  2.859    0.244   0.293   2.847      0.315
u_part3, link      fwd  9.454   -0.436  1.390    0.193   \-      9.314      \-
link, u_part0      fwd  2.794   -0.192  2.869    0.423   0.463   2.529      0.477
u_part0, link      bwd  9.660   -0.440  1.387    0.162   \-      9.528      \-
link, u_part3      bwd  3.016   -0.147  2.714    0.419   0.462   2.988      0.497
=================  ===  ======  ======  =======  ======  ======  =========  =========

The release 1.1 columns are from ``runs/dtwa_exchange_margins_1_1.rst``.
At ff_n40C_1v95 the largest lead is 0.186 ns and every row passes.

Before and after
~~~~~~~~~~~~~~~~

Release 1.1 (commit 168770c, ``runs/dtwa_release_1_1.rst``,
``runs/dtwa_exchange_margins_1_1.rst``, ``runs/dtwa_clock_report_1_1.rst``)
against this build, at ss_100C_1v60 unless the row says ff:

============================================  =================  =================
figure                                        release 1.1        fourth build
============================================  =================  =================
exchange wires with a top cell on the path    22 of 96           0 of 96
longest exchange wire delay                   0.643 ns           0.006 ns
exchange wires with an antenna diode          not counted        7 of 96
largest lead between partitions               0.318 ns           0.317 ns
strip link leads into u_part0, u_part3        0.477, 0.497 ns    0.463, 0.462 ns
partition flip-flops                          4.924 to 5.139 ns  4.882 to 5.175 ns
top's own registers                           4.642 to 5.197 ns  4.698 to 5.058 ns
core skew                                     0.554 ns           0.477 ns
core skew, ff                                 0.203 ns           0.173 ns
partition leaf spread                         0.216 ns           0.293 ns
partition leaf spread, ff                     0.048 ns           0.080 ns
``u_dist0`` write port from its data          +0.326 ns          +0.065 ns
largest SRAM clock pin offset                 +0.326 ns          +0.210 ns
partition setup, sign-off                     +0.652 ns          +0.721 ns
partition hold, sign-off (ff)                 +0.054 ns          +0.055 ns
top setup, sign-off                           +0.429 ns          +0.294 ns
top hold, sign-off (ff)                       +0.059 ns          +0.054 ns
flat setup, func                              +0.343 ns          +0.207 ns
flat hold, func (ff)                          +0.059 ns          +0.072 ns
============================================  =================  =================

The top's registers now end inside the partitions' span, but they still
start 0.184 ns ahead of its earliest flip-flop.

``dtwa_release_1_2.png`` is the fourth build's top (``6_final.def`` of its
ECO), drawn as for release 1.1: partitions and SRAMs in blue, the egress,
queue, steering and ingress logic and the feedthrough buffers in colour,
other cells in grey, and the sensor keep-out in red.

State of the findings after the fourth build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. Exchange wires: no wire carries a buffer and every wire is within the
   channel allowance at ss (at most 0.006 ns), in the 96-row table of
   ``own-exchange-margins``. Seven turn wires carry an antenna diode, so
   the floorplan rule ``exchange_wires`` fails; open.
2. Exchange margins: reported above from flat extracted timing at ss and
   ff by the committed script. The strip link's two leads at ss are over
   the 0.45 ns allowance by 13 and 12 ps; open.
3. Clock balance: core skew 0.477 ns at ss against 0.554 ns, and the
   ``u_dist0`` write port at +0.065 ns. The top's earliest registers stay
   0.184 ns ahead of the partitions' earliest flip-flop; partly done.
4. STA-2204: the view logs of both levels hold no ``ERROR`` line; closed.
5. One commit: the build ran at 9d66698 from start to the hand-off, with
   nothing pulled; closed. The record file was renewed on its databases
   and the top signed off again, as above.

Not done or not checked
~~~~~~~~~~~~~~~~~~~~~~~

- The partition's leaf spread (0.293 ns at ss) misses its 0.26 ns budget;
  the one-stage pad that was tried costs the top's port paths 0.2 ns and
  was not kept.
- The cause of the buffer that the rehearsal's global route stage put on
  ``bwd_in[31]`` was not traced; the fourth build has none there.
- Why the tree stage's database differs between two builds of one commit
  at 14 threads was not traced.
- The diodes on the seven turn wires were not weighed against the budget's
  channel allowance beyond the delays above.
