Partition sign-off on the first routed database
===============================================

We ran the whole sign-off on the partition's first routed database (the run
of ``dtwa_part_flow.rst``, scripts and RTL of commit 45e645b)::

   signoff run signoff/dtwa_part.toml -j 4 --out build/signoff/part_full

Twenty-six checks passed, among them equivalence, the RTL comparison,
structure, crossings, placement, routing, antenna, DRC, LVS, the grid, power,
IR drop, coverage, mutants and slack in both modes at all three corners. Two
failed::

   FAIL  electrical   9 of 13 items passed, 250 s
           fail slew/func/ss_100C_1v60: 4 pins over; worst g_lane[2].u_lane/_3284_/Y 1.468 ns (at most 1.437), g_lane[1].u_lane/_5647_/Y 1.47 ns (at most 1.458)
           fail capacitance/func/ss_100C_1v60: 1 pins over; worst g_lane[2].u_lane/_3284_/Y 40.83 fF (at most 39.38)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for dtwa_part: run once with --record, and commit it

The five pins are a few percent over their Liberty limits at the slow corner.
The flow's repair had met them with its own parasitic estimate, and the
extracted loads came out up to 4% higher. The fix is a 10% slew and
capacitance margin in the partition's repair (``SLEW_MARGIN`` and
``CAP_MARGIN``), with the partition rebuilt from synthesis. ``record`` needs a
committed ``runs/signoff.csv`` from a full run, which we write once the
partition passes.

================================  ===============  ============
figure                            this run         limit
================================  ===============  ============
setup slack, func, ss_100C_1v60   +0.516 ns        0
hold slack, func, ff_n40C_1v95    +0.038 ns        0
setup slack, shift, ss_100C_1v60  +23.37 ns        0
cells after synthesis             16,184           26,000 x 1.5
cell area                         155,664 um2
utilization                       56.9%
power on the workload             14.05 mW
static IR drop                    0.008%           1.0%
router violations, DRC markers    0, 0             0
lines and branches covered        100%, 99.4% 90%
mutants caught (all, control)     96.7%, 80%       85%, 70%
================================  ===============  ============

The IR figure is fed over all 19 met4 pin shapes of each supply, as the
sign-off does for a block, so it leaves out the top's share of the drop. The
two levels are added by ``scripts/own/ir_sum.py`` once the top is signed off.
Mutant survivors at this level are listed in the run's report and were not
answered yet.
