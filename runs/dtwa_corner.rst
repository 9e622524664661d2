Crowded corner north-east of the partition block
================================================

In release 1.0 the top's ECO closed only because its rip-up pass mirrored
``u_steer.egress_dist_rd_data[36]``, a ``sedfxtp_1`` at (2,034.6, 1,757.1)
um, over three met1 shorts between its SCD and SCE pins. The cell stands in
the first row above the block's north-east corner, which is at (2,032.3,
1,756.4) um. The earlier records (``dtwa_eco_rounds.rst``) place 158 of 168
early route violations of one trial in the 50 um square next to it, among
antenna diodes, egress return registers and detour buffers.

Cell density
------------

``scripts/diag/corner_density.tcl`` maps the cell area in bins of a box. On
the placed top of the rebuilt release 1.0 (commit 2a67b8c, ``3_place.odb``)
the 20 um bins east of the corner read, north row first and x from 2,020
um::

   1820.0   34  51  38  38  80  48  34  48  40  28  55  24  44
   1800.0   54  57  41  17  49  45  37  56  25  38  63  25  40
   1780.0   42  87  69  63  61  65  40  72  77  61  43  38  53
   1760.0   53  84  64  79  59  68  66  53  56  55  64  60  36
   1740.0    3  48  41  52  49  53  33  48  37  34  31  24  33

The two rows above the block's edge, from x 2,040 to 2,260 um, hold 53 to
90% of cell area. The same band above the block's north-west corner and
below both south corners holds at most 57%, and the bins further north 30 to
45%. Over the whole box (x 1,960 to 2,480 um, y 1,700 to 1,940 um) the
placement holds 449 detour buffers, 534 other buffers, 721 registers, 126
return registers and 1,153 other cells.

The detour buffers are the cause. Every connection from the north band that
turns down the block's east side gets a corner buffer at the driver's height
in a column within 240 um of the block's edge
(``flow/dtwa/feedthroughs.tcl``), and the drivers that face the block sit
just above it. The return registers and the logic that faces the block's
north edge then fill the rest of the band.

Fix
---

``flow/dtwa/padding.tcl`` is now sourced before every legalization of the
top's flow, in place of the tie-cell padding that it includes. Every
standard cell whose centre lies in the 220 x 50 um band east of the corner
keeps four free sites on each side. The set is taken again at each stage,
so detour buffers, clock buffers and repair buffers that land in the band
are spread too. The ECO keeps only the tie-cell padding: it legalizes its
own few cells with every other cell locked, and the flow's diodes in the
band already stand against padded cells.

The legalizer with the padding, in a session of its own on the same placed
database, moved cells by at most 37.7 um and left the band at 48 to 74%::

   1820.0   34  53  38  38  80  48  36  48  40  28  55  24  44
   1800.0   56  66  56  28  55  55  46  55  30  44  63  25  40
   1780.0   49  74  58  60  69  50  47  70  73  50  49  43  53
   1760.0   51  64  50  63  48  63  51  50  53  48  61  51  39
   1740.0    3  48  49  58  53  58  43  54  41  41  32  27  33

Two free sites on each side, tried first, left the band at 46 to 90%.

Not measured here
-----------------

The global router's congestion map of the corner was not read: OpenROAD's
heat maps are empty outside the graphical interface, and a count of guide
boxes per gcell, tried as a stand-in, read over 100% on most gcells of the
area of a route that had no overflow, so it measured nothing. Whether the
routes now close without the rip-up pass is judged by the ECO of release
1.1, whose record says whether that pass ran.
