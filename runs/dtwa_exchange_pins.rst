Exchange pin plan for release 1.2
=================================

In release 1.1 the exchange pins stood at the north ends of the short edges,
bit ``k`` of ``fwd`` in slot ``k`` and of ``bwd`` in slot ``16 + k`` at both
corners, every second met3 track from 4 um below the corner. Facing partners
lined up, but where the chain turns between ``u_part1`` (R0) and ``u_part2``
(R180) both pins of a wire lie on the east side of the block, mirrored about
the central channel, and the wire runs the channel plus both pins'
distances from their corners: 38 to 79 um on ``fwd`` and 82 to 122 um on
``bwd``. The top's repair buffered 22 of those wires against the 30 fF load
limit of the exchange outputs, and they took up to 0.643 ns at ss
(``runs/dtwa_exchange_margins_1_1.rst``).

Corner pins, tried and dropped
------------------------------

The first plan (commit ae3e1f3) put the 32 pins of each corner into the
slots nearest it on both the short edge (met3, every second track) and the
north edge (met2, every track), all within 14.6 um of the corner, so that no
wire would exceed 60 um.

- Partition placement. All 32 boundary cells of a corner landed on the
  corner and legalization pushed three output drivers 33 um from their pins,
  which the floorplan check refused (``output_drivers``). Keeping a 25 um
  square free at each north corner during global placement and placing the
  cells nearest first cured that: the check passed all seven rules.
- Top global route. The top's first global route with that partition ended
  with 146 gcells of overflow and stopped (``GRT-0116``), where release 1.1's
  had none::

     met1   605641  244945  40.44%  1 / 0 / 23
     met3   609885  236317  38.75%  6 / 0 / 95
     Total 2418011  941375  38.93%  9 / 5 / 146

  The overflow lay at the west end of the central channel (17 gcells), where
  the strip link's wires from the north-edge pins of ``u_part0`` and
  ``u_part3`` leave the channel beside the partitions' control and scan
  wires, and at the centre of the block (21 gcells), where the 24 met2 pins
  of each corner within 11 um meet the clock H. A few more lay in the north
  band. The central channel is reached only from its ends, so any exchange
  pin on the north edge adds to both.

The plan was dropped after this global route. The partition sign-off run
on its routed partition (``signoff run signoff/dtwa_part.toml``, commit
ae3e1f3) also showed a port register on a branch net of the tree: ``queue_push_data[3]`` came 0.306 ns ahead of the
mean at ss, over the 0.3 ns port skew limit (``clocks`` failed, 28 checks
passed). ``flow/dtwa_part/post_cts.tcl`` now moves such flip-flops to the
nearest leaf net below their own branch (commit 0bf8eb6).

Complementary slots, tried and dropped
--------------------------------------

The second plan (commit a3dce42, built as the first release 1.2 build at
commit aaa4a72) kept the pins on the short edges in the slots of release
1.1 and moved only the bits: bit ``k`` in slot ``2k`` at the outgoing
corner and ``31 - 2k`` at the incoming one. Every pair's distances from
their corners then add to 31 slots, 50.8 um with the offsets, so no wire
would exceed 81 um, and a facing pair is up to 42 um out of line. The
partition built and passed its floorplan check. The top's first global
route stopped with 163 gcells of overflow (``GRT-0116``)::

   Total  2417965  925501  38.28%  3 / 8 / 163

61 of the 95 reported gcells lay where the vertical channels meet the
central channel, at the north ends of the facing boundaries, with exchange
nets among their sources (``fwd_in[50]`` in a gcell of no horizontal
capacity). Paired that way, the 32 wires of a facing boundary cross each
other in the channel. Most of the rest lay in the north band round the gap
between ``u_dist3`` and ``u_dist2`` (x about 1,000 um), where the corner-pin
run also overflowed, one track over in each gcell.

Release 1.1's slots, with buf_8 drivers
---------------------------------------

The pins went back to the slots of release 1.1, facing pairs in line, and
the length at the turn is met at the boundary (partition budget, section
Lane exchange): the exchange outputs leave on a ``buf_8`` and may carry
70 fF, against the 51 fF that the top's repair estimates for 122 um, so
the top has no reason to buffer them (commit 57589ae).

The floorplan check holds both levels to the plan. On the partition, rule
``exchange_pairs`` fails a pair out of line by more than 0.5 um or lying
more than 93 um from its corners together; the CI fault case moves
``bwd_out[15]`` out of line and fails it. On the top, rule
``exchange_wires`` fails a wire with a top cell or pins more than 123 um
apart. On release 1.1's routed top it fails 28 times, every time on a
cell on the net (a diode where the net joins three cell pins, a buffer
where the two pins are on different nets)::

   FAIL exchange_wires
        u_part0/fwd_out[0] to u_part1/fwd_in[0]: net fwd_in\[16\] joins 3 cell pins
        u_part1/fwd_out[7] to u_part2/fwd_in[7]: not one net
        ...
        and 18 more

Release 1.1's partition passes ``exchange_pairs``, since its pins are where
they are now.

The third cell pin on the short nets of release 1.1 was an antenna diode.
The partition's abstract gave its inputs their gate area but gave its
outputs no diffusion, so the top judged every wire from a partition output
as unprotected. The abstract now carries each output's driver diffusion
from the kit's LEF (``flow/common/write_views.tcl``).

Also found on the way
---------------------

The top's detailed placement of the corner-pin run stopped once with
``DPL-0033``: ``improve_placement`` had left an inverter in the padded band
east of the block closer to its neighbour than their padding allows. Each
placement improvement is now legalized again with the padding
(``flow/dtwa/padding.tcl``), which moved cells by at most 5.4 um there.
