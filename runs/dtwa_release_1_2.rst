Release 1.2 builds
==================

Release 1.2 is built with ``make signoff SIGNOFF_ARGS=--release`` and
``make handoff`` in a clone of the repository at one commit, with an empty
build folder and ``HOME`` empty, and nothing pulled while it runs. Three
builds were started. The first two stopped on faults that the builds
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
  capacitance miss, +0.69 ns of setup and +0.04 ns of hold.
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
