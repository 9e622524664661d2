Lane exchange margins of release 1.1
====================================

The lane exchange puts one-cycle paths from a flip-flop in one partition to a
flip-flop in the next across all three partition boundaries, in both
directions, and the strip link closes the chain from ``u_part3`` back to
``u_part0`` thro  ugh flip-flops i  n the top. We timed these paths alone on the
database of release 1.1 (commit 168770c) with ``scripts/own/exchange_margins.tcl``
at commit 61c137d, through ``make own-exchange-margins``. It reads the
sign-off's netlists and extracted parasitics of both levels, expanded flat,
with ``flow/dtwa/func.sdc`` in func mode at ss_100C_1v60 and ff_n40C_1v95.
The shift mode carries no exchange data and was not run.

The script first follows each of the 96 exchange wires from the receiving pin
back through the top's buffers to the sending pin, and each of the 64 strip
link wires to a register in the top (``u_strip_link``). It then takes every
path through the receiving pins, or through the partition pins on either side
of the link. For the worst setup and hold path of each row it gives the
launch and capture flip-flops, their clock arrivals as the check sees them
(late and early for setup, early and late for hold) and the difference,
capture less launch, after the credit for the clock path that both share.
It takes the worst hold path into every capture flip-flop and judges the
largest of their differences against the partition budget's hold allowance
of 0.45 ns (partition budget, section Lane exchange), as well as every slack.

Results
-------

All 96 exchange wires and all 64 strip link wires were found. Every slack is
positive. The two rows from the strip link into a partition exceed the hold
allowance at ss, so the check fails there, and it passes at ff.

Slacks and clock differences in ns at ss_100C_1v60 (clock is the worst
path's difference, largest is the largest over the worst hold path into
every capture flip-flop):

================  ================  ===  =========  =====  ======  =====  =====  =======  ======
from              to                dir  endpoints  setup  clock   hold   clock  largest  result
================  ================  ===  =========  =====  ======  =====  =====  =======  ======
``u_part0``       ``u_part1``       fwd  88         2.167  -0.306  2.776  0.311  0.322    ok
``u_part1``       ``u_part0``       bwd  88         2.854  -0.232  2.716  0.310  0.356    ok
``u_part1``       ``u_part2``       fwd  88         2.191  -0.263  2.826  0.273  0.284    ok
``u_part2``       ``u_part1``       bwd  88         2.560  -0.193  3.058  0.268  0.313    ok
``u_part2``       ``u_part3``       fwd  88         2.168  -0.303  2.778  0.314  0.325    ok
``u_part3``       ``u_part2``       bwd  88         2.847  -0.235  2.721  0.307  0.353    ok
``u_part3``       ``u_strip_link``  fwd  32         9.314  -0.460  1.422  0.132  0.149    ok
``u_strip_link``  ``u_part0``       fwd  88         2.529  -0.180  2.480  0.496  0.513    FAIL
``u_part0``       ``u_strip_link``  bwd  32         9.528  -0.448  1.473  0.168  0.181    ok
``u_strip_link``  ``u_part3``       bwd  88         2.988  -0.103  2.412  0.498  0.536    FAIL
================  ================  ===  =========  =====  ======  =====  =====  =======  ======

The same at ff_n40C_1v95:

================  ================  ===  =========  ======  ======  =====  =====  =======  ======
from              to                dir  endpoints  setup   clock   hold   clock  largest  result
================  ================  ===  =========  ======  ======  =====  =====  =======  ======
``u_part0``       ``u_part1``       fwd  88         9.684   -0.115  0.844  0.088  0.115    ok
``u_part1``       ``u_part0``       bwd  88         9.799   -0.088  0.772  0.117  0.130    ok
``u_part1``       ``u_part2``       fwd  88         9.689   -0.101  0.866  0.098  0.100    ok
``u_part2``       ``u_part1``       bwd  88         9.712   -0.073  0.886  0.101  0.113    ok
``u_part2``       ``u_part3``       fwd  88         9.685   -0.114  0.842  0.090  0.116    ok
``u_part3``       ``u_part2``       bwd  88         9.797   -0.089  0.774  0.116  0.128    ok
``u_part3``       ``u_strip_link``  fwd  32         11.842  -0.166  0.362  0.054  0.063    ok
``u_strip_link``  ``u_part0``       fwd  88         9.805   -0.074  0.747  0.177  0.184    ok
``u_part0``       ``u_strip_link``  bwd  32         11.934  -0.160  0.364  0.072  0.076    ok
``u_strip_link``  ``u_part3``       bwd  88         9.832   -0.049  0.672  0.182  0.192    ok
================  ================  ===  =========  ======  ======  =====  =====  =======  ======

Some lines of the run at ss::

   path u_part0 u_part1 fwd hold launch u_part0/g_lane[3].u_lane/fwd_out[0]$_DFF_PN0_ 4.805 capture u_part1/g_lane[0].u_lane/seed_mask[0]$_DFF_P_ 5.345 credit 0.230 difference 0.311
   path u_strip_link u_part3 bwd hold launch u_strip_link.tail_bwd_in[9]$_DFFE_PN_ 4.629 capture u_part3/g_lane[3].u_lane/received[0][1]$_SDFF_PP1_ 5.320 credit 0.194 difference 0.498
   FAIL: u_strip_link u_part0 fwd hold clock difference 0.513 ns is over the allowance of 0.45 ns
   FAIL: u_strip_link u_part3 bwd hold clock difference 0.536 ns is over the allowance of 0.45 ns

and at ff::

   PASS: exchange margins func ff_n40C_1v95

Between partitions
------------------

At ss the hold clock difference is 0.27 to 0.36 ns against 0.45 ns. The
boundary between ``u_part1`` and ``u_part2``, whose pins share the east leg of
the H, gets a larger credit (0.270 ns against 0.230 ns) and comes lowest, as
the partition budget expects. Most of the difference at ss is the 5% derate
on the unshared clock path below ``clk_h_buf``, about 2.8 ns on each side.

Strip link
----------

The link's flip-flops hang on the west register tap, whose clock path leaves
the partitions' at ``clk_trunk_buf_5``, above ``clk_h_buf``. The unshared path
is therefore longer, and the credit is only 0.194 ns. The link's flip-flops
are also early. In a separate session with the derates removed they are
clocked 4.848 to 4.908 ns after the clock port at ss, while the partitions'
flip-flops have a mean of 5.066 ns (the release's clock report gives the same
mean). Both effects put the launch of the link's paths into ``u_part0`` and
``u_part3`` 0.50   to 0.54 ns befo  re their capture at ss. These paths keep
2.41 ns of hold slack at ss and 0.67 ns at ff, because the worst of them
still passes the partition's input buffer and four gates of the lane's logic,
so no hold check fails.

The check judges the difference against the capture flip-flop. The partition
budget counts the 0.45 ns from the receiving partition's reference register
at its mean arrival instead, and covers the spread from there to the capture
flip-flops in the partition's own check. Measured that way the link is
inside the budget: in the session above with the derates in place, the mean
early arrival of the flip-flops of ``u_part0`` and ``u_part3`` is 4.812 ns,
and the link's flip-flops launch 0.16 to 0.18 ns ahead of it. The failure
stands as the check's result for release 1.1. Either the link's flip-flops
are balanced to the partitions' flip-flops, or the check is changed to count
from the referen  ce register, and   that choice is not made here.
