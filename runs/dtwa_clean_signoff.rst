make signoff from a clean checkout
==================================

A clone of the repository with an empty ``build/``, 2026-12-23. Figures
are from this run's sign-off reports and own checks.

Steps
-----

- ``make part-views NUM_CORES=4`` at commit 2b4da4b rebuilt the partition
  from RTL. Its LEF, three timing views and netlist are byte-identical to the
  signed-off views of ``dtwa_part_views.rst``; the GDS files differ in their
  bytes and were not compared by geometry.
- ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record``: first at 433aa65, stopped
  at global routing (run H4 of ``dtwa_steering.rst``, no convergence), then
  again at 9d58c10 (strip blockages only). Global routing converged after 29
  of 30 rounds (0 overflow), detailed routing ended at 0 violations (51 min),
  the flow's final report read +0.21 ns setup.
- The top's ECO stopped at its legalization check (DPL-0033, a tie cell
  between two antenna diodes). Fixed in 1c3e808. Restarting then rebuilt the
  top's floorplan, because the stage inputs counted the ECO's scripts; that
  run was stopped at once, the Makefile fixed (9cfc800), and the stamps of the
  stages synth to finish renewed by hand, since none of their inputs had
  changed. The ECO (with cc04100's sizing on extracted parasitics), the
  views, both sign-off runs side by side and the own checks then ran through
  make.

ECO
---

On the extracted parasitics before the ECO: setup -0.10 ns, hold +0.02 ns.
Sizing and pin swaps on them: +0.16 ns (3 cells upsized). Repair on the
router's estimates: 154 slew and 3 capacitance misses, 97 cells resized, 62
buffers and 4 hold buffers; rerouted with 0 violations and no antenna miss;
after extraction: setup +0.16 ns, hold +0.05 ns, 4 slew violators.

Sign-off
--------

- ``dtwa_part``: SIGNOFF PASS (26 passed), setup +0.577 ns, hold +0.052 ns,
  as recorded before.
- ``dtwa``: setup **+0.163 ns** at ss (was -0.843), hold +0.047 ns, power
  144.6 mW, cell area 518,800 um2, 26,082 cells after synthesis. DRC, LVS,
  grid, IR, equivalence, RTL comparison (all 207 queue-manager registers now
  match), structure, crossings, antenna, slack, gatesim, mutants, coverage
  and the bench pass. The verdict is FAIL only because the pending rows for
  rtl, structure, crossings, antenna, slack and record had nothing left to
  cover (now removed), and for ``levels`` (see ``signoff/pending``). Open:
  electrical (4 slew pins at 1.106 ns), clocks (port-register spread
  0.545 ns against 0.5 at ss; clock slew 197.6 ps at tt on 31 pins).
- ``runs/signoff.csv`` holds both levels' figures from this run.

Own checks
----------

Passed: scan shift (20 chains, 2,175 cycles), hold buffers, summed IR drop,
floorplan check. Failed, each a row in ``signoff/pending``: flat timing
(func ss setup -0.001 ns; hold +0.277 ns ss, +0.016 ns ff; shift passes),
clock report (ss insertion 3.835 to 5.280 ns, skew 1.445 ns against 0.7;
ff 0.555 ns passes; partitions 5.07 to 5.28 ns, SRAM pins 4.74 to 5.16 ns,
the top's earliest registers at 3.835 ns), and the four-state run, which
Icarus no longer compiles since the queue manager's arrays were packed.
