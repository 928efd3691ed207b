route-3
=======

The first layout with a gap between the stacked SRAMs, routed to the end. It starts from a fresh synthesis and runs
every stage from the floorplan on with 8 threads, in about two minutes.

Cause
-----

In route-1 and route-2 the upper SRAM of each column abutted the lower one, and nine M4 spacing faults and shorts
stayed at the seam, where wires to the top pins of the lower macro pass the obstruction of the upper one. After the
tree, the maximum delay bounds on ``rst_n`` and ``hresetn`` ignored the clock latency that their input delays count
from, so they missed by about the insertion delay whatever the logic did, and the tree and routing stages had to cut
them for their own repair.

Fix
---

The floorplan leaves 2.16 um between the two macros of a column, under a placement blockage, and places the upper macro
flush with the north edge of the core. The reset bounds add the mean clock arrival of their clock, and the flow reads
the SDC again once the tree has parasitics, so that the bound and the input delay follow the same arrival. The cuts in
the tree and routing stages are gone.

.. table:: Before and after

   ==============================  =========  ==========
   figure                          route-2    route-3
   ==============================  =========  ==========
   router violations               9          0
   setup at SS, extracted (ps)     not run    +7.5
   hold at FF, extracted (ps)      not run    +7.0
   rst_n bound at global route     -7.8 ps    met
   ==============================  =========  ==========

Detailed routing took 13 s of wall time. The GDS merge took 12 s and left only the two SRAM cells empty, which have no
layout in the kit. Its layout went to the first whole sign-off run (signoff-1).
