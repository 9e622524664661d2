Release run: clean build at commit b57ee28
==========================================

The build from an empty folder that began at commit cfca119
(``dtwa_eco_rounds.rst``, "Clean build of commit cfca119") was carried on in
the same clone with ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--release`` and
``HOME`` empty. Its checkout was moved to commit 491fe5f during the top's
detailed route and to commit b57ee28 before this session's resumption; both
changed only the Makefile's ECO recipe, the README and the run records, and
no stage hashes those files. The make resumed at the top's ECO, whose round
0 had been cut off by the end of the last session before it was saved, so
round 0 ran again from the flow's final database. Every stage before it had
been built in this clone from the clean checkout.

ECO rounds
----------

Both rounds ran at 8 threads. Figures are from the ECO's own OpenSTA session
on OpenRCX extraction (ss for setup and slew, ff for hold).

- Round 0, 05:56 to 07:59 (2 h 3 min): the flow's extracted route at -0.35 ns
  setup and +0.04 ns hold; 9 cells upsized for setup (+0.17 ns); the repair
  inserted 80 buffers in 86 nets and resized 82 cells (169 new or resized
  cells); every net was routed again, to 0 violations at the first pass.
  Six antenna rounds found 1,084, 79, 17, 5, 4 and 2 nets. Then::

     worst slack max -0.31
     worst slack min 0.07
     ECO: 40 slew, 10 capacitance and 0 fanout violations and 2 setup endpoints on the extracted route after round 0

- Round 1, 07:59 to 09:12 (73 min): 4 cells upsized for setup (-0.31 to
  +0.13 ns), a ``clkbuf_16`` beside ``ring_clk`` (1.059 ns on its net), a
  ``buf_4`` beside each of the 10 partition outputs over their limits, 39
  buffers from the repair (24 slew and 16 capacitance misses found), 53 new
  or resized cells in all, largest displacement 11.8 um, 103 nets routed
  again. The route kept three met1 shorts after 20 iterations; the router's
  check confirmed all three, and the rip-up pass mirrored the cell under
  them in place, as commit 1c1a4ae intends::

     ECO: detailed route leaves 3 violations after rip-up pass 0
     ECO: the router's check finds 3 of them
     ECO: u_steer.egress_dist_rd_data\[36\]$_DFFE_PP_ sky130_fd_sc_hd__sedfxtp_1 at (2034.58, 1757.12) um mirrored from R0 to MY
     ECO: wires of 6 nets taken out around 3 violations
     ECO: detailed route leaves 3 violations after rip-up pass 1
     ECO: the router's check finds 0 of them

  The second route reported the three markers again at the old place, and
  the router's check found none of them there. Three antenna rounds found
  5, 1 and 0 nets; each of their routes again reported only those three
  markers, which the check did not find. Then::

     worst slack max 0.23
     worst slack min 0.07
     ECO: 0 slew, 0 capacitance and 0 fanout violations and 0 setup endpoints on the extracted route after round 1

  The ECO saved both rounds (``build/dtwa_eco_saved``), the first make
  build to do so.

Views and sign-off
------------------

The views of the top were written from the ECO's final database (09:12 to
09:20). ``signoff run --release -j 8`` then ran at both levels, one after
the other, from the make (``build/signoff/dtwa_part.log`` and
``build/signoff/dtwa.log``). The partition, 09:20 to 09:29::

   PASS  slack        42 of 42 items passed
   PASS  electrical   13 of 13 items passed
   PASS  lvs          9 of 9 items passed
   PASS  drc          3 of 3 items passed, 502 s
   PASS  record       15 of 15 items passed, 0 s
   figures: bench_tile_cycles=2339 synth_cells=16184 die_area_um2=2.9418e+05 core_area_um2=2.8163e+05 cell_area_um2=1.5479e+05 wire_length_um=6.7925e+05 power_mw=14.11 period_ns=13.333 setup_slack_ns=0.64852 hold_slack_ns=0.05214 timed_endpoints=12590 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS dtwa_part: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults

The top, 09:29 to 10:35::

   PASS  electrical   19 of 19 items passed, 629 s
   PASS  slack        48 of 48 items passed, 633 s
   PASS  clocks       16 of 16 items passed, 795 s
   PASS  routing      6 of 6 items passed, 960 s
   PASS  ir           2 of 2 items passed, 982 s
   PASS  lvs          12 of 12 items passed, 2372 s
   PASS  drc          3 of 3 items passed, 3931 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_tile_cycles=2339 synth_cells=25990 die_area_um2=6.75e+06 core_area_um2=6.6361e+06 cell_area_um2=5.3239e+05 wire_length_um=6.0467e+06 power_mw=201.21 period_ns=13.333 setup_slack_ns=0.23461 hold_slack_ns=0.071888 timed_endpoints=42671 exceptions=18 excepted_endpoints=466 max_delays_ns=13.333
   SIGNOFF PASS dtwa: 30 passed; not applicable: lock, frozen, rebuilt, faults

Every other check of both runs passed as well (the full lists are in the
two logs). ``lock`` is not applicable in the clone, which has no lock folder
beside it; ``signoff run signoff/dtwa.toml --only lock`` and the same for
``dtwa_part``, run in the working checkout at commit b57ee28, each gave
``PASS  lock  2 of 2 items passed``. The record check passed against
``runs/signoff.csv`` as committed, so that file was not renewed.

Items of the top's report (``report.json``), at the worst corner of each:

==========================================  ===============================================================
item                                        sign-off text
==========================================  ===============================================================
setup, func, ss_100C_1v60                   0.23461 ns, ``u_steer.seed_base[1]`` to ``u_label1`` SRAM ``din0[21]``
hold, func and shift, ff_n40C_1v95          0.071888 ns, ``u_egress.current_row[43][4]`` to ``u_egress.return_label[22]`` SCD
setup, shift, ss_100C_1v60                  8.9006 ns
slew, ss_100C_1v60                          0 pins over; worst ``u_part3/part_id[1]`` 0.4683 ns (at most 0.5)
capacitance, ss_100C_1v60                   0 pins over; worst ``u_part0/bwd_out[3]`` 26.8 fF (at most 30)
clock slew, tt_025C_1v80                    118.85 ps (at most 150); 0 of 6,778 pins over
port register skew, func, ss, ``clk``       0.11196 ns (at most 0.5); 0 of 263 port registers over
static drop, VGND                           0.056667 % (at most 2), 1.02 mV at ``u_queue`` SRAM
DRC                                         0 violations
==========================================  ===============================================================

Own checks
----------

The make then ran the seven own checks on the signed-off databases and the
sign-off's netlists and parasitics (10:35 to 11:00); ``make handoff`` ran
beside them, from 10:41::

   PASS: no unknown control output after both resets, and known egress and ring data
   PASS: 20 chains shift through dtwa in exactly their lengths (2175 cycles at 50 ns)
   dtwa_part: 62 hold buffers, 620.6 of 154284.2 um2 of standard cells, 0.40%
   dtwa: 73 hold buffers, 720.7 of 514320.8 um2 of standard cells, 0.14%
   flat timing func ss_100C_1v60: worst setup 0.216 ns, worst hold 0.436 ns
   flat timing func ff_n40C_1v95: worst setup 4.384 ns, worst hold 0.072 ns
   flat timing shift ss_100C_1v60: worst setup 8.901 ns, worst hold 0.436 ns
   flat timing shift ff_n40C_1v95: worst setup 12.169 ns, worst hold 0.072 ns
   Core domain at ss_100C_1v60: insertion 4.794 to 5.237 ns against 6.0 ns, skew 0.444 ns against 0.7 ns, PASS.
   Core domain at ff_n40C_1v95: insertion 1.808 to 1.974 ns against 6.0 ns, skew 0.166 ns against 0.7 ns, PASS.
   static drop: top 0.057%, partition 0.008%, sum 0.064% (limit 3.0%)
   PASS macro_orientation
   PASS partition_channels
   PASS keepout
   PASS keepout_clock
   PASS detour_clearance
   PASS pin_edges
   PASS layers
   PASS scan_chains (not stitched at this stage)
   own checks: 7 passed, 0 failed

The make ended without a failure. The floorplan check prints no channel
widths; from the partitions' places in the final DEF (``u_part0`` at x
468.28 um, ``u_part1`` at x 1,265.0 um, both at y 959.48 um, and the row
above at y 1,372.92 um, with the 767.04 x 383.52 um outline) the channels
are 29.68 um east-west and 29.92 um north-south. The floorplan check's
``scan_chains`` rule reads the chains only before stitching and so judges
nothing on the routed top; the scan shift check above shifted all
20 chains through the routed netlists.

``dtwa_release.png`` is the signed-off top (``6_final.def``), with the
partitions and SRAMs in blue, the keep-out in red, and the steering,
queue, ingress, egress and detour buffers in their colours.

Hand-off
--------

``make handoff`` in the same clone (10:41 to 10:47) wrote
``build/handoff`` with its manifest, whose head reads::

   commit  b57ee28541c79216ac98ec2e3a4a4e2986c6dc70 (tree clean)
   run     SIGNOFF PASS dtwa (build/signoff/dtwa/report.json, 2026-12-25 10:35 UTC)
   run     SIGNOFF PASS dtwa_part (build/signoff/dtwa_part/report.json, 2026-12-25 09:29 UTC)

and lists 27 files: the top GDS (153,133,256 bytes, with the four
partitions and the SRAMs merged in) and the partition GDS, the LEF of each
level, the Liberty views at the three corners, the netlists with and
without power pins, the SPEF at each extraction corner, the SDC of each
mode, the integration notes and the budget, and the clock report. The clock
report's table is committed unchanged as ``dtwa_clock_report.rst``. At
ss_100C_1v60 the core domain's insertion is 4.794 to 5.237 ns and its skew
0.444 ns; at ff_n40C_1v95, 1.808 to 1.974 ns and 0.166 ns. No SRAM clock pin
is more than 0.3 ns from its data registers.
