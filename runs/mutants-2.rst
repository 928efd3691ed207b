mutants-2
=========

The survivors of both mutant draws were studied again, each to find an input under which it changes an output, on the
RTL of commit 4f446d7 with the interpolator assertion of the following commits. No legal stimulus was found for any of
them, so no test was added, and the design and the draw are unchanged.

Method
------

Every survivor's mutated netlist ran all 12 bench runs with ``+seed=2`` and ``+seed=3`` from a random start state (336
runs, all passing, the design included), in a harness that fails mutants 0 and 1, which the sign-off catches. A scratch
bench, not a project test, then gave a core reset that reaches a single ``clk`` edge, which needs ``test_mode`` high
with ``rst_n`` low for less than one period and which the interface forbids. The sign-off's own proofs of these
mutants ended undecided: they run under a 20 s limit and take the macros' read data as free inputs, so they cannot
settle a mutant whose effect ends in a macro.

.. table:: Survivors and why they remain

   =============  ==============================================  ===============================================
   mutant         mutated expression                              reason
   =============  ==============================================  ===============================================
   10, 100, 93    decimator ``odd_line[k] <= odd_line[k - 1]``    only a core reset of one ``clk`` edge shows
                  kept active during reset (k = 10; k = 8 for     it; a legal reset gives at least two edges
                  93 of the second draw)                          and the entry before clears at the first
   90             ``u_interp2.out_valid`` without its reset       only the one-edge reset shows it (taps shifted
                                                                  by one place at 2 of 24 offsets)
   17             inverted clock on the lane 2 sum gate           the sums load the same value half a cycle
                                                                  early; seen in zero-delay simulation only
   95             ``tag2_index == 0`` inverted as the load        only index 0 takes the old select, and the
                  condition of ``sel_a``                          products of indices 0 to 6 are never added
   97             lane 5 ``mul_add`` set on ``rst || kill``       one extra add after a reset or kill, and the
                                                                  accumulator loads again before any writeback
   102            ``rst`` removed from the correlation macro's    one extra read at the first reset edge; no
                  ``ram_ce``                                      write, and every user reads again first
   6 (second)     ``tag2_valid`` stuck at 1 in the ``ctl_add``    lanes add while idle after a kill, and the
                  condition                                       load at index 7 overwrites the accumulator
   13 (second)    ``count_wrapped`` set in the first cycle after  the zeroing of negative history reads is lost,
                  reset                                           but every tap is zero before sample 1024
   26 (second)    ``ctl_set`` inverted                            the two correlation sets swap consistently in
                                                                  the writeback and in the solver
   105 (second)   ``read_pending`` of the correlation macro       the read register reloads every cycle, and
                  stuck at 1                                      both users take the data one cycle after it
   =============  ==============================================  ===============================================

Except for 10, 100, 93, 90 and 17, these were argued to change no output under any input, from the RTL and these
simulations, not from a proof. The bench makes no statement about the ports in the free cycles, because no survivor
shows there.

.. table:: Counts

   =============  ============================  ============================
   draw           before                        after
   =============  ============================  ============================
   default        28 of 30, 15 of 20 (mut-h1)   28 of 30, 15 of 20 (mut-h5)
   ``--seed 2``   27 of 30, 18 of 20 (mut-h2)   27 of 30, 18 of 20 (mut-h6)
   =============  ============================  ============================

The second draw now catches 18 of 20, not the 19 of mutants-1: mutant 105 survives on the committed RTL of 3ac258d as
well, and mutant 106 is proved equivalent. The earlier list of that draw was not kept, so whether the draw itself changed
with the RTL could not be told.

Unchecked
---------

Mutant 17 is argued for zero-delay simulation only. No formal proof settles any of the twelve.
