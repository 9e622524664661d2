Top sign-off across thread counts: clock slew at tt and excepted endpoints
==========================================================================

A build of commit de471fa outside this record failed the top's sign-off on
two items that ``signoff/pending`` does not cover::

    dtwa:clocks:slew/func/tt_025C_1v80: 151.78 ps (at most 150), u_queue_mgr.q_rd_addr[6]$_DFFE_PP_/CLK; 1 of 6778 pins over
    dtwa:clocks:slew/shift/tt_025C_1v80: 151.78 ps (at most 150), u_queue_mgr.q_rd_addr[6]$_DFFE_PP_/CLK; 1 of 6778 pins over
    dtwa:record:excepted_endpoints: 352, recorded as 354 (within 0.02)

Our own builds at release 1.2 and at b9610ce ran at 14 threads and passed
both. This record gives two builds at 4 threads (the Makefile's default)
and 8 threads (the README's release command), what they showed, the three
causes found and the changes made.

The builds
----------

Two clones beside each other, each with an empty build folder and ``HOME``
empty, ran ``make signoff`` (4 threads) and ``make signoff NUM_CORES=8``
from 14:11 UTC on 2026-12-27 at commit de471fa. Each was stopped once the
partition's views were written and the top's synthesis had started, and
``make signoff`` was run again in the same folder at a later commit, so that
only the stages whose inputs had changed ran again (the stages hash their
inputs' content). No input of the partition changed, so each partition is
de471fa's; its database and its three views came out byte for byte the
same at 4 and at 8 threads (sha256 of ``6_final.odb`` and of each
``.lib``), and it gave SIGNOFF PASS at both, 29 checks: setup +0.721 ns,
hold +0.055 ns, clock slew at tt 118.36 ps.

==================  =========  ========================================
build               threads    commits, by stage
==================  =========  ========================================
A                   4          partition de471fa; top synthesis to
                               finish 7bad415 (the same inputs as
                               de471fa); ECO 7bad415, then again at
                               1769a68
B                   8          partition de471fa; top synthesis to
                               finish 7bad415; ECO 7bad415, b29fabc and
                               1769a68 (stopped in round 1); then the top
                               again from the floorplan at f2b3ebf
==================  =========  ========================================

Findings
--------

**Clock slew at tt.** Sign-off holds every register clock pin to 150 ps at
the typical corner, which the flow never judged: the ECO's corners are
slow and fast. On build A at 7bad415, whose top is de471fa's at 4 threads,
the top gave SIGNOFF PASS with 149.67 ps at
``u_queue_mgr.q_rd_addr[6]$_DFFE_PP_/CLK``, and the figures equal the
14-thread record (setup 0.15999 ns, hold 0.087965 ns, wire length
6.1358e+06 um, 354 excepted endpoints). On build B at b29fabc, sign-off
failed::

    fail slew/func/tt_025C_1v80: 156.2 ps (at most 150), u_queue_mgr.q_rd_addr[6]$_DFFE_PP_/CLK; 1 of 6778 pins over
    fail excepted_endpoints: 370, recorded as 354 (within 0.02)
    SIGNOFF FAIL dtwa (not signed off): 29 passed; failed: clocks, record; not applicable: frozen, rebuilt, faults

The pin sits on ``clknet_leaf_17_clk_tap_south``, a ``clkbuf_16`` leaf with
11 register clock pins; ten of them read over 135 ps at tt in both builds
(0.1497 ns at 4 threads, 0.1563 ns at 8), and none other in the top came
within 15 ps of the bar. The slew follows that leaf's route, which differs
with the thread count.

**Excepted endpoints.** Sign-off counts, for each exception, the endpoints
that it covers. On builds A and B the counts differ only in the bound on the
scan inputs (``set_max_delay -from scan_in`` and its hold false path): 23
and 31 endpoints a call, against 20 scan ends (the two chain heads in the
top and the partitions' sixteen scan inputs). The others are antenna diodes
on the scan input nets, whose input pins have no check, so the bound times
them. Their number follows the route: 3 diodes at 4 threads (354), 11 at 8
(370), and, by its count, 2 in the build that reported 352. Listed with
``scan_in ANTENNA_*/DIODE`` in the endpoint lists of a diagnostic session
on the two routed tops (OpenSTA, ``find_timing_paths`` with each
exception's filter).

**ECO route at 8 threads.** Build B's first ECO at 7bad415 stopped: the
route of round 0 left two met4 spacing violations between ``net22015`` and
the ``u_dist3`` SRAM, just inside the SRAM's south edge and 6 um above the
input pin of the ``buf_16`` that the net feeds. No standard cell lay under
them, so each of the three rip-up passes routed the net again on its old
guides::

    ECO: detailed route still leaves 2 violations after 3 rip-up passes (.../eco_route_drc.rpt)

Round 0 of that ECO is de471fa's, so de471fa's ECO stops the same way at 8
threads.

Changes
-------

- b29fabc, ``flow/dtwa/eco.tcl``: where no standard cell lies under the
  violations, a rip-up pass moves the placed cells whose pins on the
  violating nets lie within 10 um of a violation four rows (or 11 um) away
  from the nearest macro, legalizes them with every other cell locked and
  routes their nets again globally. Trials on build B's failed route, in a
  session of their own: mirroring the ``buf_16`` moved the violations 12 um
  west; moving it three rows left 0 violations after 20 iterations. In
  build B's ECO at b29fabc the pass moved it to (897.0, 2230.4) um and the
  route's own check then found none.
- 7bad415 and 1769a68, ``flow/dtwa/clock_slew.tcl``,
  ``flow/dtwa/eco_clock_slew.tcl``, ``Makefile``: before each ECO round the
  database is read at tt alone, extracted with the kit's nominal rules and
  the via resistances that sign-off uses, and each clock net with a
  register clock pin over 0.135 ns is listed; the round gives a leaf driver
  below ``clkbuf_16`` a ``clkbuf_16``, or gives a ``clkbuf_16`` a second one
  beside it on the same input net, which takes the half of the pins beyond
  the median along the net's longer side. A round that mends a net is
  followed by another, so that setup and hold are repaired on its new
  extraction. The first version (7bad415) timed pin loads only, since the
  extraction does not reach the timer without a SPEF file, and listed
  nothing; 1769a68 reads the SPEF and counts register pins only (6,778, as
  sign-off). On build A's ECO input it read 0.1497 ns at the leaf, against
  sign-off's 149.67 ps on the same database.
- f2b3ebf, ``flow/dtwa/func.sdc``: the scan inputs' bound and hold false
  path run ``-to [all_registers -data_pins]``. With that file, ``signoff run
  --only exceptions,constrained,sdc`` passed on the routed tops of build A
  (7bad415) and build B (b29fabc), each with 20 endpoints a call and
  ``excepted_endpoints=348``.

Results
-------

Build A at 1769a68 (ECO only; every earlier stage as above). The ECO's
input check listed the leaf; round 0 mended it (``5 of its 11 pins, west of
the median, move to clkbuf_leaf_17_clk_tap_south_eco_twin``) and left 0
slew, capacitance, fanout and setup violations and 0 clock pins over
0.135 ns; round 1 mended nothing and left the same.

Sign-off of build A at 1769a68, by the make: ``dtwa_part`` SIGNOFF PASS,
29 checks, and::

    PASS  clocks       16 of 16 items passed
    slew/func/tt_025C_1v80: 129.12 ps (at most 150), u_strip_link.head_fwd_in[1]$_DFFE_PN_/CLK; 0 of 6778 pins over
    setup/func/ss_100C_1v60: 0.14883 ns (at least 0), u_part0/label_wr_valid to u_steer.seed_total[2]$_DFF_P_/D
    figures: ... cell_area_um2=5.5373e+05 wire_length_um=6.1357e+06 power_mw=202.5 period_ns=13.333
             setup_slack_ns=0.14883 hold_slack_ns=0.087335 timed_endpoints=42615 exceptions=18 excepted_endpoints=354
    SIGNOFF PASS dtwa: 31 passed; not applicable: frozen, rebuilt, faults

Every figure lay within the record. The own checks passed 8 of 11, with the
three misses of the hand-off views build: the strip link leads ``u_part0``
and ``u_part3`` by 0.513 and 0.512 ns at ss (0.45 ns allowed); the
partition's leaf spread is 0.293 ns (0.26 ns); and rule ``exchange_wires``
fails, with ``u_part2/bwd_out[15]`` to ``u_part1/bwd_in[15]`` through the
top's ``wire29994`` at 0.311 ns at ss. Flat functional timing: setup
+0.165 ns at ss, hold +0.093 ns at ff. Core insertion 4.751 to 5.176 ns,
skew 0.425 ns at ss.

The record's ``excepted_endpoints`` was then written as 348 by ``signoff
run signoff/dtwa.toml --record --only exceptions`` from a clone of f2b3ebf
on build A's databases of 1769a68; its other figures are those of the
14-thread build and lie within 2% of build A's.

Build B at 1769a68: the input check listed the same leaf at 0.1563 ns, and
round 0 mended it the same way and left 0 clock pins over 0.135 ns. The
build was then stopped in round 1 and started again at f2b3ebf.

Build B at f2b3ebf: the top ran again from the floorplan (the
constraints are an input of that stage) from 18:30 UTC, at 8 threads;
commit a3e2d6c, which changes only records, the README and the
integration notes (``runs/signoff.csv`` among them), was pulled in before
its sign-off. The ECO's input was read as in the earlier 8-thread builds:
the same leaf at 0.1563 ns, mended in round 0, and the same violation at
``u_dist3``, cleared by moving ``wire29775`` to (897.0, 2230.4) um. Round 1
mended nothing and left 0 violations and 0 clock pins over 0.135 ns. Its
routed top is ``dtwa_thread_counts_8.png``; that of build A is
``dtwa_thread_counts.png``. Sign-off, by the make::

    slew/func/tt_025C_1v80: 132.15 ps (at most 150), u_steer.dist_wr_en[3]$_DFFE_PN0N_/CLK; 0 of 6778 pins over
    setup/func/ss_100C_1v60: 0.152 ns (at least 0), u_part0/label_wr_valid to u_steer.seed_total[2]$_DFF_P_/D
    hold/func/ff_n40C_1v95: 0.083474 ns (at least 0), ingress_data[18] to u_ingress.hold_data[18]$_DFFE_PP_/D
    pass excepted_endpoints: 348, recorded as 348 (within 0.02)
    figures: ... cell_area_um2=5.5485e+05 wire_length_um=6.1415e+06 power_mw=202.49 timed_endpoints=42612 exceptions=18 excepted_endpoints=348
    SIGNOFF PASS dtwa: 31 passed; not applicable: frozen, rebuilt, faults

``dtwa_part`` gave SIGNOFF PASS, 29 checks, as before. The own checks
passed 8 of 11, with the same three misses: the strip link leads
``u_part0`` and ``u_part3`` by 0.525 ns at ss; the leaf spread is 0.293 ns;
and ``u_part2/bwd_out[14]`` to ``u_part1/bwd_in[14]`` runs through the top's
``wire29991`` at 0.329 ns at ss, so ``exchange_wires`` fails. Flat
functional timing: setup +0.204 ns at ss, hold +0.093 ns at ff. Core
insertion 4.728 to 5.165 ns, skew 0.438 ns at ss.

Not done
--------

- The mend was exercised on one net in each build; the upsizing branch and
  a split net that still fails have not been met. The partition's ECO has
  no clock slew check (118.36 ps at tt in both builds).
- The reset ports' bound (``set_max_delay -from rst_n ring_rst_n``) also
  times any pin without a check on their nets; no antenna diode was on
  them in either build (8 endpoints a call), and it was left as it is.
- ``duplicates`` reports eight lines of ``eco_move_from_macros`` shaped as
  the antenna buffers' legalize-and-unwire block in ``flow/dtwa/eco.tcl``;
  they were left. A later commit changed only a comment in that file.
