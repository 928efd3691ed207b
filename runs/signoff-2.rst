signoff-2
=========

The second whole run, on route-4 (commit 1012854 and the layout built from it), with ``--record``. It took 25 minutes.

Result
------

``SIGNOFF FAIL``: 24 checks passed, among them gatesim, equiv, rtl, crossings, power, drc, lvs, routing, coverage and
mutants. Four failed.

.. table:: Misses

   ===========  ===============================================================  ============================================
   check        finding                                                          cause
   ===========  ===============================================================  ============================================
   ir           VDD 2.63%, VSS 2.07% (limit 2%), rising from the south edge to    8 straps of each net on M8 and M9
                the macro band
   slack        hold at FF -0.8 ps, ``wr_data[14]`` into ``u_capture_ram[0]``    repair at global route held 5 ps on
                                                                                 estimates
   clocks       slew 127 ps at TT on ``read_pending`` of ``u_capture_ram[4]``;   SRAM clock pins loading register leaves
                six transmit registers 66 ps after the port mean (limit 34)
   electrical   24 pins over 320 ps of slew, worst 380 ps behind an INVx1        repair on estimates reads slews short
   ===========  ===============================================================  ============================================

Power was 136.0 mW at SS over a 51.3 us workload, 84.1 mW of it in the SRAMs at the 1.5 mW each that the
specification assumes. The rtl check passed with 2,377 of 44,810 compare points resting on 20,000 random cycles, so
it is not a full proof. The own equivalence check proved the routed netlist of a pass with the same clock tree fix.

Fixes
-----

Each SRAM clock pin hangs on its own copy of the nearest ungated leaf buffer, fed from that buffer's input. A scripted
ECO stage on the routed database repairs slew with 25% of the limit in hand and hold with 8 ps on extracted
parasitics, and routes the touched nets again. M8 and M9 carry straps at 10.8 um instead of 21.6 um. These went into
route-5 and signoff-3.

.. table:: Clock tree on extracted parasitics, own measurement at SS

   ===========================  =========  =========
   figure                       route-4    route-5
   ===========================  =========  =========
   insertion, latest (ps)       328.9      291.7
   skew over the flops (ps)     90.1       50.8
   port registers from mean     +68.7      +16.3
   ===========================  =========  =========
