===========================
Pachino-THC integration
===========================

``thc`` is delivered as one flat hard macro on ASAP7, 190.944 x 159.84 um, with 15 SRAM macros inside. Its signal pins sit
on the die edges (M4 on the west and east, M5 on the south and north), and its supplies are straps on M9.
The main clock ``clk`` (678.168 ps) enters at the southwest corner, and the 250 MHz AHB-Lite port on ``hclk`` sits on the
south edge. The function behind the ports is given in the interface specification (*Pachino-THC interface*).

Six releases share these pins. Release 1.1 is a functional ECO of the 1.0 layout, and release 1.2 is a new layout
of the 1.1 function in which each SRAM's clock runs only in the cycles that read or write it. Release 1.2.1 is the 1.2
layout with one hold buffer added on the scan enable by ECO, and hand-off views written from the sign-off's own
parasitics and read back in a parent. Release 1.2.2 is the 1.2.1 layout with part of its VSS grid mended by a
metal-only ECO, with the netlist and abstract of 1.2.1. Release 1.3 is a new layout of the 1.2 function with five RTL
mends (the lane schedule below six lanes, the history read and two reset crossings), with the abstract of 1.2.1. The six
drop into the same place, with the same pins and supplies; their timing views, clock insertion and power differ as given
below, and the abstract of 1.2.1, 1.2.2 and 1.3 leaves more room on M9 beside each supply strap.

The SRAMs have typical-only timing and power views, so every timing and power figure below that rests on them is an
estimate. Each figure names the run or layout it was measured on.

.. image:: images/thc_units.png
   :width: 480
   :alt: placement of thc coloured by unit

The picture shows the placement of the route-8 layout (commit a8182d7) coloured by unit (``make doc/images/thc_units.png``): lanes in green,
capture and history interface in yellow, reference path in cyan, branch cancellers in magenta, correlation, solver and
steering in red, and the bus slave with its registers and reset synchronizers in dark green. The SRAMs are drawn as
outlines. Only registers and lane cells carry their unit in the flat netlist, so the other cells take the unit of most of
their neighbours.

Views
=====

``make views`` writes every view from the routed layout into ``build/thc/views/``, and ``make RELEASE=1.1 views``
those of release 1.1 into ``build/thc-1.1/views/``. Release 1.1 is a functional ECO of the 1.0 layout (seven cells
added and one removed beside the register block, every clock net and every other cell unchanged), so its abstract
equals 1.0's byte for byte, and its committed views are in ``views-1.1/``. Its timing views differ from 1.0's by up to
6.4 ps, since the flow's extraction of 1.1 differs from 1.0's on 1,397 nets after the reroute. ``make RELEASE=1.2
views`` writes those of release 1.2 into ``build/thc-1.2/views/``. Its floorplan places every pin from
``views/thc.lef``, and its abstract equals 1.0's byte for byte (``make RELEASE=1.2 power-lef``); its timing views are
in ``views-1.2/``.

``make RELEASE=1.2.1 views`` writes those of release 1.2.1 into ``build/thc-1.2.1/views/``, from the parasitics that
the sign-off extracts from the layout (one extraction, the same for every corner). ``thc.spef`` is that extraction. Each
Liberty view is written in a session of one mode and one corner, and the constraints are written one file a mode and
corner, since their reset bounds take that corner's own mean clock arrival. The abstract equals 1.0's but for the M9
obstruction (``make RELEASE=1.2.1 abstract-pins``). The committed views are in ``views-1.2.1/``. The views' folder also
holds the constraints that the parent needs beside the Liberty views (``thc_parent_<mode>_<corner>.sdc``), since the
Liberty views cannot state them (Bounded paths, below).

``make RELEASE=1.2.2 views`` writes those of release 1.2.2 into ``build/thc-1.2.2/views/`` in the same way, from the
parasitics of its own sign-off. Its abstract equals 1.2.1's byte for byte (``make RELEASE=1.2.2 abstract-same``), and
so does ``thc.v`` (``netlist-same``). Its four Liberty views are in ``views-1.2.2/``, and its abstract is that of
``views-1.2.1/``.

``make RELEASE=1.3 views`` writes those of release 1.3 into ``build/thc-1.3/views/`` in the same way, from the
parasitics of its own sign-off. Its abstract equals 1.2.1's byte for byte (``make RELEASE=1.3 abstract-same``), and its
four Liberty views are in ``views-1.3/``.

.. table:: Views

   ====================  ==========================  ==============================================================  =====================
   view                  file                        contents                                                        committed
   ====================  ==========================  ==============================================================  =====================
   layout                ``thc.gds``                 merged GDS; the SRAMs have no layout and stay empty cells       no
   abstract              ``thc.lef``                 outline, pins, obstructions                                     ``views*/thc.lef``
   timing, slow corner   ``thc_ss.lib``              Liberty at SS, functional mode                                  ``views*/thc_ss.lib``
   timing, fast corner   ``thc_ff.lib``              Liberty at FF, functional mode                                  ``views*/thc_ff.lib``
   shift timing (1.2.1)  ``thc_shift_ss.lib``        Liberty at SS in scan shift                                     ``views-1.2.1/``
                         ``thc_shift_ff.lib``        Liberty at FF in scan shift                                     ``views-1.2.1/``
   netlist               ``thc.v``                   routed netlist                                                  no
   parasitics            ``thc.spef``                extracted parasitics (the sign-off's in 1.2.1)                  no
   constraints           ``thc.sdc``                 functional constraints of the final session, resolved (to 1.2)  no
   constraints (1.2.1)   ``thc_func_ss.sdc``         each mode (func, shift) at SS, TT and FF, resolved              no
   parent (1.2.1)        ``thc_parent_func_ss.sdc``  the bounded paths for a parent, each mode at SS and FF          no
   ====================  ==========================  ==============================================================  =====================

In 1.2.1, ``thc.sdc`` is replaced by the six files of each mode and corner (``thc_shift_tt.sdc`` and so on), and the timing views of 1.2.1 are those of
``views-1.2.1/`` (``thc_ss.lib`` and ``thc_ff.lib`` in functional mode, and the two of scan shift).

The timing arcs of the Liberty views that pass through an SRAM are estimates as well.

The Liberty views of 1.2.1 carry the block's own on-chip variation: 5% on cell and net delays, early and late, and 10%
on the SRAMs. A chip must therefore not derate the ``thc`` instance again. The model writer puts the derates into the
setup, hold and recovery arcs but not into the clock-to-output arcs and the clock tree paths, and it keeps checks that
the constraints make false, so ``scripts/liberty_fix.py`` corrects its output. Every change is printed in the views'
log, and the script fails if an arc it names is not found.

.. table:: Corrections of the written Liberty views (release 1.2.1)

   =========================================  =====  =====================================================================
   arcs                                       mode   correction
   =========================================  =====  =====================================================================
   ``hresetn`` hold against ``clk``           func   removed: the constraints take no hold check across the crossing
   ``scan_en`` hold against ``hclk``          shift  removed: the path into chain 16 is a bounded crossing with no hold
   ``rst_n`` setup against ``clk``, ``hclk``  func   made recovery checks, as the flip-flops' asynchronous sets are
   ``hresetn`` setup against ``clk``          func   made a recovery check, as the fabric reset synchronizer's sets are
   every clock-to-output arc                  both   derated by 1.05 (late) and 0.95 (early, the arc with an sdf_cond)
   the min and max clock tree paths           both   derated by 0.95 and 1.05; they then equal the earliest and latest
                                                     flip-flop arrival of the writing session
   the hold checks of the data inputs         both   raised to the hold measured in the writing session with a
                                                     BUFx4_ASAP7_75t_L on every input, where that is more; the writer
                                                     counts an input net's wire again beside the parent's driver
   =========================================  =====  =====================================================================

The released views of 1.0, 1.1 and 1.2 stay as they were handed off. What the read-back found in them is given under
Read-back below.

Pins
====

Offsets are measured from the lower-left corner of the die along the edge (x on the south and north edges, y on the west
and east edges) to the pin centre. A bus takes one row with the range of its offsets and the smallest distance between two
of its pins. The bits of a bus are not placed in index order, so the LEF gives the place of each bit. A bus spread along its
edge, such as the scan ports, gets one row for each bit.

The clock column names the clock of the registers behind the port in functional mode. ``rst_n`` and ``hresetn`` reach
registers on both clocks, through the reset synchronizers. ``none`` marks a port without a timed path in functional mode:
``scan_en`` and ``test_mode``, which are held at 0 there, and ``hburst``, ``hprot`` and ``htrans[0]``, which the slave does
not read. The table of registers gives the first register behind every input and the last one before every output, with
its RTL name, from the routed netlist. The timed paths of ``rst_n`` also end at the test bypass gates of the two reset
synchronizers (``u_bypass``).

.. include:: integration_pins.rst

``clk`` and ``rst_n`` sit next to each other at 11.820 and 11.916 um on the south edge, at the southwest corner. The tables
come from the layout in ``build/thc`` by ``make doc/integration_pins.rst``, here the route-8 layout of commit a8182d7.

Clock insertion
===============

The parent's clock budget needs the delay from the ``clk`` pin to the block's clock sinks. The clock runs from the pin
through a trunk of two buffers to the centroid of the correlation lanes, and from there through the tree. The figures
below are the rising edge of ``clk`` at SS, TT and FF on the layout of release 1.0 (commit 80f094a).

The signed-off figures rest on the parasitics that the sign-off extracted from this layout in the release run
release-1, read by ``make clock-tree CLOCK_SPEF_DIR=build/signoff/release/parasitics``, which takes ``SS.spef``,
``TT.spef`` and ``FF.spef`` from that folder for the three corners. The sign-off sets via resistances that the flow's
own extraction does not, and it extracts the layout once with the kit's single set of rules, so the three files hold
the same parasitics. The figures on the flow's extraction (``make clock-tree-flow``, on ``build/thc/final.spef``) are
given beside the signed-off ones and are not judged against the limits.

.. table:: Insertion delay of clk from the pin (ps, layout of release 1.0)

   ==============================  ==============  ==============  ==============  ==============  ==============  ==============
   sinks                           SS sign-off     SS flow         TT sign-off     TT flow         FF sign-off     FF flow
   ==============================  ==============  ==============  ==============  ==============  ==============  ==============
   14,570 flip-flops               290.1 to 346.2  278.6 to 338.4  222.9 to 270.5  209.7 to 257.9  181.1 to 229.9  165.9 to 215.1
   flip-flops, mean                311.1           302.3           238.3           225.1           198.1           182.9
   50 clock gates                  163.4 to 275.5  154.3 to 265.4  127.5 to 209.9  114.2 to 195.6  107.4 to 173.1  92.1 to 157.1
   15 SRAM clock pins              311.6 to 339.7  302.2 to 330.7  232.2 to 255.1  218.8 to 241.8  187.7 to 207.9  172.3 to 192.6
   297 port registers, mean        305.7           296.7           232.5           219.0           191.5           176.0
   port registers from their mean  -8.8 to +11.0   -9.3 to +12.7   -7.6 to +8.6    -7.8 to +9.6    -6.7 to +6.9    -6.9 to +7.6
   skew over every sink            56.1            59.8            47.6            48.2            48.8            49.2
   ==============================  ==============  ==============  ==============  ==============  ==============  ==============

The limits are 380 ps of insertion delay and 60 ps of skew at every corner, and the port registers must lie within
25 ps of their mean. Signed-off skew at SS is 56.1 ps, 3.9 ps under the limit, where the flow's extraction reads
59.8 ps. The latest sinks are the capture line registers behind their clock gate. The earliest are the transmit
registers near the trunk's start at SS, and a read register of the first history SRAM at TT and FF. The SRAM clock pins
lie inside the range of the flip-flops, so the skew over every sink equals the skew over the flip-flops. Every arrival
in the table is 8 to 16 ps earlier on the flow's extraction than on the sign-off's.

Release 1.1 holds every clock net of this layout. Read with the parasitics that the sign-off extracted from the 1.1
layout in run signoff-9, its figures equal those of the table to 0.1 ps (the largest port register offset at TT is
+8.5 ps against +8.6 ps).

Release 1.2 has a tree of its own (layout gate-1). Each SRAM's clock pin is driven by an ICGx8DC clock gate placed
beside it, enabled by the SRAM's chip enable, open during the core reset and in scan shift. A BUFx12f of its own
feeds each gate from the tree net two levels above the nearest ungated leaf, which lands the SRAM pin among that leaf's
registers. The figures below are from the parasitics that the sign-off extracted from the 1.2 layout in run
signoff-14, read by ``make RELEASE=1.2 clock-tree`` in that run.

.. table:: Insertion delay of clk from the pin (ps, sign-off's parasitics, layout of release 1.2)

   ==============================  ==============  ==============  ==============
   sinks                           SS              TT              FF
   ==============================  ==============  ==============  ==============
   14,570 flip-flops               295.8 to 324.8  225.3 to 251.7  184.6 to 215.4
   flip-flops, mean                309.5           237.6           197.8
   65 clock gates                  176.5 to 284.1  138.4 to 218.5  117.1 to 181.9
   15 SRAM clock pins              299.4 to 324.4  226.9 to 247.1  186.0 to 203.6
   SRAM clock pin slew, largest    35.2            24.5            19.0
   297 port registers, mean        306.6           232.2           190.3
   port registers from their mean  -9.8 to +10.1   -6.6 to +8.4    -5.4 to +7.6
   skew over every sink            29.1            26.4            30.8
   ==============================  ==============  ==============  ==============

The 65 clock gates are the 50 of 1.0 and the 15 SRAM gates. The SRAM clock pins again lie inside the range of the
flip-flops. The SRAM clock pin slew is held to 60 ps at TT; on release 1.0 it is 41.4 ps at TT (62.4 ps at SS).

The sign-off's own mean clock arrival at the port registers is 287.9 ps at SS, 221.2 ps at TT and 184.3 ps at FF
(signoff-6), over its 329 port registers.

Release 1.2.1 keeps every clock net of 1.2. Its insertion from a BUFx4_ASAP7_75t_L at each clock pin, on the parasitics
that the sign-off extracted from it, early arrival at the earliest flip-flop and late at the latest (run readback-1):

.. table:: Insertion delay from the pin (ps, sign-off's parasitics, release 1.2.1)

   =================================  ==============  ==============  ==============
   sinks                              SS              TT              FF
   =================================  ==============  ==============  ==============
   ``clk``, 14,585 flip-flops         249.7 to 324.8  192.6 to 251.7  158.5 to 215.5
   ``clk``, mean                      286.3           220.4           183.8
   ``hclk``, 86 flip-flops            50.0 to 61.6    37.2 to 45.7    29.9 to 36.7
   ``hclk``, mean                     55.8            41.4            33.3
   =================================  ==============  ==============  ==============

The Liberty views of 1.2.1 state these as their clock tree paths, within 0.9 ps at the slew that the BUFx4 gives.

Release 1.3 is a new layout with a tree of its own, built as for 1.2. Its insertion, measured in the same way on the
parasitics that the sign-off extracted from it (run record-1.3), is:

.. table:: Insertion delay from the pin (ps, sign-off's parasitics, release 1.3)

   =================================  ==============  ==============  ==============
   sinks                              SS              TT              FF
   =================================  ==============  ==============  ==============
   ``clk``, 14,589 flip-flops         251.4 to 334.4  193.3 to 260.1  158.3 to 219.3
   ``clk``, mean                      284.6           219.1           182.8
   ``clk``, 65 clock gates            165.8 to 279.5  129.7 to 213.6  108.5 to 176.9
   ``hclk``, 87 flip-flops            48.3 to 59.8    35.8 to 44.2    28.7 to 35.4
   ``hclk``, mean                     54.0            39.9            32.1
   =================================  ==============  ==============  ==============

The Liberty views of 1.3 state the flip-flop range as their clock tree paths, within 0.9 ps.

The input and output delays of the sample ports count from the mean clock arrival inside the block. The parent must
therefore clock the registers on its side of these ports about one port register mean later than the edge at the ``clk``
pin (about 285 ps at SS), or take the difference out of its own budgets. The same holds for ``hclk``, whose insertion is
given above for 1.2.1 and 1.3.

Port budgets
============

The constraints give each port group its share of the clock period outside the block. The delays count from the mean
clock arrival at the block's registers, so a parent that clocks its side of a port at the ``clk`` pin sets its delays
relative to the edge at the pin plus that mean. The tables below are what a parent's constraints need, and the
read-back writes its parent's constraints from them alone.

.. table:: Clocks

   =====  =====  =========  =================  ================
   clock  mode   period     setup uncertainty  hold uncertainty
   =====  =====  =========  =================  ================
   clk    func   678.168    20                 8
   hclk   func   4000       120                8
   clk    shift  10000      120                8
   hclk   shift  10000      120                8
   =====  =====  =========  =================  ================

.. table:: Mean clock arrival at the registers

   =====  =====  =====  =====
   clock  SS     TT     FF
   =====  =====  =====  =====
   clk    284.6  219.1  182.8
   hclk   54.0   39.9   32.1
   =====  =====  =====  =====

The mean arrivals are in ps from the edge at the pin, over the rising-edge flip-flops of each clock, each midway between
its early and late arrival, on the parasitics that the sign-off extracted from the layout of release 1.3 (run
record-1.3). Clock gates and SRAMs are not counted. Each clock pin is driven by a BUFx4_ASAP7_75t_L. For releases 1.2.1
and 1.2.2 they are 286.3, 220.4 and 183.8 ps on ``clk`` and 55.8, 41.4 and 33.3 ps on ``hclk`` (readback-1).

.. table:: Port drive

   =========  =================  =====
   direction  driving cell       load
   =========  =================  =====
   input      BUFx4_ASAP7_75t_L
   output                        5
   =========  =================  =====

.. table:: Port budgets in functional mode

   =====  =========  =========  ==========  ==========  ========================================================================
   clock  input max  input min  output max  output min  ports
   =====  =========  =========  ==========  ==========  ========================================================================
   clk    270        0                                  ``tx_*``, ``rx*_in_*``
   clk                          370         0           ``rx*_out_*``
   clk    270        0                                  ``scan_en``, ``test_mode``, ``scan_in[0:15]``
   clk                          370         0           ``scan_out[0:15]``
   clk    270        0                                  ``rst_n``
   hclk   2000       0                                  ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hburst``, ``hprot``,
                                                        ``hwdata``, ``hready``, ``hresetn``
   hclk                         2000        0           ``hrdata``, ``hreadyout``, ``hresp``
   hclk   270        0                                  ``scan_in[16]``
   hclk                         370         0           ``scan_out[16]``
   =====  =========  =========  ==========  ==========  ========================================================================

The sample ports have a register within 10 um of the pin, and ``hrdata``, ``hreadyout`` and ``hresp`` come straight from
flip-flops. In scan shift both clocks run at 100 MHz, and every port has 3,000 ps on each side. From release 1.2.1
``scan_en`` is timed in shift like the other tester inputs, where the earlier releases hold it high.

.. table:: Port budgets in scan shift

   =====  =========  =========  ==========  ==========  ========================================================================
   clock  input max  input min  output max  output min  ports
   =====  =========  =========  ==========  ==========  ========================================================================
   clk    3000       0                                  ``tx_*``, ``rx*_in_*``, ``scan_en``, ``test_mode``, ``rst_n``, ``scan_in[0:15]``
   clk                          3000        0           ``rx*_out_*``, ``scan_out[0:15]``
   hclk   3000       0                                  ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hburst``, ``hprot``,
                                                        ``hwdata``, ``hready``, ``hresetn``, ``scan_in[16]``
   hclk                         3000        0           ``hrdata``, ``hreadyout``, ``hresp``, ``scan_out[16]``
   =====  =========  =========  ==========  ==========  ========================================================================

.. table:: Ports held constant

   =============  =====  =====
   port           mode   value
   =============  =====  =====
   ``scan_en``    func   0
   ``test_mode``  func   0
   ``rst_n``      shift  1
   ``hresetn``    shift  1
   =============  =====  =====

.. table:: Untimed pins

   =====  ==============================================  ==========================================
   mode   pins                                            reason
   =====  ==============================================  ==========================================
   func   ``scan_en``, ``test_mode``                      held at 0
   func   ``hburst``, ``hprot``, ``htrans[0]``            not read by the slave
   shift  ``rst_n``, ``hresetn``                          held at 1
   shift  ``test_mode``                                   reaches only the reset bypass gates, which
                                                          the resets held at 1 close
   shift  ``hburst``, ``hprot``, ``htrans[0]``            not read by the slave
   =====  ==============================================  ==========================================

The clocks are asynchronous to each other. A path from a port on one clock to a register on the other is bounded
instead of timed against a clock edge, and has no hold check. The resets end at synchronizers that take them
asynchronously, and ``scan_en`` also reaches the flip-flops of chain 16 (84, and 85 in 1.3) and the clock gates on
``hclk``. Each bound
counts from the mean arrival of the port's own clock, as its input delay does.

.. table:: Bounded paths

   ===========  ========  =====  ========  ==========
   port         to clock  mode   bound     hold check
   ===========  ========  =====  ========  ==========
   ``rst_n``    clk       func   678       none
   ``rst_n``    hclk      func   678       none
   ``hresetn``  clk       func   2678      none
   ``scan_en``  hclk      shift  10000     none
   ===========  ========  =====  ========  ==========

The Liberty views cannot state these bounds, so they give a check against the clock edge on each instead. The parent's
constraints must set them as ``set_max_delay -ignore_clock_latency`` from the port, with the mean arrival added as the
port's input delay adds it, and ``set_false_path -hold`` from the port. The views' folder has them ready for each mode
and corner (``thc_parent_func_ss.sdc`` and so on).

Resets
======

The two resets are independent, and each may be asserted alone, together with the other or during a transfer.

.. table:: Reset rules

   ===========  ============================  =======================================================================================
   reset        minimum                       effect
   ===========  ============================  =======================================================================================
   ``rst_n``    low for two ``clk`` periods   asynchronous, active low. Clears the canceller to bypass with taps zero, D zero and
                (1.36 ns)                     adaptation off, through a three-stage synchronizer into ``clk`` and a two-stage one
                                              into ``hclk``. AHB-Lite transfers end with ERROR while the core is in reset,
                                              except at the reset's first ``hclk`` edges as the interface specification
                                              (*Transfer outcomes*) gives.
   ``hresetn``  low at one rising edge of     synchronous to ``hclk``, active low. Resets the bus interface at once and the
                ``hclk``                      ``clk`` end of the handshake through a three-stage synchronizer. The canceller keeps
                                              running with its configuration, and a write in progress when ``hresetn`` falls is
                                              done whole or not at all.
   ===========  ============================  =======================================================================================

Every flip-flop outside the synchronizers that has a reset is reset synchronously, because the ASAP7 scan flip-flop has
no asynchronous reset, so both clocks must run while a reset is released. The synchronous resets last at least three
``clk`` cycles and two ``hclk`` cycles after the release. A sequence from power-up is:

1. Start ``clk`` and ``hclk``, and hold ``test_mode`` and ``scan_en`` low.
2. Assert ``rst_n`` and ``hresetn`` for at least their minimum lengths.
3. Release both. The bus interface takes a transfer in the first ``hclk`` cycle after ``hresetn`` rises and inserts wait
   states until the ``clk`` end is out of reset.
4. A transfer in the two or three ``hclk`` cycles after ``rst_n`` rises gets either ERROR or OKAY after wait states, and
   every later one gets OKAY.

Scan
====

The block has 17 scan chains of 14,648 flip-flops in all (14,653 in 1.3), stitched by placement. No chain mixes clocks. The reset
synchronizers are not scanned, and ``test_mode`` bypasses them.

.. table:: Scan chains (route-8 layout)

   ==========  =====  ==========  ========================================
   chains      clock  flip-flops  ports
   ==========  =====  ==========  ========================================
   0 to 15     clk    910 or 911  ``scan_in[0..15]``, ``scan_out[0..15]``
   16          hclk   84 or 85    ``scan_in[16]``, ``scan_out[16]``
   ==========  =====  ==========  ========================================

Chains 3, 7, 11 and 15 hold 911 flip-flops and the other chains on ``clk`` hold 910. Release 1.2 has chains of the same
lengths on the same pins, each starting and ending at the flip-flops nearest its pins, and its own order in
``build/thc-1.2/chains.txt``; the scan flush passed on all of them. The order of every chain is in
``chains.txt``, which the scan stitching writes next to the layout. ``scan_en`` high shifts every chain, and the clock gates
open on it. Shift is timed at 100 MHz on both clocks, where sign-off run signoff-6 found +394.0 ps of setup slack at SS.
The scan flush bench passed on all 17 chains of the same layout. In release 1.3 the odd chains on ``clk`` hold 911
flip-flops and the even ones 910, and chain 16 holds 85, one more for the copy of the core reset that a read completes
on; the scan flush passed on all 17 on the layout of record-1.3.

Up to release 1.2 the shift constraints hold ``scan_en`` high, so its own paths are not timed. From 1.2.1 it is a tester
input on ``clk`` with 3,000 ps late and 0 ps early after the mean clock arrival, like the scan data, and its path into
chain 16 and the gates on ``hclk`` is bounded to one shift period (10,000 ps after the mean ``clk`` arrival) with no
hold check (Port budgets). On the 1.2 layout it missed hold at FF by 11.8 ps at two flip-flops of the steering next to
the pin; the hold buffer of release 1.2.1 lifts them to +28.6 ps (run eco-2). In 1.2.1 shift has +439.5 ps of setup
slack at SS and +7.4 ps of hold at FF, both on register paths; ``scan_en`` itself has +5,512.9 ps of setup into the
``clk`` registers and +6,608.1 ps inside its bound at SS. Release 1.3 mends the same hold in its layout: after the
global route, a session under the shift constraints puts a delay cell in front of each scan enable net whose endpoints
miss 25 ps of hold at FF. In the 1.3 layout every endpoint had 39.1 ps there, so none was added, and the sign-off found
+420.0 ps of shift setup at SS and +8.2 ps of hold at FF, both on register paths (layout-1.3).

Power
=====

The supplies are vertical M9 straps, 1.6 um wide and 10.8 um apart on each net, with the two nets interleaved: 17 for VDD
and 18 for VSS (the table of supply pins above). They run from 2.151 to 157.689 um, over the whole core.

.. table:: Supply figures at SS (0.63 V), power and ir checks of signoff-6

   ==============================================  ================  ================
   figure                                          VDD               VSS
   ==============================================  ================  ================
   power at the workload                           137.1 mW          137.1 mW
   current                                         218 mA            218 mA
   static drop in the block, ideal supplies        11.29 mV (1.79%)  9.43 mV (1.50%)
   limit                                           12.6 mV (2%)      12.6 mV (2%)
   left to the parent's grid                       1.31 mV (0.21%)   3.17 mV (0.50%)
   ==============================================  ================  ================

The power is that of the sign-off's workload test (51.3 us in functional mode) at SS, and 84.1 mW of it is in the 15
SRAMs, which rests on their typical views and the assumed macro power, so it is an estimate. The current is the power
divided by the supply. The block's drop was computed with every M9 strap held at the supply, so the parent's drop up to the
straps adds to it, and the parent's grid must stay within the remainder on each rail. On VDD that remainder is only 1.31 mV, because the block's worst point, at (69.6, 119.6) um
in the lane channel beside the SRAM clock buffers, already drops 11.29 mV.

Release 1.2 draws less, because each SRAM's clock pin is charged only in the cycles that read or write it (run
power-2, on the power and ir checks of the sign-off run alone on the gate-1 layout). Its SRAMs take 20.7 mW at their
clock pins against 59.6 mW in 1.1, with the same 22.5 mW assumed for the macros.

.. table:: Supply figures of release 1.2 at SS (0.63 V), run power-2

   ==============================================  ================  ================
   figure                                          VDD               VSS
   ==============================================  ================  ================
   power at the workload                           97.8 mW           97.8 mW
   current                                         155 mA            155 mA
   static drop in the block, ideal supplies        8.28 mV (1.31%)   10.77 mV (1.71%)
   limit                                           12.6 mV (2%)      12.6 mV (2%)
   left to the parent's grid                       4.32 mV (0.69%)   1.83 mV (0.29%)
   ==============================================  ================  ================

The worst point on VSS, at (116.2, 119.3) um among the capture unit's read multiplexers beside a lane region, drops
1.3 mV more than 1.1's worst VSS point, so a parent that used the 1.1 remainder of 3.17 mV on VSS must hold its VSS grid
to 1.83 mV for 1.2.

Release 1.2.2 keeps the cells and the power of 1.2.1 and feeds the VSS rails of the lane channel east of
``u_capture_ram[3]`` and ``[8]`` at both ends (run eco-3). Its drop on each rail is within 1.5%, a goal of its
sign-off, which leaves the parent's grid at least 0.5% of the 2% on each rail.

.. table:: Supply figures of release 1.2.2 at SS (0.63 V), signoff-18

   ==============================================  ================  ================
   figure                                          VDD               VSS
   ==============================================  ================  ================
   power at the workload                           97.8 mW           97.8 mW
   current                                         155 mA            155 mA
   static drop in the block, ideal supplies        8.35 mV (1.32%)   7.33 mV (1.16%)
   limit                                           12.6 mV (2%)      12.6 mV (2%)
   left to the parent's grid                       4.25 mV (0.68%)   5.27 mV (0.84%)
   ==============================================  ================  ================

The worst point on VDD lies at (70.0, 109.4) um and on VSS at (70.3, 122.6) um, both at the west end of the lane channel
east of ``u_capture_ram[1]`` and ``[6]``, where the rails are fed from one side.

Release 1.3 feeds the same rails at both ends from its grid stage (run layout-1.3), and its cells differ from 1.2.2's by
the mends and a new placement.

.. table:: Supply figures of release 1.3 at SS (0.63 V), record-1.3

   ==============================================  ================  ================
   figure                                          VDD               VSS
   ==============================================  ================  ================
   power at the workload                           97.5 mW           97.5 mW
   current                                         155 mA            155 mA
   static drop in the block, ideal supplies        8.49 mV (1.35%)   7.49 mV (1.19%)
   limit                                           12.6 mV (2%)      12.6 mV (2%)
   left to the parent's grid                       4.11 mV (0.65%)   5.11 mV (0.81%)
   ==============================================  ================  ================

The worst point on VDD lies at (140.2, 98.6) um, at a clock buffer of the sixth lane, and on VSS at (70.2, 120.4) um, at
the west end of the lane channel east of ``u_capture_ram[1]`` and ``[6]``.

Keep-outs
=========

The LEF obstructs M1 to M8 over the whole die, and M9 everywhere except the supply straps, so nothing of the parent routes
over the block. Each strap's column is left open on M9 up to the die edge, so a parent strap on M9 can run onto it, and the
straps can also be reached from above through V9. Signal pins are reached from outside the die edge on their own layer.
Up to 1.2 each column is open exactly as wide as its strap, so a parent strap of the same width abuts the obstruction,
which the router counts as 70 faults on M9, two a strap. The 1.2.1 abstract opens 1.0 um more on each side, the M9
spacing of wide metal, and is otherwise equal to 1.0's; the block has no M9 metal but the straps.

Read-back
=========

Release 1.2.1 reads its views back as a chip does (run readback-1). A parent with one ``thc`` instance and every pin on
a parent port takes its constraints from the tables above alone. It is timed at SS and FF in both modes, once with the
block as its Liberty view, not derated, and once flat on the sign-off's parasitics with the block's derates, and the two
are compared per pin, clock, check and edge with no parent exception in the way. No check was found in one run alone,
the most optimistic Liberty check is +0.68 ps at SS and +0.45 ps at FF (``hrdata`` output hold), and the most
pessimistic -14.66 ps (the hold of ``htrans[1]`` into ``hresp``, where the model writer's timer reads the kit's
conditional AO arcs differently from the sign-off's). The unchecked pins are those of the Untimed pins table, and each
view's clock tree paths are within 0.9 ps of the flat flip-flop arrivals. Each constraint file of a mode and corner,
read with ``thc.v`` and ``thc.spef``, gives the sign-off's slack at every endpoint within 1 ps. The abstract, read into
a larger parent floorplan, has every signal pin on its stated edge and layer, every pin net routed from the parent edge
with no fault, and a parent M9 strap on each supply strap.

The released views of 1.0, 1.1 and 1.2 were read back the same way once and kept as they are: their Liberty views keep
the false hold arc of ``hresetn`` on ``clk``, call the reset synchronizers' recovery checks setup checks, and state
clock-to-output arcs and clock tree paths from the flow's extraction without the block's derates (clock-to-output up
to 36.0 ps optimistic at SS on 1.0 and 1.1 and 33.9 ps on 1.2, and a latest clock tree path 23.6 to 28.5 ps short of
the latest flip-flop), and their abstracts give the 70 M9 faults above.

What was not checked
====================

* The SRAM timing and power views are typical only, so SRAM paths, power and IR drop are estimates.
* IR drop is static, with the M9 straps as ideal supplies. Dynamic drop and electromigration at the straps were not judged.
* The drc check ran on 64 of the die's 320 windows, and 51,974 markers in rules that the kit's stock blocks break too were
  not judged (signoff-6). Four more seeds on the same GDS are recorded with the runs.
* The SRAMs have no layout, so the GDS and the layout checks take them as their LEF pins.
* Scan capture and fault coverage were not checked. The flush checks shifting alone, in zero delay.
* The read-back compares the Liberty views at SS and FF only, and with the notes' BUFx4 driver on every input; the
  views' input hold checks are set for that driver.
* Hold from ``scan_en`` into the ``hclk`` registers is not checked, since that path is a bounded crossing.
