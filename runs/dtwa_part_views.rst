Partition through make, and its hand-off views
==============================================

The partition's ECO and views now run through make (``make part-views``,
commit 101754d). The first attempt stopped in the ECO, because the recipe
did not pass ``PROJECT_ROOT`` to ``flow/dtwa_part/eco.tcl``::

   Error: eco.tcl, 46 can't read "::env(PROJECT_ROOT)": no such variable

With that fixed, the ECO reproduced the database that had been made by hand,
and sign-off on it gave the same figures::

   signoff run signoff/dtwa_part.toml -j 4 --out build/signoff/part_make
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS dtwa_part: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

Two faults of the views were found while reading them, and both are fixed
in ``flow/common/write_views.tcl``.

The SDC puts a ``buf_4`` driver on every input, and ``write_timing_model``
counted it into the partition's arcs. The earlier script followed the SDC with
``set_drive 0``, but OpenSTA keeps a driving cell over a later drive
resistance, so the driver stayed in. The views now read the SDC without its
``set_driving_cell`` lines. On the same database, slow corner:

==========================  =========  =========
arc of ``clk``              before     after
==========================  =========  =========
min_clock_tree_path         2.401 ns   2.142 ns
max_clock_tree_path         2.605 ns   2.346 ns
==========================  =========  =========

The top balances its registers and SRAM pins to the partitions' flip-flops
through this figure, so the old views would have clocked them about 0.26 ns
late against the partitions.

The abstract LEF had no antenna values, so the top's router could not judge
the wires that it draws into a partition's inputs. Each input pin now gets
``ANTENNAGATEAREA`` equal to the gate area that it drives inside, taken
from the kit's cell LEF (184 inputs; ``clk`` drives 1.704 um2). Outputs get
no diffusion area, which errs on the safe side.

The fast and typical views were written in sessions of their own, as before.
