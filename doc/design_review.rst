=============
Design review
=============

The plan of the canceller was reviewed before design work by working concrete cases through it: area and pin counts against
the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. Each
finding below has its failing case, its severity, the fix now in the specification, and the test or run that covers it. Findings
R14 to R17 came from a second review of the adaptation and bus rules and were fixed before the RTL was written. Findings
from E1 on came from a review of the release 1.1 change, against the requirements, the specification and the release 1.0
RTL. Findings P1 to P7 came from a review of the release 1.2 power plan, against the SRAM and clock gate wrappers, the
clock stage and scan stitching of 1.0, the SRAM Liberty and the clock report of 1.1. Findings V1 to V5 came from a review of
the release 1.2.1 plan for reading the hand-off views back, against the integration notes, the constraints of both modes,
the view-writing scripts and the committed 1.2 views. Findings G1 to G4 came from a review of the release 1.2.2 plan
for mending the VSS grid by a metal-only ECO, against the grid and floorplan scripts, the earlier ECO stages, the 1.2.1
configuration and the run records ir-1 and drc-seeds. Findings C1 to C5 came from a check of release 1.2.2 at its ports
against the specification and the interface, at six lanes and at two.

A model check is one of ``make -C model check``, a bench run one of the testbench's runs. A finding is closed when the
test or run named in its row passes. The release notes list what stays open at each release.

.. table:: Findings

   =====  ==========================================  ========  ====================================================  ===========================================
   id     failing case                                severity  fix                                                   covered by
   =====  ==========================================  ========  ====================================================  ===========================================
   R1     Storing q = lambda q + c keeps errors that  high      The solver writes its final residual back and the     model check ``r1`` (400 captures, m = 4);
          earlier solves corrected. One tap, white              writeback forms beta = lambda rho + c (DCD-RLS).      bench run ``converge``
          reference, m = 4: poles at 1.018, a                   R entries take the first rounds, cross-correlation
          27-capture oscillation that doubles every             entries the last, and each solve ends before the
          38 captures.                                          next cross-correlation writeback.
   R2     History write on the transmit counter and   high      The decimator output is held and written in a slot    bench run ``review`` (cases ``offset_*``,
          reads on the receive counter meet in one              of the receive counter that no read uses.             12 offsets, D = 4 and 100); assertion in
          single-port macro at one of 12 offsets,                                                                     ``thc_history``
          and a sample is lost.
   R3     Macros are not cleared by reset. The first  high      Reset and a clear mark both correlation sets and      bench run ``review`` (case ``cold_start``);
          writeback after reset reads unwritten R,              both capture sets empty, and no capture reads         gate simulation from random and all-ones
          and with D = 1,023 the first captures read            history not written since reset (rule                 starts in sign-off
          unwritten history.                                    ``256c - D >= G``).
   R4     Registers behind a clock gate whose enable  high      The clock gate wrapper ORs its domain's reset into    bench run ``reset_core``
          is low during reset keep taps, D and the              the enable.
          NCO word through a core reset.
   R5     Two-high macro columns make an 84 um band;  high      Lanes go into the channels between macro columns,     placement runs place-1 to place-4
          lanes and the correlation macro then                  and every region's height follows from its cell
          exceed a 147 um core before the branches              area at no more than 70% local density.
          and the AHB get rows.
   R6     M5 straps 10.8 um apart per net can miss    high      M5 straps 5.4 um apart per net over the macro band,   strap check of the power grid stage
          a macro's 8.26 um M4 bars, and one strap              and a floorplan check that every macro's bars cross
          gives about 4% drop.                                  two straps of each net.
   R7     Replay with R scaled by 1 - lambda is       medium    The first writeback after reset or a clear stores     model check ``r7``; bench run ``converge``
          wrong until R reaches steady state: from              R = S times 2^m, and the replay covers the solves
          reset at m = 4 the tap overshoots to 1.72             whose taps applied after the capture began.
          times its value.
   R8     A write of D, NCO word or order cleared     medium    Such a write takes effect at the next capture         bench run ``review`` (case ``midwrite``)
          the state in mid-pass, a solve saw zero               boundary and discards the pass, the solve and the
          diagonals and drove a tap to saturation.              step log of every capture begun before it.
   R9     With the bus interface reset through a      medium    ``hresetn`` resets the bus interface directly, and    bench run ``reset_fabric``
          synchronizer, a transfer in the first                 the slave inserts wait states until its end of the
          cycle after ``hresetn`` rises completes               handshake is out of reset.
          OKAY and is lost.
   R10    Steering with D = 0 and the peak at tap 0   medium    A step that would leave 0 to 1,023 is not made, and   bench run ``range`` (cases ``range`` and
          wraps D to 1,023, and nothing brings it               ``STATUS.RANGE`` records it.                          ``range_top``)
          back.
   R11    The loop budget of 658 ps left out the 5%   medium    600 ps before derate for clock-to-output, add and     placement run place-4 (``accumulator`` path
          late derate and the scan flip-flop's                  select.                                               group at SS with derates)
          setup; a lane can miss by 30 ps.
   R12    A tree that meets 60 ps of skew can clock   medium    Port registers are clocked from leaves at one depth,  waits for routing: sign-off timing
          port registers 44 ps from their mean,                 ungated, within 25 ps of their mean at SS and FF.     (port_skew_ns) and the skew script per corner
          beyond the 34 ps that sign-off allows.
   R13    The core was sized before the scan swap,    medium    The core is sized from the area after the swap.       floorplan stage log (area before and after
          which adds about 1,020 um2 and raises                                                                       the swap) and floorplan check
          utilization from 63% to 67%.
   R14    With no harmonic present the tap energy is  medium    D steps only when the edge tap's energy is above      bench run ``delay_steps`` (cases
          flat, its maximum lands on tap 0 or 7 by              ``STEER_MIN`` and above ``STEER_RATIO`` quarters of   ``delay_steps`` and ``steer_ratio``)
          chance, and steering walks D.                         the mean, and never on a tie.
   R15    After a steering step, the pass in flight   medium    A step clears the correlation state and the step log  bench run ``delay_steps``
          and the logged steps use the old indexing,            and discards the captures begun before it. The next
          and the next solve shifts the taps again.             capture is recorded at once, because the reference
                                                                line is consistent after a step.
   R16    After an order or NCO write, the capture    medium    G moves to the first reference sample made only of    bench runs ``order3`` and ``review`` (case
          unit records from history that still                  new harmonic samples, ``2t + 11``.                    ``midwrite``)
          holds the old reference and the filter's
          old contents.
   R17    During a core reset alone, a slave that     medium    Wait states are only for the release of ``hresetn``.  bench runs ``reset_core`` and
          waits for the handshake hangs the bus; one            While the synchronized core reset is active the       ``reset_both``
          that answers OKAY loses writes.                       slave answers ERROR, except at the reset's first
                                                                ``hclk`` edges as the interface specification
                                                                (*Transfer outcomes*) gives, and in the two or
                                                                three ``hclk`` cycles after ``rst_n`` rises
                                                                either answer is allowed.
   E1     Setting ``ADAPT`` again was to clear the    high      A boundary where ``ADAPT`` applies as 1 after 0 is    bench runs ``converge`` (cases
          adaptation at its boundary and discard the            handled as one with a delay step: the due solve       ``restart_m3`` and ``restart_m4``, gaps of
          solve due there. With a gap of one                    applies, then the clear. Only the next state of the   1, 2, 3 and 10 at m = 3 and 4) and
          boundary the solves of two recorded                   clear register changes, with no new flip-flop.        ``delay_steps`` (case ``restart_step``);
          captures are lost, against the rule that                                                                    run rtl-2; the 1.0 rule as a fault of the
          recorded captures are still processed, and                                                                  1.1 sign-off
          gating that result reaches 80 registers
          (D, NCO word, update counters, status).
   E2     Keeping 1.0 as a reverse patch of the 1.1   high      The 1.0 RTL, bench, model, cases, scripts and         make signoff (signoff-9) rebuilds 1.0 and
          RTL would have the equivalence and rtl                configuration stay. Every change is one patch in      applies the ECO; make signoff-1.0
          checks and the netlist benches judge the              eco/, applied to a copy with its own design file and  (signoff-10) passes with the 1.0 record
          1.0 netlist against the 1.1 RTL and bench,            build folder.                                         compared
          and fail.
   E3     Touching no clock net could not be met or   high      Every clock net is held as special wiring while the   ECO stage (956 clock nets equal, run eco-1)
          checked: the router moves neighbouring                changed nets are routed, and its wiring is compared   and make eco-clock-bad; clock report at SS,
          wires, and skew over every sink was 0.2 ps            with 1.0; any difference fails the ECO stage.         TT and FF on 1.1 (signoff-9)
          under its limit on the flow's extraction.
   E4     The frozen placement check would fail:      high      Fill is lifted only around the new cells and put      frozen check of signoff/thc-1.1.toml
          fill covers every free site, the 1.0 ECO              back where they did not land, old cells are locked    (signoff-9), make eco-except and
          stage recreates all fill, and repair                  and held, and the ECO stage lists the removed logic   eco-except-bad
          resizes cells.                                        cells for the frozen exceptions.
   P1     Gating the read data register with the      high      Only the macro's clock is gated by its chip enable.   bench runs of the 1.2 sign-off (locked
          macro loses data: ``read_pending`` is set             ``read_pending`` and the read data register stay on   bench and cases); the fault
          at the read edge and the data load at the             the free-running clock.                               ``read_data_gated`` of
          next edge, when the chip enable is often                                                                    signoff/thc-1.2.toml
          low (the history's single read, the last
          read of a capture pass).
   P2     The wrapper's ICGx1 driving the 25 fF       high      An ICGx8DC gate, fed by a buffer of its own placed    clock report at SS, TT and FF over every
          clock pin gives 134 to 250 ps and about               beside the tree net two levels above the nearest      sink and the macro pins' slew, on the
          200 ps slew, and nothing balances a gate              leaf, chosen so that the macro pin lands next to      sign-off's parasitics of 1.2; run gate-1
          put after the tree: insertion, skew, the              that leaf's registers.
          clock pin slew and hold at FF break.
   P3     The gate's clock pin is early by its own    high      The gate enables are timed as a group of their own    ``macro_gates`` group in each stage's
          delay and the gate has its own setup, so              at every layout stage and at sign-off, and a short    timing (run gate-1) and ``make
          the enable loses about 40 ps against the              one is mended in the RTL.                             macro-timing`` on the sign-off's SS
          macro's ``ce_in``.                                                                                          parasitics
   P4     A new placement moves the scan pins,        high      The floorplan places every pin from the 1.0           ``make power-lef`` (the 1.2 LEF equal to
          which 1.0 stitched under the chain ends,              abstract, and each chain starts and ends at the       ``views/thc.lef``), scan flush on 1.2
          and place_pins moves the others, so the               flops nearest its scan pins.
          abstract differs from 1.0's.
   P5     Each new enable adds a mutant that holds    risk      A macro gate's mutant is set aside by the sign-off;   mutants check of the 1.2 sign-off
          the gate open and changes no output,                  an undecided one is listed as a survivor with its
          which the locked bench cannot catch.                  reason, and the design is not changed for it.
   P6     Gating by activity would pick the           high      Port registers are never gated. No flip-flop group    port register spread in the clock report
          branches' ``out_i`` and ``out_q``, port               was gated in 1.2, since none clocked every cycle      at SS and FF (1.2 sign-off); run power-2
          registers that must stay within 25 ps of              draws 1 mW.
          their mean.
   P7     The 1.0 clock stage stops when a macro      high      The layout changes of 1.2 are selected by the         ``make signoff-1.0`` and ``make
          pin is not on ``clk``, and 1.1's ECO                  release, and the power goal is in                     signoff-1.1`` with their records compared
          starts from the rebuilt 1.0 layout, so a              signoff/thc-1.2.toml only.
          shared edit breaks both; a shared power
          goal fails them at 137.1 mW.
   V1     The views and ``thc.spef`` came from the    high      The views of 1.2.1 are written from the parasitics    ``make readback-timing`` (flat runs on the
          flow's extraction, whose clock arrivals               that the sign-off extracts, one session a mode and    sign-off's parasitics), ``make
          are 8 to 16 ps early, so a flat run on                corner, and ``thc.spef`` is the sign-off's; the       sdc-replay`` per endpoint, mode and
          ``thc.spef`` agreed with the Liberty by               constraints are written one file a mode and           corner; signoff-16, -17
          construction; ``thc.sdc`` took the slow               corner.
          corner's reset bound at FF.
   V2     The flat parent run had no derate while     high      The flat run derates the block's cells as the         ``make readback-timing``; run readback-1
          the Liberty arcs carried the block's, so              block's constraints do. The writer leaves the
          an optimistic arc could hide in the                   derates out of clock-to-output arcs and clock tree
          expected pessimism.                                   paths, which scripts/liberty_fix.py derates.
   V3     The parent's own exceptions masked the      high      Compared per pin, clock, check and edge with no       ``make readback-timing-bad`` (the released
          arc that the release mends, one worst                 parent exception; a check in one run only fails;      1.2 view and an arc made 3 ps optimistic)
          slack per pin hid a second clock, and a               unchecked pins must be the notes' untimed list.
          check in one run only had no rule.
   V4     ``scan_en`` was held constant in both       high      The 1.2.1 shift constraints time it as a tester       shift mode of signoff-16, -17; eco-2 mends
          modes, so its paths to 14,648 scan                    input, with a bound into the ``hclk`` registers;      the two hold misses at FF; ``scan_en``
          flip-flops and 65 gate test enables were              earlier releases keep theirs.                         arcs in the shift views
          timed nowhere.
   V5     A global route cannot show that the         high      Each pin net is detail-routed from the parent edge,   ``make abstract-readback`` and
          abstract's pins are reachable, and the                and the parent's M9 straps are checked by the         ``abstract-readback-bad``; the 1.2.1
          M9 check had no bad input.                            router; the 1.2.1 abstract leaves 1.0 um beside       abstract opens the M9 columns
                                                                each strap's column.
   G1     A new via stack can land on a held clock    high      Every candidate shape is grown by its layer's         run eco-3: sites at y = 73.44 and 157.14 um
          wire: the clock pin of                                spacing, or its pitch against held wiring, and        left out; 930 clock nets equal 1.2.1's;
          ``u_capture_ram[3]`` is on M4 beside the              checked against the 1.2.1 clock wiring first; a       ``make RELEASE=1.2.2 grid-clock-bad``
          top rail of the channel, and a changed                site that a clock wire holds is left out and
          clock net fails the ECO stage.                        recorded. New shapes stay in the halo.
   G2     The drop target was put in a script of      high      A goal of the 1.2.2 configuration,                    goals check of signoff-18, each rail
          the project's own, which would wrap a                 ``ir_drop_pct`` at most 1.5, with each rail read      from the ir check's items
          sign-off check and need a 1.2.1 ir run for            from the ir check's items.
          its bad input.
   G3     Mending whichever rail end holds the        medium    A further end is mended only if a rail still misses   ``make RELEASE=1.2.2 rail-ends
          worst point has no end, since every lane              1.5% after the first mend, in one more round at       rail-ends-bad``; the rail-end tables of
          channel's west rail ends are fed from one             most; otherwise the ends are listed as a grid         run eco-3
          side over up to 5.4 um.                               weakness.
   G4     Drc on all 320 windows cannot be reached    medium    Every window that holds an added shape or a           ``make RELEASE=1.2.2 drc-coverage
          by seeds, since the draw favours windows              rerouted wire must be checked, counted from the       drc-coverage-bad``; run drc-seeds-1.2.2
          with signal wiring and misses those over              ECO's own change list, up to 40 draws; the rest is
          the macros.                                           listed with what it holds.
   C1     A reset synchronizer reached the            high      ``sampled`` is high for the one cycle of an access    ``thc_reset_skew_tb`` run ``write_skew``;
          flip-flops of the handshake at edges one              and alone decides that it is made, and ``bus_ack``    bench runs ``reset_fabric`` and
          apart. A fabric reset cleared ``wdata`` at            alone decides its acknowledge. The transfer words     ``reset_both``
          the edge that took a write of 0x00000403              and read data loaded under them have no reset, so a
          to ``CTRL`` while ``sampled``, ``write``              write is done whole or not at all.
          and ``addr`` loaded, and ``CTRL`` became
          0. A cleared ``addr`` bit sent a word to
          another register.
   C2     A core reset reached the ``hrdata``         high      A write completes or not by ``hreadyout`` alone       ``thc_reset_skew_tb`` run ``read_skew``;
          flip-flops before the edge that completed             against the synchronized core reset. A read takes a   bench run ``reset_core``
          a read of ``ID`` and ``hreadyout`` after              copy of it retimed by one ``hclk`` flip-flop for
          it, so the read ended OKAY with zero.                 ``hreadyout`` and ``hrdata`` alike, and the core end
                                                                holds the read data through the reset, so the read
                                                                ends OKAY with its data or with ERROR.
   C3     With two, three or four lanes no tap        high      The counters hold ROUNDS - 1 (4 bits at six lanes).   ``thc_tb`` run ``lanes_update`` at two
          update ever applied: the round counters of                                                                  lanes
          the lane schedule were 4 bits wide against
          34, 23 and 17 rounds, so a pass never
          ended.
   C4     Below six lanes, at receive spacings of 17  high      The solver starts once its pass has written back and  ``thc_tb`` run ``lanes_spacing`` at two
          cycles and more, a pass read residuals                one apply edge with the lanes free has passed, as     lanes; model check
          that the solve before it had not written,             *Fewer lanes* in the specification states for every
          because the solver waited a fixed number              spacing.
          of apply edges.
   C5     A stream that keeps the 120-cycle rule but  high      A write that lands on an index that the last strobe   bench runs ``paused_stream``,
          pauses, or a lower D, read r[n - D] before            round read reruns that round from the write slot.     ``delay_drop`` and ``paced_steps`` (also in
          its write had landed, so the estimate used                                                                  ``review``)
          an old sample.
   =====  ==========================================  ========  ====================================================  ===========================================
