Mutant checks
=============

The sign-off's mutant check draws 30 mutants over all modules and 20 in
control logic, at each level. Both levels pass the bars. Survivors were
answered with better tests where an input can show them. This record lists
the ones that stay and why no output can show them. The arguments rest on
reading the RTL and on every run passing with the mutant in place; none of
them is a formal proof.

Runs::

   signoff run signoff/dtwa.toml --only bench,mutants,coverage -j 6 --out build/signoff/mut_final
   signoff run signoff/dtwa_part.toml --only bench,mutants -j 4 --out build/signoff/pmut_final

=============  ===========================  ============================================
level          caught                       tests added for survivors
=============  ===========================  ============================================
top            all bars passed; 5 survive   clock stop on the ring with an 18-command
                                            burst (caught mutant 91); core resets in each
                                            of the 16 cycles before a pass start
partition      30 of 30 and 16 of 20        register suite ``config_d`` with three
                                            sweeps (caught mutant 19)
=============  ===========================  ============================================

Top survivors
-------------

- 0, a stuck bit 6 of ``own_distance`` in the queue manager. It feeds only the
  choice between the left and right neighbours of one pixel when both
  qualify. In a raster sweep a qualifying left neighbour would already have
  labelled the pixel, and a reverse sweep mirrors this, so a pending pixel
  never has both. The model confirms it: of 10,701 drained pending pixels in
  336 random tiles, none had both.
- 1, ``floor_kept`` never reset in ``u_part0``. It is loaded at every pass
  start, the lanes' clock is gated until then, and the first pass after a
  reset is a forward chamfer, which does not use the floor.
- 10, ``read_sampled`` stuck at 1 in ``u_label0``. The label banks never
  freeze, and the extra captures are only used under the steering's tag,
  which is high exactly when the original signal is.
- 15, ``below_found`` forced to 1 in the queue manager. The forced candidate
  has label 0 and distance 0, so it never beats a real candidate, and in row
  63 it equals the same-row choice and loses the tie to it.
- 93, ``start_q`` never reset in ``u_part3``. It follows ``ctl_start``, which
  is reset, so it differs only between a reset in pass cycle 0 and the next
  edge, when the lanes' control registers are still held in reset.

Partition survivors
-------------------

- 97, ``start_q`` stuck at 1 as the select of the pass kind. A hold implies
  the forward pass, which is entered only together with a start and never
  held in its start cycle, so both selections are equal.
- 99, ``dist_wr_valid`` never reset. Its input is 0 throughout reset, and the
  reset synchronizer releases the core two edges after ``rst_n`` rises, so the
  flip-flop always takes a 0 first.
- 107, a lane's start stuck at 0 in the mask-read request. It adds one read of
  the queue plane before the backward chamfer, whose data the next pass
  replaces before its first pixel uses it.
- 109, ``half_first`` never reset. The lanes' clock has no edge until the
  first pass start, and its stale value is replaced before pixel 0.

The sequencer's wait state before the backward pass (``BACKWARD_WAIT``) is
never reached while the hold works as built, because the forward pass cannot
pass the rows that egress has not read. It stays as a safeguard and is the
one uncovered branch group of the sequencer.
