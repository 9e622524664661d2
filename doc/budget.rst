Partition budget
================

``dtwa_part`` is hardened once and placed four times at the top, so its
constraints must hold for every instance. Every path across its boundary is
one cycle from a flip-flop on one side to a flip-flop on the other, and the
budget splits that cycle between the partition and the top. The partition is
closed against the budget alone, and flat timing of both levels with extracted
parasitics is the final check.

All port figures count from the mean clock arrival at the partition's
registers (``at_mean_arrival clk`` in the constraints), so the tree's own
insertion delay is not part of any port budget. The constraints are
``flow/dtwa_part/func.sdc`` and ``flow/dtwa_part/shift.sdc``, and the same
figures stand as port limits in ``signoff/dtwa_part.toml``.

Cycle and margins
-----------------

The core clock runs at 13.333 ns. Setup uncertainty is 0.4 ns, so a boundary
path has 12.933 ns to share out. The clock tree and the channels take the
allowances below. The tree allowances are set at or just above what the
rebuild of release 1.0 (commit 2a67b8c) measured, as nominal delays from the
partition's ``clk`` pin.

=========================================  =======  ========  ========  ==================================
allowance                                  value    at ss     at ff     measured on
=========================================  =======  ========  ========  ==================================
clock difference between partition pins    0.1 ns   0.002 ns  0.000 ns  release 1.0 top, extracted
insertion inside a partition               2.6 ns   2.473 ns  0.898 ns  release 1.0 rebuilt, extracted
leaf spread inside a partition             0.26 ns  0.252 ns  0.062 ns  release 1.0 rebuilt, extracted
earliest flip-flop ahead of the mean       0.2 ns   0.175 ns  0.040 ns  release 1.0 rebuilt, extracted
channel wire between facing exchange pins  0.1 ns   0.338 ns  0.133 ns  release 1.0 rebuilt, routed
=========================================  =======  ========  ========  ==================================

On release 1.2's fourth build (commit 9d66698, run record "Release 1.2
builds"), timed the same way with ``scripts/own/partition_tree.tcl`` and
``scripts/own/exchange_margins.tcl``, the partition's insertion is 2.492 ns
at ss and 0.910 ns at ff, its leaf spread 0.293 ns and 0.080 ns, and its
earliest flip-flop 0.178 ns and 0.041 ns ahead of the mean. The spread at
ss is over its allowance: the 296 free port registers arrive 2.367 to
2.486 ns after the pin's root and the 2,180 lane flip-flops behind the lane
clock gate 2.455 to 2.661 ns, so it is the balance between the two
branches. The longest exchange wire of that top takes 0.006 ns at ss and
0.003 ns at ff.

The partition figures in the table come from that build's routed partition, which is
release 1.0's partition built again. We timed it alone in
OpenSTA with the sign-off's netlist and its extraction of each corner,
propagated clocks and the ``buf_4`` of the constraints on ``clk``. Insertion
is the latest of the 2,476 flip-flops, the spread is the latest less the
earliest, and the lead is the mean less the earliest. The pin difference is
read from the release 1.0 clock report (run record "Release run: clean build
at commit b57ee28"), where the four instances' flip-flops have mean arrivals
of 5.091 to 5.093 ns at ss and 1.909 ns at ff. The instances are copies, so
their means differ as their pins do.

The routed top of that rebuild, before its ECO and with the flow's own
extraction, gives 0.004 ns between pins at ss and 0.003 ns at ff, and the
channel figures. 77 of the 96 exchange wires take under 3 ps. The other 19
are all between ``u_part1`` and ``u_part2``, where the facing pins are up to
122 um apart. The top's repair keeps 20% below the 30 fF load limit of the
exchange outputs (section Boundary drivers and loads), which was set for a
30 um wire, so it gave each of them a ``buf_2``, and they take 0.270 to
0.338 ns at ss, over the allowance. Each of those 19 senders reaches its pin
with at least 1.30 ns of its 2.5 ns to spare (``bwd_out[11]``), so flat
setup still holds, but the allowance holds only for an unbuffered wire. Flat
timing of the signed-off top is the check.

``scripts/own/partition_tree.tcl`` reads the insertion, spread and lead rows
of this table and fails when the partition's tree exceeds any of them at the
corner that it is given.

Hold uncertainty is 0.05 ns. Cell and net delays carry 5% derates, early and
late, at both corners.

Port budgets
------------

An input delay is the part of the cycle used outside the partition before its
pin. An output delay is the part used outside after its pin. The partition
gets the rest of 12.933 ns.

==============================  =====  ========  ========  ==========  ====================
ports                           dir    max (ns)  min (ns)  partition   outside
==============================  =====  ========  ========  ==========  ====================
``fwd_in``, ``bwd_in``          in     2.7       -0.45     10.233 ns   sending partition
``fwd_out``, ``bwd_out``        out    10.433    0.0       2.5 ns      receiving partition
plane requests                  out    9.933     0.0       3.0 ns      steering band
``dist_rd_data``,               in     4.0       0.0       8.933 ns    steering registers
``label_rd_data``
``ctl_*``, ``rst_n``,           in     5.0       0.0       7.933 ns    sequencer, reset
``part_id``                                                            synchronizer, ties
``scan_en``, ``test_mode``,     in     5.0       0.0       7.933 ns    top test ports
``scan_in``
``scan_out``                    out    9.933     0.0       3.0 ns      top test ports
==============================  =====  ========  ========  ==========  ====================

Plane requests are ``dist_wr_*``, ``dist_rd_valid``, ``dist_rd_bank``,
``dist_rd_addr``, ``label_wr_*``, ``label_rd_valid``, ``label_rd_queue``,
``label_rd_addr`` and ``queue_push_*``.

Boundary drivers and loads
~~~~~~~~~~~~~~~~~~~~~~~~~~

The electrical budget of the boundary is split the same way as the timing
budget. The partition drives each output from a ``sky130_fd_sc_hd__buf_4``
(a ``buf_8`` on the exchange) placed beside the pin and sized for the load
below, and the top may hang no
more than that load on the pin. Each input is closed inside the partition as
if a ``sky130_fd_sc_hd__buf_4`` drove it, and its port buffer stands beside
the pin, so the top sees one short stub and a buffer input. The top must
deliver every input with a transition of at most 0.5 ns at ss.

===================================  ============  =======================================
ports                                limit         reason
===================================  ============  =======================================
``fwd_out``, ``bwd_out``             70 fF         the longest exchange wire, 122 um at
                                                   the turn of the chain (about 51 fF
                                                   with the receiver), under the top's
                                                   20% load margin, on a ``buf_8``
other outputs                        100 fF        about 500 um of met2 or met3 and the
                                                   first cell, beyond which the top
                                                   buffers its wire
every input but ``clk``              0.5 ns        what the top's repair already gives,
                                                   with its slew margin of half the
                                                   1.0 ns limit
``clk``                              0.3 ns        the clock inputs' figure of the
                                                   integration notes (Constraints)
===================================  ============  =======================================

The loads stand in the constraints as ``set_load`` and the data inputs'
transition as a ``set_max_transition`` on them; the clock's figure is the
views' own (``flow/common/views.mk``). The flow writes them into the
partition's timing views, as ``max_capacitance`` on each output pin and
``max_transition`` on each input pin (``flow/common/write_views.tcl``), so the
top's repair buffers any wire that would exceed them and the top's sign-off
judges them as pin limits. The view's input arcs are scalars, so setup and
the late clock insertion are characterized at the limit and hold and the
early insertion with an ideal edge, and all are safe for any transition
within the limit. Against an ideal input,
0.5 ns adds about 0.22 ns to the setup arcs at ss (``label_rd_data[95]``
0.867 to 1.084 ns, ``fwd_in[3]`` 6.748 to 6.963 ns, on the placed
partition), which the top's sign-off carries as pessimism and flat timing
does not. The output buffers are kept from later repair,
so hold repair cannot put a delay cell between a buffer and its pin. The
floorplan check fails any output that is not driven by a plain buffer
within 30 um of its pin.

Lane exchange
~~~~~~~~~~~~~

The exchange path leaves a flip-flop in one partition, crosses a channel and
ends in the next partition's compare-and-select logic. We give the sender
2.5 ns from its clock to its pin, which covers the clock-to-output of a
``sdfrtp`` at the slow corner, an output buffer and the wire to the edge. Its
output delay is therefore 12.933 - 2.5 = 10.433 ns. The receiver sees the
same 2.5 ns plus the channel wire (0.1 ns) and the clock difference between
the two partitions' pins (0.1 ns), an input delay of 2.7 ns, and keeps
10.233 ns for its logic.

The channel allowance holds only for a bare wire, and the load limit of the
exchange outputs is what keeps it bare. Facing exchange pins line up, but
at the turn of the chain between ``u_part1`` and ``u_part2`` a wire runs
the channel plus both pins' distances from their corners, up to 122 um
(specification, section Floorplan). In release 1.1 the top's repair, which
buffers a net once its load passes 80% of the limit, buffered wires at the
turn as short as 57 um under the 30 fF limit, so its estimate took about
0.42 fF a micron with the receiver. The longest wire then reads about
51 fF, and the limit is 70 fF, which leaves the repair's 56 fF above it.
The exchange outputs leave on a ``buf_8`` for that load, which gives an edge
of about 0.19 ns at 70 fF at ss and fits the sender's 2.5 ns.

Hold is closed by the receiver, which takes no credit for the sender's
clock-to-output. The minimum input delay of -0.45 ns lets ``fwd_in`` and
``bwd_in`` change 0.45 ns before the receiver's reference register is
clocked, and the receiver must still meet hold beyond that. The top adds no
hold delay on these wires, and the sender's output has no hold requirement
(minimum output delay 0).

The 0.45 ns must cover what the flat path sees and the partition's own check
does not. That check derates the partition's whole tree from the ``clk`` pin,
early to the reference register and late to the capture register, and its
hold report gives the two no reconvergence credit (0.000 ns, while
register-to-register paths in the same session get it). So 5% on each side
of the partition's own tree is already in the check, and the budget keeps
only the top's H below the last buffer that both partitions share, 5% on each
side of it, the pin difference, a sending flip-flop clocked ahead of the
receiver's reference register (which sits at the mean arrival), and a margin.

============================================  ========  ========  =================================
item                                          ss        ff        source
============================================  ========  ========  =================================
H from ``clk_h_buf`` to a partition pin       0.421 ns  0.172 ns  release 1.0 rebuilt, routed
5% on each side of it                         0.042 ns  0.017 ns
difference between partition pins             0.1 ns    0.1 ns    allowance
earliest sending flip-flop ahead of the mean  0.2 ns    0.2 ns    allowance
margin                                        0.05 ns   0.05 ns
hold budget                                   0.392 ns  0.367 ns
============================================  ========  ========  =================================

Both corners stay under 0.45 ns, so the minimum input delay of -0.45 ns
still covers the budget, with 58 ps to spare at ss and 83 ps at ff. The H
figure comes from the flow's extraction, like the channel figures above, and
holds for the boundaries between ``u_part0`` and ``u_part1`` and between
``u_part2`` and ``u_part3``, whose pins hang on different legs of the H.
``u_part1`` and ``u_part2`` share the east leg, so their boundary sees only
about 3 ps of unshared wire.

On that partition the closest exchange input is ``bwd_in[9]``,
+0.052 ns beyond the -0.45 ns at ff and +1.381 ns at ss (``fwd_in[7]``
+0.126 ns at ff). The 88 capture registers of each bus are clocked 0.852 to
0.891 ns after the pin at ff and 2.334 to 2.448 ns at ss, and the sending
flip-flops of ``fwd_out`` and ``bwd_out`` sit 0.004 to 0.050 ns ahead of the
mean, well inside their allowance.

Plane buses
~~~~~~~~~~~

Requests leave the lanes' output flip-flops and are registered in the
steering band, up to about 120 um below the south edge. We give the
partition 3.0 ns for the clock-to-output and the route of up to 390 um from a
flip-flop to the south edge, which leaves the top 9.9 ns for the band, the
crossbar placement and the clock difference. Returns start at the steering
registers that drive the partition's inputs (edge ``k + 4`` in the interface's
count). The top gets 4.0 ns for those registers and their wires, and the
partition keeps 8.9 ns to steer the word to the lane that asked.

Control and test
~~~~~~~~~~~~~~~~

The ``ctl_*`` inputs come from the sequencer's flip-flops one cycle ahead, and
``rst_n`` comes from the core reset synchronizer. Both sit outside the
partition block, so the top gets 5.0 ns for about 1.2 mm of buffered route.
The partition registers the controls at once and has 7.9 ns for the reset
tree, which meets the recovery and removal checks of every flop. ``part_id``
is tied at the top and carries the same budget only so that no input is left
unconstrained. ``scan_en`` and ``test_mode`` are held at 0 by case analysis in
functional mode, and the implementation flow times them as ordinary inputs
with this budget so that the scan enable tree is buffered.

Scan shift
~~~~~~~~~~

In shift mode both clocks run at 50 ns, ``scan_en`` and ``test_mode`` are 1
by case analysis, and only the chains carry data. The top's test ports have
15 ns on each side, and we allow 2 ns for the top's wire to the partition, so
every input and output of the partition has 17 ns outside and the partition
keeps 32.6 ns. Each chain starts at ``scan_in[i]`` and ends at
``scan_out[i]``, both with a buffer beside the pin.

Clock tree
----------

The partition's tree is built by the flow from the ``clk`` pin at the middle of
the north edge. Its insertion is about twice the 1.2 ns first planned. In the
rebuild of release 1.0 the flip-flops are clocked 2.221 to 2.473 ns after the pin
at ss (mean 2.396 ns) and 0.836 to 0.898 ns at ff (mean 0.876 ns). The lanes'
2,180 flip-flops behind the clock gate come 0.135 ns later at ss, on
average, than the 296 on the free branch. That gives most of the spread,
because the tree builder balances a gated branch against a free one only
coarsely. The allowances in section Cycle and margins hold the tree to these
figures, and within the 6.0 ns insertion target they leave the top 3.4 ns
from its clock port to the partition pins (2.59 ns at ss on the rebuilt release
1.0 top). The top balances its own registers and macro pins to the partition's
flip-flops, not to its pin. Every instance has the same tree, because the
instances are copies.
