# thornaby-dtwa

thornaby-dtwa is the distance-transform and watershed array of a
machine-vision inspection processor, implemented in sky130 (sky130hd cells and
the kit's SRAM macros) for 75 MHz. It takes 64 x 64 binary mask tiles on a
64-bit ingress stream, computes a 5-7-11 chamfer distance for every foreground
pixel, marks distance maxima as seeds, floods labels from them in four sweeps
with level-ordered drains, and sends distance, label and watershed flag on a
128-bit egress stream. Sixteen row lanes in four instances of one hardened
partition (`dtwa_part`) do the pixel work, and the top (`dtwa`) holds the eight
plane SRAMs, the steering, the queue manager, the sequencer, the streams and a
control ring on its own clock.

![Routed top level of release 1.1](runs/dtwa_release_1_1.png)

**Release 1.1**, built from commit 168770c. Both levels are signed off
under the release bars after `make signoff NUM_CORES=8 SIGNOFF_ARGS=--release`
in a clone built from an empty folder, with `HOME` empty: SIGNOFF PASS for
`dtwa_part` and for `dtwa`, and all ten of the project's own checks passing
(`runs/dtwa_release_1_1.rst`). The top's figures moved with the new layer
values, so its run record was renewed with `--record` on the same
databases and the top signed off again under `--release`; the record gives
both runs. `make handoff` then built the hand-off folder and passed its
constraint and keep-out checks. The build took about 3 h at 8 threads. The
RTL is frozen (`doc/spec.rst`, RTL freeze) and has not changed since
release 1.0. `signoff/pending` is empty. Release 1.0 (commit b57ee28) is
described in `runs/dtwa_release.rst`.

**The hand-off was rebuilt** from an empty folder at commit b9610ce, at 14
threads, so that every timing view of both levels carries a budgeted input
transition: each data input is characterized at 0.5 ns and each clock input
at 0.3 ns for setup and the late clock insertion, and each input pin carries
its figure as `max_transition` (integration notes, Constraints). Release
1.1's views take every input of the top, and the partition's `clk`, at an
ideal edge, with no transition limit on them. The build found two faults in
the view check and the view script, mended in commits 6c00717 and 6c43e90,
which change no earlier stage; the top's views were written again on the
same databases, and the top's record was renewed on them (commit 6863689). Both levels then gave SIGNOFF PASS under the release bars and
`make handoff` passed, its new view check included. Eight of the eleven own
checks passed, so this build is not a release either
(`runs/dtwa_handoff_views.rst`).

## Targets and results

Every figure is from the release 1.1 run (`runs/dtwa_release_1_1.rst`)
unless the row names another run (`runs/runs.rst`). "Estimate" marks a
figure that rests on the SRAMs' typical-only Liberty view with the derived
SRAM derates, on their assumed power, or on the partition's abstract.

| target (from the requirements) | measured | run |
|---|---|---|
| tile interval with four sweeps, at most 2,400 cycles | 2,339 cycles | sign-off `bench` at both levels |
| 75 MHz at ss_100C_1v60 with 5% OCV, partition | +0.652 ns setup slack, extracted; SIGNOFF PASS | partition sign-off |
| hold at ss and ff, partition | +0.054 ns (ff, worst of the three corners) | partition sign-off |
| 75 MHz at ss, top | +0.429 ns setup slack, extracted; SIGNOFF PASS (estimate: SRAMs typical-only with derived derates, partitions through their abstract) | top sign-off |
| hold at ss and ff, top | +0.059 ns (ff), extracted (estimate, as above) | top sign-off |
| flat extracted timing across both levels, both modes | func setup +0.343 ns at ss; hold +0.418 ns (ss), +0.059 ns (ff); shift passes (estimate: SRAMs typical-only) | `scripts/own/flat_timing.tcl` |
| SRAM timing at the sign-off corners | derates 2.20 late and 0.60 early on the read delay, 2.55 on setup (specification, SRAM timing at the sign-off corners); worst SRAM setup +1.625 ns at ss, hold +0.682 ns (ss) and +0.225 ns (ff); the first SRAM setup path reaches zero at a read delay derate of 10.0 | `scripts/own/sram_margin.tcl` |
| scan shift at 20 MHz | +23.27 ns setup slack in shift at ss, partition; +8.56 ns at the top | sign-off at both levels |
| four scan chains per partition, four at the top | 20 chains shifted end to end through the routed top and partition netlists, each in exactly its length (2,175 cycles) | `scripts/own/scan_shift.py` |
| insertion within 6.0 ns, skew within 0.7 ns | extracted, flat: insertion 4.642 to 5.197 ns, skew 0.554 ns at ss; 1.744 to 1.947 ns, skew 0.203 ns at ff (estimate: SRAM pin loads typical-only) | `scripts/own/clock_report.tcl` (`runs/dtwa_clock_report_1_1.rst`) |
| partition tree within its budget | 2.240 to 2.455 ns from the partition's pin, leaf spread 0.216 ns at ss, against 2.6 and 0.26 ns (`doc/budget.rst`) | `scripts/own/partition_tree.tcl` |
| no control output unknown after reset | passes: 0 unknown values after both resets, known egress and ring data | `scripts/own/four_state_reset.py` |
| hold buffers under 8% of cell area | 0.40% in the partition (62 cells), 0.13% at the top (73 cells) | `scripts/own/hold_buffers.tcl` |
| partitions 2:1 at 50% starting utilization | 767.0 x 383.5 um, 49.5% | `runs/trial_synthesis.rst` |
| channels between partitions at most 30 um | 29.68 um (east-west) and 29.92 um (north-south); rule `partition_channels` passes | floorplan check on the routed top |
| keep-out 180 x 150 um, no clock buffer within 30 um | rules `keepout`, `keepout_clock` and `detour_clearance` pass; the hand-off abstract and GDS hold no shape in the corner | floorplan check, `scripts/own/check_sensor_corner.py` |
| routing layers: partition met1 to met4, top met1 to met5 | as set; sign-off `routing`, `drc` (0 violations) and `lvs` pass at both levels; every clock net above the leaf level keeps a non-default rule | sign-off at both levels, `scripts/own/clock_rules.tcl` |
| static IR drop within 3% (partition share 1%) | top 0.057%, partition 0.008%, sum 0.064% (estimate: SRAMs at an assumed 8 mW) | `scripts/own/ir_sum.py` |
| cells: partition and top | 16,184 and 25,990 after synthesis; cell area 154,850 and 560,760 um2; die 2,500 x 2,700 um | sign-off `size` |
| power | 203.9 mW at the top, with each partition at 14.1 mW (estimate: SRAM power assumed, activity without cell delays) | sign-off `power` |

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification (`spec.rst`), interface and register map (`interface.rst`), partition budget (`budget.rst`), integration notes (`integration.rst`), design review (`design_review.rst`) |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level bench |
| `model/` | the reference model and the generator of the bench's vectors |
| `tests/cases/` | generated vectors and the bad inputs of the project's own checks |
| `flow/` | ORFS configurations and hooks: `dtwa_part/`, `dtwa/` and `common/` |
| `signoff/` | sign-off configurations, the specification's locked limits and the pending list |
| `scripts/` | the floorplan check and the project's own checks (`scripts/own/`) |
| `runs/` | the run table and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD and OpenSTA, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, Magic and Netgen, Python 3 and
the sky130A PDK in `$PDK_ROOT`. Nothing is fetched at build time.

## Building and testing

The test command, which CI runs from `.ci/run`, is

    make ci

It runs `signoff run --only lock,design,bench,coverage` at both levels, the mutant
check, the model's unit checks and a comparison of the committed vectors with
the generator's output, the selftest of the project's own scripts, the
partition flow through global placement with its placed checks,
`signoff run --early` on both levels and the floorplan check. `make signoff`
builds every level to GDS and runs the full sign-off and the project's own
scripts. Stages rerun when the content of their inputs changes, and each
stage hashes only its own hooks. The top's ECO saves each finished round with a key
of its inputs and thread count, and a stopped build resumes after the last
saved round. Before each round, `flow/dtwa/clock_slew.tcl` reads the
database at the typical corner on the nominal extraction, as sign-off's
clock slew check does; each clock net with a register clock pin over
0.135 ns there (sign-off's bar is 150 ps) is mended in the round, by a
`clkbuf_16` on its driver or by a second `clkbuf_16` beside it that takes
the far half of its pins, and a round that mends a net is followed by
another. `make signoff` runs at 4 threads unless `NUM_CORES` is given. `make handoff` then gathers the views for chip integration in
`build/handoff` with a manifest, writes each level's constraints with every
port delay in numbers and checks them in a fresh timer session, checks the
top's abstract and GDS for shapes in the sensor keep-out, and fails on a
view that is missing, empty or not the one that the sign-off judged, and on
a timing view with an input pin that has no transition limit or a clock pin
whose late insertion lies below its early one.

A release is built, signed off and handed off with

    make signoff NUM_CORES=8 SIGNOFF_ARGS=--release
    make handoff

from an empty `build` folder, at one commit, with nothing pulled while it
runs. Keep the thread count of a release's record to reproduce its
figures: `NUM_CORES=8` for releases 1.0 and 1.1, `NUM_CORES=14` for the
builds of release 1.2 and the hand-off views build. At a fixed thread count the partition repeats byte
for byte, and it came out the same at 4 and 8 threads; the top came out
the same at 4 and 14 threads and not at 8 (`runs/dtwa_thread_counts.rst`); the top's stages from the clock tree on were seen to differ
slightly between two builds of one commit (`runs/dtwa_release_1_2.rst`).

Earlier releases are built the same way from their own commits:

- Release 1.0: `git checkout b57ee28`. Its ECO routes every net again, and
  its build took about 8 h on the machine of its record
  (`runs/dtwa_release.rst`).
- Release 1.1: `git checkout 168770c`. Its build was pulled forward from
  a93d2c0 and b68fd7b while it ran, but no stage that had run had an input
  changed by those commits, so a build at 168770c alone runs the same
  stages. At that commit the top's `record` check fails on the figures that
  moved with the new layer values; its record was renewed after the build
  (`runs/signoff.csv` of commit 36a697b), and the top then signed off
  (`runs/dtwa_release_1_1.rst`).

## Open items

Nothing is open in `signoff/pending`. Release 1.1 stays the signed-off
release.

The top's layout depends on the thread count
(`runs/dtwa_thread_counts.rst`). Each ECO round holds the register clock
pins to 0.135 ns at tt and mends the nets over it, and the scan inputs'
bound in the functional constraints ends at the registers' data pins, so
that the antenna diodes on those nets are neither timed nor counted as
excepted endpoints. At 4 threads, commit 1769a68 gave SIGNOFF PASS with
129.12 ps of clock slew at tt (`u_strip_link.head_fwd_in[1]`) against
sign-off's 150 ps, setup +0.149 ns and hold +0.087 ns; the same three own
checks as below missed, so it is not a release. Without the clock check
the worst pin, on `u_queue_mgr.q_rd_addr[6]`, read 149.67 ps at 4 and 14
threads and 156.2 ps at 8, and 151.78 ps was reported from a build
elsewhere. With the constraints of f2b3ebf, sign-off's `exceptions`,
`constrained` and `sdc` checks passed on the routed tops of 4 and 8
threads, both with 348 excepted endpoints, which the record now holds
(written by `signoff run --record --only exceptions` with those
constraints on the 4-thread top of 1769a68); the diodes had made the
figure 354, 370 and 352. At 8 threads, commit f2b3ebf, built through the
flow with those constraints, gave SIGNOFF PASS with 132.15 ps at tt
(`u_steer.dist_wr_en[3]`), setup +0.152 ns, hold +0.083 ns and 348
excepted endpoints, equal to the record. No top of f2b3ebf has been built
at 4 threads.

Release 1.2's fourth build (commit 9d66698, from an empty folder,
nothing pulled, `NUM_CORES=14`) routed and signed off the partition
(SIGNOFF PASS, setup +0.721 ns, hold +0.055 ns) and built the top to a
sign-off that failed only `record`, on its excepted endpoints (354 against
408 recorded). With the record renewed on its databases (commit 8641f97)
the top then gave SIGNOFF PASS, 31 checks under the release bars: setup
+0.294 ns, hold +0.054 ns, DRC 0. Eight of the eleven own checks passed,
so release 1.2 is not signed off. Three missed
(`runs/dtwa_release_1_2.rst`):

- the strip link's launch flip-flops lead `u_part0` and `u_part3` by 0.463
  and 0.462 ns at ss, over the 0.45 ns hold allowance (0.477 and 0.497 ns
  in release 1.1);
- the partition's leaf spread is 0.293 ns at ss against the budget's
  0.26 ns, from the tree builder's balance between the free port
  registers and the gated lanes;
- seven exchange wires at the turn carry an antenna diode of the top,
  which the floorplan rule `exchange_wires` counts as a top cell. No
  exchange wire carries a buffer, and the longest takes 0.006 ns (0.643 ns
  in release 1.1).

The build that rebuilt the hand-off (commit b9610ce, same thread count)
missed the same three own checks: the strip link leads by 0.510 and
0.509 ns at ss; the leaf spread is 0.293 ns; and four turn wires carry a
diode, while one, `u_part2/bwd_out[15]` to `u_part1/bwd_in[15]`, carries a
top buffer and takes 0.311 ns at ss, over the 0.1 ns channel allowance, as
on the rehearsal of the fourth build's commit. Its top gave setup
+0.160 ns, on a path inside the top that crosses no partition
(`runs/dtwa_handoff_views.rst`). Release 1.1's hand-off stays the
signed-off one, and its timing views take every input at an ideal edge
(above).

The top's first global route in that build cleared because the placer
now reads the router's layer adjustments, and the stage's repairs run with
the clock nets' rules lifted (GRT-0183 otherwise). A rehearsal of the same
commit at the same thread count showed that the top's stages from the
clock tree on do not repeat byte for byte. These weaknesses stay listed:

- The top's figures and the SRAM margins rest on the SRAMs' typical-only
  Liberty view with derates derived from the kit's data, the standard cells
  and SPICE of the macro's own cells; the kit's 100 C view of an earlier
  build is taken as a model artefact and not used (specification, SRAM
  timing at the sign-off corners). The SRAMs' hold time keeps its typical
  value, because the sign-off reads an early check derate below 1 as a
  relief, and the SRAM margin check holds every SRAM hold path to a hold
  time of zero instead.
- In release 1.1 one SRAM clock pin, the write port of `u_dist0` at ss,
  arrives 0.326 ns after its write data registers, over the 0.3 ns that
  the skew plan gives; the SRAM's input checks pass with +0.682 ns of
  hold. In release 1.2's fourth build it is +0.065 ns, and no SRAM clock
  pin is over 0.3 ns (largest +0.210 ns).
- In release 1.1, 22 of the 96 exchange wires, all between `u_part1` and
  `u_part2`, take up to 0.643 ns at ss through top cells, over the budget's
  0.1 ns channel allowance, and the strip link's launch flip-flops lead
  `u_part0` and `u_part3` by 0.477 and 0.497 ns, over the 0.45 ns hold
  allowance; flat setup and hold pass (`runs/dtwa_exchange_margins_1_1.rst`).
  Release 1.2 drives the exchange on `buf_8` with a 70 fF limit and gives
  the link's flip-flops a leaf of their own; in its fourth build no
  exchange wire carries a buffer, and the link's leads are the miss listed
  above (`runs/dtwa_release_1_2.rst`). Two pin plans that shortened the
  turn of the chain overflowed the top's global route
  (`runs/dtwa_exchange_pins.rst`).
- The top's registers set the core skew of release 1.1 (0.554 ns at ss).
  Release 1.2 takes the view's insertion with the late derate and sets each
  tap root again on the global routes (`runs/dtwa_clock_balance.rst`). In
  its fourth build the core skew is 0.477 ns at ss: the top's registers
  (4.698 to 5.058 ns) end inside the partitions' span (4.882 to 5.175 ns)
  but start 0.184 ns ahead of it.
- The views' setup arcs are taken at an input transition of 0.5 ns and
  their late clock insertion at 0.3 ns, at every corner. The top's sign-off
  carries this as about 0.22 ns of pessimism on paths into the partitions
  (`doc/budget.rst`) and about 0.05 ns on the partitions' late insertion at
  ss, where the top's tree gives their `clk` pins 0.18 ns
  (`runs/dtwa_handoff_views.rst`).
- `write_timing_model` leaves a hardened block's own insertion out of a
  clock pin's insertion where that block's clock pin is the latest sink (the
  top's late insertion read 2.79 ns for 5.27 ns). The view script sets each
  clock pin's insertion from the timer's clock latency instead, and the
  hand-off check fails a late insertion below the early one.
- The ECO's clock slew mend has split one leaf in each build
  (`clknet_leaf_17_clk_tap_south`); its upsizing branch has not been met,
  and the partition's ECO has no such check (118.36 ps at tt). The reset
  ports' bound still times any pin without a check on their nets; no
  antenna diode was on them in the builds of `runs/dtwa_thread_counts.rst`.
- The flow's GDS of the top carries its placement blockages on 14/0, a
  layer that the kit does not define; the hand-off's copy leaves them out.
- Each of the top's view sessions of release 1.1 logs one `STA-2204` from
  the view script's port-limit lookup on `[current_design]`. The script
  now passes a design-wide limit on without a lookup, the view stage fails
  on any error line, and the view logs of release 1.2's fourth build hold
  none.
- Mutant survivors that were argued unobservable rather than caught are
  listed in the run records of the mutant checks.

No pending row starts with `tool:`. One behaviour of the `signoff` command
was met and avoided: the netlist that its mutant check simulates wrote a
variable part-select write of the egress as a select starting at a negative
offset, which Verilator read differently, so the run with no mutant lost one
watershed flag while the RTL, our own Yosys netlists and the bench agreed.
The RTL now writes those bits once per group, with the same function
(commit 5d2139c), and the check passes.
