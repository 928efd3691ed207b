place-5
=======

After place-4 every failing path of the path delay group, and the reset crossing entry of sign-off at 3,281 places,
ran from ``rst_n`` through the reset synchronizers' test-mode bypass into the synchronous resets of the core.

Cause
-----

Synthesis had built ``rst = test_mode ? !arst_n : stage`` with an extra term in ``rst_n`` and the last stage, so the pin
reached every synchronous reset even with ``test_mode`` held at 0, where case analysis does not cut it.

Fix
---

``thc_reset_sync`` now writes the reset as the last stage ORed with ``test_mode & !arst_n``, and holds its stages clear
in test mode. With ``test_mode`` at 0 the AND is cut by case analysis. Nothing else changed between the two runs, so the
gain in the clk group comes from repair no longer spending its effort on the reset paths.

.. table:: Before and after (SS, ideal clocks, 5% derates, 20 ps uncertainty)

   ===========================  =========  =========
   figure                       place-4    place-5
   ===========================  =========  =========
   WNS, clk (ps)                -22.4      +10.4
   WNS, accumulator (ps)        +16.4      +80.4
   WNS, path delay (ps)         -8.0       +61.2
   TNS, all groups (ps)         -1,657.5   0.0
   hold, ideal clocks (ps)      -6.7       -6.1
   placed cells                 87,722     87,738
   core utilization (%)         64.4       64.7
   ===========================  =========  =========

The worst setup path now ends in a branch multiplier's first stage::

   u_datapath.u_branch[0].u_canceller.tap_operand[0] -> u_datapath.u_branch[0].u_canceller.u_multiplier.re_re_low[17]
   slack 10.4 ps, 618.2 ps arrival against 628.6 ps required

Unchecked: hold is judged only with ideal clocks, there is no clock tree, routing or extraction, and the crossing check
of sign-off was not run again on this layout. SLVT cells are 12,874 of 92,331 instances in the placed netlist (14%),
taps included.
