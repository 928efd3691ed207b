mutants-1
=========

The seven survivors of the default mutant draw in signoff-4 (28 of 30 and 15 of 20 caught) were studied one by one, with
the sign-off's mutated netlist built into a scratch copy of the testbench that pulses ``rst_n`` at 24 offsets across a
transmit period and then runs the shortest model case from reset. No check was added, because none of them showed at
the ports under the interface rules.

.. table:: Survivors

   =========  =====================================================  ===============================================
   mutant     what changes                                           why the ports do not show it
   =========  =====================================================  ===============================================
   10, 100    the last decimator line entry shifts during reset      the entry before it clears at the first reset
                                                                     edge, and the reset lasts at least two
   90         ``u_interp2.out_valid`` loads during reset             it can rise only between the first two reset
                                                                     edges, while every consumer is still in reset
   102        the correlation macro is read once more in reset       a read writes no word, and nothing uses the read
                                                                     data without a read of its own
   97         lane 5 adds once more after a reset or kill            the product load of the next capture overwrites
                                                                     the accumulator before any sum is taken
   17         the lane 2 sum gate takes the inverted clock           the sums load half a cycle early with the same
                                                                     value and are read at least one edge later
   95         ``sel_a`` of a new round loads one index late          the products of indices 0 to 6 are never added
   =========  =====================================================  ===============================================

Reset pulses of the interface's minimum of two clk periods gave no mismatch for the design or any of the seven
mutants. With a one-period pulse, which the interface forbids, mutant 90 failed at two offsets 12 cycles apart, and
the design itself failed when the pulse began in the high phase of clk, since the clock gate latches then miss the
reset. A fresh measurement gave 28 of 30 and 15 of 20 on the default draw and 27 of 30 and 19 of 20 with ``--seed 2``,
and the twelve runs took 4.8 s.

Unchecked: mutant 17 is argued for zero-delay simulation only, and the arguments for 95, 97 and 102 rest on reading
the RTL and on these simulations, not on a proof. Survivors 6, 13, 26 and 93 of the second draw were judged
unobservable in an earlier session and were not studied again.
