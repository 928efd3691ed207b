gate-1
======

The first layout of release 1.2, by ``make RELEASE=1.2 eco`` at commit e37efd1 on 8 threads: the 1.1 function with
each SRAM macro clocked through an ICGx8DC gate enabled by its chip enable, built by the flow of release 1.0 with the
parts that the release selects. Three earlier passes of the same day were stopped at the clock stage or after routing,
and their causes are below.

Clock stage
-----------

The first pass put each macro gate's clock pin straight on the tree net chosen for it. The gates kept the places that
global placement gave them, up to 108 um from their macros, because the clock stage placed them by their own pins
rather than by the macro pins, and the macro's clock pin then saw 88.9 ps of wire and 225 ps of slew. With the gate
placed at the macro pin, the legalizer still moved it out of reach, 27 to 67 um for the capture macros, since the
register strip beside those macros is full and a cell of no group is kept out of the lane regions next to it. A gate
within 10 um of a lane region now joins that region at its edge next to the pin.

With the gates in place, two of them on one tree net (``clknet_5_21``) slowed that net's other leaves by about
15 ps, and the flip-flop skew at SS on the flow's extraction rose to 64.5 ps. Each gate is now fed by a BUFx12f of its
own placed beside the driver of the tree net that it joins, so the tree net gains a short stub and the buffer drives
the wire to the gate. The level is chosen by trial at the slow corner among the leaf net and the four nets above it,
for the macro pin nearest its leaf's registers; every macro took the level two above its leaf, within 16 ps of those
registers.

In the third pass the capture line registers behind ``u_capture.u_line_gate`` arrived last, 29 ps after the mean of
all registers, as they did in 1.0. A gated branch more than 20 ps late now takes its gate's clock from one level up.
After the pins were taken from the 1.0 abstract (below), the fourth pass placed the cells afresh and no branch was
late, so the rule moved nothing in gate-1.

Pins
----

The floorplan of 1.0 lets ``place_pins`` choose the pin places from the netlist, so the second pass moved 383 of the
430 signal pins, ``haddr[0]`` from 36.48 to 118.37 um among them. The floorplan of 1.2 places every pin from
``views/thc.lef`` instead, and the stitching keeps the scan pins there and starts and ends each chain at the flops
nearest them. ``make RELEASE=1.2 power-lef`` then found the 1.2 abstract equal to ``views/thc.lef`` byte for byte.

Results
-------

::

   timing: all                              worst      9.4 ps  tns        0.0 ps         (placement)
   timing: macro_gates    endpoints     15  worst     56.4 ps  tns        0.0 ps         (placement)
   timing: macro_gates    endpoints     15  worst     39.3 ps  tns        0.0 ps         (clock tree)
   timing: slow  setup worst     14.5 ps  tns        0.0 ps  hold worst     18.7 ps  tns        0.0 ps, extracted
   timing: fast  setup worst    178.0 ps  tns        0.0 ps  hold worst      8.0 ps  tns        0.0 ps, extracted
   timing: macro_gates    endpoints     15  worst     70.8 ps  tns        0.0 ps
   route: 0 router violations

The gate enables keep at least 39 ps at every stage, so none was mended in the RTL. The clock figures below are from
``make RELEASE=1.2 clock-tree-flow`` on the flow's extraction, before sign-off; 1.1's are from signoff-9 on the same
extraction.

.. table:: Clock on the flow's extraction (ps)

   ===============================  ==============  ==============  ==============
   figure                           1.1 at SS       1.2 at SS       1.2 at TT / FF
   ===============================  ==============  ==============  ==============
   flip-flops                       278.6 to 338.4  285.5 to 315.4  211.5 to 235.1 / 168.7 to 196.1
   15 SRAM clock pins               302.2 to 330.7  288.6 to 313.9  212.3 to 232.0 / 169.3 to 186.4
   skew over every sink             59.8            29.9            23.6 / 27.5
   port registers from their mean   -9.3 to +12.7   -9.2 to +9.7    -6.2 to +8.1 / -5.1 to +7.4
   macro clock pin slew             not reported    35.2            24.4 / 18.9
   ===============================  ==============  ==============  ==============

The power check of the sign-off, run alone on this layout (``--only power,ir``), gave 97.8 mW at SS and 1.71% of
static drop on VDD. Run power-2 breaks the power down. The earlier layouts were not measured for power but the second,
which gave 98.6 mW.
