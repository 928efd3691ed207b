cts-1 and cts-2
===============

The scan chains were stitched on the placed design (17 chains, 910 or 911 flops on each ``clk`` chain and 84 on the
``hclk`` chain), and the clock tree was built with the SRAM clock pins taken off the tree and joined to the nearest
register leaf afterwards.

Cause
-----

In cts-1 the first setup repair after the tree started at -205.5 ps over 541 endpoints and ended at -167.6 ps over 2,742.
The worst endpoints were the ``bus_rdata`` registers in the path delay group, reached from ``rst_n``::

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_adaptation.u_registers.bus_rdata[6]$_SDFFE_PP0P_
   -153.94   slack (VIOLATED)

Once the tree is built, the input delay of the reset ports carries the mean clock latency through its reference pin,
while their ``set_max_delay -ignore_clock_latency`` drops the latency of the capturing register. These paths therefore
lose about the insertion delay, and no repair of the logic can close them. The repair spent its effort there and resized
41,419 cells, which made the clk group worse.

Fix
---

The clock tree stage cuts setup from ``rst_n`` and ``hresetn`` for its own session before repair. The constraints are
unchanged, and the figures below are from a fresh session that reads them as committed.

.. table:: Before and after (SS setup, FF hold, estimated wires)

   ========================  =========  =========
   figure                    cts-1      cts-2
   ========================  =========  =========
   WNS, clk (ps)             -155.4     +10.8
   WNS, accumulator (ps)                +50.4
   WNS, path delay (ps)      -153.9     -255.2
   WNS, asynchronous (ps)               -77.7
   TNS, session (ps)         -141,410   0.0
   hold, FF (ps)             +5.4       +5.4
   ========================  =========  =========

The tree has 754 buffers on ``clk`` and 11 on ``hclk``. The builder reported a latency of 251.4 to 273.6 ps and a skew of
22.2 ps for ``clk`` (CTS-0901), and 63.2 ps between registers by the timer with derates (CTS-0928). The clock report
from the DEF in a separate timing session gives far larger insertion delays:

.. table:: Clock report of cts-2

   ======  ==================  =========  ==============================
   corner  insertion (ps)      skew (ps)  port registers around the mean
   ======  ==================  =========  ==============================
   SS      622.2 to 674.4      52.2       -6.9 to +7.3 ps (297)
   TT      551.4 to 593.1      41.7       -8.1 to +7.4 ps
   FF      511.7 to 552.2      40.4       -8.1 to +8.2 ps
   ======  ==================  =========  ==============================

Unchecked: the two insertion figures disagree by more than a factor of two and the cause was not found, so neither is
known to meet 380 ps. No trunk was built by hand, so the root wire from the southwest pin is the builder's own. The port
registers were not moved to one depth or off their clock gates. The reset paths need a change of the constraints. Shift
mode was not timed.
