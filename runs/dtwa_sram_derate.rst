SRAM derates at the sign-off corners
====================================

Release 1.0 timed the plane SRAMs by their typical view with a 10% derate on
clk0 to dout0 and none on their setup and hold. The kit's slow and fast views
of an earlier build of the 32 x 256 macro scale by 1.10 and 0.90 for process
alone, so 10% covered no voltage or temperature. We derived the derates from
the kit's data instead (``scripts/sram_derate.py``, specification section
"SRAM timing at the sign-off corners"). Its output, in part::

   TT_1p8V_100C   5.919 ns  x13.183  table spread 0.018  transition x13.38  period x13.17  energy x1.000  setup and hold same
   Threshold fitted to the 100 C view 0.400 V, which predicts x0.764 at 0 C and a pole at 106.2 C
   ss_100C_1v60  delay 1.555 to 2.191  setup 2.383 to 2.524  hold 2.069 to 2.370
   slow     bit line x2.014  sense x1.918  inverters x1.856
   late delay   SRAM views 1.238, cells 2.191, SPICE 2.014  -> 2.20
   late setup   cells 2.524, SPICE 1.891  -> 2.55

Both modes' SDCs now derate the SRAMs by 2.20 and 0.60 on clk0 to dout0 and
by 2.55 on their setup checks. The first version also had 0.50 on their hold
checks, which the early sign-off run failed::

   signoff run signoff/dtwa.toml -j 2 --out build/signoff/dtwa_early --early .../4_cts.odb
   FAIL  sdc          21 of 23 items passed, 55 s
           fail derate/func: sky130_sram_2kbyte_1rw1r_32x512_8 -early -cell_check, sky130_sram_1kbyte_1rw1r_32x256_8 -early -cell_check: the derate helps, by 50%

The SRAMs' hold time is negative, where 0.50 is the pessimistic side, but the
sign-off reads any early check factor below 1 as a relief. The SDCs now keep
the typical hold, and the SRAM margin script fails any SRAM hold path that
does not meet hold with the SRAM's hold time at zero. The same early run
then gave ``PASS  sdc  23 of 23 items passed``, with four notes of OpenSTA's
warning about factors over 2.0.

The flat timing script had set its own 10% after reading the SDC, which
overrode the SDC's lines, and now takes the derates from the SDC alone. On
the small test design the read arc grows from 0.42 ns to 0.84 ns at
ss_100C_1v60 in flat timing.

``scripts/own/sram_margin.tcl`` was run on the routed top of the rebuild of
release 1.0 (commit 2a67b8c, ``6_final.odb``, before the top's ECO, built
with the 10% SDC), with
the flow's own extraction of the top (``6_final.spef``) and the partitions by
their timing views. These figures are therefore provisional. The flat mode,
with netlists written from both levels' final databases so that they keep
their antenna diodes, the partition's extracted SPEF of each corner and the
same top SPEF, gave the same figures at both corners. The worst SRAM setup
path is ``u_steer.seed_base[1]`` into ``din0[21]`` of ``u_label1``, which
was also the top's worst path at sign-off in release 1.0.

======================  ==============  ==============  ==============  ==============
SRAM slack (ns)         10%, ss         derived, ss     10%, ff         derived, ff
======================  ==============  ==============  ==============  ==============
func setup              +0.524          +0.364          +5.062          +4.603
func hold               +0.661          +0.661          +0.219          +0.219
func hold at zero       \-              +0.605          \-              +0.163
shift setup             +21.825         +21.368         +23.395         +22.937
shift hold              +0.661          +0.661          +0.219          +0.219
======================  ==============  ==============  ==============  ==============

At ss_100C_1v60 in func, that path reaches zero slack at an SRAM setup
derate of 6.09, which is also the first SRAM path of all to do so. At
ff_n40C_1v95 the worst SRAM setup path is the read of ``u_queue``
(``dout1[0]``), at zero for a delay derate of 13.2. The worst hold paths, into
``addr1[0]`` of ``u_dist3`` at ss and ``addr0[6]`` of ``u_dist0`` at ff, keep
0.605 ns and 0.163 ns with the SRAM's hold time at 0, so no early derate
makes an SRAM hold path fail. No SRAM path fails under the derived derates,
so none needed a fix. On the clock tree database, with parasitics estimated
from placement, the worst SRAM setup was +1.114 ns and the worst hold
+0.653 ns at ss and +0.220 ns at ff.

Flat timing on the same routed top has its worst setup at -0.004 ns at
ss_100C_1v60, from ``u_core_reset_sync.stage[1]`` into ``u_part1``. That path
has no SRAM on it and is the same with either SDC. It is left to the top's
ECO, as in release 1.0.

Not yet checked: the sign-off's own extraction at max and min RC after the
ECO. Release 1.0 signed off with 0.235 ns on the worst SRAM setup path, and
the setup derate takes about 0.16 ns of that (0.103 ns x 1.55), so the script
must be run again on the signed-off netlists and SPEF.
