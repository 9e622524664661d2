Top placement steered round the walls
=====================================

Runs H to H4 of the top, 2026-12-23, on the floorplan of run G. They look
for the fix of design review cases T1 and T2: the first signed-off top
(run G, ``dtwa_top_route.rst``) missed setup by 0.843 ns on 9 endpoints.

Diagnosis on run G's sign-off database
--------------------------------------

With the sign-off's SPEF read into OpenSTA at ss, the nine failing endpoints
are six seed counts (``u_steer.seed_total[1..4]``, ``seed_offset[14..15]``)
and three distance write registers of the north banks
(``u_steer.dist_wr_data[91]``, ``[97]``, ``[126]``); 13 more were under
0.25 ns. The two worst paths, read cell by cell with their places:

- ``u_part2/label_wr_valid`` (north partition) to ``seed_total[3]``: the
  gate that combines the four partitions' seed bit sat in the south band at
  (1543, 898), so the bit went from the north band round the block's east
  side to the south band (``feed_252``) and back to the counts in the north
  band (``feed_1186``), about 5 mm and 4 ns of buffered wire in one cycle.
- ``u_part2/dist_wr_bank[1]`` to ``dist_wr_data[91]`` (bank ``u_dist2``,
  north row): the bank compare sat in the south band at (1269, 800), and the
  register sat in the 40 um strip above the north row at (1163, 2655), beside the
  SRAM's write pins, so the path went round the block twice and then up a
  row gap (``feed_1042``, 410 um).

The same strip held 14 ``dist_wr_data`` and 6 ``label_wr_raw`` registers;
their clock leaf ``clknet_leaf_38_clk_tap_north`` spanned 600 um along it,
which is the 178.9 ps clock slew at tt that sign-off reported.

Tries
-----

Each try starts from run G's floorplan. Placement figures come from
``scripts/diag/placed_endpoints.tcl`` on each ``3_place.odb`` (the flow's
SDC, ideal clocks, placement parasitics, ss): the count of endpoints under
each slack and the worst slack. They are estimates: run G read +0.91 ns here
and -0.843 ns at sign-off, because the detours are longer once routed.

===  ============================================================  ===  =====  =====  =====  =====
run  change                                                        < 0  < 0.5  < 1.0  < 1.5  worst
===  ============================================================  ===  =====  =====  =====  =====
G    none (run G, commit c95c45b)                                  0    0      31     34     +0.91
H    each band's voted cells in a region over the band's middle    (1)                       -2.41
H2   new synthesis (1), blockages over the strips, seed numbering  2    10     23     62     -0.30
     gathered above the block
H3   H2 and voted cells moved to their band                        1    1      4      38     -0.22
H4   H3 and the label write crossbar gathered with the numbering   0    0      2      33     +0.87
B    blockages only: the make run from a clean checkout (9d58c10)  0    0      0      30     +1.23
===  ============================================================  ===  =====  =====  =====  =====

(1) Run H on run G's synthesis, read from the flow's own report only
(``3_detailed_place.rpt``: worst -2.41 ns, TNS -36.9 ns). H2 to H4 on the
synthesis of commit 433aa65: the queue manager's packed arrays (commit
5822c50) and the seed counts summed as trees.

Votes. Each SRAM and partition input votes for the band that its macro
faces, through the logic ahead of its input register, the register and the
logic ahead of that, once for each macro. Of about 9,600 voted cells, 2,045
lay in the other band after H2's global placement.

Run H put each band's voted cells in a placement region over the middle of
its band (1,564 x 450 um). The placer keeps every other cell out of a region,
so cells that no band claims, among them the seed totals and their last
adder, were pushed to the band ends: half-perimeter wirelength rose from
3.68e9 to 5.71e9 at the same overflow, and ``seed_total[3]`` went round the
block four times. Rejected.

A small region for the seed numbering alone (141 x 71 um) stopped global
placement with GPL-0304: the placer counted 465,000 um2 of fixed area in a
region of 10,000 um2, namely the parts of the rows on either side of it. So
the numbering is gathered after global placement instead, and legalized
with the rest.

Run H2's worst path was then the label write crossbar
(``label_wr_raw[61]``), which merges the four partitions' label writes like
the seed bits and had its AND-OR tree split across the bands. Moving the
voted cells (H3) and gathering the crossbar with the numbering (H4, 1,847
cells in a 316 x 158 um box at (1092, 1801)) left two endpoints under 1 ns,
the worst ``u_label0`` write data at +0.87 ns, which leaves the box for the
south row once, from a register.

Run H4 then went on through the clock tree and global routing (4 threads).
Global routing did not converge: the congestion reports after 5, 10, 15 and
20 of its 30 rounds each listed exactly 20,000 overflowing gcells. After 20
rounds the overflow summed to 10,344 across the north band (horizontal),
4,927 on the east side (vertical) and 22,849 on gcells over the macros,
which have no capacity below met5. Run G had 180 overflowing gcells after 5 rounds,
12 after 10 and none after 16. The move put about 1,200 more cells into the
north band and the gathering brought the 400 label and seed nets of all four
partitions into one box there. The run was stopped after 23 rounds, and the
make run from a clean checkout that had started with the same configuration
was stopped at global routing too. Runs H2 and H3 then went through the
clock tree and global routing as well (3 threads each), to tell the two
apart. H3 (the move, without the crossbar's gathering) listed 20,000
overflowing gcells after 5 and after 10 rounds too, with 39,235 and 35,305
of overflow, and was stopped. H2 (the seed numbering gathered, no move) had
1,382 overflowing gcells (1,771 overflow) after 5 rounds, 494 (587) after
10, 289 after 15 and 359 after 20; it was stopped with H3, a little later. So the move is
what the bands cannot take, and even the small box of the seed numbering
alone keeps global routing from converging.

Run B, the make run from a clean checkout with only the blockages
(``dtwa_clean_signoff.rst``), placed with no endpoint under 1 ns on these
estimates, the seed totals at +1.41 to +1.85 ns, and converged in global
routing after 29 of its 30 rounds (375 overflowing gcells after 5 rounds, 53
after 10, 15 after 25, none at the end).

.. image:: dtwa_steered_placement.png

Run B after placement (drawn by ``flow/common/layout_picture.py`` at 0.3
pixel per um): registers of the seed counts blue, of the label writes
orange, of the distance writes green, the stage-4 label returns purple,
detour buffers brown. No register is left in the strips beyond the rows.

Kept (commit 9d58c10, ``flow/dtwa/steering.tcl``): only the strip blockages
during global placement, which leave global placement otherwise as in run
G; the move and the gathering stay in the script, uncalled, for this record.
With them the top relies on the seed counts' trees (below) for the seed
paths, on the blockages for the north banks' write registers, and on the
ECO for what is left.

Also in this round
------------------

- The seed counts are summed as balanced trees, four adder levels instead of
  six; the values and their cycle are unchanged and the bench passes
  (tile 2,339 cycles).
- Flat timing and the clock report now read the netlists that the sign-off
  writes from each layout. The flow's ``6_final.v`` lacks the 5,726 antenna
  diodes that the top's SPEF names, and OpenSTA then dropped the parasitics
  of the 948 nets that they touch. On run G's sign-off files both scripts
  now run to the end: flat setup -0.983 ns at ss in func (fails, as at
  sign-off), hold +0.301 ns (ss) and +0.043 ns (ff); shift passes at both
  corners; insertion 4.643 to 5.305 ns and skew 0.662 ns at ss, 1.685 to
  1.991 ns and 0.306 ns at ff (pass against 6.0 and 0.7 ns).
- The queue manager's arrays are packed (commit 5822c50): the sign-off's RTL
  comparison failed on 207 of its registers, because synthesis had turned the
  unpacked arrays into memories with 64-bit words and the register names no
  longer matched.
- The flow overfixes slew by 50% and capacitance by 20%, and the top's ECO
  slew by 40%: run G read 2,323 slew misses at sign-off, and its ECO at 20%
  left about 300.
