eco-3
=====

The grid ECO of release 1.2.2 on the routed layout of release 1.2.1 (``build/thc-1.2.1/final.odb``), by
``make RELEASE=1.2.2 NUM_CORES=8 eco gds grid-changes`` at commit 64bbafd. The clean clone of signoff-18 built the
same ``final.def`` byte for byte. No cell is added, removed, moved or resized, fill included, and the netlist is that of
1.2.1.

Cause
-----

Run ir-1 traced the VSS drop of 1.2 and 1.2.1 (10.77 mV, 1.71%) to the grid. The rows of the lane channel east of
``u_capture_ram[3]`` and ``[8]`` start at x = 116.046 um, just east of the VSS strap on M5 at x = 115.80 to 115.92 um,
so the 160 VSS rails of that channel, from y = 71.82 to 157.68 um, have no via stack at the strap and are fed from the
east alone over 5.214 um, with four clock buffers of the channel at the unfed end.

Edit
----

``flow/eco_grid.tcl`` finds the strap and the VSS rails on M2 that start within 0.3 um east of it. For each rail it
plans the M2 rail carried west to the strap's west edge (x = 115.800 um) and the grid's own stack at x = 115.86 um,
with the vias that the grid uses on this strap elsewhere (``VIA23_1_3_36_36``, ``VIA34_1_2_58_52``,
``VIA45_1_2_58_58``) and the same M3 patch. Every new shape lies in the macro halo, where no cell sits. The M1 rail is
not carried, because V1 arrays join M1 and M2 along the whole rail, so M1 beyond its end would carry no current. The
strap ends at y = 154.017 um, below the top seven rails, so it is carried north on M5 inside the halo to y = 157.703 um,
where the core's other straps end. A strap over the row ends, the other way of the plan, would pass the channel's clock
buffers at x = 116.69 to 117.02 um and was not tried.

Each planned shape is grown by its layer's spacing against signal wiring and by its pitch against clock and supply
wiring, since end-of-line and corner rules reach further and only a signal wire can be moved to mend them. A site where
a clock wire lies within that reach is left out whole:

::

   eco: 160 VSS rails start within 0.300 um east of the strap at x = 115.860 um, y 71.820 to 157.680 um
   eco: site at y = 73.440 um left out: CLOCK clknet_leaf_9__012291_ M4 (114.144, 73.392) to (116.301, 73.416)
   eco: site at y = 157.140 um left out: CLOCK _012288_ M4 (114.000, 157.104) to (119.973, 157.128)
   eco: 158 sites fed, 2 left out, 791 shapes and vias added to VSS
   eco: 80 signal nets lose their wiring

``_012288_`` is the gated clock of ``u_capture_ram[3]``, from its gate at (119.96, 157.46) um to the macro's clock pin
on M4, the site that the plan expected. ``clknet_leaf_9__012291_`` is a leaf of the capture unit's write data
registers that crosses the halo on M4 12 nm from the planned M4 pad.

Route
-----

The 80 signal nets that the new shapes short or crowd lost their wires, and the incremental global route gave them
guides. The scratch detailed route held all 930 clock nets as special wiring (102,295 shapes) and started from 716
violations. It ended with 0 and moved the wires of 627 more signal nets near the new ones. The splice took 708 net
entries from it, one of them only reordered. The check of the whole spliced wiring reports 0 violations, and the
wiring of all 930 clock nets equals 1.2.1's. The stages from the edit to the change list took 3 min 13 s on 8 threads.

``scripts/wire_shapes.tcl`` writes every wiring shape of the start and the result, and ``scripts/layout_changes.py``
lists what differs. It fails if a supply shape other than a new VSS one changed, or a macro. Its bad input is a copy of
the list after the ECO with one VDD strap shape taken out (``make RELEASE=1.2.2 grid-changes-bad``), which it refuses.

::

   changes: 2371 shapes added to VSS: 316 on M2, 474 on M3, 316 on M4, 159 on M5, 474 on V2, 316 on V3, 316 on V4
   changes: 707 signal nets rerouted, 22647 shapes removed and 31464 added
   changes: layers changed M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6
   changes: layers unchanged M8 M9 V7 V8

The M1 and V1 changes are the pin vias of the rerouted nets. ``build/thc-1.2.2/grid_changes.txt`` holds the changed
shapes one a line, which the drc window count reads (run drc-seeds-1.2.2). The signal wire length fell from 554,039
to 553,868 um.

.. table:: ECO figures

   ================================  =============================================
   figure                            value
   ================================  =============================================
   VSS sites fed                     158 of 160
   sites left out                    2, under clock wires (y = 73.44, 157.14 um)
   VSS strap carried north           x = 115.80 to 115.92 um, y to 157.703 um
   cells added, removed, moved       0
   signal nets shorted or crowded    80
   signal nets rerouted              707 (708 entries in the sign-off's count)
   clock nets changed                0 of 930
   router violations                 0
   ================================  =============================================

Static drop
-----------

Both rails meet 1.5% after this one round, so no further end was mended. VSS falls from 10.77 to 7.33 mV, and the
worst point moves to the one that ir-1 expected, the west end of the rail at y = 122.58 um east of ``u_capture_ram[1]``
and ``[6]``. VDD reads 0.07 mV more than in 1.2.1 (power 97.824 mW against 97.816 mW, from the rerouted nets'
switching), and is now the worse rail.

.. table:: Static drop at SS, ideal supplies on the M9 pins

   ======================================  =============================  =============================
   figure                                  1.2.1 (signoff-17)             1.2.2 (signoff-18)
   ======================================  =============================  =============================
   VSS worst                               10.77 mV (1.71%)               7.33 mV (1.16%)
   VSS worst point (um)                    (116.24, 119.34)               (70.31, 122.58)
   VDD worst                               8.28 mV (1.31%)                8.35 mV (1.32%)
   VDD worst point (um)                    (70.01, 109.35)                (70.01, 109.35)
   left to the parent's grid, VSS / VDD    1.83 / 4.32 mV                 5.27 / 4.25 mV
   ======================================  =============================  =============================

.. image:: ../doc/images/thc_ir_vss_1.2.2.png
   :alt: static drop on VSS east of capture 3, release 1.2.1 left and 1.2.2 right

The picture shows the drop on VSS from x = 106 to 134 um and y = 106 to 132 um, 1.2.1 on the left and 1.2.2 on the
right, on a scale from 0 (dark blue) to 11 mV (red), with the outlines of ``u_capture_ram[3]`` and ``[8]`` and every
VSS via stack from M2 to M5 drawn in white. The new column of stacks at x = 115.86 um shows on the right. It was made
by

::

   python3 scripts/ir_map.py --window 106 106 134 132 --full-scale-mv 11 --out doc/images/thc_ir_vss_1.2.2.png \
       --map SIGNOFF_17/build/signoff/run-1.2.1/ir/VSS.voltage.csv SIGNOFF_17/build/thc-1.2.1/final.def \
       --map SIGNOFF_18/build/signoff/run-1.2.2/ir/VSS.voltage.csv SIGNOFF_18/build/thc-1.2.2/final.def

where ``SIGNOFF_17`` and ``SIGNOFF_18`` are the clones of those runs.

Rail ends
---------

``scripts/rail_ends.py`` reads every M2 rail of VDD and VSS in the final DEF and gives, for each rail end, the length
of rail to the nearest VIA23 stack of its net and the power of the cells on that length, from the power check's
instance table. A cell's power counts once on each of its two rails, in proportion to its width on the length. The cells
and activity of 1.2.1 and 1.2.2 are the same, so both tables use the instance table of signoff-18. Its bad input is that
table without one clock buffer of the channel (``make RELEASE=1.2.2 rail-ends-bad``), which it refuses.

.. table:: VSS rail ends fed from one side

   ===============================================  ======================  ======================
   figure                                           1.2.1                   1.2.2
   ===============================================  ======================  ======================
   rail ends longer than 3.4 um                     377                     219
   west ends of the channel at x = 116.046 um       160, each 5.214 um      2, each 5.214 um
   current at those ends                            up to 71.0 uA           16.1 and 13.4 uA
   longest end elsewhere                            4.674 um, 12 rails      4.674 um, 12 rails
                                                    at x = 105.786 um       at x = 105.786 um
   ===============================================  ======================  ======================

.. table:: VSS rail ends of 1.2.2 with the most current

   ===========  ====  ===============  ===============  ===========  ============
   rail y (um)  end   rail end x (um)  next stack (um)  length (um)  current (uA)
   ===========  ====  ===============  ===============  ===========  ============
   118.800      east  48.978           45.660           3.318        78.8
   116.100      west  69.714           72.660           2.946        67.0
   98.820       east  141.588          137.460          4.128        66.8
   112.860      west  69.714           72.660           2.946        65.7
   122.580      west  69.714           72.660           2.946        64.6
   ===========  ====  ===============  ===============  ===========  ============

The rail at y = 122.58 um holds the new worst VSS point. On VDD nothing changed: 214 ends over 3.4 um, the longest
4.866 um at x = 105.786 um (y = 25.11 to 46.17 um), and the most current 74.8 uA over 3.126 um at the east end of the
rail at y = 118.53 um. These ends, at the west of every lane channel and beside the macro columns, are fed from one side
because the strap beyond them lies under a macro or its halo. They stay as a grid weakness of the layout, whose grid
stage should carry the rows' rails to a strap of each net.

Not checked
-----------

The strap over the row ends was not tried, nor were the two left-out sites fed another way. The drop figures rest on
the sign-off's static analysis with the M9 pins as ideal supplies, and on its power at SS.
