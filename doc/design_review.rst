Design review
=============

The plan was reviewed before design work against the requirements alone, by
working cases through it and recomputing its budgets. A second reading of the
plan added cases S1 to S6. Each fault below was fixed in the plan or in the
specification before the RTL was written. The last column names the bench run
(``+test=NAME``), assertion or flow run that covers the case.

First review
------------

====  ========  ==========================================================  ==========================================================  ===========================================
case  severity  failing case                                                fix                                                         covered by
====  ========  ==========================================================  ==========================================================  ===========================================
R1    high      All words of a row in one distance bank: an egress beat     Word ``w`` of row ``r`` in bank ``w mod 4``, so a beat      ``workload`` (``tile_cycles``), the
                needed both ports of one bank while the next forward pass   reads two banks on port 1 and the distance steering is a    ``plane_bank`` port assertions, the
                held port 0, egress fell to 4 pixels a cycle and the tile   full 4 x 4 crossbar.                                        sequencer's assertion of no hold while
                interval rose to about 2,445 cycles.                                                                                    ``egress_ready`` is high
R2    high      The strip link delayed both directions by 16 cycles, so     A 16-stage line switched into the leading direction of      ``edges`` (blobs across rows 15/16, 31/32,
                seeds in rows 16, 32 and 48 were decided on distances that  each pass, one flip-flop in the trailing one, and a fixed   47/48) against the model
                were not final.                                             seed delay in every lane.
R3    high      A hold froze only the lanes, so data in flight slipped      One registered hold freezes lanes, strip link, phase        ``random`` (back-pressure with single-cycle
                against them and rows 16 to 63 came out one pixel off       counters and the lanes' read pipeline in the same cycle.    lows) against the model
                after back-pressure.
R4    high      A core reset alone cleared one FIFO pointer and not the     Each FIFO side is also cleared by the other domain's        ``reset_core``, ``reset_ring``,
                other, so stale commands ran again, and the ring node       reset, synchronized into its own domain. The node answers   ``reset_min``
                took commands for a core in reset.                          RESET while the core is in reset. Minimum reset length.
R5    high      Per-pixel queue pushes put several lanes on one queue       One entry per 16-pixel group with pending pixels, in the    ``edges`` (48 x 48 square, 5 x 40 bar,
                write in one cycle.                                         group's write slot. Each group has its own queue word.      isolated-pixel lattice), the queue
                                                                                                                                        manager's occupancy assertion
R6    medium    A flat ridge or plateau gave no seed or one seed a pixel.   Raster-order tie-break: strictly greater than the earlier   ``edges`` (bar, even-sided squares, full
                                                                            neighbours, not less than the later ones.                   tile)
R7    medium    The last seed write of row 0 and the first sweep's read of  The first sweep starts after the seed delay, and no read    ``plane_bank`` assertion in every run,
                the same label word met on one edge.                        and write of one address meet on two ports.                 ``edges`` (seeds in row 0)
R8    medium    The skew budget left 0.1 ns inside a gated partition and    0.1 ns between partition pins, 0.15 ns inside a partition,  per-instance clock report and flat
                ignored OCV on the exchange's hold.                         0.3 ns to macro pins; the partition closes hold on          extracted hold at ss and ff (not run yet)
                                                                            ``fwd_in`` and ``bwd_in`` against 0.45 ns.
R9    medium    Top met4 straps over partitions and macros, which           Top met4 only over the top's cells; met5 across the die     ``signoff`` grid and ir at both levels (not
                obstruct met1 to met4.                                      drops onto partition pins and macro rings.                  run yet)
R10   low       A north-south clock trunk on met5 over D2 crossed the met5  The trunk runs south in the D3 to D2 gap on met4.           clock report of the top (not run yet)
                straps.
R11   low       The egress seed bit was never stored.                       Bit 15 of each pixel is reserved and zero.                  every run checks bit 15
R12   low       140 rows did not fit a 380 um outline at 50%.               Outline from trial synthesis.                               floorplan check's utilization figure
R13   low       Some read-address pins face away from the partitions.       Read-address registers drive them through the gaps          placed timing of the read-address paths
                                                                            between macros.
====  ========  ==========================================================  ==========================================================  ===========================================

Second review
-------------

====  ========  ==========================================================  =========================================================  =========================================
case  severity  failing case                                                fix                                                        covered by
====  ========  ==========================================================  =========================================================  =========================================
S1    high      A reset of one domain cleared FIFO state asynchronously     The other domain's reset reaches each FIFO side through a  ``reset_min`` (assertion in each cycle of
                while the other domain sampled it, so a register could      synchronizer on assertion too. The side stops transfers    a transfer), ``reset_core``,
                take a mixed word.                                          before it clears its pointers, and the pointer             ``reset_ring``
                                                                            synchronizers have three stages.
S2    high      Isolated pixels (``x = 2r mod 5``) leave about 235 groups   Every group has a fixed queue word that each sweep         ``edges`` (isolated-pixel lattice)
                pending. Accumulated over sweeps they overflow a            rewrites, so the queue never holds more than 256 entries.  against the model, occupancy assertion
                384-entry queue.
S3    high      A drain could not find the highest level in a 48-cycle      The queue manager keeps the eight highest entries of the   ``edges`` and ``config_c`` (window 255)
                window, since a search of 256 entries takes 256 reads.      sweep in a sorted register list and drains from it.        against the model
S4    high      A hold froze egress's own reads too, so the row that would  The hold freezes only the lanes' accesses. Egress keeps    ``random`` (long back-pressure during the
                release the hold was never read and the array hung.         distance and label port 1 with its own registers.          next tile's forward pass)
S5    medium    Background pixel (0, 0) passed the seed test, used a label  Only pixels with a non-zero distance can be seeds, take    ``edges`` (background top-left corner)
                and flooded the background, giving false watershed flags.   labels or be pending.                                      against the model
S6    medium    Registering ``ctl_hold`` in the partition made lanes        The sequencer drives ``ctl_*`` one cycle ahead, and the    ``random`` (single-cycle holds) against
                freeze one cycle after the strip link and steering.         top's own copy passes through one more flip-flop.          the model
====  ========  ==========================================================  =========================================================  =========================================

Review of the changed top floorplan
-----------------------------------

The top's first global routes overflowed, so the outline grew to
2,500 x 2,700 um, connections between zones were routed round the macros
through buffers at the corners of their paths, and the planned clock tree
was built with four register taps (specification, Floorplan and Clock tree).
That change was reviewed against the requirements and the plan by working
cases on the globally routed database. Cases T1 to T6 are what it found. The
last column gives the state at the time of writing.

====  ========  =========================================================  ==========================================================  ===========================================
case  severity  failing case                                               fix                                                         state and coverage
====  ========  =========================================================  ==========================================================  ===========================================
T1    high      Placement does not see the walls, so logic fed from both   Placement regions that keep each bank's write crossbar,     met on timing at sign-off (setup +0.234 ns,
                bands is spread across them and one cycle can go round     the seed numbering and each stage-4 return register in one  runs/dtwa_eco_rounds.rst) by the strip
                the block several times. ``u_steer.seed_total[3]`` missed  zone.                                                       blockages, the seed counts' trees and the
                setup by 0.18 ns at global route with about 5 mm of wire                                                               ECO's sizing; flat setup +0.219 ns; regions
                and four detour buffers, and 95 of 207 endpoints under                                                                 of their own overflowed routing
                2 ns of slack had four or more.
T2    medium    The stage-4 return register for a north partition sat in   Each return register is moved after global placement into   10 of 512 registers moved by the hook
                the south band, so ``u_part2/label_rd_data[11]`` arrived   the band of the partition that it feeds. Inputs are held    (``steering.tcl``) on the top build
                4.36 ns after the partition's flip-flop clock against the  to 0.5 ns of transition by the partition's views.           of 1a02631; sign-off slack and electrical
                budget's 4.0 ns.
T3    medium    Two register-tap roots drove 0.9 and 1.0 mm of wire from   The tree script keeps a clkbuf_16 on each tap's root wire   tree script (``flow/dtwa/clock_tree.tcl``)
                the centre with a clkbuf_2 and a clkbuf_4, which the tree  and sets the delay by stages ahead of it. The ECO still     and ECO; sign-off electrical and clocks,
                script had downsized to set the tap delay. Slew 1.64 ns    upsizes any clock buffer below clkbuf_8 whose net spans     own clock report
                against 1.0 ns. Once upsized, the west tap's registers     more than 400 um.
                came 1.4 ns early.
T4    medium    Slew misses remained after the repair at global route,     The top's ECO repairs slew and capacitance on the           ECO rounds; sign-off electrical passed
                on detour inputs (1.44 ns) and partition pins (1.54 ns),   extracted loads of the last route, round after round,       on the top of runs/dtwa_eco_rounds.rst
                with antenna diodes added after the repair.                until none fails.
T5    low       The north row's east opening reaches into the keep-out's   Each opening ends at the hard placement blockage.           floorplan check ``detour_clearance``,
                placement margin, so 19 detour buffers were pushed                                                                     clean on the routed tops of 1a02631 and
                against its edge.                                                                                                      runs/dtwa_eco_rounds.rst
T6    low       The specification gave the block as 1,594 um wide and the  Corrected to 1,564 um and 458 um.                           this document set
                sides as 455 um.
====  ========  =========================================================  ==========================================================  ===========================================


Review of release 1.0
---------------------

Release 1.0 was read as chip integration and a block owner would read it:
its constraints, flow, views and records. Cases V1 to V7 are what that
reading found. Each was fixed at its cause for release 1.1, and the last
column names the test or run that covers it.

====  ========  =========================================================  ==========================================================  ===========================================
case  severity  failing case                                               fix                                                         state and coverage
====  ========  =========================================================  ==========================================================  ===========================================
V1    high      The hand-off constraints sourced the sign-off's own Tcl    ``make handoff`` writes each level's constraints for each   ``handoff_*`` cases of the selftest, and
                for the mean clock arrival, so a timer without that        mode and corner with every port delay as a number, and a    ``timing_check.txt`` of the release 1.1
                installation could not read them.                          fresh OpenSTA session on the hand-off and the kit alone     hand-off
                                                                           must give the sign-off's worst setup and hold, and each
                                                                           port's slack, within 5 ps.
V2    high      The top's abstract obstructed the whole outline on every   The top's abstract cuts every obstruction round the         ``sensor_*`` cases of the selftest, the
                layer, the sensor corner too.                              corner and holds no pin there.                              1.0-style abstract failing
                                                                                                                                       (``runs/dtwa_sensor_corner.rst``) and the
                                                                                                                                       hand-off check of release 1.1
V3    high      The SRAMs' 10% derate stood only for the process spread    Derates from the kit's views, the standard cells and SPICE  own check ``sram_margin`` and sign-off
                at nominal voltage and temperature; the kit's 100 C view   of the macro's cells: read delay 2.20 late and 0.60 early,  ``sdc``, ``runs/dtwa_sram_derate.rst``
                gave 13 times the delay.                                   setup 2.55 (specification, SRAM timing at the sign-off
                                                                           corners).
V4    medium    The top's ECO took the tree's non-default rules off every  The ECO no longer removes them, and every clock net above    own check ``clock_rules`` on both levels
                clock net before its full route.                           the leaf level takes the tree builder's double spacing.
V5    medium    The flow's estimate saw +0.14 ns where extraction gave     Layer resistance and capacitance from a correlation with    ``runs/dtwa_rc_correlation.rst`` and the
                -0.35 ns with 103 slew and 28 capacitance misses, so the   the kit's extraction (``flow/dtwa/layer_rc.tcl``); the ECO  ECO of the release 1.1 record
                ECO repaired on estimates and routed every net again.      repairs the remainder on extracted loads and routes only
                                                                           the nets that it touched.
V6    medium    The ECO closed only by mirroring one flop over three met1  Four free sites beside every cell in the band east of the   ``runs/dtwa_corner.rst`` and the ECO of
                shorts in the crowded band east of the partition block's   corner at every legalization.                               the release 1.1 record
                north-east corner.
V7    medium    The partition's tree was off its budget (0.252 ns spread   The budget's allowances and the exchange hold budget are    own check ``partition_tree`` at ss and ff;
                and 2.4 ns insertion at ss against 0.15 and 1.2 ns), and   recomputed from the measured tree; each view reads the      the view stage of both levels
                its views used one set of extraction rules for three       sign-off's extraction of its own corner.
                corners.
====  ========  =========================================================  ==========================================================  ===========================================


Review of release 1.1
---------------------

Release 1.1 was read again for the lane exchange and the clock balance that
it depends on. Cases V8 to V12 are what that reading found, each fixed at its
cause for release 1.2.

====  ========  =========================================================  ==========================================================  ===========================================
case  severity  failing case                                               fix                                                         state and coverage
====  ========  =========================================================  ==========================================================  ===========================================
V8    high      22 exchange wires at the turn between ``u_part1`` and      The exchange outputs leave on a ``buf_8`` with a 70 fF      floorplan rules ``exchange_pairs`` and
                ``u_part2`` carried a repair buffer and took up to         load limit, derived from the turn's 122 um, so the top has  ``exchange_wires`` (the second fails 28
                0.643 ns at ss, against 0.1 ns, because their pins stood   no reason to buffer them; two pin plans that shortened the  times on release 1.1, the first on the CI
                up to 122 um apart and the 30 fF load limit was set for    turn overflowed the top's global route and were dropped     fault case), the wire rows of own check
                a 30 um wire.                                              (``runs/dtwa_exchange_pins.rst``); the abstract gives each  ``exchange_margins``
                                                                           output its driver's diffusion, so short nets get no diode.
V9    medium    The exchange's own margins were not reported, only the     ``scripts/own/exchange_margins.tcl`` reports every          own check ``exchange_margins`` at ss and
                worst path of each level and flat timing as a whole.       boundary and direction and both sides of the strip link     ff, its selftest cases, and
                                                                           from flat extracted timing, with the launch lead over the   ``runs/dtwa_exchange_margins_1_1.rst``
                                                                           receiving partition's reference judged against 0.45 ns.
V10   medium    The top's registers spread over 0.554 ns at ss and set     The partitions' reference takes the late derate, the        own check ``clock_report``,
                the whole core skew; the strip link's launch flops led     global route stage sets each tap root again on its own      ``runs/dtwa_clock_balance.rst`` and the
                ``u_part0`` and ``u_part3`` by 0.48 and 0.50 ns.           routes, and the link's launch flops get a leaf of their     release 1.2 record
                                                                           own at the partitions' reference.
V11   low       Every top view log carried ``[ERROR STA-2204]`` from the   The view script passes a design-wide limit on without a     the view stage of both levels, which now
                view script's port-limit lookup on ``[current_design]``.   lookup.                                                     fails on any ``[ERROR`` line in a view log
V12   low       The release 1.1 build was pulled forward twice while it    Release 1.2 is built from one commit, start to hand-off.    the release 1.2 record
                ran.
====  ========  =========================================================  ==========================================================  ===========================================
