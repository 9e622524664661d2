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

![Placed top level](runs/dtwa_placed.png)

The design is **not signed off**. The partition `dtwa_part` gives SIGNOFF
PASS on its own (`runs/dtwa_part_eco.rst`, commit cce5919). The top is placed
at full size on the planned floorplan at 13.333 ns but does not yet route, so
the top, flat timing across both levels and the clock figures of the whole
block are still open. What is open is listed at the end and in
`signoff/pending`.

## Targets and results

Figures name the run that made them (`runs/runs.rst`). "Estimate" marks
a figure from the flow's own parasitics or from typical-only SRAM views, not
from sign-off.

| target (from the requirements) | measured | run |
|---|---|---|
| tile interval with four sweeps, at most 2,400 cycles | 2,339 cycles | `signoff --only bench`, workload run, commit 1a8dbb6 |
| 75 MHz at ss_100C_1v60 with 5% OCV, partition | +0.577 ns setup slack, extracted; SIGNOFF PASS | partition sign-off, `runs/dtwa_part_eco.rst` |
| hold at ss and ff, partition | +0.370 ns (ss), +0.052 ns (ff) | partition sign-off, `runs/dtwa_part_rebuild.rst` and `runs/dtwa_part_eco.rst` |
| 75 MHz at ss, top | +1.00 ns after placement (estimate) | `runs/dtwa_placement.rst` |
| hold at ss and ff, top | not met before the clock tree (-1.01 ns, ideal top clocks) | `runs/dtwa_placement.rst` |
| flat extracted timing across both levels, both modes | not run (no routed top) | |
| scan shift at 20 MHz | +23.37 ns setup slack in shift, partition | partition sign-off, `runs/dtwa_part_rebuild.rst` |
| four scan chains per partition, four at the top | partition 4 x 619 flops, shifted end to end; top chains do not trace yet | `scripts/own/scan_shift.py`, floorplan check |
| insertion within 6.0 ns, skew within 0.7 ns | partition alone: 2.59 ns latency, 0.205 ns skew (sign-off figures); top not built | `runs/dtwa_part_rebuild.rst` |
| hold buffers under 8% of cell area | 0.25% in the partition | `scripts/own/hold_buffers.tcl` on the rebuilt partition |
| partitions 2:1 at 50% starting utilization | 767.0 x 383.5 um, 49.5% | `runs/trial_synthesis.rst` |
| channels between partitions at most 30 um | 29.6 um | floorplan check on the placed top |
| keep-out 180 x 150 um, no clock buffer within 30 um | clean after placement | floorplan check on the placed top |
| routing layers: partition met1 to met4, top met1 to met5 | as set; partition routed on met1 to met4 | partition sign-off (`routing`) |
| static IR drop within 3% (partition share 1%) | partition 0.008% fed at its own pins; top not run | partition sign-off |
| cells: partition and top | 16,184 and 25,654 after synthesis | `runs/trial_synthesis.rst`, top synthesis |

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification (`spec.rst`), interface and register map (`interface.rst`), partition budget (`budget.rst`), design review (`design_review.rst`) |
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

It runs `signoff run --only lock,design,bench` at both levels, the mutant
check, the model's unit checks and a comparison of the committed vectors with
the generator's output, the selftest of the project's own scripts, the
partition flow through global placement with its placed checks,
`signoff run --early` on both levels and the floorplan check. `make signoff`
builds every level to GDS and runs the full sign-off and the project's own
scripts. Stages rerun when the content of their inputs changes.

## Open items

- The top does not route yet: global routing left overflow after 30
  iterations (`runs/dtwa_placement.rst`). About 800 nets join the two
  steering bands across the partition block, against about 70 tracks in the
  central channel, and buffering them round the block's ends only moved the
  overflow into the bands (`runs/dtwa_congestion.rst`). The next step is the
  placement of the queue manager and the band-to-band wiring. Its
  clock tree is the stock one, not the planned trunk and H, and nothing after
  global routing has run at the top, so flat timing, the per-instance clock
  report, the summed IR drop and the top's sign-off are not available.
- The partition's ECO stage was run by hand with the recipe's commands; it
  has not yet been run through `make part-eco`, and the hand-off views in the
  build folder predate it (`runs/dtwa_part_eco.rst`).
- RTL freeze has not been declared.
- Mutant survivors that were argued unobservable rather than caught are
  listed in the run records of the mutant checks.
- The ring node's 16-entry order queue can overflow if `clk` stops for
  several microseconds while commands keep arriving (`doc/spec.rst`, Clocks,
  resets and modes).

No pending row starts with `tool:`. One behaviour of the `signoff` command
was met and avoided: the netlist that its mutant check simulates wrote a
variable part-select write of the egress as a select starting at a negative
offset, which Verilator read differently, so the run with no mutant lost one
watershed flag while the RTL, our own Yosys netlists and the bench agreed.
The RTL now writes those bits once per group, with the same function
(commit 5d2139c), and the check passes.
