eco-2
=====

The hold ECO of release 1.2.1 on the routed layout of release 1.2 (``build/thc-1.2/final.odb``, the layout signed off
as release 1.2), by ``make RELEASE=1.2.1 NUM_CORES=4 eco gds``. Release 1.2.1 times the scan enable in scan shift with
``constraints/shift_scan_en.sdc`` in place of ``constraints/shift.sdc``, which held it on. There is no new synthesis,
and ``build/thc-1.2.1/synth.v`` is a copy of the 1.2 netlist.

Cause
-----

With the scan enable timed, the sign-off's slack check of the 1.2 layout found two hold misses in shift at every
corner. Both flip-flops sit at the bottom edge beside the ``scan_en`` port and take their SE pin straight from the port
buffer, 4.5 ps after it, while their own clock comes late through the steering block's clock gate:

::

   0.0008    0.1702 ^ u_datapath.u_branch[1].u_canceller.taps[8]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
   0.0000    0.1702 v input external delay
   0.0253    0.1960 v port_buffer8051/Y (BUFx4_ASAP7_75t_L)
   0.0045    0.2005 v u_adaptation.u_steering.ring[24][31]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_L)
   0.0024    0.2005 ^ u_adaptation.u_steering.ring[24][31]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
   0.0037    0.2123   library hold time
            -0.0118   slack (VIOLATED)

The next scan enable endpoint had +60.2 ps at FF, so only these two needed a change.

Fix
---

``flow/eco_hold_select.tcl`` times the 1.2 database in shift mode at the fast corner on the flow's own extraction
(``build/thc-1.2/final.spef``). It takes every endpoint of ``scan_en`` under a hold margin of 25 ps, checks that each
hangs on the scan enable's tree of buffers and inverters with no worse hold path from elsewhere, and writes one delay
cell for each driver net. The flow's extraction reads clock arrivals 8 to 16 ps earlier than the sign-off's, so the
margin covers the whole 16 ps and the 8 ps hold margin that the flow's repair keeps. Here the flow read the two
endpoints 3.3 ps better than the sign-off:

::

   eco: next scan_en endpoint u_datapath.u_branch[1].u_canceller.taps[120]$_SDFF_PP0_/SE at 65.1 ps
   eco: u_adaptation.u_steering.ring[24][31]$_DFFE_PP_/SE hold -8.5 ps at fast, on net7546
   eco: u_adaptation.u_steering.ring[25][31]$_DFFE_PP_/SE hold -8.4 ps at fast, on net7546
   eco: add eco_hold_0 HB2xp67_ASAP7_75t_R between net7546 and 2 scan enable pins

The cell was chosen by its delay in the kit's FF tables at the present slew (65 ps) and a load of 2 fF, against the
33.5 ps needed to lift -8.5 ps over the margin.

.. table:: FF delay of the candidates, falling output

   ========================  ========
   cell                      delay
   ========================  ========
   BUFx2_ASAP7_75t_R         28.0 ps
   HB1xp67_ASAP7_75t_R       31.6 ps
   HB2xp67_ASAP7_75t_R       46.0 ps
   HB3xp67_ASAP7_75t_R       58.5 ps
   ========================  ========

The edit stage of release 1.1 (``flow/eco_patch.tcl``) placed ``eco_hold_0`` at (33.210, 3.780) um beside the two
flip-flops, with every other cell locked and without the repair (``ECO_REPAIR=0``), since the cell is chosen already.
Of 42 fill cells lifted in a 4 um window, one DECAPx10 (``FILLER_6_575``) was removed under the new cell and three new
fill cells (``ECO_FILL_6_580``, ``_594``, ``_596``) fill the rest of its place. The two nets whose pins changed, the
port buffer's ``net7546`` (157.7 um of wire before, 159.1 um after) and the new ``eco_hold_net_0`` (0.6 um), lost their
wires. The scratch session held all 930 clock nets as special wiring (102,295 shapes), the router ended with 0
violations and moved no neighbour, and the splice changed these two nets alone. The wiring of all 930 clock nets in
the final DEF equals 1.2's, and the check of the whole wiring reports 0 violations and 0 antenna violations. The
stages from the edit to the shift check took 36 s on 4 threads.

.. table:: ECO figures

   ================================  =============================================
   figure                            value
   ================================  =============================================
   cells added                       1 logic (``eco_hold_0``), 3 fill
   cells removed                     1 fill (``FILLER_6_575``)
   cells resized or moved            0
   nets rerouted                     2 (``net7546``, ``eco_hold_net_0``)
   clock nets changed                0 of 930
   router violations                 0
   ================================  =============================================

Timing
------

``flow/eco_hold_check.tcl`` times the final database in shift mode on its own extraction, and fails unless every
mended endpoint clears the margin at both corners, no scan enable endpoint is left under it, and the functional worst
slacks of ``flow/eco_finish.tcl`` are no worse than those of 1.2:

::

   eco: shift fast hold  u_adaptation.u_steering.ring[24][31]$_DFFE_PP_/SE 32.6 ps from scan_en
   eco: shift slow hold  u_adaptation.u_steering.ring[24][31]$_DFFE_PP_/SE 90.3 ps from scan_en
   eco: shift slow setup u_adaptation.u_steering.ring[24][31]$_DFFE_PP_/SE 6609.2 ps from scan_en
   eco: functional slow  setup     14.5 ps (base     14.5 ps)  hold     18.7 ps (base     18.7 ps)
   eco: functional fast  setup    178.0 ps (base    178.0 ps)  hold      8.0 ps (base      8.0 ps)

Both checks were seen to refuse a bad input. ``make RELEASE=1.2.1 eco-hold-select-bad`` runs the selection with
the 1.2 shift constraints, which hold the scan enable on, and it finds no endpoint. ``eco-hold-check-bad`` runs the
check on the 1.2 layout with a copy of its log whose slow setup is made -1.0 ps, and it reports both endpoints on
``net7546`` under the margin (-8.5 and -8.4 ps at fast) and the worse setup.

The sign-off run ``signoff run signoff/thc-1.2.1.toml --only parasitics,slack,frozen,equiv,routing`` passed all five
checks. It ran twice, before and after the scan enable's bound into ``hclk`` was changed in the shift constraints,
and gave the same figures both times. The figures below come from the sign-off's own parasitics, before the ECO from
the slack check of the 1.2 layout.

.. table:: Slack on the sign-off's parasitics in ps, before and after

   ===============================  ========  ========  ========  ========  ========  ========
   figure                           1.2 SS    1.2 TT    1.2 FF    1.2.1 SS  1.2.1 TT  1.2.1 FF
   ===============================  ========  ========  ========  ========  ========  ========
   shift hold, ``ring[24][31]/SE``  -0.5      -4.4      -11.8     +83.9     +49.3     +28.6
   shift hold, ``ring[25][31]/SE``  -0.5      -4.4      -11.7     +83.9     +49.3     +28.6
   shift hold, worst                -0.5      -4.4      -11.8     +18.5     +12.5     +7.4
   shift setup, worst               +439.5    +513.1    +551.6    +439.5    +513.1    +551.6
   func setup, worst                +17.9     +162.4    +196.2    +17.9     +162.3    +196.5
   func hold, worst                 +18.5     +12.5     +7.4      +18.5     +12.5     +7.4
   ===============================  ========  ========  ========  ========  ========  ========

The worst shift hold after the ECO is the register paths of the lanes, the same as in functional mode. The next scan
enable endpoint is ``taps[120]`` at +60.5 ps at FF.

The functional worst setup at TT reads 0.1 ps lower (+162.31 against +162.41 ps, output ``rx1_out_q[5]``), and the
worst at FF 0.37 ps higher. The worst register to register slacks are the same to the femtosecond, and what moved are
paths from and to ports. The new route of ``net7546`` changes the coupling of 1,321 nets in the sign-off's extraction,
65 clock nets among them (by up to 0.12 fF), so the mean clock arrival that the port budgets are taken from moved, and
the reference register of the ``clk`` ports changed from ``ring[26][21]`` to ``peak[2]``. Every port budget on ``clk``
moved with it, by up to 0.37 ps either way. The flow's extraction shows the same ripple, but its functional worst
slacks did not change.

Equivalence and frozen layout
-----------------------------

eqcheck proved ``final.v`` equal to the 1.2 RTL with the 1.2 synthesis stages as hints (exit 0). The sign-off's
equivalence check proved all 14,671 registers and 676 macro inputs against ``synth.v``. The frozen check against
``build/thc-1.2/final.def`` passed every kept item (ports, pins, pin order, outline, clock tree, placement) with no
exception, and counts 1 cell added, 0 removed, resized or moved, and 2 nets rerouted.

Not checked
-----------

Only the slack, parasitics, frozen, equivalence and routing checks of the sign-off were run. DRC, LVS, antenna,
electrical, power and the rest wait for the release run. The scan flush and reset simulations were not run on the
1.2.1 netlist, and the views were not written. The selection's refusal of an endpoint that is not a scan enable path
was not seen to fail on a real input, since every load of the scan enable's tree in 1.2 is an SE pin. Release 1.1 was
not rebuilt. The changed edit and final stages were run on the 1.2.1 inputs with the new switches unset and gave the
same log lines, DEF, netlist and parasitics as before the change.
