route-1 and route-2
===================

Both runs start from the cts-2 tree and route signals on M2 to M7 and clocks on M4 to M7. M1 is left to pin access, as
in placement.

Cause
-----

With adjustments of 0.4 on M2, 0.3 on M3 and 0.15 above, global routing ended with overflow on M6 (total 42, one on
M3), in the channel mouths under the macro band. The route still completed, because the router accepts it without
``-allow_congestion``, and detailed routing was run on it.

Fix
---

route-2 lowers the M6 adjustment to 0.05. Global routing then ends with no overflow, and the tightest area is at 121% of
what detailed routing can fill, with 3.9% of the die above 100%.

.. table:: Before and after

   ==========================  =========  =========
   figure                      route-1    route-2
   ==========================  =========  =========
   overflow, total             43         0
   setup at global route (ps)  +7.9       -1.1
   hold at global route (ps)   +5.9       +5.9
   router violations           9          9
   detailed route wall (s)     12.6       15.2
   ==========================  =========  =========

The setup figures are from the route session with the reset inputs cut. A fresh session on the global route of route-2
gives -7.2 ps on clk, +43.4 ps on the accumulator group, -246.4 ps on the path delay group and -92.2 ps on the
asynchronous group. Wire length is 560,887 um with 927,433 vias, and detailed routing peaked at 2.8 GB.

The nine violations are the same in both runs. Every one is on M4 at y = 115.68 to 115.75 um, where the two SRAMs of a
column abut::

   violation type: Short
           srcs: net:_012145_ net:VSS
           bbox = (143.6640, 115.7280) - (143.6890, 115.7520) on Layer M4

Seven are spacing faults between a pin wire of the lower macro and the upper macro. Two are shorts of net ``_012145_``
to ``u_capture_ram[4]`` and to VSS. A gap between the stacked macros would give those pins room, which is a change of
the floorplan.

Unchecked: no extraction was run, because the short stops it (RCX-0577), so there are no routed timing figures. No GDS
was written, and no picture was made. check_antennas found nothing, as ASAP7 has no antenna rules.
