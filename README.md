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

![Routed top level of the release run](runs/dtwa_release.png)

**Release 1.0**, commit b57ee28. Both levels are signed off by one
`make signoff NUM_CORES=8 SIGNOFF_ARGS=--release` in a clone built from an
empty folder, with `HOME` empty: SIGNOFF PASS for `dtwa_part` and for
`dtwa` under the release bars, and all seven of the project's own checks
passing (`runs/dtwa_release.rst`). `make handoff` then built the hand-off
folder from the signed-off databases. The clone was made at commit
cfca119, and moved to 491fe5f and b57ee28 while it ran; those two commits
changed only the Makefile's ECO recipe, this README and the run records,
and the build stopped once at a session's end and resumed at the top's ECO
(the record says which stage ran at which commit). The RTL is frozen
(`doc/spec.rst`, RTL freeze), with one change since for the ring node's
order queue. `signoff/pending` is empty.

## Targets and results

Every figure is from the release run (`runs/dtwa_release.rst`, commit
b57ee28) unless the row names another run (`runs/runs.rst`). "Estimate"
marks a figure that rests on the SRAMs' typical-only Liberty view, on their
assumed power, or on the partition's abstract.

| target (from the requirements) | measured | run |
|---|---|---|
| tile interval with four sweeps, at most 2,400 cycles | 2,339 cycles | sign-off `bench` at both levels, release run |
| 75 MHz at ss_100C_1v60 with 5% OCV, partition | +0.649 ns setup slack, extracted; SIGNOFF PASS | partition sign-off, release run |
| hold at ss and ff, partition | +0.052 ns (ff, worst of the three corners) | partition sign-off, release run |
| 75 MHz at ss, top | +0.235 ns setup slack, extracted; SIGNOFF PASS (estimate: SRAMs typical-only, partitions through their abstract) | top sign-off, release run |
| hold at ss and ff, top | +0.072 ns (ff), extracted (estimate, as above) | top sign-off, release run |
| flat extracted timing across both levels, both modes | func setup +0.216 ns at ss; hold +0.436 ns (ss), +0.072 ns (ff); shift passes (estimate: SRAMs typical-only) | `scripts/own/flat_timing.tcl`, release run |
| scan shift at 20 MHz | +23.24 ns setup slack in shift, partition; +8.90 ns at the top | sign-off at both levels, release run |
| four scan chains per partition, four at the top | 20 chains shifted end to end through the routed top and partition netlists, each in exactly its length (2,175 cycles) | `scripts/own/scan_shift.py`, release run |
| insertion within 6.0 ns, skew within 0.7 ns | extracted, flat: insertion 4.794 to 5.237 ns, skew 0.444 ns at ss; 1.808 to 1.974 ns, skew 0.166 ns at ff (estimate: SRAM pin loads typical-only) | `scripts/own/clock_report.tcl`, release run (`runs/dtwa_clock_report.rst`) |
| no control output unknown after reset | passes: 0 unknown values after both resets, known egress and ring data | `scripts/own/four_state_reset.py`, release run |
| hold buffers under 8% of cell area | 0.40% in the partition (62 cells), 0.14% at the top (73 cells) | `scripts/own/hold_buffers.tcl`, release run |
| partitions 2:1 at 50% starting utilization | 767.0 x 383.5 um, 49.5% | `runs/trial_synthesis.rst` |
| channels between partitions at most 30 um | 29.68 um (east-west) and 29.92 um (north-south), from the partitions' places in the final DEF; rule `partition_channels` passes | floorplan check on the routed top, release run |
| keep-out 180 x 150 um, no clock buffer within 30 um | rules `keepout`, `keepout_clock` and `detour_clearance` pass, with the other five rules of the check |  floorplan check on the routed top, release run |
| routing layers: partition met1 to met4, top met1 to met5 | as set; sign-off `routing`, `drc` (0 violations) and `lvs` pass at both levels | sign-off at both levels, release run |
| static IR drop within 3% (partition share 1%) | top 0.057%, partition 0.008%, sum 0.064% (estimate: SRAMs at an assumed 8 mW) | `scripts/own/ir_sum.py`, release run |
| cells: partition and top | 16,184 and 25,990 after synthesis; cell area 154,790 and 532,390 um2; die 2,500 x 2,700 um | sign-off `size`, release run |
| power | 201.2 mW at the top, with each partition at 14.1 mW (estimate: SRAM power assumed, activity without cell delays) | sign-off `power`, release run |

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
saved round. `make handoff` then gathers the views for chip integration in
`build/handoff` with a manifest, writes each level's constraints with every
port delay in numbers and checks them in a fresh timer session, checks the
top's abstract and GDS for shapes in the sensor keep-out, and fails on a
view that is missing, empty or not the one that the sign-off judged.

A release is built, signed off and handed off with

    make signoff NUM_CORES=8 SIGNOFF_ARGS=--release
    make handoff

from an empty `build` folder. Runs repeat exactly at a fixed thread
count, so keep `NUM_CORES=8` to reproduce the figures. Release 1.0 is
built the same way from its own commit, after `git checkout b57ee28`; its
ECO routes every net again and its build took about 8 h on the machine of
its record (`runs/dtwa_release.rst`).

## Open items

Nothing is open in `signoff/pending`. These weaknesses stay listed:

- A build from an empty folder takes longer than one working session on
  this machine (about 8 h at 8 threads, stage times in
  `runs/dtwa_eco_rounds.rst`, "Clean build of commit cfca119"). The ECO
  saves each finished round, and the stage stamps hash their inputs, so a
  stopped build resumes; the release run resumed once, at the ECO.
- The ECO's round 1 needs its rip-up pass: its route keeps three met1
  shorts over one scan flop's SCD and SCE pins in the crowded corner
  north-east of `u_part2`, until that flop is mirrored in place. The
  router then keeps reporting those three markers at the old place, where
  its own check finds none, and the sign-off DRC passes. A placement that
  spreads that corner (feedthrough corner buffers, return registers and
  diodes) is not written.
- The views' input setup arcs are taken at 0.5 ns, which the top's
  sign-off carries as about 0.22 ns of pessimism on paths into the
  partitions (`doc/budget.rst`).
- Review case T1 is met on timing only by the ECO's sizing; stronger
  placement steering overflowed routing (`runs/dtwa_steering.rst`).
- The top's timing, clock and power figures rest on the SRAMs'
  typical-only Liberty view and assumed power, and the top's own sign-off
  times the partitions through their abstract; the flat own checks read
  both levels' extracted netlists but the same SRAM view.
- Mutant survivors that were argued unobservable rather than caught are
  listed in the run records of the mutant checks.

No pending row starts with `tool:`. One behaviour of the `signoff` command
was met and avoided: the netlist that its mutant check simulates wrote a
variable part-select write of the egress as a select starting at a negative
offset, which Verilator read differently, so the run with no mutant lost one
watershed flag while the RTL, our own Yosys netlists and the bench agreed.
The RTL now writes those bits once per group, with the same function
(commit 5d2139c), and the check passes.
