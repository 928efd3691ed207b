place-4
=======

This is the first placement whose figures stand for the design. It is the flow of place-3 with the band laid out
again: the history pair faces a 20 um channel without lanes, and the three lane channels are 29.38 um wide, each with
a 2 um strip beside the facing macros for their interface registers.

Results
-------

.. table:: Placement at SS, ideal clocks, 5% derates and 20 ps setup uncertainty

   =================================  ======================
   figure                             value
   =================================  ======================
   cells after placement              87,722 (taps excluded)
   cell area (um2)                    13,288.8
   core (um)                          186.62 x 155.52
   utilization of the core            64.4%
   WNS clk (ps)                       -22.4
   TNS clk (ps)                       -1,610.1
   WNS accumulator (ps)               16.4
   WNS path delay (ps)                -8.0
   TNS path delay (ps)                -47.4
   WNS hclk (ps)                      1,581.5
   hold at FF (ps)                    -6.7 (TNS -235.2)
   largest legalization move (um)     34.0
   =================================  ======================

The target of -34 ps at SS is met in every group. The placement log reads::

   timing: accumulator    endpoints    528  worst     16.4 ps  tns        0.0 ps
   timing: path delay     endpoints   3499  worst     -8.0 ps  tns      -47.4 ps
   timing: clk            endpoints  15408  worst    -22.4 ps  tns    -1610.1 ps

Worst paths
-----------

Every failing path of clk is set by logic depth (15 to 20 cells, under 7 ps of estimated wire delay).

.. table:: Worst endpoints of clk

   =======  ===================================================  ===================================================
   slack    start                                                end
   =======  ===================================================  ===================================================
   -22.4    u_adaptation.u_steering.issue_phase[0]               u_adaptation.u_steering.part_high[20]
   -19.1    u_adaptation.u_steering.issue_phase[0]               u_adaptation.u_steering.part_high[23]
   -18.7    u_adaptation.u_steering.issue_phase[0]               u_adaptation.u_steering.part_high[19]
   -18.1    u_adaptation.u_steering.issue_phase[0]               u_adaptation.u_steering.part_high[22]
   -17.7    u_datapath.u_interp2.step[3]                         u_datapath.u_interp2.sum[16]
   -17.5    u_datapath.u_interp2.step[3]                         u_datapath.u_interp2.sum[30]
   -17.3    u_adaptation.u_lane[4].u_lane.b_re[11]               u_adaptation.u_lane[4].u_lane.ir_high[16]
   -17.0    u_datapath.u_branch[0].u_canceller.u_multiplier      u_datapath.u_branch[0].u_canceller.sum_re[18]
            .product_re[0]
   -17.0    u_adaptation.u_steering.issue_phase[0]               u_adaptation.u_steering.part_high[18]
   -16.9    u_adaptation.u_lane[3].u_lane.b_im[2]                u_adaptation.u_lane[3].u_lane.ii_low[19]
   =======  ===================================================  ===================================================

The steering unit selects its multiplier operands by ``issue_phase`` and multiplies them in the same cycle
(``part_high <= factor_a * factor_b[15:8]``). The second half-band interpolator decodes ``step`` into the load or
add of its 33-bit accumulator in the cycle of the add. The lane and branch paths are a 16 x 8 partial product and a
36-bit accumulation with the product, each in one cycle.

The accumulator group passes with 16.4 ps. Its worst paths run from ``acc_re[21]`` or ``acc_re[29]`` to the top bits
of ``acc_re`` in lanes 3 and 4, through 13 to 14 cells.

The failing paths of the path delay group all start at ``rst_n`` and end at synchronous resets in the register
file and the solver (``u_adaptation.u_registers.bus_rdata[0]`` at -8.0 ps, ``u_adaptation.u_solver.state[3]`` at
-4.9 ps). They pass the ``rst_n & !stage`` term of the test-mode bypass that place-1 describes. That term cannot change
its output while ``test_mode`` is 0, but the timer and the sign-off crossing search both see it.

Checks
------

``make early`` gave SIGNOFF PARTIAL with lock, placement, exceptions, constrained and sdc passed. It noted that
``rst_n`` is timed by its maximum delay alone, with no port budget. ``make check-floorplan`` passed, and
``make check-floorplan-bad`` failed on the moved pin as it must::

   check: core utilization 64.4%, 14648 scan flops, 0 plain DFFHQN
   check: FAIL port rx0_out_valid on the north edge, planned east

The equivalence check of the placed netlist against the RTL did not conclude. With both resets asserted for four
cycles it used up its search budget after 40 minutes (exit 2) and found no relation between the registers. It names 16
open points at the data input of the bus read register ``u_ahb.hrdata``, and suggests a weaker rule for registers
that the reset leaves unset. The same check without a reset had stopped after 15 minutes with the same 16 points. Whether these are a fault or only
an open relation is not known. The sign-off crossing search on this layout passed six of its seven items and failed
only the ``rst_n`` reset entry, on the bypass term.

The picture shows the fourteen 256x32 macros in seven columns along the north edge with their labels in the planned
pairs, the dense lane regions in the three lane channels, the hatched mouth blockages below them and the correlation
macro under the band. The history channel is filled with logic at a lower density than the lane channels. Pins are too small
to see at this scale, so their edges were judged by the floorplan check only.

What was not checked
--------------------

Hold was judged with ideal clocks only. The clock tree, routing, parasitics and the whole sign-off have not run.
Units other than the lanes have no regions yet, so the branches, the reference path and the bus interface are placed
by the placer alone. The crossing entries in the sign-off configuration were rewritten from the real names, but the
reset entry for ``rst_n`` still fails on the bypass term.
