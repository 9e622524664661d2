Release 1.1: clean build at commit 168770c
==========================================

Release 1.1 was built with ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--release``
and ``make handoff`` in a clone of the repository with an empty build folder
and ``HOME`` empty. The clone was made at commit a93d2c0 for the partition's
stages, pulled to b68fd7b before the top's synthesis, and to 168770c before
the top's ECO. No later commit changed an input of a stage that had already
run: the commits between touched the Makefile's own-check and hand-off
recipes, the hand-off scripts, the ECO script and the documents. The same
machine rebuilt release 1.0 beside it (commit 2a67b8c), which gave the
correlation of ``dtwa_rc_correlation.rst`` and the placement of
``dtwa_corner.rst``, and was stopped at its ECO.

Stage times
-----------

All times are UTC on 2026-12-25, at 8 threads. The partition ran beside
the rebuild of release 1.0, also at 8 threads, so its times are those of a
loaded machine.

=====================================  ========  ========  =======
stage                                  start     end       minutes
=====================================  ========  ========  =======
partition synthesis                    19:34:52  19:35:07  0.3
partition floorplan                    19:35:07  19:35:20  0.2
partition placement                    19:35:20  19:37:15  1.9
partition clock tree                   19:37:15  19:37:42  0.5
partition global route                 19:37:42  19:39:10  1.5
partition detailed route               19:39:10  19:54:42  15.5
partition finish                       19:54:42  19:55:21  0.7
partition ECO                          19:55:21  20:01:19  6.0
partition views                        20:01:19  20:01:55  0.6
(waiting for the top's layer values)   20:01:55  20:09:21  7.4
top synthesis                          20:09:21  20:09:44  0.4
top floorplan                          20:09:44  20:10:05  0.4
top placement                          20:10:05  20:29:00  18.9
top clock tree                         20:29:00  20:31:43  2.7
top global route                       20:31:43  20:45:32  13.8
top detailed route                     20:45:32  21:26:28  40.9
top finish                             21:26:28  21:29:21  2.9
top ECO, first run (stopped)           21:29:37  21:55:00  25.4
top ECO                                21:55:33  22:13:48  18.3
top views                              22:13:48  22:17:12  3.4
partition sign-off                     22:17:12  22:20:36  3.4
top sign-off                           22:20:36
own checks
hand-off
=====================================  ========  ========  =======

From an empty folder to the signed-off top took about 3 h of build, within
one working session. The wait for the top's layer values and the first ECO
run, which was stopped, would not recur.

Flow's route against extraction
-------------------------------

The top's flow now uses the layer values of ``flow/dtwa/layer_rc.tcl``. Its
global route stage repaired 3,061 slew and 161 capacitance misses with
1,222 buffers (release 1.0 rebuilt: 2,652, 156 and 771). The ECO's first
session, on the kit's extraction of the flow's route, read:

==================================  =======================  ==================
flow's route, extracted             release 1.0 rebuilt      release 1.1
==================================  =======================  ==================
setup, ss (ns)                      -0.35                    +0.43
hold, ff (ns)                       +0.04                    +0.06
pins over the slew limit            103                      35
pins over the capacitance limit     28                       8
flow's own final report, setup      +0.14                    +0.54
==================================  =======================  ==================

The flow's own report and the extraction now differ by 0.11 ns instead of
0.49 ns, and setup is met before the ECO.

ECO
---

The first ECO run, at commit ed20a81, repaired the remainder in round 0:
one clock buffer beside ``ring_clk``, a ``buf_4`` beside each of 8 partition
outputs, 14 buffers in 22 nets and 7 resized cells from the repair, 30 new
or resized cells in all, and 60 nets routed again, to 0 violations at the
first pass. The extracted check then found 3 slew misses, on two nets
driven by ``buf_12`` cells (``net22584``, 608 um between its pins, 0.37 pF
of wire and 1.14 ns at its load; ``net23350``, 1.18 ns). Round 1 changed
nothing, since the estimate that its repair uses sees the straight net and
not its detour, and left the same 3 misses::

   ECO: 3 slew, 0 capacitance and 0 fanout violations and 0 setup endpoints on the extracted route after round 0
   ECO: 0 new or resized cells
   ECO: 3 slew, 0 capacitance and 0 fanout violations and 0 setup endpoints on the extracted route after round 1

The run was stopped there. Commit 168770c gives every net over 200 um that
fails slew on its extracted load a ``buf_8`` halfway between its driver and
its loads. The ECO then ran again from round 0, since its inputs had
changed. It split 12 such nets, added the same port and partition-output
buffers, inserted 9 buffers in 10 nets and resized one cell, and one
``buf_8`` in front of a pin that kept failing the antenna rule
(``u_sequencer.busy``, SCD on ``cfg_window[5]``). 62 nets were routed again.
Each detailed route ended with 0 violations, and the rip-up pass was not
used. Two antenna rounds found 4 and 1 nets. Then::

   worst slack max 0.43
   worst slack min 0.06
   ECO: 0 slew, 0 capacitance and 0 fanout violations and 0 setup endpoints on the extracted route after round 0

=================================  ==========================  ==========================
ECO                                release 1.0                 release 1.1
=================================  ==========================  ==========================
rounds                             2                           1
round 0                            every net routed again,     62 nets routed again,
                                   2 h 3 min                   18 min
rip-up pass                        used in round 1             not used
clock nets' rules                  removed                     kept
=================================  ==========================  ==========================

The clock rule query (``scripts/own/clock_rules.tcl``) on the clock tree's
database and the final database::

   rule           clock tree      final
   CLOCK_TRUNK           164        164
   CTS_NDR_0               2          3
   CTS_NDR_1               5          5
   CTS_NDR_2               6          6
   CTS_NDR_3               9          9
   CTS_NDR_4               5          5
   none                  691        691
   PASS: all 191 clock nets with a tree rule keep it, and all 192 above the leaf level have one

The extra ``CTS_NDR_0`` net is the ring clock's wire behind the ECO's port
buffer, which keeps the rule of the net that it split. The partition's
database keeps its 38 rules in the same way.

The band east of the block's north-east corner placed at 30 to 75% in
the two rows above the block's edge (``dtwa_corner.rst`` gives the method),
and none of the ECO's routes needed the rip-up pass there.

Views
-----

Each timing view of both levels was written from the sign-off's own
extraction of its corner (``signoff run --only parasitics``). Each of the
top's three view sessions logs ``[ERROR STA-2204] get_property dtwa is not
an object`` once: the view script looks up the name of every object of a
``set_max_transition`` to collect port limits, and the SDC's ``[current_design]``
is no port. The lookup is caught, so the view is written in full, but the
message stays in the logs. The top's abstract was cut round the sensor
keep-out::

   Sensor keep-out (2320 2550 2500 2700) um, obstructed on li1, met1, met2, met3, met4, met5
   Cut 8 obstruction rectangles around the sensor keep-out into 16
