Balancing the top's clock leaves to the partitions' flip-flops
==============================================================

The top's clock tree (trunk, partition H, four register taps, the tree
builder below the taps) is meant to land every top register and SRAM clock
pin with the partitions' flip-flops. In the clock report of release 1.1 at
ss_100C_1v60 the four partition instances' flip-flops span 4.922 to
5.139 ns, while the top's 6,331 registers span 4.642 to 5.197 ns, so the
top's own registers set all of the 0.554 ns core skew (0.444 ns in release
1.0 with the same tree scripts). The write-port clock pin of ``u_dist0``
arrives 0.326 ns after its write data registers, against the 0.3 ns budget
between macro pins and their registers.

All figures below are nominal arrivals at ss_100C_1v60 without the OCV
derates. "Extracted" figures are our own OpenSTA sessions on the release
1.1 sign-off netlists and SPEF of both levels. "Estimate" figures are our
own OpenROAD sessions on a tree-stage database (``4_cts.odb``) with the
placement estimate and the top's layer values, the partitions taken as their
slow view, whose insertion is 2.131 to 2.347 ns (release 1.1). They are
estimates at the tree stage, not signed-off figures.

Ends of the release 1.1 spread
------------------------------

=========================================  =========  ========  ===============================
register (extracted)                       extracted  estimate  leaf net
=========================================  =========  ========  ===============================
``u_queue_mgr.list_address[21]`` and 4     4.642      5.096     ``clknet_leaf_1_clk_tap_south``
``u_queue_mgr.write_address[6]`` and 3     4.652      5.086     ``clknet_leaf_21_clk_tap_south``
``u_steer.part_label_rd_data[218]`` and 4  5.196      5.304     ``clknet_leaf_268_clk_tap_north``
``u_steer.label_wr_addr[0]`` and 4         5.184      5.293     ``clknet_leaf_263_clk_tap_north``
=========================================  =========  ========  ===============================

The earliest registers hang on the south tap: trunk (six ``clkbuf_16``),
``clk_tap_south_buf`` (trimmed to ``clkbuf_1``), ``clk_tap_south_delay_0``
(``clkbuf_8``), ``clk_tap_south_delay_1`` (``clkbuf_16``), then the
builder's ``clkbuf_0``, ``clkbuf_1_0_0``, ``clkbuf_3_3_0``, ``clkbuf_4_7__f``
and ``clkbuf_leaf_1``. The latest hang on the north tap below
``clk_tap_north_buf`` (``clkbuf_8``) and one delay stage, through
``clkbuf_0``, ``clkbuf_1_0_0``, ``clkbuf_3_1_0``, ``clkbuf_5_5_0`` and
``clkbuf_leaf_268``, whose leaf also got one padding stage.

Causes
------

Four effects add up, each measured on the databases of release 1.1 and the
release 1.0 rebuild.

- Derates. The tree script took the partitions' flip-flops as the pin's
  arrival, with the 5% late derate of the constraints, plus the view's
  insertion, which has no derate. The top's registers carry the derate over
  their whole path, so balancing them to that sum leaves them 5% of
  2.24 ns, 0.11 ns, early. Extracted, the top's registers averaged 0.14 ns
  before the partitions' flip-flops in release 1.1 (4.927 against
  5.065 ns) and 0.09 ns in release 1.0.
- Mean, not spread. ``pad_clock_root`` brought each tap's mean to the target
  and ``pad_early_leaves`` only padded leaves more than 0.3 ns before the
  latest of their tap. In the release 1.1 estimate the taps' own spreads
  were 0.29 ns (north), 0.28 (south), 0.20 (east) and 0.06 (west), with 976
  top registers before the partitions' earliest flip-flop. Release 1.0's
  estimate looked the same (0.26, 0.27, 0.27, 0.04, with 1,090 registers
  before). Only 5 of 554 leaves were padded in release 1.0 and 50 of 629 in
  release 1.1.
- Clock wire estimate. Release 1.1 took the kit's maximum-rule resistance
  and the correlated signal-wire capacitance (met3, 0.253 fF/um) for the
  clock wire of the placement estimate, against the platform's 0.215 fF/um
  in release 1.0. Net by net, the extraction gave the top's clock nets about
  half the capacitance of the estimate (median 0.49 on 671 leaf nets, 0.55
  on 90 others). Extracted arrivals came before the estimate by 0.20 ns at
  the partition pins and by 0.29 ns on average at the top's registers, so
  the top's registers land 0.09 ns earlier against the partitions than the
  tree stage had them.
- Uneven error by tap. Within a tap the estimate tracks the extraction
  closely (standard deviation of the difference 0.005 to 0.037 ns), but the
  taps differ: the extracted arrival less the estimate is -0.45 ns on the
  south tap, -0.38 east, -0.34 west and -0.17 north. The root net
  ``clknet_0_clk_tap_north`` is the only register-tree net that extracted
  above its estimate (0.285 against 0.195 pF, 709 um between its pins), and
  the north tap's edges there were 0.46 ns against 0.31 ns estimated. No
  single clock wire value removes this: with nine values from 0.191 to
  0.253 fF/um the range of the difference over the top's registers stayed
  at 0.39 to 0.41 ns.

The ``u_dist0`` write port sits on that south tap: its write data registers
extracted at 4.653 to 4.826 ns. Its own net,
``u_dist0_g_256_u_sram_clk0_net`` (578 um between buffer and pin), extracted
at 0.279 pF against 0.119 pF estimated, 2.3 times, while the other seven
write-port nets came out at 0.61 to 1.15 times. The estimate put the pin
0.08 ns after its registers, the extraction 0.33 ns.

The leaf split is not a cause: 10 of 68 branch nets were split in release
1.1 and 5 of 66 in release 1.0, and the leaf structure is estimated well
within each tap.

A per-leaf trial, not kept
--------------------------

The first fix that we tried balanced every leaf at the tree stage. It was
built on its own run folder from the release 1.1 placement and is not part
of the flow.

- ``flow/dtwa/clock_tree.tcl``: the tree is balanced on nominal arrivals
  (``unset_timing_derate`` before the balancing; the repair hook reads the
  constraints again afterwards). The target is the middle of the partitions'
  flip-flop span, the pin arrival plus the view's least and largest
  insertion. Each tap's root is padded until its latest leaf, not its mean,
  arrives an eighth of the span after the target. Every leaf more than 30 ps
  early then gets a buffer ahead of its driver, ``clkbuf_1``, ``2`` or
  ``4``, whichever lands it nearest the target without making it more than
  half a span late, and a leaf still early gets a second one in the next
  round (three rounds at most). The SRAM pins on buffers of their own are
  balanced as leaves too. ``pad_early_leaves`` and ``tap_registers`` are
  gone.
- Two hazards of that step were seen in trial runs and are handled. A
  resized cell loses the placement estimate of its nets until the next
  ``estimate_parasitics``: in one trial a sibling's input came 0.15 ns early
  after one resize (4.676 to 4.530 ns), so 478 of 596 stages took
  ``clkbuf_1`` and whole families of leaves ended 0.12 ns late. Each size is
  therefore tried on all of a round's stages at once, with one estimate for
  each size, and only among sizes of equal input capacitance (2.1 fF at A,
  against 7.5 fF for ``clkbuf_16``). Stages placed on top of their drivers
  and legalized only by the repair hook moved some leaves up to 0.09 ns
  late (median 0.01 ns), so each round's stages are legalized before their
  trials.
- ``flow/dtwa/layer_rc.tcl``: the clock wire of the placement estimate at
  ss is 0.225 fF/um (0.89 of met3) at met3's resistance. On the release 1.1
  tree this brings the estimate's offset of the top's registers against the
  partition pins to zero: extracted less estimated is -0.072 ns at the pins
  and -0.072 ns on average at the registers, against -0.200 and -0.292 ns
  with met3. The fast corner is unchanged.
- ``Makefile``: the tree stage also hashes ``flow/dtwa/layer_rc.tcl``.

Results of the trial at the tree stage
--------------------------------------

``make top-cts NUM_CORES=4`` on a copy of the release 1.1 build's placement
and partition views redid only the tree stage. The tree log::

   Partition flip-flops from 5.056 to 5.272 ns, leaf target 5.164 ns
   Clock leaves, round 0: 414 of 486 early leaves keep a delay stage
   Clock leaves, round 1: 59 of 148 early leaves keep a delay stage
   Clock leaves, round 2: 0 of 87 early leaves keep a delay stage
   Clock leaves: 473 delay stages on 606 leaves, -0.094 to +0.197 ns from the target

Measured afresh on each ``4_cts.odb`` with the flow's own placement
estimate (release 1.1 with its met3 clock wire, the trial with its own):

===========================================  ================  ====================
estimate at the tree stage (ns)              release 1.1       trial
===========================================  ================  ====================
partition flip-flops                         5.157 to 5.373    5.046 to 5.262
top's registers                              5.086 to 5.394    5.072 to 5.361
top's registers, mean                        5.219             5.186
top's registers before the partitions' span  976               0
top's registers after it by over 10 ps       11                29
SRAM clock pins                              5.166 to 5.439    5.070 to 5.262
``u_dist0`` write port against its data      +0.081            +0.078
delay cells added by the balancing           50 ``clkbuf_16``  473 ``clkbuf_1/2/4``
largest clock slew at a top register         0.214             0.189
tree stage run time (4 threads)              2:42              4:17
===========================================  ================  ====================

The 29 late registers are on three leaves of the east tap
(``clknet_leaf_105``, ``112`` and ``113``, ``u_egress.fifo_entry``) at
5.34 to 5.36 ns. Each took a stage in the first round, and why they ended
late was not traced. Every other top register lies within
10 ps of the partitions' span. Among the SRAM pins the largest offset from
the data registers is 0.102 ns (``u_label1`` write port, before its data).

How far the estimate misleads
-----------------------------

The same measure on the release 1.1 databases, against the extraction:

==========================================  =========  ============  =========
release 1.1 (ns)                            placement  global route  extracted
==========================================  =========  ============  =========
partition flip-flops                        5.157      5.079         4.922
                                            to 5.373   to 5.295      to 5.139
top's registers                             5.086      4.986         4.642
                                            to 5.394   to 5.442      to 5.197
spread of the top's registers               0.309      0.456         0.554
extracted less estimated, per register, sd  0.126      0.043
extracted less estimated, tap means         -0.17      -0.26
                                            to -0.45   to -0.34
``u_dist0`` write port against its data     +0.081     +0.396        +0.326
==========================================  =========  ============  =========

The placement estimate hides the per-tap differences that the route makes
(0.27 ns between the north and south taps) and the write port's detour.
The global-route estimate sees both: its error per register has a
standard deviation of 0.043 ns, and it puts the ``u_dist0`` write port
0.40 ns after its data. So balancing at the tree stage cannot by itself keep
the extracted top inside the partitions' span of 0.216 ns. In the estimate
all but three leaves now lie within 10 ps of the span, and 473 of them
carry a delay stage whose size could be set again after global routing
without touching their siblings.

Global route of the trial's tree
--------------------------------

Global routing of a tree built by the trial (the run before the stages
were legalized in each round, 563 stages) stopped in the stage's first
repair::

   [ERROR GRT-0183] Net clknet_5_20_0_clk_tap_north: heap underflow during 3D maze routing.

With the CLOCK_TRUNK rule taken off the 563 short nets between the new
stages and their leaf drivers, it stopped again on another branch net that
feeds stages, ``clknet_5_6_0_clk_tap_north``. The global route of the
release 1.1 tree, with the same rule, ran through. With the rule also
taken off the 62 branch nets that feed stages (625 nets in all), the
global route and its repairs ran through, and its estimate reads:

==========================================  ===================  ===================
global-route estimate (ns)                  release 1.1          563-stage run
==========================================  ===================  ===================
partition flip-flops                        5.079 to 5.295       5.095 to 5.311
top's registers                             4.986 to 5.442       5.187 to 5.728
north tap                                   5.211 to 5.442       5.237 to 5.728
south tap                                   4.986 to 5.253       5.187 to 5.467
``u_dist0`` write port against its data     +0.396               +0.214
==========================================  ===================  ===================

No register is early any more, but the north tap now lands up to 0.42 ns
after the partitions' latest flip-flop, and the spread of the top's
registers (0.54 ns) is wider than release 1.1's (0.46 ns) in the same
estimate. So balancing leaves at the tree stage does not survive the route,
473 extra clock cells cost power and area, and the clock rule on their nets
stopped the router. The trial was not kept.

What the build uses
-------------------

The build keeps the tree stage's structure and fixes the two causes that a
route can see (``flow/dtwa/clock_balance.tcl``, commit of release 1.2):

- The partitions' reference takes the view's insertion with the late derate
  of 1.05 that every other arrival in the comparison carries.
- The global route stage sets each tap root again on its own routes, whose
  estimate follows the extraction to about 0.04 ns a register, before its
  first repair: it takes whole delay stages away from a late tap, adds
  ``clkbuf_16`` stages to an early one and sizes the stages ahead of the
  root driver. New nets there get no clock rule.
- The strip link's 32 launch flip-flops get a leaf of their own from the
  west tap's root, set to the same reference (``runs/dtwa_exchange_margins_1_1.rst``).

The within-tap spread and the ``u_dist0`` write port are left as they were.

The global route step was tried on the tree stage's database of release 1.1
(its own run folder, flow files of commit aaa4a72). Two first versions
failed there and were changed before the release: estimating on the routes
inside the router's incremental window stopped with ``EST-0104``
(inconsistent parasitics state), and with the edits made outside the window
the router crashed (signal 11) when it routed them. The version that the
release uses measures on the routes outside the window, then opens it and
moves each root by the shift that the routes asked, judged on the placement
estimate. Its log on that tree::

   Partition flip-flops at 5.449 ns on the global routes
   Clock root clk_tap_north on the global routes: +0.127 ns from the partitions, 1 delay stages removed
   Clock root clk_tap_south on the global routes: -0.065 ns from the partitions, 0 delay stages removed
   Clock root clk_tap_west on the global routes: -0.008 ns from the partitions, 0 delay stages removed
   Clock root clk_tap_east on the global routes: -0.016 ns from the partitions, 0 delay stages removed
   Clock root clk_tap_north after balance, on the global routes: mean -0.104 ns from the partitions, 5.249 to 5.612 ns
   Clock root clk_tap_south after balance, on the global routes: mean +0.008 ns from the partitions, 5.315 to 5.900 ns
   Clock root clk_tap_west after balance, on the global routes: mean +0.035 ns from the partitions, 5.458 to 5.521 ns
   Clock root clk_tap_east after balance, on the global routes: mean -0.015 ns from the partitions, 5.305 to 5.511 ns

The taps' means came from 0.192 ns apart to 0.139 ns. The north tap lost a
whole ``clkbuf_16`` stage for 0.127 ns and overshot, because the sizes of
the stages ahead of its root could not take back the rest. The late end of
the south tap is the ``u_dist0`` write port's own buffer.

On the release 1.2 top (the third build's tree, global route run again
with 100 rounds, commit 57589ae's flow files), where the reference now
carries the late derate, the routes found the taps further apart than the
tree stage had them::

   Partition flip-flops at 5.471 ns on the global routes
   Clock root clk_tap_north on the global routes: +0.283 ns from the partitions, 1 delay stages removed
   Clock root clk_tap_south on the global routes: -0.082 ns from the partitions, 0 delay stages removed
   Clock root clk_tap_west on the global routes: +0.125 ns from the partitions, 1 delay stages removed
   Clock root clk_tap_east on the global routes: -0.006 ns from the partitions, 0 delay stages removed
   Clock root clk_link on the global routes: +0.188 ns from the partitions, 1 delay stages removed
   Clock root clk_tap_north after balance, on the global routes: mean +0.045 ns from the partitions, 5.347 to 5.681 ns
   Clock root clk_tap_south after balance, on the global routes: mean -0.082 ns from the partitions, 5.282 to 5.624 ns
   Clock root clk_tap_west after balance, on the global routes: mean +0.054 ns from the partitions, 5.400 to 5.537 ns
   Clock root clk_tap_east after balance, on the global routes: mean +0.023 ns from the partitions, 5.451 to 5.516 ns
   Clock root clk_link after balance, on the global routes: mean -0.047 ns from the partitions, 5.400 to 5.410 ns

The means went from 0.365 ns apart to 0.136 ns, all within 0.082 ns of the
partitions' flip-flops. The extracted result needs a full build.
