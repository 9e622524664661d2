Top ECO that routes every net again, and sign-off of the rebuilt top
====================================================================

The clone of ``dtwa_tap_roots.rst`` (``build/`` kept), 2026-12-23, at
commits 084b37c and 38ddbf1. Figures are from this run's logs, sign-off
reports and own checks unless a line names another source.

Causes found on the earlier ECO
-------------------------------

Our own sessions on the ECO's legalized database of ``dtwa_tap_roots.rst``
(the ECO replayed up to its legalization, 198 cells changed, 371 nets on
them):

- The router's pin access found an access point on every pin of the design,
  that pin included, in a session of its own.
- Of the 4,325 violations in the route report of the retry, 4,251 involve a
  net that the ECO touched. Example: ``net24497``, a detour-buffer net of
  over 800 um, was laid on met2 and met4 across the kept wires and vias of
  ``u_egress.current_row[2][1]`` and three untouched detour nets.
- The stop came again when that database was routed in a session of its own
  (only the touched nets' wires removed, a fresh global route of those
  nets), with the flow's routing layers and derates and without them: the
  first round of detailed routing had reached 5,188 violations when
  DRT-1231 stopped it, on the same pin.
- So the router could not place the touched nets among the kept wires, and
  when it then tried to route an untouched net again (``net18005``, the
  reset net of ``u_egress.return_beat[2]``), it had no access point for that
  net's pins, which it had not been asked to route. The one-site padding of
  44d009d did not change this, and the retry of 7688754 only widened the
  set of nets without changing the cause.

Changes
-------

- 084b37c, ``flow/dtwa/eco.tcl``: the first detailed route of the ECO
  removes the wires of every signal net and routes every net globally (the
  flow's layers, derates and 30 rounds) and then in detail. The padding
  and the retry are taken out.
- 38ddbf1, ``flow/dtwa/eco.tcl``: after each round of antenna repair, a new
  cell within one site of a tie cell is legalized again with all other cells
  locked, and its nets are routed again; the routed database is written
  before fill; the placement check after fill names each failing cell.

Steps
-----

- Pulling 084b37c brought the clock-tree script of f512773, so ``make
  signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` rebuilt the top from the
  floorplan. Placement 17 min, tree 4 min, global route 18 min (the
  incremental route after repair overflowed, and the full route of
  9c0a82f converged), detailed route 39 min. The routed database's hash
  (edb4b9bb73c5602c5e4b) equals that of the route run by hand in
  ``dtwa_tap_roots.rst``, so the stamps renewed by hand there stood for the
  same database.
- ECO at 084b37c: before it, setup +0.12 ns and hold +0.08 ns on extracted
  parasitics; 198 cells changed. Every net routed globally (0 overflow)
  and in detail: 43,039 violations in the first round, 0 after 21 min.
  Antenna repair: 1,036 nets, then 72, then 2, each round routed to 0. The
  placement check after fill then failed on one tie cell's padding
  (DPL-0011, DPL-0033), and the make run stopped.
- ECO at 38ddbf1: the same repair; after the first antenna round 2 new
  cells stood beside tie cells and were legalized again; every round routed
  to 0 violations, the last antenna check found none, and the placement
  check after fill passed. After extraction: setup +0.24 ns, hold +0.08 ns.
  Views, both sign-off runs (partition first) and the own checks then ran
  through make, ending 2026-12-24 00:20.

Sign-off
--------

- ``dtwa_part``: SIGNOFF PASS (26 passed), unchanged inputs.
- ``dtwa``: SIGNOFF FAIL. Setup +0.241 ns at ss, hold +0.080 ns, power
  200.6 mW, cell area 525,910 um2. DRC, LVS, routing, IR, slack, corners,
  power, macros, rtl, mutants and the rest pass. ``clocks`` and ``levels``
  now pass; they are listed as failed only because their pending rows had
  nothing left to cover (the rows are removed). Open: ``electrical``, with
  81 pins over the 1.0 ns slew limit at ss (14 at tt), worst 1.929 ns at
  ``u_part2/label_rd_data[0]``, and one output at 387.3 fF against 353.4
  (``place22017/X``). The earlier ECO left 4 slew pins; this route put
  different wires on the partitions' outputs, whose drivers inside the
  partition are weak (``label_rd_queue`` is driven by a
  ``clkdlybuf4s15_1`` 140 um from its port). Not yet analysed further.

Own checks
----------

All seven pass: four-state run, scan shift (20 chains, 2,175 cycles),
hold buffers (0.25% partition, 0.14% top), flat timing (func ss setup
+0.077 ns, hold +0.420 ns; func ff hold +0.080 ns; shift passes), clock
report (ss insertion 4.741 to 5.253 ns, skew 0.512 ns; ff 1.780 to 1.979
ns, skew 0.199 ns), summed static IR drop 0.065%, floorplan check.

.. image:: dtwa_full_route_eco.png

The ECO's final top (drawn by ``flow/common/layout_picture.py`` from the
ECO's final DEF at 0.25 pixel per um): clock buffers black, egress blue,
queue manager orange, steering green, ingress purple, detour buffers brown,
SRAMs and partitions as macros, the keep-out outlined red.
