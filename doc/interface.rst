Interface
=========

This page gives everything that can be seen at the ports of ``dtwa`` and of
its partition ``dtwa_part``, the control ring's frames and the register map.
The algorithm behind the egress data is in the specification
(``doc/spec.rst``), and the reference model in ``model/`` computes it for any
mask and register setting.

Top-level ports
---------------

All signals are active high unless the name ends in ``_n``. Everything but the
ring and its reset is synchronous to ``clk``.

==================  ===  =====  =======================================================
port                dir  width  function
==================  ===  =====  =======================================================
``clk``             in   1      core clock, 13.333 ns, north edge
``rst_n``           in   1      core reset, asynchronous assertion
``ring_clk``        in   1      control ring clock, 40 ns, asynchronous to ``clk``
``ring_rst_n``      in   1      ring reset, asynchronous assertion
``ingress_valid``   in   1      mask row offered
``ingress_ready``   out  1      mask row accepted when both are high
``ingress_data``    in   64     one mask row, pixel ``x`` in bit ``x``, 1 is foreground
``ingress_last``    in   1      marks row 63 of a tile
``egress_valid``    out  1      beat offered
``egress_ready``    in   1      beat taken when both are high
``egress_data``     out  128    eight pixels of one row (format below)
``egress_last``     out  1      marks the last beat of a tile
``ring_in_valid``   in   1      ring word present (``ring_clk``)
``ring_in_data``    in   16     ring word (``ring_clk``)
``ring_out_valid``  out  1      ring word present (``ring_clk``)
``ring_out_data``   out  16     ring word (``ring_clk``)
``scan_en``         in   1      scan shift enable, 0 in functional mode
``test_mode``       in   1      test mode, 0 in functional mode
``scan_in``         in   20     scan chain inputs
``scan_out``        out  20     scan chain outputs
==================  ===  =====  =======================================================

Ingress
~~~~~~~

A tile is 64 beats, row 0 first. ``ingress_last`` must be high on the 64th
beat and low on the others. The beat count alone decides where a tile ends. A
beat whose ``ingress_last`` disagrees with its position increments
``FRAME_ERRORS`` once for that tile, and the tile is processed as received.

``ingress_ready`` is low while the core is in reset and while both mask
buffers hold tiles whose forward pass has not ended. ``ingress_valid`` may
fall before the row is taken; a row is taken only in a cycle in which both
are high. The array keeps two mask
buffers, so the next tile can be received while the current one is processed.

Egress
~~~~~~

Each tile leaves as 512 beats in raster order. Beat ``b`` of a tile holds row
``b / 8``, pixels ``8 (b mod 8)`` to ``8 (b mod 8) + 7``. Pixel ``k`` of a beat
sits in bits ``16k + 15`` down to ``16k``:

====  ======================================================================
bits  field
====  ======================================================================
7:0   distance, 0 for background, saturated at 255
13:8  label, 0 for unlabelled, 1 to 63 for a region
14    watershed flag: labelled, with a 4-neighbour of another non-zero label
15    reserved, always 0
====  ======================================================================

``egress_last`` is high on beat 511. ``egress_valid`` is low while the core is
in reset. Once ``egress_valid`` is high, the beat and ``egress_valid`` stay
unchanged until ``egress_ready`` is high.

Test ports
~~~~~~~~~~

``scan_en`` and ``test_mode`` are 0 in functional operation. In scan shift
both are 1, the clock gates are forced on, the reset synchronizers pass their
inputs straight through and the SRAMs are deselected. Chains 0 to 2 are on
``clk``, chain 3 is on ``ring_clk``, and partition ``u_partP`` holds chains
``4 + 4P`` to ``7 + 4P``. The RTL ties ``scan_out`` low. The chains are
stitched after placement.

Control ring
------------

The ring carries 16-bit words on ``ring_clk``. A frame is two words on
consecutive cycles with ``ring_in_valid`` high. The first valid word after an
idle cycle is a header, and the next valid word is its data word. Frames
arrive back to back or with idle cycles between them.

Header word:

=====  =====================================================================
bits   field
=====  =====================================================================
15:14  kind: ``01`` read, ``10`` write, ``11`` response (``00`` is not used)
13:10  node number, ``4'hD`` for this array
9:8    status, 0 in commands (responses below)
7:0    register address
=====  =====================================================================

The data word holds the write data, 0 for a read, and the read data (or the
written value) in a response.

A frame whose node number is not ``4'hD``, every response frame and every
command that the node refuses (below) are passed on unchanged and in order. A
command that the node takes is removed from the ring, and exactly one response
frame to it is put on the ring later, with the same address, node ``4'hD`` and
a status:

======  ======  =======================================================================
status  name    meaning
======  ======  =======================================================================
00      OK      done; a read returns the register, a write echoes its data word as sent
01      RESET   the core is in reset; nothing was done, data 0
10      BUSY    the command queue to the core was full; nothing was done, data 0
11      NOADDR  no register at this address; a write is ignored, data 0
======  ======  =======================================================================

Responses leave in the order of their commands. A response is only inserted
at a frame boundary while no forwarded word is waiting, so a response delays a
forwarded frame by at most two cycles and never splits it. A node forwards a word no
earlier than the cycle after it arrives. The exact latency is not part of the
interface.

The command queue to the core holds four commands, and the response queue four
responses. A command answered BUSY or RESET has no effect and carries data 0. The node
takes a frame from the third ``ring_clk`` rising edge after ``ring_rst_n``
rises, and the array takes an ingress beat from the fourth ``clk`` rising edge
after ``rst_n`` rises. A command whose header is sampled while ``rst_n`` is
low is answered RESET and has no effect, except that one sampled in the last
two ``ring_clk`` cycles before ``rst_n`` rises may run instead. A command that is
taken while the core runs takes effect in the core a few ``clk`` cycles later,
and its response follows a few ``ring_clk`` cycles after that.

The node holds at most 16 outstanding commands. A command is outstanding from
the ``ring_clk`` rising edge that samples its header on ``ring_in_data`` to the
rising edge that puts its response header on ``ring_out_data``, whatever the
status. A command for this node is taken only when fewer than 16 earlier
commands are outstanding just after the edge that samples its header. A
response header put out on that same edge frees a place for it, and one put
out on any later edge does not. A command that is not taken is refused. Its
two words are passed on unchanged, with the delay and order of a forwarded
frame, it has no effect and it gets no response. The ring master therefore
sees its own command frame come back in place of a response, and can send the
command again.

For example, when commands to this node arrive while ``clk`` is stopped and
none is outstanding, and ``clk`` stays stopped until the 17th header has
arrived, the commands have these outcomes.

============  =====================================================================================
command       outcome
============  =====================================================================================
1 to 4        enters the command queue and runs once ``clk`` runs again, answered OK or NOADDR
5 to 16       answered BUSY, after the response to command 4
17 onwards    refused, until the response header to command 1 is put out
============  =====================================================================================

Registers
---------

All registers are 16 bits wide in the core domain. Unused bits read 0 and
ignore writes. The settings (``SWEEPS``, ``DRAIN_WINDOW``, ``FLOOR0`` to
``FLOOR3``) are sampled when a tile's forward pass starts, so a write during a
tile takes effect from the next tile on. ``CTRL.RUN`` is sampled before each
tile starts.

====  ====================  ======  ======  =========================================================
addr  name                  access  reset   content
====  ====================  ======  ======  =========================================================
0x00  ``ID``                RO      0xD7A1  block identity
0x01  ``CTRL``              RW      0x0001  bit 0 ``RUN``: start tiles; 0 stops before the next tile
0x02  ``SWEEPS``            RW      4       bits 2:0, flood sweeps per tile, values above 4 act as 4
0x03  ``DRAIN_WINDOW``      RW      48      bits 7:0, limits each drain to
                                            ``min(8, DRAIN_WINDOW / 8)`` queue entries
0x04  ``FLOOR0``            RW      40      bits 7:0, lowest distance that sweep 0 labels
0x05  ``FLOOR1``            RW      20      bits 7:0, the same for sweep 1
0x06  ``FLOOR2``            RW      10      bits 7:0, the same for sweep 2
0x07  ``FLOOR3``            RW      1       bits 7:0, the same for sweep 3
0x08  ``STATUS``            RO      0       bit 0 a tile is in its passes, bit 1 egress is active
0x09  ``TILES``             RO      0       tiles fully sent on egress, wraps at 16 bits
0x0A  ``SEED_OVERFLOW`` RO          0       seeds beyond 63 of the last tile whose backward pass
                                            has ended, saturating
0x0B  ``UNLABELLED``        RO      0       foreground pixels that the last sent tile left unlabelled
0x0C  ``FRAME_ERRORS``      RO      0       tiles with a misplaced ``ingress_last``, saturating
0x0D  ``HOLD_CYCLES``       RO      0       cycles in which the forward pass was held, saturating
====  ====================  ======  ======  =========================================================

A write to a read-only register is answered OK and changes nothing.

Requests that meet
------------------

Where two requests can meet on one address or resource, the outcome is fixed
as follows.

===================================================  ============================================================
case                                                 outcome
===================================================  ============================================================
next tile's forward pass writes a distance row that  the sequencer holds the pass before the write; egress reads
egress has not read                                  the old row first (a hold occurs only while ``egress_ready``
                                                     is low)
hold during the forward pass                         lanes, strip link and the lanes' read pipeline freeze in the
                                                     same cycle; egress reads and the SRAM ports that egress uses
                                                     go on
backward pass of the next tile against egress        the backward pass starts only after the last egress read
seed writes against the first sweep's label reads    the first sweep starts after the last seed write has reached
                                                     the label plane
read and write of one SRAM address on its two ports  never issued; the bank wrapper asserts it
ingress write against a queue push on the queue      the push goes first; ingress waits in its holding register
plane's write port
ring command whose header is sampled while           answered RESET, no effect; one sampled in the last two
``rst_n`` is low                                     ``ring_clk`` cycles before ``rst_n`` rises may run instead
ring command while the command queue is full         answered BUSY, no effect
ring command while 16 commands are outstanding       refused, passed on unchanged with no response and no effect
response queue full                                  the core waits before taking the next command, so no
                                                     response is lost
register write and read of one register              in ring order, since commands are executed in order
===================================================  ============================================================

Partition ports
---------------

``dtwa_part`` holds ``LANES_PER_PART`` lanes. Partition ``P`` holds lanes
``4P`` to ``4P + 3``. All outputs come from flip-flops, and only ``fwd_in``
and ``bwd_in`` feed logic before a flip-flop.

========================  ===  =====  ======================================================================
port                      dir  width  function
========================  ===  =====  ======================================================================
``clk``                   in   1      core clock
``rst_n``                 in   1      reset, already synchronized by the top
``part_id``               in   2      partition number, tied at the top
``scan_en``               in   1      scan shift enable
``test_mode``             in   1      test mode
``scan_in``               in   4      scan chain inputs
``scan_out``              out  4      scan chain outputs
``ctl_pass``              in   3      pass of the next cycle: 0 none, 1 forward chamfer, 2 backward chamfer,
                                      3 forward sweep, 4 backward sweep
``ctl_start``             in   1      the next cycle is pass cycle 0
``ctl_hold``              in   1      the next cycle is held
``ctl_floor``             in   8      the sweep's floor
``ctl_mbuf``              in   1      mask buffer of the forward pass
``fwd_in``                in   16     from the lane above (lane ``4P - 1``)
``fwd_out``               out  16     to the lane below (lane ``4P + 4``)
``bwd_in``                in   16     from the lane below
``bwd_out``               out  16     to the lane above
``dist_wr_valid``         out  1      distance word write
``dist_wr_bank``          out  2      distance bank (word ``w mod 4``)
``dist_wr_addr``          out  8      bank address ``4r + w / 4``
``dist_wr_data``          out  32     four distances, pixel ``4w`` in bits 7:0
``dist_rd_valid``         out  1      distance word read
``dist_rd_bank``          out  2      distance bank
``dist_rd_addr``          out  8      bank address
``dist_rd_data``          in   32     read data, four cycles after the request leaves
``label_wr_valid``        out  1      label group write
``label_wr_addr``         out  8      group address ``4r + g``
``label_wr_data``         out  96     sixteen labels, pixel ``16g`` in bits 5:0
``label_wr_seed``         out  16     seed mask of the group (backward chamfer), numbered by the top
``label_rd_valid``        out  1      label group read, or mask word read
``label_rd_queue``        out  1      1 reads a mask word from the queue plane
``label_rd_addr``         out  8      group address, or mask word ``2r + h``
``label_rd_data``         in   96     read data, four cycles after the request leaves; a mask word in 31:0
``queue_push_valid`` out       1      queue entry
``queue_push_data``       out  32     entry: row 31:26, group 25:24, pending mask 23:8, level 7:0
========================  ===  =====  ======================================================================

The ``ctl_*`` inputs come from flip-flops in the sequencer one cycle ahead of
the top's own copies, which pass through one more flip-flop. The partition
registers them, so that its lanes and the top's strip link, steering and read
pipeline act on them in the same cycle.

Counting clock edges, a read request loaded into the partition's output
flip-flops at edge ``k`` is loaded into the steering at ``k + 1``, sampled by
the SRAM at ``k + 2``, captured next to the SRAM at ``k + 3`` (the SRAM's data
is valid after the falling edge), steered into a flip-flop at ``k + 4`` that
drives the partition's input, and loaded into the lane at ``k + 5``. A write
loaded into the output flip-flops at edge ``k`` is written by the SRAM at
``k + 2``. The steering moves requests and returns by bank and by phase only,
so every partition port carries at most one request of each kind in a cycle.
