Release notes
=============

``thc`` has six releases. Release 1.3 is the one for chip integration, and each later release was built from the
committed files of the one before, either as a new layout or as an ECO on a routed database. No release is tagged in
the repository, so each is named by its commit. The commits after a release add run records, documents and checks
only. Every figure below names the run that gave it, and the run records are in ``runs/``.

Release 1.3
-----------

Commit 8861ea8. The function of 1.2 with five RTL mends, in a new layout with the pins, outline and abstract of 1.2.1
(runs rtl-3 and layout-1.3). The mends are one patch, ``eco/thc-1.3.patch``, applied to the 1.2 copy in
``build/thc-1.3/src/``:

* The round counters of the lane schedule hold ``ROUNDS - 1``, so two, three and four lanes adapt (4 bits at six
  lanes, as before).
* Below six lanes the solver starts once its pass has written back and one apply edge with the lanes free has passed,
  which the specification's *Fewer lanes* states for every receive spacing.
* A history write that lands on an index that the last strobe round read reruns that round, so every stream that keeps
  the interface's 120-cycle rule gets ``r[n - D]``.
* At the main end of the handshake ``sampled`` alone decides an access and ``bus_ack`` alone its acknowledge, and the
  transfer words have no reset, so a write cut by ``hresetn`` lands whole or not at all.
* A read completes on the core reset retimed by one ``hclk`` flip-flop, so it ends OKAY with its data or with ERROR.

The C model takes a transmit strobe at the apply edge with the new order and NCO word, as the RTL does, and every case
of 1.2 is unchanged. The bench gains three runs of the history read (run alone and inside ``review``), two runs at two
lanes and a bench of resets that reach the handshake an edge apart. Each fails on the 1.2 RTL and passes on 1.3, and
make runs them both ways (``tools/mend_bench.mk``).

The netlist changes at six lanes, so the release is a new layout from the stock stages, with two additions that
replace the ECOs of 1.2.1 and 1.2.2. The grid stage carries each of the 160 VSS rails of the lane channel east of
``u_capture_ram[3]`` and ``[8]`` west over the strap at x = 115.86 um and joins it by the grid's own stack
(``flow/rail_feed.tcl``), before any cell is placed. After the global route, a session under the shift constraints puts a
delay cell in front of each scan enable net whose endpoints miss 25 ps of hold at the fast corner
(``flow/shift_hold.tcl``). In this layout no endpoint missed it (39.1 ps at the global route), and no cell was added.
The ECO stages of 1.1, 1.2.1 and 1.2.2 are no longer run by ``make test`` or ``make signoff``.

Built by ``make signoff`` (or ``make RELEASE=1.2 power-source`` and ``make RELEASE=1.3 mend-source gds views``) into
``build/thc-1.3``. Signed off by signoff-19 (``make signoff`` on a clean clone of 8861ea8 beside the locked limits, 99.6
minutes, make exited 0) and release-1.3 (``signoff run signoff/thc-1.3.toml --release`` on the same build, 29.8
minutes), both ``SIGNOFF PASS`` with 31 checks, lock included. An earlier clean run of c43839e was stopped by hand while
it wrote the views, since its timing read-back would have failed: the integration notes still gave the mean register
arrival of 1.2.1, from which the read-back builds its parent's constraints (8861ea8 gives those of 1.3).

.. table:: Release 1.3 against release 1.2.2

   ========================================  =========================  ===============================
   figure                                    1.2.2 (signoff-18)         1.3 (signoff-19)
   ========================================  =========================  ===============================
   setup at SS / TT / FF (ps)                +17.9 / +161.9 / +197.5    +15.3 / +143.7 / +180.0
   hold at SS / TT / FF (ps)                 +18.5 / +12.5 / +7.4       +15.6 / +13.6 / +8.2
   shift setup at SS / TT / FF (ps)          +439.5 / +513.1 / +551.6   +420.0 / +504.0 / +550.5
   static drop, VDD                          8.35 mV (1.32%)            8.49 mV (1.35%)
   static drop, VSS                          7.33 mV (1.16%)            7.49 mV (1.19%)
   power at SS (mW)                          97.824                     97.514
   synthesized cells                         82,775                     82,959
   placed cells                              93,717                     94,238
   utilization routed                        67.0%                      67.1%
   SLVT share of standard cells              19.8%                      19.4%
   signal wire length (um)                   553,868                    553,403
   coverage, lines / branches                99.5% / 99.3%              99.5% / 99.3%
   mutants caught                            28 of 30, 15 of 20         28 of 30, 15 of 20
   ========================================  =========================  ===============================

Views: the abstract equals ``views-1.2.1/thc.lef`` (``make abstract-same`` and the sign-off's rebuilt check). The four
Liberty views in ``views-1.3/`` are written from the parasitics of the 1.3 sign-off and corrected as in 1.2.1.
Known weaknesses: F2 to F8, F11, T2, T4, T6, T7, T9, L1 to L4, L6, L7, X2, X3.

Release 1.2.2
-------------

Commit 06ef75d. The routed layout of 1.2.1 with the VSS rails of the lane channel east of ``u_capture_ram[3]`` and
``[8]`` fed at their west end too, by a metal-only ECO (run eco-3). Every cell, fill included, the netlist, the clock
tree and the abstract are those of 1.2.1. No RTL, bench, model, case or constraint changes.

The rows of that channel start just east of the VSS strap at x = 115.86 um, so its 160 VSS rails were fed from the
east alone over 5.2 um (ir-1, L2). The ECO (``tools/eco_grid.mk``, ``flow/eco_grid.tcl``) carries each rail's M2 over
the strap inside the macro halo and gives it the grid's via stack to M5, and carries the strap north over the top rails.
A site is left out where a clock wire lies within a pitch of a new shape: two sites, at y = 73.44 and 157.14 um, the
second beside the gated clock of ``u_capture_ram[3]``. The 80 signal nets that the new shapes short or crowd are routed
again with every clock net held, and the router moved 627 more beside them. The clock wiring equals 1.2.1's, and the
configuration's frozen table keeps ports, netlist, clock tree, base layers, pins, pin order and outline, with M8, M9,
V7 and V8 unchanged.

The static drop on VSS falls from 10.77 to 7.33 mV, and both rails now meet a goal of at most 1.5%, so the parent's
grid is left at least 4.25 mV on each. Drc passed on 40 draws, which checked every window that holds a new VSS shape and
66 of the 73 windows that the ECO changed (drc-seeds-1.2.2). The worst point of each rail is now at the west end of the lane channel east of
``u_capture_ram[1]`` and ``[6]``, at a rail end fed from one side over 2.9 um (L2).

Built at its commit by ``make signoff``, and since 1.3 by ``make signoff-1.2.2`` (or, after the 1.2.1 build,
``make RELEASE=1.2.2 eco gds views``), into ``build/thc-1.2.2``.
Signed off by signoff-18 (``make signoff`` on a clean clone of 06ef75d, 143.6 minutes beside other runs, make exited
0, 31 checks passed and lock not applicable, since that clone sat outside the folder of the locked limits) and
release-1.2.2 (``signoff run signoff/thc-1.2.2.toml --release`` from a clone beside them, 32 checks passed, lock
included), both ``SIGNOFF PASS``. Three earlier clean runs were stopped by hand, each before its sign-off had ended, since
it would have failed: at 64bbafd ``runs/signoff.csv`` held no figures of 1.2.2 for the record check (c76d3aa adds
them), at c76d3aa make had no rule to copy the 1.2.1 synthesis stages for the proof (c4401be), and at c4401be the bad
inputs of the rail-end and window checks searched logs that missed the refusal, which goes to standard error (06ef75d).

.. table:: Release 1.2.2 against release 1.2.1

   ========================================  =========================  ===============================
   figure                                    1.2.1 (signoff-17)         1.2.2 (signoff-18)
   ========================================  =========================  ===============================
   static drop, VSS                          10.77 mV (1.71%)           7.33 mV (1.16%)
   static drop, VDD                          8.28 mV (1.31%)            8.35 mV (1.32%)
   power at SS (mW)                          97.816                     97.824
   setup at SS / TT / FF (ps)                +17.9 / +162.3 / +196.5    +17.9 / +161.9 / +197.5
   hold at SS / TT / FF (ps)                 +18.5 / +12.5 / +7.4       +18.5 / +12.5 / +7.4
   shift setup at SS / TT / FF (ps)          +439.5 / +513.1 / +551.6   +439.5 / +513.1 / +551.6
   clock insertion, SS / TT / FF (ps)        324.8 / 251.7 / 215.5      326.1 / 252.6 / 216.3
   clock skew over every sink (ps)           29.1 / 26.4 / 30.8         28.4 / 26.3 / 30.8
   ``scan_en`` hold at FF (ps)               +28.6 at the SE pins       +27.7 at the SE pins
   signal wire length (um)                   554,039                    553,868
   placed cells                              93,717                     93,717
   nets rerouted against the start           2                          708
   ========================================  =========================  ===============================

Views: the abstract is 1.2.1's (``views-1.2.1/thc.lef``, compared in make and by the sign-off), and ``thc.v`` equals
1.2.1's. The four Liberty views in ``views-1.2.2/``, ``thc.spef`` and the constraints of each mode and corner are
written again from the parasitics of the 1.2.2 sign-off and read back as in 1.2.1. The read-back found the Liberty
views at most +0.68 ps optimistic at SS and +0.45 ps at FF against flat timing, with no check in one run alone, and
the replayed constraints within 0.005 ps of the sign-off at every endpoint (signoff-18). The clock nets are those of
1.2.1, but the rerouted nets beside them changed their coupling: the latest flip-flop at SS is 1.3 ps later and the
mean register arrival 1.0 ps later than the integration notes give, inside the read-back's tolerance. Known weaknesses: F1 to
F8, F10, T2, T4 to T9, L1 to L4, L6, L7, X1 to X3.

Release 1.2.1
-------------

Commit 59a9afe. The routed layout of 1.2 with one HB2xp67 on the scan enable, and hand-off views written from the
sign-off's own parasitics and read back in a parent. No RTL, bench, model or case changes.

The shift constraints of 1.2 held ``scan_en`` at 1. Timed as a tester input instead
(``constraints/shift_scan_en.sdc``, 3,000 ps input delay with 0 ps minimum), it missed hold at every corner, by
-11.8 ps at FF, at the SE pins of ``ring[24][31]`` and ``ring[25][31]`` of the steering. The ECO of run eco-2
(``tools/eco_hold.mk``) adds one HB2xp67 on that branch of the scan enable's tree, places it with every other cell
locked, and reroutes the two changed nets with every clock net held, under a frozen table against 1.2 that keeps the
ports, pins, pin order, outline, clock tree and placement. ``scan_en`` reaches the 84 flip-flops of chain 16 and the
``hclk`` clock gates as a crossing bounded to one shift period, like the other crossings between the clocks.

The views are written from a sign-off run of the parasitics alone, one session a mode and corner, from constraints
without ``set_driving_cell``. ``scripts/liberty_fix.py`` then removes the hold arcs that the constraints make false
(``hresetn`` on ``clk`` in func, ``scan_en`` on ``hclk`` in shift), makes the reset synchronizers' checks recovery
checks (``rst_n`` on both clocks, ``hresetn`` on ``clk``), derates the 366 clock-to-output arcs and 4 clock tree paths
of each view by 1.05 late and 0.95 early, which the model writer leaves without the derates, and raises each input's
hold to what the writing session measured with a BUFx4 on every input. It names each arc that it changes and fails
when one is not found. The abstract opens each M9 supply column 1.0 um wider on each side than 1.0 did, and has the
pins, outline and supplies of 1.0.

The read-back builds a parent from the integration notes' tables alone and times it at SS and FF in both modes, with
the block as its Liberty view and flat on the sign-off's parasitics, and reads the abstract into a parent floorplan and
routes every pin (run readback-1, repeated to the digit in signoff-16 and signoff-17).

Built by ``make signoff`` (or ``make RELEASE=1.2 power-source``, ``make RELEASE=1.2 eco`` and then
``make RELEASE=1.2.1 eco gds views``) into ``build/thc-1.2.1``, with the synthesis and layout of 1.2 in
``build/thc-1.2``. Signed off by signoff-17 (``make signoff`` on a clean clone of 59a9afe, 91.4 minutes, make exited 0)
and release-1.2.1 (``signoff run signoff/thc-1.2.1.toml --release``), both ``SIGNOFF PASS`` with 32 checks. An
earlier clean run of a0c9b89 (signoff-16) passed the sign-off but failed ``views-check-bad``, whose recipe still
copied the ``thc.sdc`` that 1.2.1 no longer writes; 59a9afe mends it.

.. table:: Release 1.2.1 against release 1.2

   ========================================  =========================  ===============================
   figure                                    1.2 (signoff-14, -15)      1.2.1 (signoff-17)
   ========================================  =========================  ===============================
   power at SS (mW)                          97.8                       97.8
   setup at SS / TT / FF (ps)                +17.9 / +162.4 / +196.2    +17.9 / +162.3 / +196.5
   hold at SS / TT / FF (ps)                 +18.5 / +12.5 / +7.4       +18.5 / +12.5 / +7.4
   shift setup at SS / TT / FF (ps)          +439.5 / +513.1 / +551.6   +439.5 / +513.1 / +551.6
   ``scan_en`` hold at FF (ps)               not timed (held at 1)      +28.6 at the SE pins (eco-2)
   ``scan_en`` setup at SS (ps)              not timed                  +5,512.9 into ``clk`` registers
   timed endpoints                           60,424                     75,137 (shift adds ``scan_en``)
   excepted endpoints                        354                        606
   placed cells                              93,716                     93,717
   clock insertion, SS / TT / FF (ps)        324.8 / 251.7 / 215.4      324.8 / 251.7 / 215.5
   clock skew over every sink (ps)           29.1 / 26.4 / 30.8         29.1 / 26.4 / 30.8
   mutants caught                            28 of 30, 15 of 20         28 of 30, 15 of 20
   abstract                                  equal to 1.0's             1.0's, M9 columns 1.0 um wider
   timing views                              flow's extraction          sign-off's parasitics, corrected
   ========================================  =========================  ===============================

``scan_en`` setup into the ``hclk`` registers is +6,608.1 ps inside its bound of one shift period (signoff-17). The ``hclk``
insertion, measured flat from a BUFx4 at the pin over its 86 flip-flops, is 50.0 to 61.6 ps at SS, 37.2 to 45.7 ps at
TT and 29.9 to 36.7 ps at FF (readback-1).

.. table:: Read-back of the 1.2.1 Liberty views against flat timing (readback-1, signoff-17)

   ======  ======  ======  ================  =================  ===============================
   mode    corner  checks  most optimistic   most pessimistic   more than 10 ps pessimistic
   ======  ======  ======  ================  =================  ===============================
   func    SS      1,671   +0.68 ps          -14.66 ps          3
   func    FF      1,671   +0.45 ps          -7.45 ps           0
   shift   SS      1,670   +0.68 ps          -14.66 ps          3
   shift   FF      1,670   +0.45 ps          -7.45 ps           0
   ======  ======  ======  ================  =================  ===============================

No check appeared in one run alone, and the clock insertion that the views state is within 0.9 ps of the flat
flip-flop arrivals. The constraint files of each mode and corner, replayed with ``thc.v`` and the sign-off's
parasitics, give the sign-off's slack at every endpoint within 0.006 ps (60,424 checks in func, 89,756 in shift). The
abstract's 430 pins were routed from the parent edge with 0 router violations, and 35 straps were met by a parent M9
grid.

Views: ``views-1.2.1/`` holds the abstract and the four Liberty views, functional and scan shift at SS and FF.
``make RELEASE=1.2.1 views`` also writes the netlist, the sign-off's parasitics, the constraints of each mode at SS, TT
and FF, and the parent's bounded paths. Known weaknesses: F1 to F8, F10, T2, T4 to T9, L1 to L4, L6, L7, X1 to X3.

Release 1.2
-----------

Commit b78b214. The function of 1.1 at 97.8 mW instead of 137.1 mW (power-2, power-1), by a clock gate on every SRAM
macro, in a new layout with the same abstract and a clock tree with half the skew (signoff-14).

The change is one patch, ``eco/thc-1.2.patch``, applied to the 1.1 copy in ``build/thc-1.2/src/``. Each SRAM wrapper
instantiates an ICGx8DC clock gate, enabled by the macro's chip enable and open during the core reset and in scan
shift, and the macro takes the gated clock. The read flag and the read data register stay on the free-running clock,
since the data load at the edge after the read. The patch adds a model of the gate cell beside the bench's others and
touches no other file of the bench, the cases or the C model, and make fails if the copy's bench and cases differ from
1.1's otherwise. The layout scripts take the release's own parts from ``MACRO_CLOCK_GATES`` and ``PIN_LEF``: every pin
comes from the 1.0 abstract, each scan chain starts and ends at the flip-flops nearest its pins, and each gate is fed by
a buffer of its own from the tree level that lands the macro pin among its leaf's registers (run gate-1). No flip-flop
group was gated besides the macros, since none that the free-running clock drives draws 1 mW (run power-2). The
configuration adds a power goal of 100 mW and two faults (a gate enabled one cycle late, and the read data on the gated
clock), which the bench catches.

The solver reaches the 128x64 macro only through the correlation unit's read and write registers. Its worst paths to
and from them have +37.7 ps of setup and +61.3 ps of hold slack at SS on 1.2 (``make macro-timing`` on the sign-off's
SS parasitics of signoff-14), against +23.6 ps and +62.3 ps on the 1.1 layout (signoff-9).

Built by ``make signoff-1.2`` (or ``make RELEASE=1.2 power-source`` and ``make RELEASE=1.2 gds views``) into
``build/thc-1.2``. Signed off by signoff-14 (52 minutes) and release-1.2, ``SIGNOFF PASS`` with 31 checks, and again on a
clean clone of e41de18 with its record compared (signoff-15, 62 minutes). ``make RELEASE=1.2 equivalence-1.1`` proves
the routed 1.2 netlist, with its 15 macro clocks put back on ``clk``, equal to the 1.1 RTL.

.. table:: Release 1.2 against release 1.1

   =========================================  =========================  =========================
   figure                                     1.1 (signoff-9, -13)       1.2 (signoff-14)
   =========================================  =========================  =========================
   power at SS (mW)                           137.1 (power-1)            97.8 (power-2)
   SRAM clock pins at SS (mW)                 59.6                       20.7
   setup at SS / TT / FF (ps)                 +11.9 / +161.3 / +196.0    +17.9 / +162.4 / +196.2
   hold at SS / TT / FF (ps)                  +22.6 / +12.5 / +7.3       +18.5 / +12.5 / +7.4
   accumulator setup, SS / TT / FF (ps)       +85.3 / +252.9 / +343.0    +84.4 / +264.2 / +355.9
   accumulator hold, SS / TT / FF (ps)        +33.5 / +18.7 / +10.4      +28.5 / +15.7 / +9.0
   hold into the macro inputs at FF (ps)      +8.7 (signoff-12)          +11.7
   scan shift setup at SS, hold at FF (ps)    +394.0, +7.3               +439.5, +7.4
   clock insertion, SS / TT / FF (ps)         346.2 / 270.5 / 229.9      324.8 / 251.7 / 215.4
   clock skew over every sink (ps)            56.1 / 47.6 / 48.8         29.1 / 26.4 / 30.8
   SRAM clock pins at SS (ps)                 311.6 to 339.7             299.4 to 324.4
   flip-flop clock pins at SS (ps)            290.1 to 346.2             295.8 to 324.8
   clock gates, arrival at SS (ps)            50, 163.4 to 275.5         65, 176.5 to 284.1
   port registers about their mean, SS (ps)   -8.8 to +11.0              -9.8 to +10.1
   port registers about their mean, FF (ps)   -6.7 to +6.9               -5.4 to +7.6
   SRAM clock pin slew at TT (ps)             41.4 (signoff-12)          24.5
   static IR drop on VDD / VSS                1.79% / 1.50%              1.31% / 1.71%
   SLVT share of standard cells               20.6%                      19.8%
   placed cells                               95,625                     93,716
   synthesized cells                          83,450                     82,775
   utilization at the start / routed          62.9% / 67.5%              62.7% / 67.0%
   mutants caught                             28 of 30, 15 of 20         28 of 30, 15 of 20
   abstract                                   equal to 1.0's             equal to 1.0's
   =========================================  =========================  =========================

The clock insertion and skew are judged on the parasitics that the sign-off extracted in the same run, which set via
resistances that the flow's extraction does not. On the flow's extraction, 1.2 reads 315.4 ps and 29.9 ps at SS, and
1.1 338.4 ps and 59.8 ps.

Views: ``views-1.2/`` holds the abstract, equal to 1.0's byte for byte, and the timing views at SS and FF, written by
the flow from its own extraction. Known weaknesses: F1 to F8, T2, T3, T5, T9, T10, L1 to L4, L7, X1, X2.

Release 1.1
-----------

Commit 7bc5acc. The clear rule of the adaptation mended, as an ECO on the routed 1.0 layout. When ``ADAPT`` applies
as 1 again after 0, the adaptation is cleared after the solve due at that boundary (specification, *Clears and
restarts*). Release 1.0 replays the logged solves instead, and its tap then overshoots by about 6% at m = 3 (rtl-2).

The change is one patch, ``eco/thc-1.1.patch``, of the RTL, the C model, the cases and the testbench. Make applies it to
a copy in ``build/thc-1.1/src/`` with its own design file, so that the 1.0 sources in ``rtl/``, ``tb/``, ``model/`` and
``tests/`` still rebuild the 1.0 layout to its record (run eco-1). The ECO adds 7 cells, removes 1 and reroutes 26
nets, with every clock net of 1.0 held, so the two releases share a clock tree.

Built by ``make signoff-1.1`` (or ``make eco-1.1`` and ``make RELEASE=1.1 gds views``) into ``build/thc-1.1``, on the
1.0 layout in ``build/thc``. Signed off by signoff-9 and release-1.1, ``SIGNOFF PASS`` with 32 checks, and again by
signoff-11 on another machine (51 minutes) and signoff-13 on a clean clone (54 minutes).

.. table:: Release 1.1 against release 1.0

   ====================================  =======================  =======================
   figure                                1.0 (signoff-10)         1.1 (signoff-9)
   ====================================  =======================  =======================
   setup at SS / TT / FF (ps)            +11.9 / +163.0 / +195.7  +11.9 / +161.3 / +196.0
   hold at SS / TT / FF (ps)             +22.6 / +12.5 / +7.3     +22.6 / +12.5 / +7.3
   placed cells                          95,619                   95,625
   cells added / removed / resized       none                     7 / 1 / 0
   cells moved, nets rerouted            none                     0, 26
   clock skew over every sink, SS (ps)   56.1                     56.1
   clock insertion, SS (ps)              346.2                    346.2
   IR drop on VDD                        1.79%                    1.79%
   power at SS (mW)                      137.1                    137.1
   mutants caught                        28 of 30, 15 of 20       28 of 30, 15 of 20
   ====================================  =======================  =======================

Views: ``views-1.1/`` holds the abstract, equal to 1.0's, and timing views that differ from 1.0's by up to 6.4 ps (the
setup of ``rx0_in_i[11]`` at SS) and in the area (0.45 um2 more). The flow's extraction of 1.1 differs from 1.0's on
1,397 nets, by up to 7.6 fF on the rerouted ``net4146`` and by 1.2 fF on the input buffer net of ``rx0_in_i[11]``.
Known weaknesses: F2, F3, F5 to F8, T1 to T3, T5, T9, L3, L4, L5, L7, X1, X2.

Release 1.0
-----------

Commit 80f094a. The first release, with six correlation lanes (run trial-lanes). The RTL was frozen at 3ac258d and
changed once after the freeze, in c3a8a80 and 5a5e923 (run rtl-1). The outline is fixed at 1.2 to 1, planned for
62.5% starting utilization after the scan swap (specification, *Floorplan*): core 186.624 x 155.52 um, die
190.944 x 159.84 um, die area 30,520 um2. The floorplan stage of the built 1.0 layout reports 62.9% (signoff-12). The
clock runs from the southwest pin through a trunk of two buffers on M6 and M7 to the centroid of the lanes, and then
through the tree (run trunk-1).

Built by ``make signoff-1.0`` (or ``make gds views``) into ``build/thc``. Signed off by signoff-7 (88 minutes) and
release-1 (``signoff run signoff/thc.toml --release``), ``SIGNOFF PASS`` with 30 checks, and again by signoff-10 and,
on a clean clone with an empty HOME, signoff-12 (42 minutes). Its figures are in the table of release 1.1. The
placement of 1.0 and 1.1 is in ``doc/images/thc_units.png`` (run route-8).

Views: ``views/`` holds the abstract and the timing views at SS and FF, written by the flow from its own extraction.
Known weaknesses: F2, F3, F5 to F9, T1 to T3, T5, T9, L3, L4, L7, X2.

Known weaknesses
----------------

Each item was read again against commit 59a9afe and is still true unless it names the release or commit that mended
it. Each names the releases that it touches and the run that shows it. For release 1.3, F2, F11, L2, L3 and L4 were
read again against commit 8861ea8.

Function and verification
~~~~~~~~~~~~~~~~~~~~~~~~~

F1
   The 1.2 RTL is proved equal to the 1.1 RTL only apart from the gating of the macro clocks. The equivalence checker
   compares the macros at their pins and cannot know that a macro does nothing while its chip enable is low, so
   ``make RELEASE=1.2 equivalence-1.1`` proves a copy of the routed 1.2 netlist with the 15 macro clock pins put back on
   ``clk``; its bad input leaves one macro on its gate and must be refuted. The gating rests on the testbench and on
   the two faults of the 1.2 configuration. Releases 1.2 and 1.2.1 (signoff-15, signoff-17).
F2
   Seven mutants of the default draw survive (10, 17, 90, 95, 97, 100, 102), the same seven on 1.3 (record-1.3), and
   no legal stimulus was found for any (mutants-2). 10, 100 and 90 show only under a core reset of one ``clk`` edge, which the interface forbids. 17
   (inverted clock on the lane 2 sum gate) loads the same value half a cycle early and was judged in zero delay only.
   95, 97 and 102 were argued to change no output, without a proof, since the sign-off's proofs of them ended undecided
   with the macros' read data taken as free. Every release (signoff-17 lists the same seven).
F3
   The second draw (``--seed 2``) caught 27 of 30 and 18 of 20 on the 1.0 RTL, with survivors 6, 13, 26, 93 and 105
   (mutants-2), and 27 of 30 and 19 of 20 on 1.2, with survivors 6, 14, 27 and 93 (mutants-3). 93 is the decimator
   line shifting during a one-edge reset, and 6, 13 and 26 were argued to change no output, without a proof. Whether 14
   and 27 are 13 and 26 of mutants-2 could not be told, since that run's list was not kept, and why 105 is now proved
   equivalent was not examined. On 1.0 the draw caught one control mutant fewer than the 19 recorded before it, for the
   same reason of an unkept list. The draw was not run on 1.1 or on the 1.2.1 configuration.
F4
   The mutants of the SRAM gates hold a gate open. The sign-off sets them aside by rule as changing only a RAM's clock
   while idle, without a proof: 19 in the default draw and 9 in the second. Releases 1.2 and 1.2.1 (signoff-17,
   mutants-3).
F5
   Of the three restart cases, ``restart_step`` passes on the 1.0 RTL too, since a delay step or a write of ``DELAY``
   already clears there, so it covers the combination and not the defect. ``restart_m3`` and ``restart_m4`` fail on
   1.0 (rtl-2). Every release.
F6
   The saturation of the lead counter in the register block is never reached (``thc_registers.sv`` line 196 is
   uncovered in signoff-17), because only streams that break the interface's timing rules reach it. Every release.
F7
   The reset check's bad input removes the reset of ``hreadyout`` only. The scan flush checks shifting alone, in zero
   delay. Capture mode and the test coverage of faults are not checked. The assertions are absent from gate
   simulation, where the netlist has no such modules. Every release (signoff-17).
F8
   The own equivalence check proves the routed netlist of every release in full in about a minute, with every x taken
   as free and ``scan_en`` held at 0; glitches and crossings are not checked. Every release (signoff-17).
F9
   Release 1.0 replays the logged solves when ``ADAPT`` is set again without a clear, and its tap then overshoots by
   about 6% at m = 3 (rtl-2). Mended in release 1.1 (eco-1).
F10
   The hold ECO's selection refuses an endpoint that is not on the scan enable's tree, or whose worst hold starts
   elsewhere, and no bad input showed either refusal at 59a9afe. Mended after 1.2.1 by two bad inputs in the test
   command, ``eco-hold-select-tree-bad`` and ``eco-hold-select-start-bad``; release 1.2.1 itself is unchanged.
F11
   The tests of the 1.3 mends leave parts unreached (rtl-3). The reset skew bench simulates only its named cuts, at
   one phase of ``hclk`` against ``clk``, with no metastability, and a write replayed by an early ``bus_ack`` has no
   test. The history rerun of the first entry of a delay step down is never reached, only that of the second, and no
   case comes near an overwrite of ``r[n - D]`` before sample n, which the mended read no longer tolerates and the
   interface forbids. No assertion checks that a solve with fewer lanes ends before the apply edge of its taps. At two
   lanes only ``lanes_update``, ``lanes_spacing`` and ``ahb`` run, and three, four, five, seven and eight lanes run no
   bench. Release 1.3.

Timing and views
~~~~~~~~~~~~~~~~

T1
   Clock skew of 1.0 and 1.1 over every sink at SS is 56.1 ps on the sign-off's parasitics, 3.9 ps under the limit,
   and 59.8 ps on the flow's extraction, which sets no via resistance and is reported beside it but not judged. The
   capture line registers behind their clock gate arrive last. Mended in release 1.2 (29.1 ps, signoff-14). Its clock
   stage moves a gated branch more than 20 ps late up one level, which moved nothing in gate-1.
T2
   The flow's extraction reads lower slews and slightly better hold than the sign-off, so the ECO stage keeps 25% of
   each slew limit and 8 ps of hold in hand. Hold at FF is +7.3 ps at sign-off on 1.0 and 1.1 and +7.4 ps on 1.2 and
   1.2.1 (signoff-17).
T3
   The timing views of 1.0, 1.1 and 1.2 come from the flow's extraction and the model writer's output as it stands.
   Read back in the parent of 1.2.1 (readback-1), each keeps the hold arc of ``hresetn`` on ``clk`` that the
   constraints make false, calls the reset synchronizers' recovery checks setup checks, and states clock-to-output
   arcs and clock tree paths without the block's derates: clock-to-output up to 36.0 ps optimistic at SS on 1.0 and 1.1
   and 33.9 ps on 1.2, and the latest clock tree path 23.6 to 28.5 ps short of the latest flip-flop, in 1,114 to 1,115
   failing checks at SS. Their abstracts make 70 M9 faults against a parent's straps of the strap's width, because
   each column is open exactly as wide as its strap. Their files are not changed. The views of 1.2.1 mend each point.
T4
   The parent is timed in openroad, the sign-off's timer, and the views are written by the router's timer, which reads
   the kit's conditional AO arcs differently. Three AHB hold checks into ``hresp`` (``hready``, ``hsel``,
   ``htrans[1]``) are 14.7 ps pessimistic in the Liberty view at SS, and are listed, not failed. The constraints of
   each mode and corner are written in openroad for the same reason. Release 1.2.1 (readback-1, signoff-17).
T5
   The ``thc.sdc`` of 1.0 to 1.2 was written in a session with both corners loaded and was not replayed against their
   sign-offs. It is not committed, and the per-corner files of 1.2.1 replace it. Releases 1.0 to 1.2.
T6
   The views' input hold checks are raised to what the writing session measured with a BUFx4_ASAP7_75t_L, the
   integration notes' driver, on every input. A parent that drives a pin harder or softer is not covered by that step.
   Release 1.2.1 (readback-1).
T7
   ``scan_en`` reaches the 84 flip-flops of chain 16 and the ``hclk`` clock gates as a crossing bounded to one shift
   period, without a hold check, as the other crossings between the clocks. A ``-through`` on the port's net to time it
   on both clocks crashed openroad (X3). Release 1.2.1 (eco-2).
T8
   After the ECO of 1.2.1, setup at TT reads +162.3 ps against +162.4 ps on 1.2. Rerouting the scan enable's root net
   changed the coupling on 1,321 nets and the reference register of the port budgets. Release 1.2.1 (eco-2).
T9
   The SRAM views are typical only, so every timing and power figure that rests on them is an estimate. Every release.
T10
   Under the shift constraints of 1.2, which hold ``scan_en`` at 1, OpenSTA turns off the rising CLK-to-GCLK arc of
   every kit clock gate, so about 10,000 registers lose their checks when 1.2's shift mode is replayed with the kit's
   views. The sign-off reads a copy of the views without that condition and is not affected. The shift constraints of
   1.2.1 do not hold ``scan_en``, and their replay matches the sign-off (readback-1). Release 1.2. This was found
   while the replay of 1.2.1 was built and is not in a run record of its own.

Layout, power and drc
~~~~~~~~~~~~~~~~~~~~~

L1
   The power goal of 1.2 is met by 2.2 mW (97.8 of 100 mW), and 22.5 mW of the total is the power that the limits
   assume for the macros, which no design change reaches. Releases 1.2 and 1.2.1 (signoff-17, 97.816 mW).
L2
   The static drop on VSS rose from 1.50% to 1.71% in 1.2 while VDD fell. The rows east of ``u_capture_ram[3]`` and
   ``[8]`` start 0.216 um further east than in 1.1 and miss the VSS strap at x = 115.86 um, so 160 VSS rails there are
   fed from one end under four clock buffers (ir-1). Releases 1.2 and 1.2.1 (signoff-17, 1.71% on VSS). Release 1.2.2
   feeds 158 of them at both ends by a metal-only ECO (eco-3, 1.16% on VSS in signoff-18). Two sites under clock wires,
   at y = 73.44 and 157.14 um, stay fed from the east. Every rail end beside a macro column is still fed from one side
   where the strap beyond it lies under the macro or its halo: 219 VSS and 214 VDD ends over 3.4 um, up to 5.2 um, and
   the worst point of each rail lies at such an end (eco-3). Release 1.3 feeds all 160 in its grid stage, before
   placement (layout-1.3), and its worst points lie at such ends too: 8.49 mV on VDD at (140.24, 98.55) and 7.49 mV on
   VSS at (70.23, 120.42) (record-1.3). The mend for a later layout is to run the rows and rails through the halos to the
   macro edge and to check in the grid stage that no cell is more than 3.4 um of rail from a via stack. Every release.
L3
   IR drop is static, with the M9 pins as ideal supplies. It leaves 1.3 mV of the 2% limit on VDD to the parent's grid
   in 1.0 and 1.1, 1.8 mV on VSS in 1.2 and 1.2.1 (signoff-17, 10.77 mV of 12.6 mV), 4.25 mV on VDD in 1.2.2
   (signoff-18, 8.35 mV), and 4.11 mV on VDD in 1.3 (record-1.3, 8.49 mV).
L4
   The drc check judges 64 of the die's 320 windows a draw, and markers in the 13 to 17 rules that the kit's stock blocks
   break too (51,482 in signoff-18) are not judged. Four more draws passed on the GDS of 1.0, whose windows were not
   kept, and four on the GDS of 1.2.1, which together checked 197 distinct windows (``runs/drc-seeds.rst``). On the GDS
   of 1.2.2, 40 draws passed and checked 283 windows. 66 of the 73 windows that the grid ECO changed were checked, and
   7 never were, each mostly over a macro and holding only wires of rerouted nets (``runs/drc-seeds-1.2.2.rst``). The
   new layout of 1.3 passed five draws, which checked 200 of the 320 windows (``runs/drc-seeds-1.3.rst``). Every
   release.
L5
   The frozen check of 1.1 refuses fill cells as exceptions, since removed fill is no placement change to it, so the
   five fill cells that the ECO took out under the new cells are listed in ``runs/eco-1.rst`` and the ECO's own list,
   not under ``except``. The router moved the wires of two nets next to the changed ones. Release 1.1 (eco-1).
L6
   The abstract read-back's bad input with an obstruction over a pin counts the pin as covered only if the obstruction
   reaches past the die edge. One inside the die still let the router reach the pin. Release 1.2.1 (readback-1).
L7
   The activity for power comes from a simulation without cell delays, so glitch power is left out (the sign-off's
   note in signoff-17). Every release.

The tools
~~~~~~~~~

X1
   The equivalence check of the ECO netlists is guided by hints that ``scripts/eco_hints.py`` builds from the
   intermediate netlists of both syntheses. Without them it ended undecided, and another synthesis version may change
   their format. Releases 1.1, 1.2 and 1.2.1 (1.2.1 takes the hints of 1.2).
X2
   The sign-off's rtl check passes, but 2,383 of its 44,825 compare points (2,384 of 44,810 in 1.0, 2,385 in 1.1, and
   2,378 of 44,840 in 1.3, signoff-19) rest on 20,000 random cycles rather than a proof. They are all products and sums behind the multipliers, whose upper bits
   its SAT sweep (conflict limit 3,000) cannot decide between the RTL's and the synthesized structure (rtl-1,
   signoff-8, signoff-17). The own equivalence check proves them (F8). Every release.
X3
   A ``-through`` on the net of the ``scan_en`` port in the shift constraints crashed openroad (signal 11), and timing
   ``scan_en`` on both clocks with false paths for the other clock's launch failed the sign-off's constrained and
   exceptions checks, because false paths override the crossing bound. Release 1.2.1. Both were seen while the shift
   constraints of 1.2.1 were written, before run eco-2, and are in no run record of their own.

Building and checking
---------------------

The make targets build release 1.0 unless ``RELEASE=1.1``, ``RELEASE=1.2``, ``RELEASE=1.2.1``, ``RELEASE=1.2.2`` or
``RELEASE=1.3`` is given, which takes the build folder ``build/thc-1.1`` to ``build/thc-1.3``, the design file of that
release's patched copy (1.2.1 and 1.2.2 take 1.2's) and its configuration in ``signoff/``. Each layout or ECO stage
writes its own database, so a stage can be run again alone. ``make test`` and ``make signoff`` build release 1.3
alone. The targets of the earlier releases stay for their commits: the 1.0 layout and sign-off were last run at
f08c2ec (signoff-12), the ECO of 1.1 at db07cfd (signoff-13), the 1.2 layout at e41de18 (signoff-15), the hold ECO of
1.2.1 at 59a9afe (signoff-17) and the grid ECO of 1.2.2 at 06ef75d (signoff-18), and none of them has been run since.

.. list-table:: Make targets by release
   :header-rows: 1

   * - target
     - builds
   * - ``make gds views``
     - the 1.0 layout to GDS and its views, in ``build/thc``
   * - ``make signoff-1.0``
     - the whole 1.0 sign-off: layout, ``signoff run signoff/thc.toml`` and every own check
   * - ``make eco-source``
     - the patched copy ``build/thc-1.1/src/`` and its design file
   * - ``make eco-1.1``
     - the 1.0 layout, then the ECO, into ``build/thc-1.1``
   * - ``make RELEASE=1.1 gds views``
     - the 1.1 GDS and views
   * - ``make signoff-1.1``
     - the 1.0 layout, the ECO and the whole 1.1 sign-off with every own check on 1.1
   * - ``make power-source``
     - the 1.2 copy ``build/thc-1.2/src/`` of the 1.1 copy, its design file and the comparison of its bench
   * - ``make RELEASE=1.2 gds views``
     - the 1.2 layout to GDS and its views, in ``build/thc-1.2``
   * - ``make signoff-1.2``
     - release 1.2 as released: its layout, ``signoff run signoff/thc-1.2.toml`` and every own check on 1.2
   * - ``make RELEASE=1.2.1 eco gds views``
     - the hold ECO on the routed 1.2 database, its GDS, and the views from a parasitics-only sign-off run
   * - ``make RELEASE=1.2.1 readback-timing readback-timing-bad``
     - the parent timed with the Liberty views and flat, compared, with the two bad views
   * - ``make RELEASE=1.2.1 abstract-readback abstract-readback-bad``
     - the abstract in a parent floorplan, every pin routed, with four bad abstracts
   * - ``make RELEASE=1.2.1 sdc-replay sdc-replay-bad``
     - the constraints of each mode and corner timed against the sign-off's endpoints
   * - ``make RELEASE=1.2.2 eco gds views``
     - the grid ECO on the routed 1.2.1 database, its GDS, and the views from a parasitics-only sign-off run
   * - ``make RELEASE=1.2.2 grid-changes rail-ends drc-coverage``
     - the list of shapes that the grid ECO changed, the rail ends fed from one side before and after it, and the drc
       windows of every draw counted against the change list
   * - ``make signoff-1.2.1``
     - release 1.2.1 as released: the 1.2 layout, the hold ECO, ``signoff run signoff/thc-1.2.1.toml`` and every own
       check
   * - ``make signoff-1.2.2``
     - release 1.2.2 as released: the 1.2 layout, both ECOs, the views, ``signoff run signoff/thc-1.2.2.toml`` and
       every own check, the read-backs included
   * - ``make RELEASE=1.3 mend-source mend-model``
     - the 1.3 copy ``build/thc-1.3/src/`` of the 1.2 copy, its design file, and the model's checks on it
   * - ``make RELEASE=1.3 reset-skew bench-lanes2 history-paced``
     - the benches of the 1.3 mends on the 1.3 copy; each target with ``-before`` runs them on the 1.2 copy, where
       every run must fail
   * - ``make RELEASE=1.3 gds views``
     - the 1.3 layout to GDS and its views from a parasitics-only sign-off run, in ``build/thc-1.3``
   * - ``make signoff``
     - the newest release, 1.3: the layout, the views, ``signoff run signoff/thc-1.3.toml`` and every own check, the
       mends' benches and the read-backs included
   * - ``make RELEASE=1.3 views-commit``
     - copy fresh views into the release's folder (``views-1.3/``) after a layout change
   * - ``make docs docs-bad``
     - every document of ``doc/``, ``runs/`` and ``tools/`` parsed, a warning failing it, and a bad table refused
   * - ``make model``, ``make -C model check``
     - the C model and the 1.0 test cases; the model's own convergence checks
   * - ``make doc/integration_pins.rst``
     - the pin tables of the integration reference

The test command, ``make test``, which CI runs from ``.ci/run``, first parses every document (``make docs docs-bad``).
It then makes the 1.2 and 1.3 copies and runs the model's checks on the 1.3 copy, ``signoff run signoff/thc-1.3.toml
--only lock,design,bench,coverage,mutants``, and the benches of the 1.3 mends on the 1.3 copy and, where each run must
fail, on the 1.2 copy. It builds the 1.3 layout through detailed routing and the ECO stage, and runs the route gate,
which fails on router violations or negative extracted slack that ``signoff/pending`` does not hold open, the
equivalence check of the routed netlist against the 1.3 RTL, ``signoff run --early`` on the placed DEF, the floorplan
and scan target check, the utilization and SLVT share checks, the scan flush and the four-state reset check, both
assertion benches, and the abstract with its equality with 1.2.1's, its pin comparison and its read-back into a parent
floorplan, each own check with its bad input. The read-back of the timing views needs the sign-off's parasitics, so it
runs in ``make signoff``.

``make signoff`` builds release 1.3 to GDS and views, runs the sign-off command, and then the route gate, the
utilization, SLVT share and clock tree checks at SS, TT and FF (judged on the sign-off's own parasitics, with the
flow's figures beside them), the solver's timing at the 128x64 macro with the SRAM gate and chip enables, the hold into
the macro inputs at FF, the netlist simulations, the equivalence check, the views check, the assertion tests, the
model's checks, the mends' benches both ways, the abstract's equality with 1.2.1's and its pin comparison, the abstract
and timing read-backs, the replay of the constraints against the sign-off's endpoints and the power breakdown
(``build/thc-1.3/power_breakdown.rst``), each with its bad inputs. Every step runs, and any failure fails the target.
The own checks read the final DEF. The whole sign-off targets of the earlier releases run the checks of their own
release, as they did at their commits.

.. table:: Run times on a 15-core machine

   =====================  ==========  ==========  =====================================================
   command                commit      minutes     run and load
   =====================  ==========  ==========  =====================================================
   ``make test``          30fd600     12.9        ci-1, alone, before release 1.2
   ``make test``          7b38c8c     18.7        ci-2, alone, with release 1.2
   ``make test``          6ddfd4e     38.2        ci-3, with the 1.2.1 steps, beside a whole sign-off
   ``make test``          26c59ab     20.8        ci-4, alone, with the 1.2.1 steps
   ``make test``          487104b     25.7        ci-5, alone, with the document check and new bad inputs
   ``make signoff-1.0``   f08c2ec     42          signoff-12, beside the release 1.2 checks
   ``make signoff-1.1``   db07cfd     54          signoff-13, beside the 1.2 sign-off for 20 minutes
   ``make signoff-1.2``   b78b214     52          signoff-14, beside signoff-13 for 20 minutes
   ``make signoff-1.2``   e41de18     62          signoff-15, beside other work
   ``make signoff``       a0c9b89     85.5        signoff-16, alone, release 1.2.1
   ``make signoff``       59a9afe     91.4        signoff-17, alone, release 1.2.1
   ``make test``          06ef75d     39.7        ci-6, with the 1.2.2 steps, beside signoff-18 and drc seeds
   ``make signoff``       06ef75d     143.6       signoff-18, release 1.2.2, beside drc seeds and ci-6
   ``make test``          c43839e     12.3        ci-7, release 1.3 alone, beside the start of a whole sign-off
   ``make signoff``       8861ea8     99.6        signoff-19, release 1.3, beside the release run for 30 minutes
   ``make test``          a1a4b59     15.4        ci-8, release 1.3 alone, beside four drc draws
   ``make test``          29faff5     13.9        ci-9, release 1.3 alone, with nothing beside it
   =====================  ==========  ==========  =====================================================

Layout stages run on 8 threads and the equivalence on 4. Earlier whole sign-offs took 60 to 75 minutes and up to
14 GB under load, most of it the rtl check. ``make signoff`` of 1.2.1 also extracts the parasitics for the views and
runs the read-backs, which makes it the longest.
