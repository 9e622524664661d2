Sensor keep-out in the top's abstract and GDS
=============================================

The release 1.0 abstract of the top obstructed the sensor corner on every
layer. ``write_abstract_lef -bloat_occupied_layers`` writes one rectangle per
used layer over the whole outline, and neither of its options
(``-bloat_factor``, ``-bloat_occupied_layers``) leaves a region out. Without
the bloat the design's own keep-out obstructions are written as OBS too, so
the corner stays obstructed either way. The fix is ``flow/dtwa/abstract.tcl``,
run after ``flow/common/write_views.tcl`` for the top only. It reads the
keep-out from the design's obstructions at the die's north-east corner, cuts
every OBS rectangle around it and stops on a pin shape inside it. The
partition's views do not read it.

No release 1.0 file was left, so we wrote a 1.0-style abstract from the
flow's final database of the release 1.1 build at commit 2a67b8c
(``6_final.odb`` before the ECO), running ``write_views.tcl`` at the slow
corner with ``openroad -threads 2``. Its OBS is ``RECT 0 0 2500 2700`` on
nwell, pwell and li1 to met5, and it carries the gate areas of 110 inputs.
The keep-out check fails on it::

   FAIL: 9 shapes in the sensor keep-out (x 2320 to 2500 um, y 2550 to 2700 um)
     dtwa_release10_style.lef:2558: OBS RECT on nwell (0 0 2500 2700)
     ...
     dtwa_release10_style.lef:2572: OBS RECT on met5 (0 0 2500 2700)
     handoff/dtwa.gds: 14/0 in dtwa (2290 2520 2500 2700)

``abstract.tcl`` on the same database and abstract::

   Sensor keep-out (2320 2550 2500 2700) um, obstructed on li1, met1, met2, met3, met4, met5
   Cut 8 obstruction rectangles around the sensor keep-out into 16

Each layer now has ``RECT 0 0 2500 2550`` and ``RECT 0 2550 2320 2700``.
Only those 8 lines changed, and the LEF alone passes::

   PASS: no shape in the sensor keep-out (x 2320 to 2500 um, y 2550 to 2700 um) of .../views/dtwa.lef

A second run on the cut abstract changes nothing. The placed database
(``3_place.odb``) gave the same OBS and the same result (its pins' antenna
areas differ), and so did the floorplan database, whose OBS starts at
(10.12, 10.64) um.

======================================  ==================  ===================
abstract of the routed top              1.0 style           cut
======================================  ==================  ===================
OBS rectangles                          8                   16
pins (shapes)                           280 (474)           280 (474)
LEF shapes in the keep-out              8                   0
keep-out check on the LEF               FAIL                PASS
======================================  ==================  ===================

GDS
---

The flow's ``6_final.gds`` of that build went through ``scripts/handoff.py
gds``, which found every partition and SRAM cell in place and merged
nothing. Its corner holds no drawn shape. The nearest are the met5 straps,
which end at x = 2,318.4 um, the met4 straps, which end at y = 2,527.7 um,
and the met1 rails at x = 2,290.7 um. The top's outline on prBoundary
(235/4) covers the corner and is the one shape that the check allows there.

The check fails on one box, 14/0 from (2290, 2520) to (2500, 2700) um. This
is the keep-out's placement blockage, 30 um wider than the keep-out. The
platform's KLayout technology writes every placement blockage on
``PLACEMENT_BLK``, which has no kit number, so KLayout gave it the first
free one. The same layer holds the eight soft blockages of the channels and
the strips beyond the SRAM rows. The routing obstructions are not in the
GDS, because the flow deletes them before it writes the final DEF. A DEF
written straight from the floorplan or the placed database keeps them, and
its stream has six more boxes over the corner, on li1 to met5 in the
blockage purpose (67/10 to 72/10).

Not run here: the check on the ECO's GDS, which ``make handoff`` copies, and
the top's views stage through make, which needs its own lines in the
Makefile.
