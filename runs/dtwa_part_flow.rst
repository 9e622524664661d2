Partition flow at 13.333 ns
===========================

We ran the partition through the whole flow with scan and the lanes' clock
gate, on 4 threads, with::

   make part-finish NUM_CORES=4

Detailed routing took about 35 minutes and ended with no router violations
and no antenna violations.
Every stage saves its database under ``build/dtwa_part/results``. The
figures below come from our own OpenSTA sessions on each stage's database,
one corner a session, with ``flow/dtwa_part/func.sdc``: placement parasitics
before global routing, global-route parasitics after it, and the flow's own
extraction (``6_final.spef``) for the routed database. They are not sign-off
figures.

.. image:: dtwa_part_placement.png

The picture shows the placed partition after the clock tree, 1 pixel per um
(lane 0 blue, lane 1 orange, lane 2 green, lane 3 purple, clock buffers black,
the pass counter and the bus merge grey, pins red). It was drawn by
``flow/common/layout_picture.py`` from the database's DEF. The lanes line up
west to east along the north edge, in the order of the exchange chain, and
mix along the south edge where their plane requests meet on the shared buses.

Results
-------

==============  ===========  ===========  ===========  ========  ============  ===========
stage           setup WNS    setup TNS    hold WNS     overflow  area          utilization
                (slow, ns)   (slow, ns)   (fast, ns)             (um2)
==============  ===========  ===========  ===========  ========  ============  ===========
placed          +0.62        0.00         -0.05                  150,831       54%
clock tree      +0.66        0.00         +0.06                  159,712       57%
global route    +0.45        0.00         +0.06        0         160,300       57%
routed          +0.59        0.00         +0.05        0         160,360       57%
==============  ===========  ===========  ===========  ========  ============  ===========

The routed database has 681 mm of signal wire and 134,695 vias.

Placed timing uses ideal clocks. The worst setup endpoint at every stage is
an exchange output (``fwd_out[5]``) against its 2.5 ns sender budget, with
0.45 ns to spare after global routing. The placed hold misses (worst
-0.05 ns at the fast corner, and removal on ``rst_n`` at the slow one) are
repaired after the clock tree with the hold margin of 0.05 ns.

The scan step replaced 2,476 flip-flops by their scan twins, and stitching
made four chains of 619 flip-flops each. Tracing them from ``scan_in[i]``
through every ``SCD`` pin to ``scan_out[i]`` gives about 10.9 mm of hops per
chain, 18 um a hop on average.

Clock insertion from the ``clk`` pin to the 2,476 registers:

==============  ======  =========  =========  =========  ========
database        corner  minimum    maximum    mean       spread
==============  ======  =========  =========  =========  ========
global route    slow    2.522 ns   2.661 ns   2.609 ns   0.139 ns
global route    fast    0.970 ns   1.038 ns   1.008 ns   0.067 ns
routed          slow    2.433 ns   2.604 ns   2.532 ns   0.172 ns
routed          fast    0.931 ns   1.015 ns   0.977 ns   0.083 ns
==============  ======  =========  =========  =========  ========

The routed spread at the slow corner, 0.172 ns, misses the budget of 0.15 ns
by 22 ps, and the insertion at the slow corner is about twice the 1.2 ns that
the plan assumed for a partition. The tree builder balances the lanes' gated
branch (2,180 registers behind ``sdlclkp_4``) against the free one only
coarsely. The top's tree must be balanced to 2.5 ns inside each instance, and
the 6.0 ns limit on total insertion leaves the top about 3.4 ns from its
clock port to the partition pins at the slow corner.

Global routing congestion
-------------------------

The first global route, with layer derates of 0.6, 0.45, 0.2 and 0.15 on met1
to met4, stopped with GRT-0116::

   met1             26477         20560           77.65%             2 /  0 /  9
   met3             50282         34239           68.09%             2 /  1 / 50
   Total           157274        104297           66.32%             4 /  2 / 61

The 61 overflows were single tracks spread over the label datapath of lanes 2
and 3, not a hot spot, so the derates were too strong for a block at 57%
utilization. With 0.45, 0.35, 0.1 and 0.1 the same placement routed with no
overflow. That run was on an earlier version of the lane RTL, and the run in
the table above routed with the new derates first time.

====================  ========  ==========
derates               overflow  met3 usage
====================  ========  ==========
0.6, 0.45, 0.2, 0.15  61        68%
0.45, 0.35, 0.1, 0.1  0         50%
====================  ========  ==========

Unconnected supplies in the placed database
-------------------------------------------

The placed checks first failed with 4,840 supply pins on no supply net. These
were the buffers that repair added in placement, which the flow only joins to
the grid at a later stage. The flow now runs ``global_connect`` after detailed
placement and after the clock tree, and the checks pass. We also confirmed
that the checks catch what they are meant to catch, on copies of the placed
database and the constraints: a query for a port that does not exist, the
exchange outputs left without an output delay, and one cell's ``VPWR``
disconnected each failed the check.

Not run or not checked
----------------------

The sign-off command was not run on the routed partition, so its timing with
signoff's own extraction, the clock and port checks, IR drop, DRC and LVS are
still open. Shift mode was not timed on the routed database. Macro checks were
not exercised, because the partition has no macros. The placed database
passed ``signoff run --early`` (lock, taps, constraints and exceptions).
