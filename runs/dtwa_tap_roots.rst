Clock taps with strong root drivers, rebuilt through make
==========================================================

The top rebuilt from synthesis in the clone of ``dtwa_clean_signoff.rst``
(``build/`` kept), 2026-12-23, with the clock-tree, RTL and Makefile changes
of commit ba1206e. The partition's stages did not run again: none of their
inputs changed, and its views are those of the earlier run. Figures are from
this run's logs and our own OpenSTA sessions unless a line names the
sign-off.

Causes found on the earlier run
-------------------------------

On the databases of ``dtwa_clean_signoff.rst`` (our own sessions on the
sign-off's netlists and extracted parasitics):

- The own clock report's skew of 1.445 ns at ss came from whole taps: the
  west tap's 274 registers arrived at 3.84 to 3.89 ns, the east tap's 1,067
  at 4.30 to 4.67 ns, the north tap at 4.88 to 5.23 ns and the south tap at
  4.71 to 5.12 ns, against the partitions' flip-flops at 5.07 to 5.28 ns.
- At the clock tree stage the tree script had set the west tap's delay with
  a ``clkbuf_2`` that drove the 870 um root wire from the centre (slew
  1.6 ns in the placement estimate, 1.31 ns of delay). The ECO upsized it
  and the east tap's ``clkbuf_4`` to ``clkbuf_8`` (``ECO: clk_tap_west_delay_0
  ... drives 870 um``), which took 1.4 ns out of the west tap.
- The 31 clock pins over 150 ps at tt sat on the eight leaf nets that also
  carried an SRAM write-port clock pin 450 to 650 um from the leaf's driver.
- The levels check: the top's run and the partition's went side by side, and
  the partition's run empties ``build/signoff/dtwa_part`` when it starts. Run
  alone afterwards on the same build, ``signoff run signoff/dtwa.toml --only
  levels`` passed.
- The four-state run: Icarus rejects an index into a packed array with a
  loop variable in an assertion; the check became a generate loop, after
  which the four-state run and the top's bench pass.

Changes
-------

- ``flow/dtwa/clock_tree.tcl``: the buffer that drives each tap's root wire
  stays a ``clkbuf_16``; the delay comes from ``clkbuf_16`` stages ahead of
  it, whose sizes are then trimmed. An SRAM clock pin with no leaf within
  200 um gets a ``clkbuf_16`` of its own beside the nearest leaf's driver,
  on the same input net.
- ``rtl/queue_mgr.sv``: the list check as a generate loop (assertion only).
- ``Makefile``: ``make signoff`` runs the partition's sign-off before the
  top's.
- ``flow/dtwa/pre_global_route.tcl`` (commit 9c0a82f): when an incremental
  global route after the stage's repairs ends with overflow, every net is
  routed again from the start, and that route must end clean.

Steps
-----

- ``make top-finish NUM_CORES=8`` at ba1206e: synthesis gave 26,082 cells as
  before, and placement and the clock tree repeated the trial run on the
  earlier placement exactly. Tree log: partition flip-flops at 5.244 ns;
  tap roots north 2, south 2, west 7 and east 5 delay stages, each within
  0.02 ns of that; 11 of the 16 SRAM clock pins on buffers of their own
  (203 to 646 um from the nearest leaf), 5 on leaves within 200 um; 34 of
  546 leaves padded.
- Global routing: the first route converged (0 overflow); repair_design then
  resized 2,510 cells and put in 604 buffers, and the incremental route left
  three gcells one track over, which stopped the stage (GRT-0116). With
  ``-allow_congestion`` on the incremental routes (fea3052) the router kept
  no routes and the next estimate stopped the stage (EST-0005). With
  9c0a82f the full route after the repair converged (0 overflow).
- That global route, detailed routing (0 violations after the antenna
  repair's second pass, 56 minutes), finish and GDS ran by hand with the
  Makefile's commands at 9c0a82f, because the Makefile counts every top
  hook as an input of every stage from the floorplan on, and the hook
  changed only for global routing. The stamps of the stages synth to finish
  were then renewed. The flow's final report: setup +0.51 ns (flow's
  parasitics).
- Arrivals on the routed database before the ECO, with the flow's SPEF at
  ss and no derates (our own session): taps north 4.73 to 5.05 ns (mean
  4.87), south 4.59 to 4.93 (4.74), west 4.81 to 4.85 (4.83), east 4.71 to
  4.89 (4.80); SRAM pins on their own buffers 4.57 to 4.96; partition clock
  pins 2.688 ns, which with the view's 2.1 to 2.3 ns of insertion puts the
  flip-flops near 4.9 ns.
- ECO: a buffer beside each partition output whose extracted edge was over
  0.8 ns (18 outputs, 3d1e501) stopped the ECO twice, after the route start
  (RSZ-0074) and before it (EST-0005); it was taken out again (eb20ea7).
- ECO at eb20ea7: on the extracted parasitics before it, setup +0.12 ns and
  hold +0.08 ns; the sizing pass found no setup miss; repair on the router's
  estimates found 200 slew and 5 capacitance misses and resized 133 cells
  and put in 65 buffers (198 cells changed, 375 nets rerouted). Its detailed
  route stopped in the first round with DRT-1231, no access point on the
  reset pin of ``u_egress.return_beat[2]``, a cell that the ECO did not
  touch. The same happened at 3ef691c (a retry that needed the pin's name,
  which the error does not carry to Tcl) and at 44d009d (changed cells
  padded by one site). Commit 7688754 removes the wires of the nets on every
  cell within 5 um of a changed cell when that error comes, and routes again.
  In its run the error came once more, 2,228 nets on 1,149 cells lost their
  wires, and the route then ran through, but it ended its 64 rounds at 4,325
  violations, flat from the middle rounds on. The placement check after the
  fill then failed (DPL-0033; the one-site padding of the changed cells was
  still set when fill was placed). No routed ECO database, hence no sign-off
  of the rebuilt top, came out of this session.

.. image:: dtwa_tap_roots.png

The routed top before the ECO (drawn by ``flow/common/layout_picture.py``
from the flow's final DEF at 0.25 pixel per um): clock buffers black, egress
blue, queue manager orange, steering green, ingress purple, detour buffers
brown, the keep-out outlined red.
