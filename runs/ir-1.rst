ir-1
====

The static drop on VSS rose from 1.50% in release 1.1 to 1.71% in release 1.2, while the block's power fell from 137.1
to 97.8 mW and the drop on VDD fell from 1.79% to 1.31%. The worst VSS point of 1.2 lies at (116.24, 119.34) um, at
the west end of the rows in the lane channel east of ``u_capture_ram[3]`` and ``u_capture_ram[8]``. The cause is the
power grid. In 1.2 the rows of that channel start 0.216 um further east than in 1.1, past the VSS strap on M5 at
x = 115.86 um, so the rails there lost their via stacks to that strap and are fed from the east alone, over 5.2 um.
The clock buffers that the 1.2 tree placed at that end draw their current along the unfed rail. No layout was changed.
The maps are those of the sign-off's ir check in run signoff-13 (1.1) and signoff-14 (1.2), read with the final DEF of
each run.

Cause
-----

The core grid puts a VSS and a VDD strap on M5 every 5.4 um, at x = 115.86 and 116.052 um among others, whatever the
macros do. The rails on M1 and M2 follow the rows, and a row beside a macro starts at the macro's edge plus the 2 um
halo, rounded up to the site. The width of a lane channel follows the largest lane's area, rounded to 0.216 um, and
the new synthesis of 1.2 made the channel between ``u_capture_ram[3]`` and ``u_capture_ram[4]`` one step narrower.
The floorplan stage of the 1.0 layout, which 1.1 keeps, and that of 1.2 report

::

   floorplan: lane channels 29.81 um, history channel 20.09 um     (1.0 and 1.1)
   floorplan: lane channels 29.59 um, history channel 20.09 um     (1.2)

The macro column of ``u_capture_ram[3]`` and ``[8]`` moved from x = 105.448 to 105.664 um, and the rows east of it
from 115.830 to 116.046 um. The VSS strap spans 115.80 to 115.92 um, so in 1.1 it covered the rail ends and in 1.2
it misses them. The VDD strap spans 115.992 to 116.112 um and still covers them. The columns further west moved as
well, but the 160 VSS via stacks at x = 115.86 um are exactly the vias that the grid lost (VDD gained six).

.. table:: Grid at the west end of the channel

   ============================================  =====================  =====================
   figure                                        1.1                    1.2
   ============================================  =====================  =====================
   macro column of capture 3 and 8 (x, um)       105.448 to 113.808     105.664 to 114.024
   rows east of it start at (x, um)              115.830                116.046
   VSS via stacks M2 to M5 at x = 115.86 um      280, y 2.16 to 157.68  120, y 2.16 to 66.42
   VSS vias from M2 to M3 in the block           7,655                  7,495
   VDD vias from M2 to M3 in the block           7,622                  7,628
   unfed VSS rail end, west side of the channel  none                   5.214 um on 160 rails
   ============================================  =====================  =====================

Both layouts have other rail ends up to 5.4 um from their net's nearest via stack (in 1.1 up to 5.37 um on 6 rails
south of the band). This one carries the channel's clock buffers. The four cells below give 73.1 uW within 2 um of
the worst point. In the same place 1.1 had three clock buffers of 39.5 uW together, at rail ends that the strap fed.
The window of x = 114.0 to 121.3 um and y = 117.5 to 121.5 um holds 187.7 uW in 1.2 against 102.5 uW in 1.1, from
the power check's instance table at SS. Neither the macro gates nor their buffers are there. The gates of
``u_capture_ram[3]`` and ``[8]`` sit at (119.88, 157.41) and (118.10, 112.86) um, and the 15 buffers that feed the
macro gates (``sram_clock_buffer1`` to ``15``) at x = 47, 140 and 162 um.

.. table:: Largest current sinks within 2 um of the worst point in 1.2

   ===================================  ==========  ==================  ========
   instance                             cell        place (um)          power
   ===================================  ==========  ==================  ========
   ``clkbuf_5_11__f_clock_trunk2``      BUFx12f     (117.02, 119.07)    25.0 uW
   ``clkbuf_leaf_186_clock_trunk2``     BUFx12f     (116.69, 119.88)    17.9 uW
   ``clkbuf_2_3__f__012280_``           BUFx12f     (117.02, 120.96)    15.4 uW
   ``clkbuf_leaf_188_clock_trunk2``     BUFx12f     (117.02, 119.34)    14.8 uW
   ===================================  ==========  ==================  ========

The third buffer drives the branch behind ``u_capture.u_line_gate``. Along the rail at y = 119.34 um, the map of 1.2
rises from 3.27 mV at the via stack at x = 121.26 um to 10.72 mV at x = 117.4 um, where the buffers' current enters,
and stays there to the rail's end. The rail carries 67 uA over that 3.9 um (27 uA on M1 and 40 uA on M2). In 1.1 the
same rail reads 1.7 to 2.2 mV over the same length.

.. table:: Static drop, 1.1 against 1.2

   ==================================================  ========================  ========================
   figure                                              1.1 (signoff-13)          1.2 (signoff-14)
   ==================================================  ========================  ========================
   power at SS                                         137.1 mW                  97.8 mW
   VSS worst                                           9.43 mV (1.50%)           10.77 mV (1.71%)
   VSS worst point (um)                                (69.66, 113.40)           (116.24, 119.34)
   VSS average                                         1.40 mV                   1.31 mV
   VSS worst, x 116.0 to 121.3 um, y 71.5 to 157.7 um  4.67 mV                   10.77 mV
   VSS mean in the same strip                          2.19 mV                   2.72 mV
   VSS worst outside the channel                       9.43 mV                   7.31 mV at (70.31, 122.58)
   VDD worst                                           11.29 mV (1.79%)          8.28 mV (1.31%)
   VDD worst in the same strip                         5.08 mV                   5.08 mV
   ==================================================  ========================  ========================

.. image:: ../doc/images/thc_ir_vss_1.2.png
   :alt: static drop on VSS east of capture 3, release 1.1 left and 1.2 right

The picture shows the drop on VSS from x = 106 to 134 um and y = 106 to 132 um, 1.1 on the left and 1.2 on the right,
on a scale from 0 (dark blue) to 11 mV (red). The outlines of ``u_capture_ram[3]`` and ``[8]`` are drawn in white,
and so is every VSS via stack from M2 to M5, as dotted columns 5.4 um apart. In 1.2 the column at x = 115.86 um is
missing, and the row ends between the macros and the next column, at x = 121.26 um, are warmer. It was made by

::

   python3 scripts/ir_map.py --window 106 106 134 132 --full-scale-mv 11 --out doc/images/thc_ir_vss_1.2.png \
       --map SIGNOFF_13/build/signoff/run-1.1/ir/VSS.voltage.csv SIGNOFF_13/build/thc-1.1/final.def \
       --map SIGNOFF_14/build/signoff/run-1.2/ir/VSS.voltage.csv SIGNOFF_14/build/thc-1.2/final.def

where ``SIGNOFF_13`` and ``SIGNOFF_14`` are the clones of those runs.

Mend for the next layout release
--------------------------------

Because the rows stop at the halo while the straps keep their own pitch, any strap of the core grid that falls into a
halo feeds nothing, and the cells nearest that macro can sit up to one strap pitch (5.4 um) of rail from a via stack.
The rows and their rails should run through the halos to the macro edge, with the halo kept free by hard placement
blockages, as the mouths of the channels already are. A strap inside a halo then feeds the rails, and no cell sits
more than 3.4 um (the pitch less the halo) from a via stack of either net. A check beside the SRAM strap check of
the grid stage should fail on any rail whose first placeable site lies more than 3.4 um from a via stack of its net.
Rounding the channel widths to the 5.4 um pitch instead of 0.216 um would only keep the registration of 1.1 from one
synthesis to the next, and that registration was not chosen. No grid change was made for release 1.2.1.

Feeding the rail at x = 115.86 um would put the buffers at x = 117.4 um 1.5 um from a via stack instead of 3.9 um,
which by the rail's resistance leaves about 2 mV of the 7.5 mV along it. The point would then read about 5.5 mV, and
the worst VSS point would be the 7.31 mV (1.16%) at (70.31, 122.58) um. This is an estimate from the map's currents,
not a solved map.

Unchecked
---------

The proposed rows through the halos and the check were not tried, and their effect on the router's access to the
macro pins is unknown. The figures rest on the sign-off's static analysis with the M9 pins as ideal supplies and on
its power at SS. No other row end was judged against its load, apart from the worst points listed.
