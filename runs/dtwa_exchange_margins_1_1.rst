Lane exchange margins of release 1.1
====================================

The lane exchange puts one-cycle paths from a flip-flop in one partition to a
flip-flop in the next across all three partition boundaries, in both
directions, and the strip link closes the chain from ``u_part3`` back to
``u_part0`` through flip-flops in the top. We timed these paths on the
database of release 1.1 (commit 168770c) with
``scripts/own/exchange_margins.tcl`` as of commit 142d516, through
``make own-exchange-margins SIGNOFF_OUT=<release 1.1 sign-off folder>``. It
reads the sign-off's netlists and extracted parasitics of both levels,
expanded flat, with ``flow/dtwa/func.sdc`` in func mode at ss_100C_1v60 and
ff_n40C_1v95. The shift mode carries no exchange data and was not run. This
is the "before" of release 1.2.

How the check judges
--------------------

The script follows each of the 96 exchange wires from the receiving pin back
through the top's cells to the sending pin, and each of the 64 strip link
wires to a register of ``u_strip_link``. For each wire it takes the worst
setup path through it and reads the delay from the sender's output buffer to
the receiver's input buffer, and the top cells in between. The partition
budget allows 0.1 ns for that channel and no cell (section Cycle and
margins).

For each boundary and direction, and for each side of the strip link, it
gives the worst setup and hold slack with their launch and capture
flip-flops, and for every capture flip-flop's worst hold path the lead of
the launch clock over the receiving partition's reference. The reference is
the mean late clock arrival of that partition's registers, which is where
the partition's input budget counts from, and the lead is taken after the
credit for the clock path that both sides share. The partition closes hold
on ``fwd_in`` and ``bwd_in`` against a minimum input delay of -0.45 ns from
that reference (partition budget, section Lane exchange), so the lead must
stay within 0.45 ns, and every slack must be positive. Capture less launch
is reported as well. Rows into the strip link's own flip-flops have no
partition budget and are judged on slack alone.

Results
-------

The check fails at both corners on the exchange wires and at ss on the strip
link. Every slack is positive.

=================  ==========  ==========================================
boundary           direction   exchange wires with top cells (ss delay)
=================  ==========  ==========================================
u_part0, u_part1   fwd, bwd    none of 32 (under 5 ps)
u_part1, u_part2   fwd         7 of 16 with one cell (0.27 to 0.33 ns)
u_part1, u_part2   bwd         14 with one cell, 1 with two (up to 0.643 ns)
u_part2, u_part3   fwd, bwd    none of 32 (under 5 ps)
=================  ==========  ==========================================

The 22 buffered wires are the ones at the turn of the chain, where the pins
of ``u_part1`` and ``u_part2`` stood up to 122 um apart (repair buffers
``wire*`` from the flow and ``eco_out*`` from the ECO). Every unbuffered
wire takes under 5 ps.

Slacks, clock differences and leads in ns at ss_100C_1v60 (clock is the
worst path's capture less launch, largest the largest over the hold paths,
lead the largest lead over the reference):

================  ================  ===  =====  ======  =====  =====  =======  =====  ======
from              to                dir  setup  clock   hold   clock  largest  lead   result
================  ================  ===  =====  ======  =====  =====  =======  =====  ======
``u_part0``       ``u_part1``       fwd  2.167  -0.306  2.776  0.311  0.322    0.284  ok
``u_part1``       ``u_part0``       bwd  2.854  -0.232  2.716  0.310  0.356    0.318  ok
``u_part1``       ``u_part2``       fwd  2.191  -0.263  2.826  0.273  0.284    0.245  ok
``u_part2``       ``u_part1``       bwd  2.560  -0.193  3.058  0.268  0.313    0.276  ok
``u_part2``       ``u_part3``       fwd  2.168  -0.303  2.778  0.314  0.325    0.287  ok
``u_part3``       ``u_part2``       bwd  2.847  -0.235  2.721  0.307  0.353    0.315  ok
``u_part3``       ``u_strip_link``  fwd  9.314  -0.460  1.422  0.132  0.149    \-     ok
``u_strip_link``  ``u_part0``       fwd  2.529  -0.180  2.480  0.496  0.513    0.477  FAIL
``u_part0``       ``u_strip_link``  bwd  9.528  -0.448  1.473  0.168  0.181    \-     ok
``u_strip_link``  ``u_part3``       bwd  2.988  -0.103  2.412  0.498  0.536    0.497  FAIL
================  ================  ===  =====  ======  =====  =====  =======  =====  ======

At ff_n40C_1v95 every lead is 0.090 to 0.181 ns and every hold slack 0.362 ns
or more. Lines of the run at ss::

   path u_part0 u_part1 fwd hold launch u_part0/g_lane[3].u_lane/fwd_out[0]$_DFF_PN0_ 4.805 capture u_part1/g_lane[0].u_lane/seed_mask[0]$_DFF_P_ 5.345 credit 0.230 difference 0.311 lead 0.283
   path u_strip_link u_part0 fwd hold launch u_strip_link.head_fwd_in[0]$_DFFE_PN_ 4.657 capture u_part0/g_lane[0].u_lane/seed_mask[0]$_DFF_P_ 5.347 credit 0.194 difference 0.496 lead 0.468
   FAIL: u_strip_link u_part0 fwd launch clock 0.477 ns ahead of the reference of u_part0, over the allowance of 0.45 ns
   FAIL: u_strip_link u_part3 bwd launch clock 0.497 ns ahead of the reference of u_part3, over the allowance of 0.45 ns
   FAIL: u_part2/bwd_out[6] to u_part1/bwd_in[6] carries top cells ...

Between partitions
------------------

The leads are 0.245 to 0.318 ns at ss against 0.45 ns, inside the budget's
0.392 ns. The boundary between ``u_part1`` and ``u_part2``, whose pins share
the east leg of the H, gets the largest credit (0.270 ns against 0.230 ns)
and the smallest lead. Most of the lead at ss is the 5% derate on the
unshared clock path below ``clk_h_buf``.

Strip link
----------

The link's launch flip-flops (``head_fwd_in`` and ``tail_bwd_in``) hang on
the west register tap, whose clock path leaves the partitions' at
``clk_trunk_buf_5``, above ``clk_h_buf``. The unshared path is therefore
longer, and the credit only 0.194 ns. They are also clocked early: with
the derates removed they arrive 4.848 to 4.908 ns after the clock port at
ss, against a mean of 5.066 ns for the partitions' flip-flops. Together that
puts them 0.477 and 0.497 ns ahead of the reference of ``u_part0`` and
``u_part3``. The paths keep 2.41 ns of hold slack at ss and 0.67 ns at ff,
because the worst of them still passes the partition's input buffer and
four gates of the lane's logic, so no hold check fails, but the budget's
assumption does not hold for them.
