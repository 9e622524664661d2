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

![Routed top level](runs/dtwa_eco_rounds.png)

The design is **not yet signed off** by a single clean run. The partition
gives SIGNOFF PASS from a clean clone (`runs/dtwa_part_boundary.rst`). The
top, rebuilt on the partition's boundary budget and closed by the ECO's
extracted rounds, met every limit of its last sign-off
(`runs/dtwa_eco_rounds.rst`: setup +0.234 ns, hold +0.071 ns, all seven own
checks passing). That run still ended in SIGNOFF FAIL, because two pending
rows had nothing left under them and the figure record came from an older
top; the rows are removed and the record renewed from that database. That
build was not one clean checkout (the record says how its stages were
brought forward), and a `make signoff` from a clean checkout of the current
files has not yet completed. The RTL is frozen (`doc/spec.rst`, RTL
freeze), with one change since for the ring node's order queue.

## Targets and results

Figures name the run that made them (`runs/runs.rst`). "Estimate" marks
a figure from the flow's own parasitics or from typical-only SRAM views, not
from sign-off.

| target (from the requirements) | measured | run |
|---|---|---|
| tile interval with four sweeps, at most 2,400 cycles | 2,339 cycles | `signoff --only bench`, workload run, commit 1a8dbb6 |
| 75 MHz at ss_100C_1v60 with 5% OCV, partition | +0.649 ns setup slack, extracted; SIGNOFF PASS | partition sign-off, `runs/dtwa_part_boundary.rst` |
| hold at ss and ff, partition | +0.052 ns (worst of both corners) | partition sign-off, `runs/dtwa_part_boundary.rst` |
| 75 MHz at ss, top | +0.234 ns setup slack, extracted (all other limits met; verdict FAIL on two stale pending rows and the record, since mended) | top sign-off, `runs/dtwa_eco_rounds.rst` |
| hold at ss and ff, top | +0.071 ns, extracted | top sign-off, `runs/dtwa_eco_rounds.rst` |
| flat extracted timing across both levels, both modes | func ss setup +0.219 ns; hold +0.436 ns (ss), +0.071 ns (ff); shift passes | `scripts/own/flat_timing.tcl`, `runs/dtwa_eco_rounds.rst` |
| scan shift at 20 MHz | +23.37 ns setup slack in shift, partition | partition sign-off, `runs/dtwa_part_rebuild.rst` |
| four scan chains per partition, four at the top | 20 chains shifted end to end through the routed top and partition netlists, each in exactly its length | `scripts/own/scan_shift.py`, `runs/dtwa_eco_rounds.rst` |
| insertion within 6.0 ns, skew within 0.7 ns | extracted, flat: insertion 4.778 to 5.230 ns, skew 0.452 ns at ss; 1.799 to 1.965 ns, skew 0.166 ns at ff | `scripts/own/clock_report.tcl`, `runs/dtwa_eco_rounds.rst` |
| no control output unknown after reset | passes: 0 unknown values after both resets, 512 egress beats and 2 ring words known | `scripts/own/four_state_reset.py` (`make own-four-state`), RTL of commit ba1206e |
| hold buffers under 8% of cell area | 0.40% in the partition, 0.14% at the top | `scripts/own/hold_buffers.tcl`, `runs/dtwa_eco_rounds.rst` |
| partitions 2:1 at 50% starting utilization | 767.0 x 383.5 um, 49.5% | `runs/trial_synthesis.rst` |
| channels between partitions at most 30 um | 29.7 and 29.9 um | floorplan check on the routed top |
| keep-out 180 x 150 um, no clock buffer within 30 um | clean on the routed top, detour buffers clear of its margin | floorplan check on the routed top, `runs/dtwa_boundary_top.rst` |
| routing layers: partition met1 to met4, top met1 to met5 | as set; both levels routed, sign-off `routing` passes | sign-off at both levels |
| static IR drop within 3% (partition share 1%) | top 0.057%, partition 0.008%, sum 0.064% (both from sign-off, SRAMs at 8 mW) | `scripts/own/ir_sum.py`, `runs/dtwa_eco_rounds.rst` |
| cells: partition and top | 16,184 and 25,990 after synthesis; die 2,500 x 2,700 um | sign-off `size`, `runs/dtwa_eco_rounds.rst` |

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
saved round. `make handoff` then gathers the views for
chip integration in `build/handoff` with a manifest, and fails on a view that
is missing, empty or not the one that the sign-off judged.

## Open items

- No `make signoff` from one clean checkout of the current files has
  completed yet. The last top sign-off (`runs/dtwa_eco_rounds.rst`) ran on a
  clean clone's build whose ECO scripts were brought forward during the run;
  it met every limit and failed only on the pending rows and record that
  have since been mended. Two `make signoff` runs at commit 628fe98, one of
  them from an empty build, stopped in ECO round 1, whose detailed route
  kept three met1 shorts north of a partition from its 19th iteration on
  (`runs/dtwa_eco_rounds.rst`, "Round 1's route that did not converge").
  The ECO now stops each route at 20 iterations, checks each violation
  that the router still reports with the router's own check (a second
  route in one session kept reporting markers of places it had left), and
  mirrors each cell under a confirmed violation on its own sites before
  its nets are routed again. Moving the cell instead cleared the shorts
  but sent its nets on 1 mm detours round the congested corner north-east
  of `u_part2`, which left slew misses that later rounds could not repair.
  On the first route's database the mirrored cell routed to 0 violations.
  A `make signoff` from an empty build at commit cfca119, on a new
  machine, gave SIGNOFF PASS for the partition and the same top as before
  through the flow, and was in the ECO's round 0 when this was written, so
  the mirrored cell has not yet run in a make build. From an empty folder
  the whole build takes longer than one working session on this machine,
  and the ECO now saves each finished round so that a stopped build
  resumes (`runs/dtwa_eco_rounds.rst`, "Clean build of commit cfca119"). The corner itself stays crowded
  (feedthrough corner buffers, return registers and diodes; 4 gcells over
  capacity after round 0's antenna repair), and a placement that spreads
  it is not yet written.
- The views' input setup arcs are taken at 0.5 ns, which the top's
  sign-off carries as about 0.22 ns of pessimism on paths into the
  partitions (`doc/budget.rst`).
- Review case T1 is met on timing only by the ECO's sizing; stronger
  placement steering overflowed routing (`runs/dtwa_steering.rst`).
- Mutant survivors that were argued unobservable rather than caught are
  listed in the run records of the mutant checks.
- `make handoff` and the release run have not run on the top, which has
  no SIGNOFF PASS yet (`doc/integration.rst`).

No pending row starts with `tool:`. One behaviour of the `signoff` command
was met and avoided: the netlist that its mutant check simulates wrote a
variable part-select write of the egress as a select starting at a negative
offset, which Verilator read differently, so the run with no mutant lost one
watershed flag while the RTL, our own Yosys netlists and the bench agreed.
The RTL now writes those bits once per group, with the same function
(commit 5d2139c), and the check passes.
