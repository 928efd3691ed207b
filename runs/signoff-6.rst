signoff-6
=========

The first whole sign-off after the RTL change of rtl-1 and the clock trunk of trunk-1, on the layout of commit
a8182d7 (route-8), with the committed hand-off views checked against fresh ones. It ended with ``SIGNOFF PASS``, 29
checks passed, in 44 minutes, while the clock report and the first drc seed ran beside it.

The run was started with ``--record``, which the closure plan had reserved for figures that a change moves by design.
Every main figure lay within 2% of the committed ``runs/signoff.csv`` (cell area +1.4%, power +1.5%, wire length
+1.6%, setup slack -2.9 ps, hold slack -1.0 ps), so the file it wrote was not committed, and the record check compares
the next whole run with the figures of signoff-4.

.. table:: Before and after

   ==================================  ==============  ==============
   figure                              signoff-4       signoff-6
   ==================================  ==============  ==============
   setup at SS / TT / FF (ps)          +14.8 / +141.5  +11.9 / +163.0
                                       / +178.4        / +195.7
   hold at SS / TT / FF (ps)           +24.3 / +14.0   +22.6 / +12.5
                                       / +8.3          / +7.3
   shift setup at SS (ps)              +417.6          +394.0
   accumulator group setup at SS (ps)  not read        +85.3
   placed cells                        94,118          95,619
   synthesized cells                   82,688          83,444
   utilization                         66.8%           67.5%
   power at SS (mW)                    135.0           137.1
   IR drop, worst rail                 1.46% (VSS)     1.79% (VDD)
   clock pin slew at TT (ps)           28.7            26.9
   port skew (ps)                      14.9            15.5
   wire length (um)                    546,478         555,023
   rtl check, undecided points         2,376           2,384
   checks passed                       28              29 (rebuilt)
   ==================================  ==============  ==============

IR drop on VDD rose to 11.3 mV (1.79%), with its worst point at (69.6, 119.6) um, beside the SRAM clock buffers and
the trunk's end in the lane channel. The rtl check's undecided points are again the products and sums behind the
multipliers (run rtl-1).

Unchecked: the drc check ran on its default 64 windows; four more seeds were run on the same GDS afterwards
(record drc-seeds).
