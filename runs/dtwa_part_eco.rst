Partition ECO and sign-off
==========================

The rebuilt partition (``dtwa_part_rebuild.rst``) still had one lane net over
its slow-corner slew and capacitance limits, because antenna repair had
loaded it with a diode after the flow's last ``repair_design``. We added an
ECO stage on the routed database (``flow/dtwa_part/eco.tcl``, ``make
part-eco``). It extracts the routed database with the kit's max and min rules
in a session of its own, repairs slew and capacitance against those loads
with a 20% margin, legalizes only the changed cells, reroutes the touched
nets, repairs antennas again and streams the GDS with the flow's own step.

What the ECO did, from its log: 25 cells resized and no buffer added
(``g_lane[2].u_lane/_3284_`` from ``mux2i_1`` to ``mux2i_2``), the changed
cells moved by at most 16 um, the wires of 107 nets removed and 32 nets
routed again, detailed routing at 0 violations, 3 diodes added on 2 nets and
a second detailed route at 0, ``check_antennas`` clean.

Sign-off, first with ``--record`` to write ``runs/signoff.csv``, then plain::

   signoff run signoff/dtwa_part.toml -j 8 --record --out build/signoff/part_record
   signoff run signoff/dtwa_part.toml -j 10 --out build/signoff/part_final

=======================================  ==============  ==============
figure                                   before the ECO  after the ECO
=======================================  ==============  ==============
worst slew, slow corner (limit 1.437)    1.640 ns        1.138 ns
worst capacitance over its limit         45.83 fF        none
setup slack, func, ss_100C_1v60          +0.577 ns       +0.577 ns
hold slack, func, ff_n40C_1v95           +0.052 ns       +0.052 ns
cell area                                155,617 um2     155,741 um2
=======================================  ==============  ==============

The recording run passed every check but ``record`` itself, which failed only
because the pending list still named it::

   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row dtwa_part:record: remove the row

With the row removed, the plain run passed every check::

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS dtwa_part: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

The ECO's commands were run by hand with 8 threads, exactly as the
``part-eco`` recipe gives them. The recipe itself has not been run through
make yet, and the hand-off views in ``build/dtwa_part/abstract`` still come
from the database before the ECO; the next ``make part-views`` takes them
from the ECO's database.

Weak points: the fast-corner hold margin on ``fwd_in`` is 52 ps, and the
ECO's own reports print but do not stop the stage, so sign-off is its judge.
