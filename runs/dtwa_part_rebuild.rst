Partition rebuilt with repair margins and the new stitcher
==========================================================

The partition was rebuilt from synthesis with 10% slew and capacitance
margins in repair (commit 1a8dbb6), then again from global placement with the
improved scan stitcher (commit efe8358, same RTL)::

   make part-finish part-views NUM_CORES=4
   signoff run signoff/dtwa_part.toml -j 8 --out build/signoff/part_full2

Twenty-six checks pass again. Electrical is still open, on the same driver,
and worse than before::

   OPEN  electrical   9 of 13 items passed, 73 s
           fail slew/func/ss_100C_1v60: 5 pins over; worst g_lane[2].u_lane/_3284_/Y 1.64 ns (at most 1.437), g_lane[2].u_lane/_3285_/B2 1.64 ns (at most 1.5)
           fail capacitance/func/ss_100C_1v60: 1 pins over; worst g_lane[2].u_lane/_3284_/Y 45.83 fF (at most 39.38)

The driver is a ``mux2i_1`` at (616.9, 185.0) um whose net reaches loads
about 110 um away, and antenna repair added a diode (``ANTENNA_115``) to that
net after the flow's last ``repair_design``. The margins cannot see a load
that arrives after repair, so the fix is an ECO stage on the routed database
that repairs slew and capacitance with the extracted loads, as the last step
of the partition's flow.

=======================================  ==============  ==============
figure                                   first database  rebuilt
=======================================  ==============  ==============
setup slack, func, ss_100C_1v60          +0.516 ns       +0.577 ns
hold slack, func, ff_n40C_1v95           +0.038 ns       +0.052 ns
worst slew over its limit                1.468 ns        1.640 ns
worst capacitance over its limit         40.83 fF        45.83 fF
cell area                                155,664 um2     155,617 um2
power on the workload                    14.05 mW        14.00 mW
clock latency, skew (sign-off figures)                   2.59 ns, 0.205 ns
hold buffers                             0.25%           0.25%
scan chains after placement              4 x 619         4 x 619
router violations, DRC markers           0, 0            0, 0
=======================================  ==============  ==============

The skew figure of 0.205 ns is within the 0.7 ns target but over the plan's
0.15 ns share for the inside of a partition, which leaves the top less room
for its own branches.
