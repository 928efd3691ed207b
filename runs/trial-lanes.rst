trial-lanes
===========

The lane count was chosen by synthesizing the full RTL at each candidate ``LANES`` value with the flow's synthesis
script (``LANES=N NUM_CORES=4 make synth BUILD=build/lanesN``). The count nearest the planned 85,000 placed cells is
six, which is also the smallest count whose twelve rounds cover one capture in 3,072 cycles, so ``LANES`` stays at 6.

.. table:: Trial syntheses

   =====  ======  =========  ==========  ========================
   LANES  cells   registers  area (um2)  worst slack, ideal (ps)
   =====  ======  =========  ==========  ========================
   4      74,999  13,649     15,828.3    -245.3
   5      77,814  14,145     16,314.0    -210.2
   6      82,947  14,656     16,969.4    -246.0
   7      87,592  15,151     17,645.1    -215.5
   8      92,787  15,646     18,238.1    -253.2
   =====  ======  =========  ==========  ========================

Each lane adds about 5,000 cells and 500 registers. The six-lane netlist places at 87,722 cells after the scan swap,
port buffers and setup repair (run place-4), against the planned 85,000.

The worst slack above is synthesis's own figure with ideal clocks, before repair. Its estimate with wires, clock
tree and port buffers missed the six-lane clock by 47 ps, on the flop-to-port paths of the receive outputs.

Only the six-lane netlist was placed. The other counts were not placed or timed beyond synthesis.
