Top level routed, first full sign-off
=====================================

Run G of ``dtwa_routes_round.rst`` (scripts of commit c95c45b, final-report
supplies of a5a131e) was routed in detail, filled and streamed to GDS on its
own work area with 12 threads, and its results were copied to
``build/dtwa``. Its synthesis is the one of the first top run, from the same
RTL and synthesis settings; ``make signoff`` from a clean checkout has not yet
been run at the top.

Detailed routing converged::

   [INFO DRT-0199]   Number of violations = 0.

.. image:: dtwa_routed.png

Sign-off
--------

::

   signoff run signoff/dtwa.toml -j 10 --out build/signoff/dtwa
   figures: bench_tile_cycles=2339 synth_cells=25642 die_area_um2=6.75e+06 core_area_um2=6.6361e+06
            cell_area_um2=4.7961e+05 wire_length_um=6.0596e+06 power_mw=200.25 period_ns=13.333
            setup_slack_ns=-0.84324 hold_slack_ns=0.041327 timed_endpoints=42661
   SIGNOFF FAIL dtwa (not signed off)

Most checks that failed did so only because the pending list still held the
rows from before the top was routed ("nothing fails under the pending row").
Read item by item, these passed: lock, design, size, bench, coverage,
mutants, gatesim, equiv, placement, macros, grid, routing, power, ir, drc,
lvs, corners, parasitics, sdc, constrained, exceptions, levels and goals.
The static drop is 0.057% on VGND and 0.055% on VPWR against the top's 2%.

The real misses:

==============  ==============================================================
check           miss
==============  ==============================================================
slack           setup -0.843 ns at ss in func, 9 endpoints, from
                ``u_part2/label_wr_valid`` to ``u_steer.seed_total[3]``
electrical      slew over 1.0 ns on 2,323 pins at ss (worst 2.04 ns at
                ``place16812/A``, an antenna diode's net), capacitance on 9
clocks          clock slew 178.9 ps against 150 ps at tt on 21 clock pins
antenna         ``net19552`` into ``u_label1`` ``addr1[2]``, ratio 14,779
                against 12,694
structure       the 8 reserved egress bits were not listed as constant outputs
crossings       ``scan_in`` into the partitions in func, and the FIFOs' top
                pointer bit, where synthesis keeps one register for the Gray
                and the binary count
rtl             207 registers of ``u_queue_mgr`` unmatched or differing, with
                all 148 outputs, clocks and resets proved equal
record          no row in ``runs/signoff.csv`` for the top
==============  ==============================================================

The structure and crossings entries are now in ``signoff/dtwa.toml`` with
their reasons, and have not been run again. The setup miss is the path of
design review case T1, which goes round the partition block more than once
in one cycle. The slew misses sit mostly on long detour segments and on nets
that antenna repair loaded with diodes after the last repair.

The project's own checks on this database:

===========================  ==================================================
check                        result
===========================  ==================================================
scan shift                   PASS, 20 chains through the top and the four
                             partitions in exactly their lengths, 2,175 cycles
hold buffers                 PASS, 76 cells, 760.7 um2, 0.16% of 465,278 um2
floorplan check (routed)     PASS, 7 of 7
summed static drop           PASS, 0.057% + 0.008% = 0.065% against 3%
four-state reset (RTL)       PASS
flat timing, clock report    FAIL: 948 driven nets have no parasitics in the
                             sign-off SPEF (for example ``_14069_``, driven
                             by ``_19201_/Y``)
===========================  ==================================================

The flat timing script reads both levels' final netlists with the sign-off's
extracted SPEF of each corner. The top's SPEF names these nets in its name
map but has no ``D_NET`` section for them, so the script stops. Two faults
of the script itself were found on the way and fixed: it asked OpenSTA for
the net of a port in a way that OpenSTA refuses, and it counted open SRAM
outputs (``dout0`` of the write ports) as nets without parasitics. Its
selftest passes 15 of 15 after both fixes. The floorplan check could not walk
routed wires in Tcl and now judges routed nets by their router guides.

The ECO that failed
-------------------

``flow/dtwa/eco.tcl`` was meant to clear the slew, capacitance and clock
misses on the routed database. Its first run upsized the two long register
tap roots (review case T3), repaired 1,591 slew and 26 capacitance misses and
rerouted to 0 violations, but its own extracted timing afterwards read::

   worst slack max -5.95

Among the cells that it added were 304 ``clkbuf_1`` repeaters on routes up
to a millimetre long. With only the SPEF read, the nets that repair creates
have no parasitics, so the resizer saw them as ideal. The script now repairs
with the router's estimates and keeps ``clkbuf_1`` and ``buf_1`` out. The
second run (5 threads) found 727 slew and 20 capacitance misses on the
router's estimates, added 239 buffers and 2 hold buffers, rerouted with no
violation and no antenna miss, and its own extraction then read::

   worst slack max -0.85
   worst slack min 0.00

Its report of slew, capacitance and fanout violators fell from 2,332 lines
to 302. Setup is unchanged, since the ECO cannot shorten the T1 path, and the
hold margin is gone. Sign-off has not been run on it, so sign-off and the
views still read the database before any ECO.

Not done: flat timing, the per-instance clock report on extracted
parasitics, a recording run, and the fixes for review cases T1, T2 and T5.
