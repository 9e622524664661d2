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

The design is **not signed off**. Both levels are placed at full size on the
planned floorplan, and the partition has been taken further, as the table and
`runs/` say. What is open is listed at the end and in `signoff/pending`.

## Targets and results

FIGURE_TABLE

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

OPEN_ITEMS
