eco-1
=====

The functional ECO of release 1.1 on the routed layout of release 1.0 (``build/thc/final.odb`` of commit 80f094a, the
layout of signoff-6 and signoff-7), by ``make eco-1.1`` at commit c568ab5. The 1.0 sources stay as they are; the patch
``eco/thc-1.1.patch`` is applied to a copy in ``build/thc-1.1/src/``, which has its own design file.

Netlist
-------

A whole synthesis of the patched RTL was not usable as the 1.1 netlist. It changes one register's next state, yet the
netlist differs in nearly every cell count (2,938 LVT full adders in 1.0 against 2,573), and the unchanged RTL gives
1.0's netlist byte for byte, so the difference comes from the change alone. The 1.0 synthesized netlist is patched
instead. ``scripts/eco_cone.py`` traces the data pin of ``u_adaptation.u_registers.clear$_SDFF_PP0_`` in the new
synthesis to 17 signals: the eight ``samples`` bits and the receive strobe of the boundary, ``clear_requested``,
``result_valid``, ``step_up``, ``step_down``, ``adapt``, ``adapt_staged`` and the two reset synchronizer outputs.
Eight gates of the cone have a gate of the same function on the same signals in the 1.0 netlist, the reset gating
among them, and are reused. Seven are copied:

::

   eco: add eco_0 INVx1_ASAP7_75t_R (from _065571_)
   eco: add eco_1 OR4x1_ASAP7_75t_SL (from _065637_)
   eco: add eco_2 OR5x2_ASAP7_75t_SL (from _065638_)
   eco: add eco_3 INVx1_ASAP7_75t_L (from _065639_)
   eco: add eco_4 INVx1_ASAP7_75t_R (from _074760_)
   eco: add eco_5 AO221x1_ASAP7_75t_R (from _082436_)
   eco: add eco_6 AND3x1_ASAP7_75t_R (from _089401_)
   eco: remove _087825_

The one gate that drove the register's data pin in 1.0, an OAI22, then drives nothing and is removed. The same edit
applied to the synthesized netlist gives the 1.1 ``files.synth``, and applied to the routed netlist the edit of the
layout; both add these seven cells and remove ``_087825_``.

Layout
------

The seven cells are placed at the median of the registers that they read and write, at (21.3, 49.8) um, with every
other cell locked. Fill is lifted in a 4 um window there and put back as it was wherever the new cells did not land,
so five fill cells are removed and six new ones fill the gaps. Repair of the new paths alone (every old cell and net
held) with the 1.0 ECO margins changed nothing. The 23 nets whose pins changed lose their wires. A scratch session
reads the patched DEF, makes all 956 clock nets special with their 102,824 shapes as special wiring, and runs the
router, which ended with 0 violations; its wiring of every other net is spliced into the patched DEF. The router laid
the 23 nets and moved two neighbours (``_023412_``, ``_040902_``). The wiring of all 956 clock nets in the final DEF
equals 1.0's entry for entry, and the check of the whole wiring reports 0 violations.

.. table:: ECO figures

   ================================  =====================================
   figure                            value
   ================================  =====================================
   cells added                       7 logic, 6 fill
   cells removed                     1 logic (``_087825_``), 5 fill
   cells resized or moved            0
   nets rerouted                     25 (23 changed, 2 neighbours)
   clock nets changed                0 of 956
   router violations                 0
   whole ECO, clean copy             2 min 29 s on 8 threads
   ================================  =====================================

.. table:: Timing on the flow's extraction, before and after

   ==============================  ===========  ===========
   figure                          1.0          1.1
   ==============================  ===========  ===========
   setup at SS, worst              +7.2 ps      +7.2 ps
   hold at SS, worst               +23.1 ps     +23.1 ps
   setup at FF, worst              +179.9 ps    +179.9 ps
   hold at FF, worst               +7.9 ps      +7.9 ps
   new paths, setup at SS          none         +297.3 ps
   new paths, hold at FF           none         +49.4 ps
   ==============================  ===========  ===========

The frozen check of the first 1.1 sign-off run (signoff-8) refused the five fill cells as exceptions that match no
change, since fill is no placement change to it, so the configuration excepts ``_087825_`` alone and the ECO stage's
list ``build/thc-1.1/eco_except.txt`` keeps the fill.

Equivalence
-----------

With the 1.0 synthesis stages as hints, or with none, the equivalence check ended undecided on the routed 1.1 netlist (one compare
point of the ladder's first step left open after 900 s, and no relation between the registers). With the word-level
stages of the 1.1 synthesis and the bit-level ones of 1.0 with the same cone copied in (``scripts/eco_hints.py``), it
proved ``final.v`` equal to the patched RTL in 74 s, and refuted the bad input.

Not checked
-----------

Only the clear register's cone was traced. That no other register changed rests on the equivalence of the 1.1 netlist
with the patched RTL. No spare cells were used, and the ECO was not tried on a layout other than 1.0's.
