Partition boundary drivers and limits
=====================================

The top's last sign-off (``dtwa_full_route_eco.rst``) failed on slew at
partition pins. Reading the partition showed the cause on its side: the
flow's port buffering picked a delay cell for every port::

   [INFO RSZ-0027] Inserted 179 sky130_fd_sc_hd__clkdlybuf4s15_1 input buffers.
   [INFO RSZ-0028] Inserted 250 sky130_fd_sc_hd__clkdlybuf4s15_1 output buffers.

and global placement then put those buffers near their loads, so
``label_rd_queue`` left on a ``clkdlybuf4s15_1`` 140 um from its pin. The
constraints loaded every output with 10 fF, so nothing sized those drivers
for the wires that the top hangs on them.

Fix
---

The boundary now has an electrical budget of its own (partition budget,
Boundary drivers and loads), held on both sides:

- ``BUFFER_PORTS_ARGS`` makes every port buffer a ``buf_4``.
  ``flow/dtwa_part/port_drivers.tcl`` (before repair at placement) moves each
  output's driver and each input buffer beside its pin and keeps the output
  drivers and their pin nets from repair, so hold repair cannot end an
  output on a delay cell. ``flow/dtwa_part/post_detail_place.tcl`` fixes the
  output drivers once legalized.
- The constraints load the exchange outputs with 30 fF and every other
  output with 100 fF, and limit inputs to 0.5 ns of transition.
  ``signoff/dtwa_part.toml`` gives the same loads.
- ``flow/common/write_views.tcl`` writes both figures into the views as
  ``max_capacitance`` on outputs and ``max_transition`` on inputs, and
  characterizes input setup at 0.5 ns and hold at an ideal edge.
- The floorplan check fails an output that is not driven by a plain buffer
  within 30 um of its pin, and CI runs it once on a copy of the placed
  partition with ``label_rd_queue`` on a delay cell 100 um away
  (``tests/cases/floorplan_part_faults.tcl``).

The first build with the drivers moved (commit 67644fd) passed sign-off but
failed the floorplan check on the routed database. Legalization round the
clock tree and the hold buffers had pushed four drivers inward::

   FAIL output_drivers
        bwd_out[5] is driven by output243 34.0 um from its pin
        fwd_out[1] is driven by output309 36.4 um from its pin
        fwd_out[2] is driven by output310 32.2 um from its pin
        label_wr_seed[8] is driven by output446 31.1 um from its pin

Commit fa09287 fixes the drivers in place after the first legalization.

Result
------

``make signoff`` from a clean clone, partition part, commit fa09287 for its
stages (the clone was later brought to 1a02631, which changes no partition
input), then ``signoff run signoff/dtwa_part.toml`` on it::

   Port drivers: 254 outputs on buf_4 beside their pins, 183 input buffers moved beside their pins
   Port drivers: 254 output drivers fixed in place
   PASS  electrical   13 of 13 items passed, 84 s
   PASS  slack        42 of 42 items passed, 90 s
   SIGNOFF PASS dtwa_part: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults

The lock is not applicable there only because the clone lies outside the
project folder. The floorplan check on the routed partition passes
(``PASS output_drivers``), and the views carry 267 ``max_capacitance`` and
191 ``max_transition`` lines (pins and buses) at the slow corner.

==============================  =====================  =====================
figure                          before (101754d)       after (fa09287)
==============================  =====================  =====================
output drivers                  250 clkdlybuf4s15_1     254 buf_4
farthest output driver          140 um                 29.3 um, centre to pin
setup slack, ss                 +0.577 ns              +0.649 ns
hold slack, ff                  +0.052 ns              +0.052 ns
cell area                       155,741 um2            154,790 um2
power                                                  14.11 mW
==============================  =====================  =====================

Setting the input transition at 0.5 ns raises the views' setup arcs by
about 0.22 ns against an ideal input (``label_rd_data[95]`` 0.867 to
1.084 ns, ``fwd_in[3]`` 6.748 to 6.963 ns, on the placed partition). The
top's sign-off carries that as pessimism.

.. image:: dtwa_part_boundary.png

Port buffers of the routed partition: output drivers in blue, input buffers
in green, scan port buffers in purple, clock tree in black.
