rtl-3
=====

The RTL changes of release 1.3, as one patch (``eco/thc-1.3.patch``) on the 1.2 copy, whose RTL release 1.2.2 carries.
Five defects were found by checking 1.2.2 at its ports against the specification and the interface, at six lanes and at
two. Each mend has a test that fails on the 1.2 RTL and passes on the 1.3 RTL. ``make RELEASE=1.3`` runs every test
both ways (``tools/mend_bench.mk``): the targets without a suffix must pass on the 1.3 copy, and their ``-before``
twins must see every run fail on the 1.2 copy with its own message. All runs below are four-state, seed 1, from commit
9019a1b with the bench, cases and model of the 1.3 copy.

Lane schedule below six lanes
-----------------------------

The round counters of the lane schedule were 4 bits wide, but a pass has 34, 23 and 17 rounds at two, three and four
lanes, so a pass never ended and no solve started. They are now ``$clog2(ROUNDS)`` bits wide, which is 4 at six lanes,
and the six-lane netlist of this change alone was byte for byte the one before.

With the counters mended, a pass at receive spacings of 17 cycles and more ended in fewer capture periods than the
solver waited for (``PERIODS`` apply edges after the pass start), so the next recorded capture's pass reached its first
cross-correlation writeback before the solve had written its residuals. The solver now starts once its pass has
written back and one apply edge with the lanes free has passed, and its taps apply at the next boundary. The
specification's *Fewer lanes* states the rule for every spacing, and the C model follows it. At six lanes the start
cycle, the taps and every case are unchanged. Two flip-flops of two bits became two of one bit (``freed`` and
``wait_free``), which no six-lane state ever set above 1.

The two-lane runs build the RTL and the bench with ``THC_LANES`` = 2 (``make RELEASE=1.3 bench-lanes2``). The 1.2 top
is given the same define in a copy of ``thc.sv`` whose parameter line alone differs.

::

   1.2 RTL, lanes_update
   [12812.830 ns] FAIL case lanes_update: UPDATE reads 0x00000000 at sample 1556, so the taps did not change at boundary 6
   BENCH FAIL 40 failures in test lanes_update
   1.2 RTL, lanes_spacing
   [14739.042 ns] FAIL case lanes_rx12 sample 1792 branch 0: expected (537, 1319), got (656, 1505)
   BENCH FAIL 52213 failures in test lanes_spacing
   1.3 RTL
   [12812.830 ns] case lanes_update: UPDATE reads 0x00010600 at sample 1556
   BENCH PASS (lanes_update and lanes_spacing)

The second defect shows only once the first is mended. On commit b432890 of the change, which holds the counters
alone, ``lanes_spacing`` passes its 12-cycle case and fails every slower one, with 35 firings of the writeback
assertion:

::

   [30365.247 ns] case lanes_rx12: 3648 samples compared on each branch, 0 mismatches
   [72909.069 ns] case lanes_rx17: 3648 samples compared on each branch, 6400 mismatches
   [117893.013 ns] case lanes_rx18: 3648 samples compared on each branch, 6400 mismatches
   [177517.011 ns] case lanes_rx24: 3648 samples compared on each branch, 6912 mismatches
   [261726.645 ns] case lanes_rx34: 3648 samples compared on each branch, 9472 mismatches
   [365717.607 ns] case lanes_rx42: 3648 samples compared on each branch, 9472 mismatches
   ERROR: rtl/thc_correlation.sv:232: solve still running at the first cross-correlation writeback

History read
------------

The reference of receive sample n was read two cycles after the strobe of sample n - 1, and the write of r[n - D] can
land up to 96 cycles after its ``tx_valid``, so a stream that keeps the 120-cycle rule but pauses, or a lower D, read
an old entry. A write that lands on an index that the last strobe round read now reruns that round from the write slot,
without shifting the line, and the estimate is formed again 10 cycles after the write, at least 14 cycles before
sample n can be sampled. Six flip-flops and two 11-bit compares of registered indices are added. The runs place every
strobe by the 120-cycle rule and judge each output against the specification's formula (``paused_stream``,
``delay_drop``) or against the model (``paced_steps``, the cases ``delay_steps`` and ``restart_step``):

::

   1.2 RTL
   [78074.073 ns] case paused stream capture 5: taps nonzero, 1024 mismatches from sample 1280
   BENCH FAIL 3072 failures in test paused_stream
   [38356.155 ns] case delay drop capture 13: taps nonzero, 21 mismatches from sample 3328
   BENCH FAIL 21 failures in test delay_drop
   [148582.683 ns] case delay_steps: 3136 samples compared on each branch, 8448 mismatches
   BENCH FAIL 24175 failures in test paced_steps
   1.3 RTL
   [101079.969 ns] case paused stream: 2048 samples checked on each branch, 0 mismatches, taps nonzero from capture 5
   [38356.155 ns] case delay drop: 3584 samples checked on each branch, 0 mismatches, taps nonzero from capture 9
   BENCH PASS (all three)

The bench's ``review`` run also runs the three, so the sign-off's bench and its mutants see them and the bench keeps
its twelve runs.

Reset crossings
---------------

The reset synchronizers assert at any time against their clock, and their outputs reached synchronously reset
flip-flops of the handshake through their D pins, each at its own arrival time. At the main end a fabric reset could
clear ``wdata`` at the edge that loaded ``sampled``, ``write`` and ``addr``, and the next edge committed the cleared
word. ``sampled`` is now high for the one cycle of an access and alone decides it, ``bus_ack`` alone decides the
acknowledge, and the transfer words and read data loaded under them have no reset. At the bus end a read completed
through ``hreadyout`` and all 32 ``hrdata`` flip-flops, each taking the core reset by itself. A read now completes on
``core_rst_q``, a copy retimed by one ``hclk`` flip-flop, and a write still on ``hreadyout`` alone.

Zero-delay simulation gives every flip-flop the same edge, so ``thc_reset_skew_tb`` brings the reset to one end of the
handshake at one edge and then gives a named group the values it would have loaded without it, as if the reset had
reached that group an edge later (``make RELEASE=1.3 reset-skew``):

::

   1.2 RTL
   [96.830 ns] FAIL CTRL reads 0x00000000, neither the written 0x00000403 nor the old 0x00000401
   [220.830 ns] CTRL reads 0x00000300 and STEER_MIN 0x00001000 after the cut write of 0x00000300 to STEER_MIN
   [68.830 ns] FAIL read of ID ends OKAY with 0x00000000
   1.3 RTL
   [96.830 ns] CTRL reads 0x00000403 after the cut write of 0x00000403
   [220.830 ns] CTRL reads 0x00000401 and STEER_MIN 0x00000300 after the cut write of 0x00000300 to STEER_MIN
   [68.830 ns] read of ID cut by the core reset: OKAY with 0x54484301

Every consumer of the three synchronizers was read for the same cause. The core logic behind ``rst_core`` stays in
reset for at least four more edges, so flip-flops that take it an edge apart all end at their reset values. The
``hclk`` decisions on ``core_rst_h`` other than the read (``hresp``, ``bus_req`` and the ``hreadyout`` of a write) each
sample it in one flip-flop. The sign-off configuration of 1.3 gives each reset crossing a ``to`` at its synchronizer's
stages and a reason of the mended RTL.

The C model takes a transmit strobe sampled at the apply edge with the new order and NCO word, as the RTL has always
done. No case file changed, because no case puts a strobe on an apply edge where the order or word changes.

Runs
----

.. table:: Before and after

   ==========================================  ==================  ==================
   runs                                        1.2 RTL             1.3 RTL
   ==========================================  ==================  ==================
   history runs, six lanes                     0 of 3 passed       3 of 3 passed
   two-lane runs                               0 of 2 passed       2 of 2 passed
   reset skew runs                             0 of 2 passed       2 of 2 passed
   ==========================================  ==================  ==================

On the 1.3 copy, ``signoff run signoff/thc-1.3.toml --only design,bench`` passed design (14 of 14) and bench (16 of
16) in Verilator, and ``make RELEASE=1.3 mend-model`` passed the model's checks with every case file unchanged. The
bench of the 1.3 copy was not run whole on the 1.2 RTL, where its ``review`` run holds the three history runs. The two
two-lane runs also passed in Verilator (``-DTHC_LANES=2``) on the 1.3 copy of 8861ea8, whose bench the sign-off runs
at six lanes only.

Unchecked
---------

The skew bench simulates only its named cuts, at one phase of ``hclk`` against ``clk``, and no metastability. A write
replayed by an early ``bus_ack``, which the old two-flop rule also allowed, has no test. The history rerun of the first
entry of a step down is never reached by the runs, only that of the second. With the mend, r[n - D] must not be
overwritten before sample n is sampled, which the interface already requires, and no case comes near it. No assertion
checks that a solve with fewer lanes ends before the apply edge of its taps; only the comparison with the model covers
that. The other bench runs apply at six lanes only, since their cases come from the model at six lanes, and only ``ahb``
was run at two. The test mode bypass still takes the reset pins straight to the synchronous resets, which is left, since
it applies in test mode alone.
