signoff-4
=========

The fourth whole run, on route-6: the route-5 flow with the scan enable and test mode trees repaired with their case
analysis lifted (commit 2dc9d5d), and an empty pending list. The sign-off configuration in the working tree already
held the ``[[allow]]`` entry for the unread AHB inputs, which was committed later (c25daa2). It ran with ``--record``, which wrote
``runs/signoff.csv``, and took 28 minutes. The summary lines of its report are in ``signoff-4.txt``.

Result
------

``SIGNOFF PASS``: 28 checks passed, and antenna, frozen, rebuilt, levels, faults and record do not apply.

.. table:: Figures

   ==================================  ==============================================
   figure                              value
   ==================================  ==============================================
   setup slack, func, SS / TT / FF     +14.8 / +141.5 / +178.4 ps
   hold slack, func, SS / TT / FF      +24.3 / +14.0 / +8.3 ps
   setup slack, shift, SS              +417.6 ps
   placed cells                        94,118 (cell area 13,970.6 um2)
   utilization of the core             66.8%
   static IR drop                      1.46% (9.2 mV)
   power at SS                         135.0 mW, 84.1 mW of it in the 15 SRAMs
   clock latency, skew, port skew      237.4 ps mean, 41.9 ps, 14.9 ps (SS)
   clock pin slew at TT                28.7 ps
   wire length, vias                   546,478 um, 918,636
   router and deck violations          0 and 0 (51,974 markers in rules that stock blocks break, not judged)
   ==================================  ==============================================

route-6 against route-5 in the flow: the ECO stage rerouted 3,139 nets instead of 2,999, setup at SS on the flow's
extraction fell from +14.0 to +9.9 ps, and hold at FF rose from +8.7 to +9.1 ps. Sign-off read +14.8 ps of setup.
The electrical check passed with no pin over its slew limit, against 70 in signoff-3.

The own checks on the same layout: utilization 66.8%, SLVT share 19.8% of 94,118 standard cells, clock insertion
287.6 / 213.8 / 173.7 ps and skew over the flops 47.1 / 35.9 / 31.5 ps at SS / TT / FF on the flow's extracted
parasitics, port registers within -7.8 to +15.9 ps of their mean at SS. Each of these checks failed on its bad input.
The scan flush passed on all 17 chains (14,648 flops) and the four-state reset check passed on the netlist and the RTL.
