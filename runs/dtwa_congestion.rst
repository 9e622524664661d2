Top-level global routing congestion
===================================

The top's first global route (``dtwa_placement.rst``) did not converge. We
sorted its overflow by place and by the unit that owns each net, found that
most of it comes from nets that join the two steering bands straight across
the partition block, and moved those nets to lanes beside the block. Global
routing overflowed just as much after that change, so the configuration was
not kept and the top is not yet routable.

Where the overflow is
---------------------

The congestion report of the first run lists 20,000 gcells, which is the
report's cap. Sorted by the place of each gcell, after 25 extra iterations:

==========================  ==========  =======  ========  ============
place                       direction   gcells   overflow  capacity 0
==========================  ==========  =======  ========  ============
over the partitions         vertical    4,801    12,223    4,753
over the SRAMs              vertical    4,563    11,045    4,546
over the partitions         horizontal  4,037    8,355     3,977
over the SRAMs              horizontal  3,761    7,473     3,752
north steering band         horizontal  1,116    3,186     0
south steering band         horizontal  854      1,791     0
gaps between SRAMs          vertical    325      645       0
partition channels          both        140      354       0
elsewhere                   both        403      506       95
==========================  ==========  =======  ========  ============

Partitions and SRAMs obstruct met1 to met4, so over them only met5 is left,
and met5 runs horizontally. A gcell there has no vertical track at all, and a
net that is drawn across one has nowhere else to go. Nearly all of these
gcells have a capacity of 0. They are not congested by their own logic but
by nets that the router could not place anywhere legal.

Sorting the nets by their pins shows why. In the placed database 453 nets
have pins in both steering bands (189 driven by the steering, 176 by partition
outputs, 53 by the SRAM capture registers and the rest by the queue manager,
the queue and egress). Taking every net whose box crosses the middle of the
block, 814 of them lie entirely between the block's west and east ends. Such
a net can only cross in the central channel, which is 30 um wide and gives
about 65 met2 and 32 met4 tracks before derating. The router does not detour
a net far outside its own box, so it drew these nets over the partitions and
the SRAMs and left them there.

The steering bands are also full on their own. The queue manager (9,257
cells, 95,000 um2) was placed mostly in the north band (6,000 cells) and east
of the block, where it holds three rows of labels and distances for a drain.
Across the middle of the north band 679 nets lie wholly in the band, against
about 416 met1, 208 met3 and 41 met5 tracks, and met1 is largely taken by the
cells' own pins.

The first run's final congestion report, repeated on its clock-tree database
with the stock derate and 5 extra iterations, gives the overflow by layer:

======  ==========  ==========
layer   resources   overflow
======  ==========  ==========
met1    409,177     68,776
met2    376,356     77,341
met3    285,979     22,655
met4    178,522     32,656
met5    38,472      3,768
total   1,288,506   205,196
======  ==========  ==========

What we changed
---------------

Three changes went into one run. The floorplan, the SRAM rows, the channels
and the keep-out were unchanged.

Feedthroughs beside the block, in a hook before the placement repair
(``PRE_RESIZE_TCL``). Every net with pins near both steering bands and its box
between the block's ends gets a buffer in a lane west or east of the block,
whichever is nearer its middle. The buffer takes the loads on the far side,
so both halves of the net have the side in their box. The buffers are spread
over 320 um beside each end and over five rows about the block's middle, so
that their vertical wires share the side's tracks. Timing-driven global
placement had also split some of these nets with a buffer parked in the
channel between the partition pairs, so the hook first removes every buffer
in the channels (318) and then treats those nets whole.

Wider met5 straps in the power grid. The straps were 3.2 um wide at a
54.4 um pitch, in place of 1.6 um at 27.2 um. That keeps the same copper and
halves the tracks that the straps take over the partitions and the SRAMs.
The router's met5 resources rose from 55,284 to 63,113 gcell tracks before
derating, but the stock derate still rounds most gcells down to one track.

Layer derates at global routing, in a ``PRE_GLOBAL_ROUTE_TCL`` hook. met5
is not derated, because its 3.4 um pitch gives two tracks a gcell and the
stock 0.2 rounds that down to one. met4, which carries the long vertical runs
beside the block and has no cell pins, is derated by 0.1. met1 to met3 keep
the stock 0.2.

Result
------

.. image:: dtwa_congestion.png

The picture shows the placed top after the change, drawn by
``flow/common/layout_picture.py`` at 0.3 pixel per um (feedthrough buffers
blue, queue manager orange, steering green). The five rows of feedthroughs
sit beside both ends of the block, and the queue manager is still spread along
the north band.

The run was made on its own work area from the first run's synthesis. The
first attempt stopped in global placement, because the hook then ran after
the scan stitcher in the same session and the resizer refused to insert
buffers on the stale parasitics (EST-0104). The hook was moved before the
placement repair, and a second pass with the channel buffers removed was
added, on the same global placement::

   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/dtwa/config.mk \
        WORK_HOME=build/dtwa_exp1 PART_VIEWS=build/dtwa_part/abstract \
        NUM_CORES=6 do-floorplan do-place do-cts do-grt

The flow's global route was still running extra iterations with overflow
after 19 of 30, and we stopped it. For a fair comparison we repeated the
measurement of the first run on the new clock-tree database, with the stock
derate and 5 extra iterations:

======  ===========  ===========
layer   first run    this run
======  ===========  ===========
met1    68,776       84,775
met2    77,341       64,047
met3    22,655       22,989
met4    32,656       29,245
met5    3,768        4,527
total   205,196      205,583
======  ===========  ===========

Total wire length went from 7.51 m to 8.22 m. Vertical overflow fell on met2
and met4, where the crossing nets used to be, and rose by about the same
amount on met1, where the longer horizontal runs along the bands now pile up.

The feedthroughs took the crossing nets out of the block. In the clock-tree database
only 9 nets still join the two bands inside the block's ends, against 453,
and 72 nets cross the block's middle in a channel, most of them the exchange
buses at the block's east end. The router, however, still filled the bands
horizontally and again spilled into the obstructed gcells over the
partitions and the SRAMs. Some of the new crossings were made by the
placement repair itself. It buffers a long net along its straight Steiner
tree, across the partitions, after our hook has run, and legalization then
puts those buffers in the two bands (for example ``wire21539`` in the south
band driven from ``place15204`` in the north band).

Timing after the clock tree and before the post-tree repair got worse, as
the longer paths predict (slow corner, from the flow's own report):

================  ==========  ==========
database          WNS (ns)    TNS (ns)
================  ==========  ==========
first run         -0.08       -0.38
this run          -1.03       -20.57
================  ==========  ==========

The worst path runs from ``u_part2`` through ``feed_east_*`` to
``u_steer.dist_wr_data[82]``, where a ``buf_4`` drives the whole side lane
with a 0.94 ns slew. Global routing did not converge, so there are no
setup or hold figures at global route.

Since the overflow did not fall, the top's flow configuration was left as it
was before this run. The placed database of this run passed the floorplan
check (macro orientations, channels, keep-out and its clock margin, pin
edges, layers, and scan chains of 2,110, 2,110, 2,111 and 447 flip-flops).

Open items
----------

- The bands need their own relief before feedthroughs can help. The queue
  manager should sit west of the block, as planned, in a region that leaves
  room for ingress, the ring node and the west lane of feedthroughs, and
  egress should stay east of the block. This was not tried.
- Feedthroughs must also follow every later repair. Running the same pass
  again after the placement repair, and before global routing, would catch
  the crossings that the repair adds. This was not tried either.
- The wider met5 straps were not checked for static IR drop. They carry the
  same copper but reach the partitions' met4 pins half as often.
- The central channel cannot carry the crossbar between the two macro rows
  (about 800 nets against about 70 tracks). If the bands cannot take the
  detour either, the partition block needs routing channels of its own or
  the steering needs fewer band-to-band wires, which is a change of the
  architecture.
- The feedthrough paths need larger buffers or a second stage. The
  post-tree repair was not run past global routing.
- Detailed routing, extraction and sign-off were not run.
