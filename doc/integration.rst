Integration notes
=================

``dtwa`` is the distance-transform and watershed array of the machine-vision
processor. It is a hard block of 2,500 x 2,700 um in sky130 (sky130hd cells
and the kit's SRAM macros) that runs at 75 MHz. It holds eight plane SRAMs, its
own logic and four instances (``u_part0`` to ``u_part3``) of one hardened
partition, ``dtwa_part``. The chip sees only the top. The partition's views
are handed over as well, because flat timing and the clock report read both
levels. The ports and their behaviour are in the interface document, and the
derivation of the floorplan and the clock tree is in the specification.

Release 1.1 (commit 168770c) is signed off at both levels: SIGNOFF PASS for
``dtwa_part`` and ``dtwa`` under the release bars, from one build of an
empty folder, with the project's own checks and the hand-off's checks
passing (run record "Release 1.1: clean build at commit 168770c"). The
open items and weaknesses are listed at the end. Release 1.0 (commit
b57ee28) has the same RTL, pins and outline.

Hand-off views
--------------

``make handoff`` gathers the views in ``build/handoff`` once ``make signoff``
has built both levels and run the sign-off. It rebuilds nothing, and it stops
when a view is missing or empty or when a source differs from the file that
the sign-off judged. ``MANIFEST.txt`` lists every file with its size, its
hash and its source, the commit of the working tree (and whether it was
dirty), and the verdict of each level's sign-off run.

Each level has a folder of its own, ``dtwa/`` and ``dtwa_part/``, in which
``NAME`` stands for the level:

===========================  ===============================================================
file                         content
===========================  ===============================================================
``NAME.gds``                 layout. The top's GDS holds the four partitions and the eight
                             SRAMs. ``make handoff`` checks each macro cell against its own
                             GDS and merges it in if the flow left it empty.
``NAME.lef``                 abstract (``write_abstract_lef -bloat_occupied_layers``) with
                             the gate area behind each input pin. The top's abstract leaves
                             the sensor keep-out free (section Outline and pins).
``NAME_slow.lib``            timing view at ss_100C_1v60
``NAME_typ.lib``             timing view at tt_025C_1v80
``NAME_fast.lib``            timing view at ff_n40C_1v95
``NAME.v``, ``NAME.pg.v``    netlist without and with supply pins. The first leaves out
                             cells without a signal pin (taps, decaps, fill).
``NAME_CORNER.spef``         the sign-off's extracted parasitics at each of the three
                             corners, with the same names as the netlists
``MODE_CORNER.sdc``          constraints of each mode (``func``, ``shift``) at each of the
                             three corners, with every port delay in numbers (see
                             Constraints)
===========================  ===============================================================

``clock_report.rst`` beside them gives insertion and skew by partition
instance, by SRAM clock pin and for the ring clock, at ss and ff.
``timing_check.txt`` gives the slack that the hand-off views alone reproduce
against the sign-off's.

The top's timing views time its SRAMs by their typical view at every corner
and its partitions by the partition's view of the same corner, so their arcs
are estimates.

The netlists are written from the sign-off's copy of each level's final
database, which is the database that its parasitics come from. Both
documents that the integrator needs, these notes and the partition budget,
are copied into ``doc/``.

Outline and pins
----------------

The die is 2,500 x 2,700 um with the core inset by about 10 um. Two rows of
SRAMs run along the south and north edges, and the partitions form a 2 x 2
block in the middle with 30 um channels (``u_part0`` south-west and
``u_part1`` south-east in R0, ``u_part3`` north-west and ``u_part2``
north-east in R180). The SRAMs' write ports face a 40 um band along each
die edge, and their read ports face the partitions.

Each interface has an edge of its own:

================  ======  ======  ====================================================================
interface         edge    layer   ports and placement
================  ======  ======  ====================================================================
core clock        north   met2    ``clk``, at the middle of the edge
ingress           west    met3    ``ingress_valid``, ``ingress_ready``, ``ingress_data``,
                                  ``ingress_last``, between the two SRAM rows
egress            east    met3    ``egress_valid``, ``egress_ready``, ``egress_data``,
                                  ``egress_last``, between the two SRAM rows and below the keep-out
resets and ring   south   met2    ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``,
                                  ``ring_in_data``, ``ring_out_valid``, ``ring_out_data``
test              south   met2    ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
================  ======  ======  ====================================================================

The side pins stay 10 um clear of the SRAM rows. The exact pin shapes are
in ``dtwa.lef``. The block routes on met1 to met5.

The north-east corner, 180 x 150 um (x from 2,320 to 2,500 um and y from
2,550 to 2,700 um in the block's frame), is kept free for the chip's
temperature sensor. The block has a routing obstruction there on every
layer, and its cells are kept 30 um further away by a placement blockage, so
that no clock buffer stands near the sensor. The north SRAM row ends at
least 30 um west of the corner.

The abstract obstructs every layer over the rest of the outline and has no
obstruction or pin shape in the corner, so the sensor can be placed there.
``write_abstract_lef`` covers the whole outline and cannot leave a region
out, so ``flow/dtwa/abstract.tcl`` cuts each obstruction rectangle around
the corner (the outline becomes an L of two rectangles) and stops on a pin
shape inside it. Note that nothing in the abstract then keeps the chip's
router out of the corner, so the chip must place its own blockage there with
the sensor.

``scripts/own/check_sensor_corner.py`` reads the abstract and the merged GDS
and fails on any shape that shares area with the corner: a pin or
obstruction shape of any layer in the LEF, and any shape or label of any
layer in the GDS, through the whole hierarchy. A shape that only touches
the corner's edge does not count, since the cut obstructions end there, but
a via whose point lies on the edge does. The top's outline on prBoundary
(235/4) is the one shape allowed over the corner, as the LEF's ``SIZE`` is.
The check also fails on a file that it cannot read or parse.

The routed GDS holds no drawn shape in the corner. The met5 straps end at
x = 2,318.4 um and the met4 straps at y = 2,527.7 um. The flow's GDS does
hold one marker box there, the keep-out's placement blockage (x from 2,290
to 2,500 um and y from 2,520 to 2,700 um). The stream-out writes every
placement blockage of the top on the KLayout technology's ``PLACEMENT_BLK``,
which has no kit number, so KLayout gives it the first free one (14/0, nine
boxes in the rebuild of release 1.0). The kit's DRC and LVS decks read no
such layer. ``make handoff`` leaves the top cell's shapes on every layer
that the platform's stream map does not name out of the hand-off's GDS,
which then holds nothing in the corner, and runs the check on that GDS and
the abstract. The flow deletes the routing obstructions before it writes
the final DEF, so they are not in either GDS.

Supplies
--------

The block has one supply, ``VPWR`` at 1.8 V, and one ground, ``VGND``. Its
pins are its met5 straps, 1.6 um wide at a pitch of 27.2 um, which run
across the whole die except the keep-out. sky130 has no layer above met5, so
the chip's grid joins these straps on met5. Below them, via4 drops onto the
top's met4 straps (over the top's own cells only, since the partitions and
the SRAMs obstruct met1 to met4), onto the partitions' met4 supply pins
(``VDD`` and ``VSS``, joined to ``VPWR`` and ``VGND``) and onto the met4
rings of the SRAMs (``vccd1`` and ``vssd1``).

The specification's 3% static drop is shared between the levels, 2.0% for
the top and 1.0% inside a partition, with each SRAM taken at 8 mW. The drop
is measured from the block's supply pins. The chip's own grid, up to those
pins, is not part of this budget, and no figure is set for it here.

==============================  ==========  ========================================
static drop (sign-off ``ir``)   measured    run record
==============================  ==========  ========================================
top, worst rail                 0.057%      "Release 1.1: clean build at commit
                                            168770c"
partition                       0.008%      same
sum of both levels              0.064%      same
==============================  ==========  ========================================

The top's figure and the sum are estimates, since the SRAMs' power is an
assumed 8 mW each. The release 1.1 sign-off gave 203.9 mW on the bench's
workload, with each SRAM at that figure and each partition at its own
sign-off's power, 14.1 mW (same run record).

Clocks and resets
-----------------

==============  =========  ================================================================
clock           period     use
==============  =========  ================================================================
``clk``         13.333 ns  the array, the registers and the core side of both FIFOs
``ring_clk``    40 ns      the control ring node and the ring side of both FIFOs
==============  =========  ================================================================

The two clocks are asynchronous, and every path between them runs through a
dual-clock FIFO with Gray-coded pointers or through a reset synchronizer. In
scan shift both clocks run at 50 ns and stay asynchronous, since no chain
mixes them.

``clk`` enters at the middle of the north edge. Inside the block it reaches
the registers, the SRAM clock pins and the partitions' flip-flops 4.7 to
5.3 ns after the port at ss and 1.8 to 2.0 ns after it at ff (Results and
estimates below). The port budgets count from these arrivals, so the chip's
registers that talk to the block's ports must be clocked with that insertion
in mind. ``ring_clk`` has a small tree of its own on the south
band.

Both resets are active low, asserted asynchronously and released through a
two-stage synchronizer in their own domain. Each clears its own domain, and
the FIFO sides see the other domain's reset through synchronizers of their
own (specification, section Clocks, resets and modes).

================  ========================================================================
reset             requirement and behaviour
================  ========================================================================
``rst_n``         at least 8 ``ring_clk`` periods (320 ns) with both clocks running. The
                  array takes an ingress beat from the fourth ``clk`` rising edge after
                  release. ``ingress_ready`` and ``egress_valid`` are low while the core
                  is in reset.
``ring_rst_n``    at least 8 ``ring_clk`` periods (320 ns) with both clocks running. The
                  ring node takes a frame from the third ``ring_clk`` rising edge after
                  release. ``ring_out_valid`` is low while the ring is in reset.
================  ========================================================================

A command whose header is sampled while ``rst_n`` is low is answered RESET
and has no effect, except that one sampled in the last two ``ring_clk``
cycles before ``rst_n`` rises may run instead (interface, section Control
ring). A shorter reset leaves the state undefined.

Constraints
-----------

The block was closed and signed off with the project's ``func.sdc`` and
``shift.sdc``. In both, every port delay counts from the mean clock arrival at
the block's own registers, not from the clock port. Those files get that
reference from a procedure of the sign-off installation, which names the
register nearest the mean as ``-reference_pin``. The hand-off does not carry
them.

The hand-off carries instead one SDC for each mode and corner, written by
``make handoff`` from the signed-off layout, its parasitics and its Liberty
at that corner. It keeps the project's constraints and their comments, and
gives every port delay as a number from the ideal clock edge. That number
already holds the reference register's clock arrival at that corner, the late
one for ``-max`` and the early one for ``-min``, and the file's header names
the register and both arrivals. For example, the partition's ``fwd_in``
budget of 2.7 ns reads about 5.41 ns in ``func_ss_100C_1v60.sdc`` when the
reference register's late arrival at ss is about 2.71 ns. The numbers hold
for this layout only, and the clocks must be propagated, which each file
sets.
The files read no other file and name no path.

``make handoff`` checks every file in a fresh OpenSTA session that reads only
the hand-off's netlist, SPEF, Liberty and SDC, and the kit's libraries. The
session times with on-chip variation and with recovery, removal and clock
gating checks, as the sign-off does. Its worst setup and hold slack must
equal the sign-off's within 5 ps in each mode at each corner, and the slack
through each port must equal that of the session that wrote the file within
5 ps, or the hand-off stops. The top's SRAMs are read there by the kit's own
typical view. The flow uses a copy without the 0.04 ns limit on the input
transition, which changes no delay and no check, so the integrator needs no
file of ours for them.

Functional mode holds ``scan_en`` and ``test_mode`` at 0. Clock uncertainty
is 0.4 ns for setup and 0.05 ns for hold on both clocks. Cell and net delays
are derated by 5%, early and late, and the SRAMs' read delay by 2.20 late
and 0.60 early and their setup check by 2.55 (specification, section SRAM
timing at the sign-off corners). Every input is driven by a
``sky130_fd_sc_hd__buf_4``, the transition limit is 1.0 ns, and each output
carries 10 fF (20 fF on the egress outputs).

The timing views of both levels allow each data input a transition of up to
0.5 ns and each clock input up to 0.3 ns, at every corner, and carry the
figure as ``max_transition`` on the input pin. Setup arcs and the late clock
insertion are characterized at that transition, and hold arcs and the early
insertion at an ideal edge, so the arcs hold for any edge up to it. 0.5 ns is
half the 1.0 ns limit, the margin to which the block's own repair keeps its
nets, and lies above the edge of a ``buf_4`` at the block's input pins;
0.3 ns lies above the slew of the block's own clock tree at ss.

===========  ============  ===  ========  ========  ==================================================
interface    clock         dir  max (ns)  min (ns)  ports
===========  ============  ===  ========  ========  ==================================================
ingress      ``clk``       in   5.3       0.0       ``ingress_valid``, ``ingress_last``, ``ingress_data``
ingress      ``clk``       out  5.3       0.0       ``ingress_ready``
egress       ``clk``       in   6.7       0.0       ``egress_ready``
egress       ``clk``       out  6.7       0.0       ``egress_valid``, ``egress_last``, ``egress_data``
ring         ``ring_clk``  in   18.0      0.0       ``ring_in_valid``, ``ring_in_data``
ring         ``ring_clk``  out  18.0      0.0       ``ring_out_valid``, ``ring_out_data``
===========  ============  ===  ========  ========  ==================================================

These are the port budgets of the specification. The ingress front end sits
beside the west edge and gets 5.3 ns of the cycle, egress gets 6.7 ns, and
the ring 18 ns of its 40 ns period. The ready signals carry their
interface's budget in the other direction.

The timing exceptions in functional mode, each with its reason in the SDC:

- Paths between ``clk`` and ``ring_clk`` are bounded to 13.333 ns without
  clock latency, and have no hold check.
- ``rst_n`` and ``ring_rst_n`` are bounded to 13.333 ns from the pins, and
  have no hold check.
- ``scan_in`` and ``scan_out`` are static in functional operation and are
  only bounded to 13.333 ns: ``scan_in`` to the registers' data pins, which
  are its chains' first scan data pins and the partitions' scan inputs,
  and ``scan_out`` at the pins.

Shift mode holds ``scan_en`` and ``test_mode`` at 1. Every input and output
has 15 ns on each side of a 50 ns cycle. Chain 3 and the ring ports belong
to ``ring_clk``, and every other port to ``clk``. Paths between the two
clocks keep the bound of functional mode.

Partition
---------

``dtwa_part`` is 767.04 x 383.52 um and routes on met1 to met4. Its
plane-bus pins are on its south edge (met2), its exchange pins at the north
ends of its short edges (met3), and its clock pin at the middle of its north
edge with the control pins west of it and the test pins east of it (met2).
Its supply pins are its met4 straps, 1.6 um wide at a pitch of 40 um.

The exchange pins take every second met3 track from 4 um below the corner,
``fwd_in`` then ``bwd_out`` on the west edge and ``fwd_out`` then
``bwd_in`` on the east edge, bit ``k`` of a pair at the same height at both
corners. Facing wires are straight. At the turn of the chain between
``u_part1`` and ``u_part2`` the wires run up to 122 um, so from release
1.2 on the exchange outputs leave on a ``buf_8`` and may carry 70 fF
(release 1.1 has a ``buf_4`` and 30 fF there). The exchange wires must stay
bare, since the budget gives them 0.1 ns and no cell.

``scripts/own/exchange_margins.tcl`` (``make own-exchange-margins``) reports
the exchange from flat extracted timing: every wire with its delay and top
cells, and for each boundary, direction and side of the strip link the
worst setup and hold with their clock arrivals and the lead of the launch
clock over the receiving partition's reference, against the 0.45 ns hold
allowance. On release 1.2's fourth build (commit 9d66698, run record
"Release 1.2 builds") no exchange wire carries a buffer and the longest
takes 0.006 ns at ss. The leads between partitions are 0.253 to 0.317 ns
at ss and at most 0.118 ns at ff; the strip link's launch flip-flops lead
``u_part0`` and ``u_part3`` by 0.463 and 0.462 ns at ss, over the
allowance (0.477 and 0.497 ns in release 1.1), with positive slack on
every path. Seven wires at the turn carry an antenna diode of the top.
Release 1.1 stays the signed-off release until these are closed.

The partition is closed against its port budgets alone. The partition
budget derives them (section Port budgets) and gives the output loads and
input transitions that the top must respect (section Boundary drivers and
loads), which the partition's timing views carry as pin limits. The same
delays stand as port limits in its sign-off configuration. All delays count
from the mean clock arrival at its registers.

The views are written from the partition's final database in one OpenROAD
session for each corner, because with several corners loaded
``write_timing_model`` gives every view the slow clock-to-output. Each session
reads the functional constraints without their driving cells, so that the
level above does not count an input driver twice, and the sign-off's own
extraction of the final database at that corner. The abstract is written at the
slow corner, and each input pin gets the gate area of the cells that it
drives and each output the diffusion area of its driver, taken from the
kit's LEF. The view's clock arcs
(``min_clock_tree_path`` and ``max_clock_tree_path``) give the partition's
own insertion at ss, 2.097 ns early and 2.523 ns late with the clock's
0.3 ns edge (run record "Hand-off views with budgeted input transitions"). The top balances its registers and SRAM clock pins to the
partitions' flip-flops through the mean of the two.

Scan chains
-----------

There are 20 chains. Each starts at ``scan_in[i]`` and ends at
``scan_out[i]``, and each stays on one clock. In shift the clock gates are
forced on, the reset synchronizers pass their inputs through and the SRAMs
are deselected. Scan uses ``sky130_fd_sc_hd__sdfxtp`` and ``sdfrtp``.

================  ============  ==========================================  =================
chains            clock         where                                       flip-flops each
================  ============  ==========================================  =================
0 to 2            ``clk``       top                                         2,110 or 2,111
3                 ``ring_clk``  top                                         447
4 + 4P to 7 + 4P  ``clk``       partition ``u_partP`` (its chains 0 to 3)   619
================  ============  ==========================================  =================

The three ``clk`` chains of the top hold 6,331 flip-flops together. The
lengths come from the run record "Top level routed, first full sign-off",
where ``scripts/own/scan_shift.py`` shifted all 20 chains through the top
and partition netlists in exactly their lengths. It did the same on the
release 1.1 top in 2,175 cycles (run record "Release 1.1: clean build at
commit 168770c").

Results and estimates
---------------------

Figures marked as estimates rest on the SRAMs' typical-only Liberty view with
the derived SRAM derates, on an assumed SRAM power, or on the partition's
abstract, through which the top's own sign-off times the partitions. Every
figure is from the release 1.1 record.

===============================================  ==================================  ========
figure                                           value                               estimate
===============================================  ==================================  ========
partition sign-off                               SIGNOFF PASS                        no
partition setup slack, func, ss                  +0.652 ns                           no
partition hold slack, func, ff                   +0.054 ns (``bwd_in[9]``)           no
partition tree from its pin, ss                  2.240 to 2.455 ns, spread 0.216 ns  no
top sign-off                                     SIGNOFF PASS                        yes
top setup slack, func, ss                        +0.429 ns                           yes
top hold slack, ff                               +0.059 ns                           yes
flat setup slack, func, ss, both levels          +0.343 ns                           yes
flat hold slack, func, ss and ff                 +0.418 ns and +0.059 ns             yes
flat timing in shift                             passes                              yes
worst SRAM setup and hold, ss                    +1.625 ns and +0.682 ns             yes
clock insertion and skew, flat, ss               4.642 to 5.197 ns, 0.554 ns         yes
clock insertion and skew, flat, ff               1.744 to 1.947 ns, 0.203 ns         yes
static drop, both levels                         0.064%                              yes
===============================================  ==================================  ========

The flat figures read both levels' netlists and extracted parasitics, so
they do not rest on the partition's abstract, but the SRAMs in them are
timed by their typical view with the derived derates (specification, SRAM
timing at the sign-off corners). The clock figures include the 16 SRAM
clock pins, whose load comes from that view.

Clock report
~~~~~~~~~~~~

``clock_report.rst`` in the hand-off is written by
``scripts/own/clock_report.tcl`` from the sign-off's netlists and
parasitics, at ss_100C_1v60 and at ff_n40C_1v95, with nominal arrivals (no
OCV derates). It gives the least, mean and largest insertion and the skew
of the flip-flops in each of ``u_part0`` to ``u_part3``, of the top's own
registers, of the 16 SRAM clock pins and of the ``ring_clk`` tree. For each
SRAM clock pin it also gives its offset from its data registers: those that
capture the read data of a read port, and those that launch the address and
write data of a write port, whose read data is left open. The skew plan
gives 0.3 ns between an SRAM clock pin and its capture registers. The
report checks the core domain against 6.0 ns of insertion and 0.7 ns of
skew and says in its last line whether it passes.

Open items
----------

``signoff/pending`` is empty. These items are listed as weaknesses:

- The SRAMs are timed by their typical view with derived derates, and their
  hold time keeps its typical value, because the sign-off reads an early
  check derate below 1 as a relief. The project's SRAM margin check holds
  every SRAM hold path to a hold time of zero instead (+0.626 ns at ss,
  +0.169 ns at ff).
- At ss the write-port clock pin of ``u_dist0`` arrives 0.326 ns after its
  write data registers, over the 0.3 ns of the skew plan. The SRAM's input
  checks pass.
- 19 exchange wires between ``u_part1`` and ``u_part2`` take 0.27 to
  0.34 ns at ss through a repair buffer, against the partition budget's
  0.1 ns channel allowance (partition budget, Cycle and margins). Flat
  setup holds.
- The partitions' input setup arcs are characterized at 0.5 ns of input
  transition, which the top's own sign-off carries as about 0.22 ns of
  pessimism, and their late insertion at 0.3 ns, about 0.05 ns above what
  the top's tree gives their ``clk`` pins at ss (0.18 ns).
- Release 1.1's timing views take every input of the top, and the
  partition's ``clk``, at an ideal edge, with no transition limit on them.
  The views rebuilt at commit b9610ce carry the figures of section
  Constraints.
- The flow's GDS of the top carries its placement blockages on 14/0, which
  the hand-off's GDS leaves out (section Outline and pins).
- The abstract no longer obstructs the sensor corner, so the chip's router
  must be kept out of it by the chip's own blockage.
