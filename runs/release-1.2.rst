release-1.2
===========

Release 1.2 of ``thc`` is commit b78b214 (the repository holds no tag for it). It is the function of release 1.1 in a
new layout in which each SRAM macro is clocked through a gate of its own, enabled by its chip enable (runs gate-1 and
power-2). From a clean clone of it, with the build folder empty and an empty HOME, ``make signoff`` applied the 1.1 and
1.2 patches, synthesized and laid out 1.2 from the committed files, and ran the whole sign-off of
``signoff/thc-1.2.toml`` and every own check on 1.2 (run signoff-14, 52 minutes). Then
``signoff run signoff/thc-1.2.toml --release --out build/signoff/release-1.2`` ran the release bars in the same clone.
Both ended with ``SIGNOFF PASS``, 31 checks passed, with the 100 mW power goal, the two faults of the change and the
record of the 1.2 figures compared. ``signoff/pending`` holds no row. The same day ``make signoff-1.0`` (run
signoff-12, commit f08c2ec) and ``make signoff-1.1`` (run signoff-13, commit db07cfd) passed on clean clones with
their records compared, with the layout scripts of 1.2 in place.

::

   PASS  mutants      2 of 2 items passed, 822 s
   PASS  rtl          7 of 7 items passed, 1468 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       2 of 2 items passed, 47 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS thc-1.2: 31 passed; not applicable: frozen, antenna, levels

The report lines are in ``runs/release-1.2.txt`` and ``runs/signoff-14.txt``.

.. table:: Release 1.2 against release 1.1

   ========================================  =========================  =========================
   figure                                    1.1 (signoff-9, -13)       1.2 (signoff-14)
   ========================================  =========================  =========================
   power at SS (mW)                          137.1                      97.8
   SRAM clock pins at SS (mW)                59.6                       20.7
   setup at SS / TT / FF (ps)                +11.9 / +161.3 / +196.0    +17.9 / +162.4 / +196.2
   hold at SS / TT / FF (ps)                 +22.6 / +12.5 / +7.3       +18.5 / +12.5 / +7.4
   hold into the macro inputs at FF (ps)     +8.7 (1.0 layout)          +11.7
   clock insertion, SS / TT / FF (ps)        346.2 / 270.5 / 229.9      324.8 / 251.7 / 215.4
   clock skew over every sink (ps)           56.1 / 47.6 / 48.8         29.1 / 26.4 / 30.8
   static IR drop, worse rail                1.79% (VDD)                1.71% (VSS)
   placed cells                              95,625                     93,716
   synthesized cells                         83,450                     82,775
   mutants caught                            28 of 30, 15 of 20         28 of 30, 15 of 20
   abstract                                  equal to 1.0's             equal to 1.0's
   ========================================  =========================  =========================

Every own check passed on 1.2 in signoff-14: the route gate, utilization (67.0%), SLVT share (19.8%), the clock report
at SS, TT and FF on the sign-off's parasitics with the SRAM clock pin slew, the solver's timing at the 128x64 macro,
the SRAM gate enables and chip enables, the hold into the macro inputs at FF, the scan flush, the four-state reset
check, the equivalence of the routed netlist with the 1.2 RTL, the views check, the abstract's equality with
``views/thc.lef``, the comparison of the 1.2 bench and cases with 1.1's, and the interpolator's and harmonic
generator's assertion tests, each with its bad input where it has one. The 1.2 RTL was not proved against the 1.1 RTL,
for the reason given in ``tools/README.rst``.
