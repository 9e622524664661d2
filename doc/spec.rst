Specification
=============

``dtwa`` is the distance-transform and watershed array of the machine-vision
processor. It takes a 64 x 64 binary mask tile on its ingress stream, computes
a 5-7-11 chamfer distance for every foreground pixel, marks distance maxima as
seeds, grows labels from the seeds in flood sweeps, and sends distance, label
and watershed flag for every pixel on its egress stream. Sixteen row lanes in
four identical hardened partitions (``u_part0`` to ``u_part3``, module
``dtwa_part``) do the pixel work one pixel per lane per cycle. The top holds
the eight plane SRAMs, the steering between lanes and banks, the strip link,
the queue manager, the sequencer, ingress, egress and the control ring.

Ports, frames and registers are in ``doc/interface.rst``. The reference model
(``model/dtwa_model.py``) implements the algorithm below bit for bit at
egress.

Algorithm
---------

This section defines the egress data for a given mask and register setting.
Rows ``r`` and columns ``x`` run from 0 to 63. A pixel outside the tile never
contributes to anything below: a neighbour test that would look outside simply
has no such neighbour.

Chamfer distance
~~~~~~~~~~~~~~~~

A background pixel has distance 0. A foreground pixel first gets, in raster
order,

``d1(r, x) = min(255, min over forward neighbours n of d1(n) + w(n))``

over the forward neighbours that lie in the tile, with an empty minimum taken
as 255. The forward neighbours and weights are ``(r, x-1)`` 5, ``(r-1, x)`` 5,
``(r-1, x-1)`` and ``(r-1, x+1)`` 7, and ``(r-1, x-2)``, ``(r-1, x+2)``,
``(r-2, x-1)`` and ``(r-2, x+1)`` 11. The backward pass then runs in reverse
raster order (row 63 first, and ``x`` from 63 down to 0 in each row):

``d(r, x) = min(d1(r, x), min over backward neighbours n of d(n) + w(n))``

with the mirrored neighbours ``(r, x+1)`` 5, ``(r+1, x)`` 5, ``(r+1, x+1)`` and
``(r+1, x-1)`` 7, and ``(r+1, x+2)``, ``(r+1, x-2)``, ``(r+2, x+1)`` and
``(r+2, x-1)`` 11. Sums are formed without overflow and the result saturates at
255. Background keeps distance 0 in both passes. For example, a lone
foreground pixel and any foreground pixel beside background have distance 5,
and only a tile with no background at all, or a region more than about 50
pixels from any background, reaches 255.

Seeds
~~~~~

A pixel ``p`` is a seed when ``d(p) > 0``, ``d(p)`` is strictly greater than
the distance of each of its earlier neighbours in raster order (``(r, x-1)``,
``(r-1, x-1)``, ``(r-1, x)``, ``(r-1, x+1)``), and not less than the distance
of each of its later neighbours (``(r, x+1)``, ``(r+1, x-1)``, ``(r+1, x)``,
``(r+1, x+1)``). The tie-break gives a plateau a seed at its first pixel in
raster order, and another wherever it continues only through later pixels,
as where a ridge turns from down-left to left. It keeps background out.

Seeds are numbered 1 to 63 in the order in which the backward pass writes
their label groups, and within a group from the lowest ``x`` up. The backward
pass completes the group ``g`` (pixels ``16g`` to ``16g + 15``) of row
``r = 16S + i`` with the sort key

``k(r, g) = 64 (3 - S) + 3 (15 - i) + (63 - 16g)``

which is distinct for every group, and groups are written in increasing
``k``. A seed after the 63rd keeps label 0 and counts in ``SEED_OVERFLOW``.
Every pixel that is not a numbered seed starts with label 0.

Flood sweeps
~~~~~~~~~~~~

``SWEEPS`` sweeps follow (0 to 4, four after reset). Sweep ``j`` runs in raster
order when ``j`` is even and in reverse raster order when ``j`` is odd, with
the floor ``F = FLOORj``. Each pixel ``p`` is visited once, and labels set
earlier in the same sweep are visible to the pixels after it.

A visited pixel with a non-zero label, a distance of 0 or a distance below
``F`` is left alone. Otherwise its candidates are its visited neighbours, in
this priority order:

- raster order: ``(r, x-1)``, ``(r-1, x-1)``, ``(r-1, x)``, ``(r-1, x+1)``;
- reverse raster order: ``(r, x+1)``, ``(r+1, x+1)``, ``(r+1, x)``, ``(r+1, x-1)``.

A candidate qualifies when it lies in the tile, has a non-zero label and a
distance not below ``d(p)``. The pixel takes the label of the qualifying
candidate with the highest distance, and of the first in priority order among
equals. With no qualifying candidate the pixel is pending in this sweep.

Queue entries and drains
~~~~~~~~~~~~~~~~~~~~~~~~

Each group (row ``r``, group ``g``) that has pending pixels after a sweep
gives one queue entry: row, group, the 16-bit pending mask (bit ``b`` for
pixel ``16g + b``) and the level, which is the highest distance among its
pending pixels. Entries are pushed in the order in which the sweep completes
its groups, which for a raster-order sweep is increasing

``t(r, g) = 64 S + 3 i + 16 g`` with ``r = 16S + i``

and for a reverse sweep is increasing ``k(r, g)`` as above.

The queue manager keeps the eight best entries of the sweep in a list ordered
by level, highest first, and by push order among equal levels. A new entry
goes behind every listed entry of a level equal or higher, and an entry that
would be ninth is dropped.

After each sweep a drain takes the first ``E = min(8, DRAIN_WINDOW / 8,
count)`` entries of the list (integer division), one after another. For each entry it reads the
labels and distances of the group's 16 columns in rows ``r - 1``, ``r`` and
``r + 1`` (rows outside the tile are left out), as the label plane holds them
after the sweep and after the entries before this one. Each pending pixel that
still has label 0 takes the label of its qualifying 8-neighbour with the
highest distance, the first in this order among equals: ``(r-1, x-1)``,
``(r-1, x)``, ``(r-1, x+1)``, ``(r, x-1)``, ``(r, x+1)``, ``(r+1, x-1)``,
``(r+1, x)``, ``(r+1, x+1)``. Qualifying has the sweep's meaning (in the tile,
non-zero label, distance not below the pixel's), with the neighbour's label as
read at the start of the entry and only columns of the same group. All pending
pixels of an entry are resolved together, and the entry's row is written back
before the next entry is read. Entries that a drain does not take are not kept
for later drains, because the next sweep finds the same pixels pending again
and pushes them anew.

Egress data
~~~~~~~~~~~

Egress sends each pixel's distance, its final label and the watershed flag,
which is 1 when the pixel's label is non-zero and one of its 4-neighbours in
the tile has a different non-zero label. Foreground pixels (distance above 0)
that end with label 0 are counted in ``UNLABELLED``.

Tile schedule
-------------

Lane ``i`` (0 to 15) of strip ``S`` (0 to 3) owns row ``16S + i``. Partition
``P`` holds lanes ``4P`` to ``4P + 3``. Each pass has its own pass cycle count
``n``, which starts at 0 and advances in every cycle that is not held. In a
raster-order pass (forward chamfer, even sweeps) lane ``i`` handles pixel
``x`` of strip ``S`` in pass cycle

``n = 8 + 64 S + 3 i + x``

and in a reverse pass (backward chamfer, odd sweeps) in

``n = 8 + 64 (3 - S) + 3 (15 - i) + (63 - x)``

so adjacent lanes run exactly three pixels apart and a new strip enters the
leading lane as soon as it leaves the old one. The first eight cycles are the
pre-roll in which the leading lane fetches its first words. The last pixel is
handled in pass cycle 308.

Plane traffic
~~~~~~~~~~~~~

A lane fetches ahead on fixed phases of its own position ``q = n - 8 -
(its offset)``, counted in pixels from its first pixel:

============================  ============================  ================================
access                        when (lane position ``q``)    used in
============================  ============================  ================================
distance word read, port 1    ``q = 4j - 8`` for the j-th   backward chamfer, sweeps
                              word it handles
label group read, port 1      ``q = 16j - 8`` for the j-th  sweeps
                              group
mask word read, queue port 1  ``q = 32h - 8`` for half      forward chamfer
                              ``h`` of each row
distance word write, port 0   after the word's last pixel   forward and backward chamfer
label group write, port 0     after the group's last pixel  backward chamfer (after the seed
                                                            delay), sweeps
queue push, queue port 0      with the group's label write  sweeps
============================  ============================  ================================

A read returns five cycles after the lane registers it, so every word arrives
before it is needed. With the three-cycle skew the 16 lanes reach a given
phase of 16 in 16 different cycles, so at most one label group read, one label
group write and one push happen in a cycle. The four lanes that finish a word
in the same cycle are three words apart, so they always land in four
different distance banks, and the distance steering is a full 4 x 4 crossbar.
Within a partition the four lanes reach a word phase in four different
cycles, so each partition bus carries one word of each kind in a cycle.

Pass order and tile interval
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A tile runs the forward chamfer, the backward chamfer, then each sweep
followed by its drain, then egress. Each pass ends with the lane that the next
pass starts with, so the next pass starts as soon as that lane's last word has
reached the SRAM and can be read back. Counting edges as in the interface,
the leading lane's first read of the next pass is loaded at edge ``k`` and
samples the SRAM at ``k + 2``, which must come after the last write of the
previous pass at ``308 + 1 + 2``. The next pass therefore starts 310 cycles
after the start of a chamfer pass or a sweep. After the backward chamfer the
seed decisions trail the front by the seed delay ``Ds`` (22 pixels, below),
and the first sweep starts ``310 + Ds = 332`` cycles after it.

The egress of tile N overlaps the ingress and forward pass of tile N+1. Egress
reads eight pixels a cycle on port 1 of two distance banks while the forward
pass writes sixteen pixels a cycle on port 0, so a row must have been read
before the forward pass writes it. A lane's first write to row ``16S + i`` reaches
the SRAM in pass cycle ``14 + 64S + 3i``, which is 251 for row 63. Egress
reads four label groups first and then one beat a cycle, so it has read the
whole of row ``r`` at ``14 + 8r`` cycles after its start, 518 for row 63. The
sequencer keeps a registered copy of the egress row count, two to three cycles
old, and holds the pass when the next pass cycle reaches
``13 + 64S + 3i`` for the first unread row. A forward pass that starts 264
cycles after egress would meet this check on the last rows, so the sequencer
starts it 272 cycles after egress, and no hold occurs while ``egress_ready``
is high. The backward pass of tile N+1 starts only once
egress of tile N has read its last row, because it rewrites the label plane.

==========================================  ==============
step                                        cycles
==========================================  ==============
egress start to forward pass start          272
forward chamfer                             310
backward chamfer with the seed delay        332
wait for egress after the last pass         1
four sweeps, drain start in pass cycle 312  4 x 312
four drains of ``8E + 5`` cycles, E <= 6    at most 4 x 53
tile interval with ``egress_ready`` high    at most 2,375
==========================================  ==============

A drain of E entries lasts ``8E + 5`` cycles with its start and done pulses,
and 3 with no entry. The target is at most 2,400 cycles. It holds for ``DRAIN_WINDOW`` up to 55;
each drain entry beyond six adds 8 cycles. The bench prints ``FIGURE tile_cycles N``,
the mean interval between the last egress beats of successive tiles in a
sustained run of at least six tiles with four sweeps.

The hold
~~~~~~~~

The sequencer holds the forward pass for a cycle whenever a distance write
that the pass issues within the next few cycles would land on a row that
egress has not read. This happens only while ``egress_ready`` is low. The hold
is one registered signal. It freezes in the same cycle every lane, the strip
link, the steering's lane phase counters and the lanes' read pipeline (mask
reads on the queue plane's port 1, and the distance writes). The partitions
get it one cycle ahead on ``ctl_hold`` and register it, and the top's copy
passes through one more flip-flop, so both act on the same cycle. Egress keeps
port 1 of the distance and label banks with its own address and capture
registers, and its reads go on during a hold, so the rows that release the
hold are always read.

Lanes and exchange
------------------

Each partition boundary has a 16-bit bus in each direction: ``fwd`` from lane
``i`` to ``i + 1`` and ``bwd`` from lane ``i + 1`` to ``i``. A lane drives its
outgoing buses from flip-flops, and the receiving lane uses the value in the
next cycle, so every exchange path is one cycle from flip-flop to flip-flop.
The leading bus of a pass is ``fwd`` in raster-order passes and ``bwd`` in
reverse passes. Lanes know their row from their position, so they leave out
neighbours outside the tile themselves.

================  ========  ==================================================================
pass              bus       content
================  ========  ==================================================================
forward chamfer   leading   ``d1`` of the sender's pixel (15:8) and the receiver's partial
                            minimum over rows ``r - 1`` and ``r - 2`` for the pixel it handles
                            next (7:0)
backward chamfer  leading   the sender's final ``d`` (15:8) and the mirrored partial minimum
                            over rows ``r + 1`` and ``r + 2`` (7:0)
backward chamfer  trailing  bit 0: the answer of the seed test against the row above for one
                            of the receiver's pixels
sweep             leading   the best labelled pixel of the three visited neighbours in the
                            sender's row: valid (15), label (13:8), distance (7:0)
================  ========  ==================================================================

In the forward chamfer the sender has just produced ``d1`` for pixel ``x + 2``
of its row when the receiver handles pixel ``x``, so it can form the partial
minimum over ``(r-1, x-2 .. x+2)`` and ``(r-2, x±1)``. It takes ``d1`` of row
``r - 2`` from its own leading input, delayed. This is why the skew is three.

The seed test is split. In the backward chamfer each lane tests its own row
and the row below as its front passes, and sends its final distance towards
the row above with the partial minimum. The lane above answers with one bit a
pixel, true when the asking pixel's distance is strictly greater than all
three of its upper neighbours that lie in the tile. The answer arrives 5 cycles
behind the front from an adjacent lane and 22 from across the strip link, so
every lane decides its seeds ``Ds = 22`` pixels behind its front and keeps that
many undecided bits.

Strip link
~~~~~~~~~~

The strip link in the top joins lane 15 of one strip to lane 0 of the next.
Across a strip boundary the trailing lane runs 19 cycles behind instead of 3.
One 16-stage delay line is switched into the leading direction of each pass,
so that the leading lane's bus reaches the other end exactly as from an
adjacent lane. The trailing direction passes through a single flip-flop and
arrives 17 cycles later than between adjacent lanes. Both ends are flip-flops
next to ``u_part0`` and ``u_part3``, and the line freezes with the hold.

Memories and steering
---------------------

========  =====================================  ========================================  ==========================
plane     SRAMs                                  mapping                                   lane traffic a cycle
========  =====================================  ========================================  ==========================
distance  ``u_dist0`` to ``u_dist3``,            word ``w`` of row ``r`` (pixels ``4w``    4 writes on port 0,
          ``sky130_sram_1kbyte_1rw1r_32x256_8``  to ``4w+3``, pixel ``4w`` in bits 7:0)    4 reads on port 1
                                                 in bank ``w mod 4`` at ``4r + w / 4``
label     ``u_label0`` to ``u_label2``,          group ``g`` of row ``r`` (pixels ``16g``  1 group written on port 0,
          ``sky130_sram_1kbyte_1rw1r_32x256_8``  to ``16g+15``) at ``4r + g`` in all       1 group read on port 1
                                                 three banks
queue     ``u_queue``,                           mask buffer ``m`` row ``r`` half ``h``    1 push, 1 mask read
          ``sky130_sram_2kbyte_1rw1r_32x512_8``  at ``128 m + 2r + h``; the entry of
                                                 group ``g`` of row ``r`` at
                                                 ``256 + 4r + g``
========  =====================================  ========================================  ==========================

A label group is 96 bits, pixel ``16g + b`` in bits ``6b + 5`` to ``6b``, and
bank ``j`` stores bits ``32j + 31`` to ``32j``. Each entry has a fixed word, so
the queue never holds more than 256 entries and a later sweep simply rewrites
the word. A drain only reads words that the list names.

Ownership of the SRAM ports follows the phase of the tile:

================  ===============  ===============  =================  =======================
phase             distance port 0  distance port 1  label ports 0 / 1  queue ports 0 / 1
================  ===============  ===============  =================  =======================
forward chamfer   lanes            egress           egress (port 1)    ingress / lanes
backward chamfer  lanes            lanes            lanes (port 0)     ingress / none
sweep             none             lanes            lanes              pushes, ingress / none
drain             none             queue manager    queue manager      ingress / queue manager
egress only       none             egress           egress (port 1)    ingress / none
================  ===============  ===============  =================  =======================

A read and a write of one address on the two ports of an SRAM in the same
cycle would return undefined data, and the schedule never issues one. The bank
wrapper ``plane_bank`` asserts it in simulation, and also that each port takes
at most one access a cycle.

The read pipeline is five cycles, counted in the interface. The SRAM's data is
valid after the falling edge, so the capture registers stand next to each SRAM
and get half a cycle.

Seed numbering is done in the steering as the backward pass writes each group.
It counts the group's seed bits from the lowest pixel up and assigns the
following numbers, and it counts the seeds that find no number.

Queue manager
~~~~~~~~~~~~~

During a sweep the queue manager takes each push, writes it to the entry's
word through the queue plane's port 0, and inserts its level and word address
into the list of eight. A drain then reads each listed entry (queue port 1),
the three rows of labels (label port 1) and distances (port 1 of all four
distance banks, one address), resolves the pending pixels and writes the row
back (label port 0). It spends eight cycles on an entry. The next entry's
first read reaches the SRAM one cycle before the previous write lands, so the
queue manager substitutes the group that it has just written, and the outcome
is that of entries taken one after another. A drain of ``E`` entries takes
``8E + 2`` cycles.

Egress
~~~~~~

Egress starts when the last drain of a tile has ended. It reads the label
plane one row ahead into a two-row buffer, so that each pixel's flag can be
formed from the rows above and below, reads the distances two words a cycle,
and sends one beat a cycle while ``egress_ready`` is high.

Ingress
~~~~~~~

Ingress writes each accepted row into a free mask buffer through the queue
plane's port 0. A push in the same cycle goes first, and the row waits in a
holding register. A tile's forward pass can start once its 64 rows are in.

Clocks, resets and modes
------------------------

============  =========  ==================================================
clock         period     domain
============  =========  ==================================================
``clk``       13.333 ns  the array, the registers and the FIFOs' core sides
``ring_clk``  40 ns      the ring node and the FIFOs' ring sides
============  =========  ==================================================

The two clocks are asynchronous. Commands cross from the ring into the core and
responses back through two dual-clock FIFOs (``cdc_fifo``, four words each)
with Gray-coded pointers and three-stage pointer synchronizers.

Both resets are active low, asserted asynchronously and released through a
two-stage reset synchronizer (``reset_sync``) in their own domain. A reset
clears its own domain only:

- ``rst_n`` alone stops the tile in progress and clears the sequencer, the
  lanes, ingress, egress, the queue manager and the registers, which return to
  their reset values. ``ingress_ready`` and ``egress_valid`` are low until the
  release. The ring keeps running and answers commands for the core with
  RESET.
- ``ring_rst_n`` alone clears the ring node, and ``ring_out_valid`` is low
  until the release. The core keeps its registers and goes on with its tiles.

Each side of a FIFO is also cleared by the other domain's reset, but that
reset reaches it through a synchronizer in the side's own domain, on assertion
as well as on release. A reset of one domain therefore never changes the
running domain's flip-flops asynchronously. When the running side sees the
synchronized reset it stops taking and offering words, then clears its
pointers, so that no cleared remote pointer is ever seen as a word. Commands
and responses in flight when either reset asserts are lost. The ring node
answers commands with RESET while it sees the core in reset.

The peer reset synchronizer of a FIFO side has two stages and the pointer
synchronizers three, so a pointer that the other reset has cleared is never
seen before the reset itself. After its own reset a side waits two cycles
before it takes or offers words.

The ring node offers each command to the command FIFO for exactly one cycle,
and answers BUSY when it is not taken, or RESET while the core is in reset.
The registers take a command only when the response FIFO has room and no
other command is in flight, one command in three ``clk`` cycles. The node
keeps the order of its outstanding commands in a 16-entry queue, so that
responses leave in command order. A command answered BUSY or RESET holds its
entry too, until its answer leaves. A command takes its entry only when it
is offered to the core. With ``clk`` running at most five commands are
outstanding.

If ``clk`` stops while commands keep arriving, the command FIFO fills, the
commands after it are answered BUSY, and all these answers wait behind the
oldest command, which cannot be answered until ``clk`` runs again. Once the
queue is full the node takes no further command until an answer leaves. It
passes such a command frame on unchanged, as it does a frame for another
node, so the command has no effect and the ring master gets its own frame back
in place of a response. We do not answer it BUSY, because a refused command
has no entry in the queue, so its answer would overtake the responses ahead of
it and the master would match it to the wrong command. The returning frame
names the refused command exactly, and the master can send it again later.
The node decides on room from registers only, in the cycle after the edge
that samples the header. An entry whose response header leaves on that same
edge is already free, and one whose response header leaves later still counts
as held. The queue therefore never
exceeds its depth, and its overflow assertion never fires. The exact boundary
is stated in Interface, section Control ring.

A command that runs in the core just before a core reset can still be
answered RESET, and a command in flight during a ring reset gets no response
although it may already have run.

The minimum length of each reset is 8 ``ring_clk`` periods (320 ns) with both
clocks running. This covers three ``ring_clk`` periods for the ring node and
the two synchronizers of each FIFO side. A shorter reset leaves the state
undefined.

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 50 ns,
``scan_en`` and ``test_mode`` are 1, the clock gates are forced on, the reset
synchronizers are bypassed and the SRAMs are deselected. Scan uses
``sky130_fd_sc_hd__sdfxtp`` and ``sdfrtp``. Chains never mix clocks.

Every SRAM sits behind ``plane_bank``, every clock gate behind ``clock_gate``
(``sky130_fd_sc_hd__sdlclkp``) and every synchronizer behind ``sync_cell``.
Each partition gates the clock of its lanes while no pass runs.

Floorplan
---------

The partition's outline follows from its cell area. At 50% starting
utilization a partition of ``A`` um2 of cells needs a core of ``2A`` um2, and
as a 2:1 rectangle the core is ``2 sqrt(A)`` wide and ``sqrt(A)`` tall. For
the plan's estimate of 13,000 cells of about 11 um2 this gives a core of about
760 x 380 um, and the partition outline is that core plus its rings. Trial
synthesis with four lanes gave 16,184 cells and 123,931 um2, with 15,500 um2
more once the flip-flops take their scan twins
(``runs/trial_synthesis.rst``). That is 24% more cells than the estimate but
smaller ones, so the outline comes out at 767.0 x 383.5 um. Three lanes
would give about 12,600 cells with the same synthesis script (three lanes of
about 3,550 cells and the shared logic), which is nearer the estimate of
13,000. We keep four lanes, because the
tile interval of at most 2,400 cycles is a target of the requirements while
the cell count is an estimate: three lanes stretch a pass to about 400 cycles
and the interval to about 3,000. The top's own logic synthesized to about 25,600
cells against the estimate of 15,000, mostly in egress (two label rows and
the skid buffer) and the queue manager (three rows of labels and distances
held for a drain).

The four partitions form a 2 x 2 block in the middle of the die with 30 um
channels. ``u_part0`` (south-west) and ``u_part1`` (south-east) are placed in
R0, ``u_part3`` (north-west) and ``u_part2`` (north-east) in R180, so that each
partition's plane-bus edge, its south edge in its own frame, faces a macro row.
The lane chain runs east along the south pair, crosses the central channel at
its east end, runs west along the north pair and returns through the strip link
at the west end of the central channel.

The exchange pins sit at the north ends of the short edges, every second
met3 track from 4 um below the corner, incoming buses (``fwd_in``, then
``bwd_out``) on the west edge and outgoing ones (``fwd_out``, then
``bwd_in``) on the east edge of the partition's own frame, bit ``k`` of a
pair of buses at the same height at both corners. Between ``u_part0`` and
``u_part1``, and between ``u_part2`` and ``u_part3``, a pin faces its
partner across the 30 um channel and the wire is straight. Between
``u_part1`` and ``u_part2`` the chain turns, and since ``u_part2`` is the
R180 copy, a pin's partner lies on the same side of the block, mirrored
about the central channel, so the wire runs the channel plus both pins'
distances from their corners: 38 to 79 um on ``fwd`` and 82 to 122 um on
``bwd``. Two plans that shortened the turn were built and dropped
(``runs/dtwa_exchange_pins.rst``). Pins round the corners on the north edge
brought the exchange into the central channel, whose ends already carry the
partitions' control and scan wires, and slots paired so that every pair's
distances add to the same 51 um crossed the facing wires in the channels.
The top's global route overflowed with both. So the turn's length is met at
the boundary instead: the exchange outputs leave on a ``buf_8`` and may
carry 70 fF, enough for 122 um of wire without a buffer (partition budget,
section Lane exchange). The floorplan check holds facing pins in line, each
pair within 93 um of its corners, and every exchange wire at the top within
123 um and free of cells.

The SRAMs stand in two rows. The south row holds ``u_queue``, ``u_dist0``,
``u_dist1`` and ``u_label0`` from west to east, the north row ``u_label1``,
``u_dist3``, ``u_dist2`` and ``u_label2``. Port 1's read data and clock face
the partitions, and port 0 faces a 40 um band along the die edge. The macros
are 60 um apart and flush with the core's west edge. Steering bands lie
between each macro row and the partition block, with the read capture
registers against the macros. Ingress, the queue manager and the strip link
sit west of the block, egress east of it, and the ring node on the south
band.

The partitions and the SRAMs obstruct met1 to met4, so below met5 the die is
cut into zones by three walls: the south SRAM row, the partition block and
the north SRAM row. A vertical wire passes a wall only through its openings,
which are the gaps between SRAMs, the row ends and the sides of the block.
The central channel between the partition rows is reached only from the
block's ends. About 700 nets join the two steering bands (each partition's
plane buses reach banks in both rows), about 300 join a steering band to
port 0 on the far side of its SRAM row, and the partitions' control and scan
pins sit on the central channel. Every one of these connections runs along
its band to an opening, through it and along the far zone. The global router
does not find such detours by itself, and the resizer buffers a net along
its straight Steiner tree, so ``flow/dtwa/feedthroughs.tcl`` puts a buffer at
each corner of the path before the placement repair, and once more before
global routing.

Global placement does not see these walls either: it judges a net that must
go round them by its straight length (design review, case T1). Blockages
cover the 40 um edge bands beyond both SRAM rows during global placement
(``flow/dtwa/steering.tcl``), so that the registers ahead of the write ports
stay in the steering bands with the crossbars that feed them; they are
removed afterwards, for the detour buffers at the row gaps and for repair.
Stronger steering, which moved logic to the band of the macros that it
feeds and gathered the label steering of all four partitions above the
block, shortened the paths at placement but overflowed global routing in the
north band (``runs/dtwa_steering.rst``).

The bands set the height. Counted on the placed design, about 850 nets cross
every vertical cut through the middle of the north band, and 700 through the
south band, before the detours above are added. A band offers about 3.1
horizontal tracks per micron at the router's derates (met1, met3 and met5),
so 850 nets at 60% of the tracks need about 450 um. The first cut's bands of
about 140 um overflowed global routing by a factor of several, and bands of
340 um still overflowed in the north band (``runs/dtwa_congestion.rst``).
The bands are now about 490 um each. The top's own logic synthesized to
about 25,600 cells against the estimate of 15,000 and is placed at a density
of 35%, and the block's sides carry the detour columns, so each side is
widened by 75 um.

The width is set by the south row, 683 + 3 x 480 + 3 x 60 = 2,303 um of
macros and gaps, and by the sides of the block, 458 um each inside the core beside its
1,564 um (two partitions of 767 um and a 30 um channel). The height is two macro rows of about 400 um, two 40 um edge bands,
two steering bands of about 490 um and the 797 um partition block. The die is
2,500 x 2,700 um.

The sensor keep-out is a full blockage of 180 x 150 um at the north-east corner
on every layer, extended by a 30 um placement blockage so that no clock buffer
lands near it. The north row ends at least 30 um west of it.

RTL freeze
----------

The RTL is frozen from commit ba1206e. Its last change rewrote the queue
manager's check of the listed word addresses as a generate loop, which the
four-state Icarus run compiles again; it is an assertion only, and top
synthesis gave the same cell count as before it. From the freeze on, an RTL
change needs a reason from a report, a review or a failing test, named in its
commit.

============================  ==========================  ===========================
figure                        partition ``dtwa_part``     top ``dtwa``
============================  ==========================  ===========================
cells after synthesis         16,184 (15,447 logic)       26,082 (24,913 logic)
cell area, routed             155,741 um2                 518,803 um2
outline                       767.04 x 383.52 um          2,500 x 2,700 um
utilization, routed           57.0%                       50.9% (with the macros)
============================  ==========================  ===========================

The figures are from the sign-off reports of the make run from a clean
checkout (``runs/dtwa_clean_signoff.rst``), whose RTL differs from the frozen
RTL only in that assertion. The partition's outline follows from 50%
starting utilization as a 2:1 rectangle, and the top's from the floorplan
above.

Clock tree
----------

``clk`` enters at the middle of the north edge. A trunk of ``clkbuf_16``
buffers runs west to the gap between ``u_dist3`` and ``u_dist2``, south
through it and across the north band, then down the channel between
``u_part3`` and ``u_part2`` to the centre of the block. There an H in the
central channel drives the four partition clock pins with equal wire, and
four register taps leave the centre, one for each side of the block (north
band, south band, west side and east side). The tree builder works only below
the taps and on ``ring_clk``, so it never draws a clock net across the
partitions. ``flow/dtwa/clock_tree.tcl`` places the trunk, the H and the taps
by query before the tree is built, and finishes the tree after it.

The partition's own tree has about 2.4 ns of insertion from its ``clk`` pin
at the slow corner and 0.9 ns at the fast one, not the 1.2 ns first planned,
and about 0.25 ns of leaf spread at ss, measured on the partition of the
rebuild of release 1.0 (commit 2a67b8c). The partition budget gives the measured figures
and the allowances that hold the tree to them (section Cycle and margins).
The top's registers and the 16 SRAM clock pins are balanced to the
partitions' flip-flops, not to their pins. After the tree is built, each tap
root gets delay buffers until its registers' mean arrival equals the
partition pin arrival plus the mean of the view's two ``clock_tree_path``
figures, scaled by the constraints' late derate of 1.05 like every other
arrival in the comparison. The placement estimate misjudges the taps
unevenly. Against the extraction of release 1.1 it put the south tap's
registers 0.45 ns late and the north tap's 0.17 ns, so the taps came 0.28 ns
apart once routed. The global route stage therefore sets each tap root again
on its own routes, before its timing repair, by adding delay stages, taking
whole stages away from a late tap and sizing the stages ahead of the root
driver (``flow/dtwa/clock_balance.tcl``). The strip link's 32 launch
flip-flops feed ``u_part0`` and ``u_part3``, and their clock parts from the
partitions' at the trunk. They get a leaf of their own, set to the same
reference, so that they are not clocked ahead of the partitions that they
feed. The buffer that drives a tap's root wire, up to 1 mm from the
centre to its band, stays a ``clkbuf_16``; the delay comes from the stages
ahead of it and their sizes. A weak driver there had set the delay through
its slew in the placement estimate, and once repair upsized it the west
tap's registers came 1.4 ns early. Leaves more than 0.3 ns early get one
buffer. Each SRAM clock pin is moved onto a leaf net of the registers that
serve its port, or of other registers, within 200 um where one exists. The
write-port pins on the macros' outer edges have none that near, and each gets
a ``clkbuf_16`` of its own beside the nearest leaf's driver, fed by the same
net, so that its wire does not slow that leaf's edges. The SRAM clock pins
are taken off the tree while it is built, because the tree builder would put
them on a macro tree of their own and clock them early.

The targets are 6.0 ns of insertion and 0.7 ns of skew over the core domain,
both read on nominal arrivals at each corner, since OCV is already in the
timing checks. The skew budget gives 0.3 ns between the SRAM clock pins and
the capture registers, which leaves about 5 ns of the half-cycle read path
after the falling edge. The partition budget sets what the partition pins
and the partitions' own trees may take of the rest, and with its insertion
allowance the top has about 3.4 ns from the clock port to the partition pins.
Each partition closes hold on ``fwd_in`` and ``bwd_in`` against 0.45 ns, and
the top adds no hold delay there. The partition's own check already derates
its whole tree on both sides, so the 0.45 ns need to cover only the top's H
below its last shared buffer, the pin difference, a sending flip-flop clocked
ahead of the mean and a margin. On the rebuilt release 1.0 top that comes to
about 0.39 ns at ss and 0.37 ns at ff (partition budget, section Lane
exchange). ``ring_clk`` has its own small tree on the south band.

On release 1.2's fourth build (commit 9d66698, run record "Release 1.2
builds") the tap step on the global routes found every root within 0.10 ns
of the partitions and removed no stage. Extracted and flat at ss, the
partitions' flip-flops arrive 4.882 to 5.175 ns and the top's registers
4.698 to 5.058 ns, so the core skew is 0.477 ns (0.173 ns at ff), against
0.554 ns in release 1.1. The top's registers end inside the partitions'
span but start 0.184 ns ahead of it. No SRAM clock pin is more than 0.3 ns
from its data registers: the largest offset is +0.210 ns, and the write
port of ``u_dist0`` is at +0.065 ns (+0.326 ns in release 1.1). The strip
link's launch flip-flops lead ``u_part0`` and ``u_part3`` by 0.463 and
0.462 ns at ss, still over the 0.45 ns allowance.

SRAM timing at the sign-off corners
-----------------------------------

The kit characterizes the two plane SRAMs at TT, 1.8 V and 25 C only, so that
view stands in at ss_100C_1v60 and ff_n40C_1v95, and each mode's SDC scales
its arcs with derates of its own. ``scripts/sram_derate.py`` derives them
from three sources and prints every figure below. For each arc we take the
widest of the sources and round it outward to 0.05.

The first source is the kit's views of an earlier build of the 32 x 256
macro (``sram_1rw1r_32_256_8_sky130``) at SS, FF, 1.7 V, 1.9 V, 0 C and
100 C. Each of them is the typical view times a single factor. Delay, output
transition, minimum period and pulse width all change by that factor, the
clock pin's power by its inverse, and setup and hold not at all. So these
views come from an analytical model, not from a characterization of the
macro. The model takes 1.10 for SS and 0.90 for FF and scales by 1.8 V over
the supply, which gives 1.10 x 1.8/1.6 = 1.24 at ss_100C_1v60 and
0.90 x 1.8/1.95 = 0.83 at ff_n40C_1v95.

We do not use the 100 C view (clk0 to dout0 5.919 ns, 13.2 times typical).
Its factor and that of the 0 C view (0.764) both follow
(V - Vt) / (V - Vt - 2k (T - 25 C)) with Vt = 0.400 V and k = 8.625 mV/K.
That k is a hundred times Boltzmann's constant over the electron charge, and
the term grows without bound near 106 C, so the 100 C view is this model
close to its pole and says nothing about the macro. Its clock power, 13 times
below typical, is not physical either. The macro's own cells in SPICE (below)
slow down by 2% to 13% from 25 C to 100 C at tt. Taken at face value, the
view would put clk0 to dout0 of the 2 kbyte macro at about 6.2 ns at
ss_100C_1v60, more than the 5 ns that the half-cycle read path leaves after
the falling edge (see Clock tree), and no derate could close the read.

The second source is the standard cells, which the kit characterizes at both
corners. We compare the first table entry of each arc at the corner against
tt_025C_1v80, as for the SRAM: the clock-to-output of ``dfxtp_1`` to
``dfxtp_4`` and the delays of ``inv``, ``nand2_1``, ``buf`` and ``clkbuf``,
and the setup and hold of the flops. The third source is ngspice with the
kit's models on pieces of the macro's netlist: a bit cell that pulls a
precharged 100 fF bit line down by 10%, the sense amplifier resolving a 15%
split, four of the macro's output inverters, and the input flop of the
address and data registers, whose setup and hold are searched to 1 ps.

.. include:: sram_derates.rst

Both measured sources spread about twice as wide as the model's views,
because the kit's ss and ff devices lie much further from tt than 10%. The
macro's read path is built of the same devices, so the measured figures set
the derates. The views never vary setup or hold, so the checks at the SRAM
inputs follow the flops.

The hold time is negative (-0.056 ns), so the derived early factor of 0.50
would bring it closer to zero, which is the pessimistic side. The sign-off
reads any early check derate below 1 as a relief, though, which is right for
a positive hold time, and fails it. The SDC therefore keeps the typical hold
time, and the SRAM margin check below demands instead that every SRAM hold
path meets hold with the SRAM's hold time and read delay at zero. That bound
holds at any corner where the hold time stays negative, and both the
flops' first table entry and the macro's flop in SPICE keep it negative at
both corners.

The flow times both corners in one session and the sign-off reads the same
SDC at each corner, so one set of factors serves both. The late factors of
ss_100C_1v60 and the early factors of ff_n40C_1v95 apply at both corners,
which is pessimistic at the other one. In OpenSTA, ``-cell_delay`` on the
SRAMs' library cells scales clk0 to dout0, and ``-cell_check -late`` scales
their setup checks. OpenSTA warns about factors over 2.0 (Warning 469) and
applies them. Timing figures on SRAM paths remain estimates, since no slow
or fast view of the macros exists.

``scripts/own/sram_margin.tcl`` reports the worst setup and hold slack at the
SRAM pins under these derates, the SRAM derate at which each reaches zero,
and fails on a negative slack or on a hold path that the zero bound breaks.
It takes the arguments of the flat timing script, or a placed or routed
top database (``-odb``) with the partition's timing view (``-part_lib``), for
which it reads the top's SPEF if one is given and otherwise estimates the
parasitics from placement.

Power grid
----------

Partitions have met1 rails and met4 straps with their supply pins on met4.
Partitions and SRAMs obstruct met1 to met4, so the top's met4 straps cover only
its own cell areas. Its met5 straps cross the whole die except the keep-out and
drop through via4 onto the partitions' met4 pins, the SRAMs' met4 supply pins
and the top's met4 straps. The 3% static drop is shared out as 2.0% for the top,
with each SRAM at 8 mW, and 1.0% inside a partition.
