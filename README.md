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

![Routed top level](runs/dtwa_routed.png)

The design is **not signed off**. The partition `dtwa_part` gives SIGNOFF
PASS on its own (`runs/dtwa_part_views.rst`). The top is routed at
2,500 x 2,700 um with no detailed-routing violation and has had its first
full sign-off run (`runs/dtwa_top_route.rst`): DRC, LVS, the power grid,
static IR drop, equivalence, the bench on both netlists, coverage and mutants
pass, and setup (-0.84 ns on 9 endpoints), slew, clock slew at the typical
corner, one antenna, the RTL comparison of 207 registers and the recording
run are open, as `signoff/pending` lists.

## Targets and results

Figures name the run that made them (`runs/runs.rst`). "Estimate" marks
a figure from the flow's own parasitics or from typical-only SRAM views, not
from sign-off.

| target (from the requirements) | measured | run |
|---|---|---|
| tile interval with four sweeps, at most 2,400 cycles | 2,339 cycles | `signoff --only bench`, workload run, commit 1a8dbb6 |
| 75 MHz at ss_100C_1v60 with 5% OCV, partition | +0.577 ns setup slack, extracted; SIGNOFF PASS | partition sign-off, `runs/dtwa_part_eco.rst` |
| hold at ss and ff, partition | +0.370 ns (ss), +0.052 ns (ff) | partition sign-off, `runs/dtwa_part_rebuild.rst` and `runs/dtwa_part_eco.rst` |
| 75 MHz at ss, top | -0.843 ns setup slack, 9 of 20,576 endpoints miss, extracted | top sign-off, `runs/dtwa_top_route.rst` |
| hold at ss and ff, top | +0.041 ns, extracted | top sign-off, `runs/dtwa_top_route.rst` |
| flat extracted timing across both levels, both modes | not obtained: the top's SPEF lacks 948 driven nets, so the script stops | `scripts/own/flat_timing.tcl`, `runs/dtwa_top_route.rst` |
| scan shift at 20 MHz | +23.37 ns setup slack in shift, partition | partition sign-off, `runs/dtwa_part_rebuild.rst` |
| four scan chains per partition, four at the top | 20 chains shifted end to end through the routed top and partition netlists (2,110, 2,110, 2,111, 447 and 16 x 619 flops) | `scripts/own/scan_shift.py`, `runs/dtwa_top_route.rst` |
| insertion within 6.0 ns, skew within 0.7 ns | after the top's tree, placement parasitics: largest insertion 5.40 ns (ss), spread 0.33 ns (ss), partition pins within 0.001 ns (estimates); extracted report not obtained | `runs/dtwa_routes_round.rst` |
| hold buffers under 8% of cell area | 0.25% in the partition, 0.16% at the top | `scripts/own/hold_buffers.tcl` |
| partitions 2:1 at 50% starting utilization | 767.0 x 383.5 um, 49.5% | `runs/trial_synthesis.rst` |
| channels between partitions at most 30 um | 29.7 and 29.9 um | floorplan check on the routed top |
| keep-out 180 x 150 um, no clock buffer within 30 um | clean on the routed top | floorplan check on the routed top |
| routing layers: partition met1 to met4, top met1 to met5 | as set; both levels routed, sign-off `routing` passes | sign-off at both levels |
| static IR drop within 3% (partition share 1%) | top 0.057%, partition 0.008%, sum 0.065% (both from sign-off, SRAMs at 8 mW) | `scripts/own/ir_sum.py`, `runs/dtwa_top_route.rst` |
| cells: partition and top | 16,184 and 25,642 after synthesis; die 2,500 x 2,700 um | sign-off `size` |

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

It runs `signoff run --only lock,design,bench,coverage` at both levels, the mutant
check, the model's unit checks and a comparison of the committed vectors with
the generator's output, the selftest of the project's own scripts, the
partition flow through global placement with its placed checks,
`signoff run --early` on both levels and the floorplan check. `make signoff`
builds every level to GDS and runs the full sign-off and the project's own
scripts. Stages rerun when the content of their inputs changes.

## Open items

- Top setup misses by 0.84 ns on 9 endpoints. The path goes round the
  partition block more than once in one cycle, because placement does not
  keep logic fed from both steering bands in one zone (design review T1).
  Placement regions for the steering and the stage-4 return registers are the
  next step (T1, T2).
- Slew and capacitance misses at the top (2,323 pins at ss) and clock slew at
  the typical corner on 21 pins. The top's ECO (`flow/dtwa/eco.tcl`) lost
  setup in its first run and was changed. Its second run cut the violator
  report from 2,332 to 302 lines with setup unchanged, but has not been
  signed off, so sign-off still reads the database before it.
- Flat extracted timing and the per-instance clock report could not be
  obtained: the top's sign-off SPEF has no parasitics for 948 driven nets.
- The RTL comparison at the top leaves 207 queue-manager registers
  undecided or differing, while every output is proved equal.
- The top was built from its work area, not yet by `make signoff` from a
  clean checkout, and no recording run has been made at the top.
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
