release-1.2.1
=============

Release 1.2.1 of ``thc`` is commit 59a9afe (the repository holds no tag for it). It is the routed layout of release 1.2
with one HB2xp67 added on the scan enable by the ECO of run eco-2, shift constraints that time ``scan_en`` as a tester
input (``constraints/shift_scan_en.sdc``), and hand-off views written from the sign-off's own parasitics, corrected by
``scripts/liberty_fix.py`` and read back in a parent (run readback-1). It changes no RTL, bench, model or case.

From a clean clone of 59a9afe, with the build folder empty and an empty HOME, ``make signoff`` applied the 1.1 and 1.2
patches, synthesized and laid out 1.2 from the committed files, ran the ECO, extracted the sign-off's parasitics
(``signoff run --only parasitics``), wrote the views, ran the whole sign-off of ``signoff/thc-1.2.1.toml`` and every own
check on 1.2.1, the read-backs included (run signoff-17, 91.4 minutes alone, make exited 0). Then
``signoff run signoff/thc-1.2.1.toml --release --out build/signoff/release-1.2.1`` ran the release bars in the same
clone (30.6 minutes). Both ended with ``SIGNOFF PASS``, 32 checks passed, with the frozen table against 1.2,
the 100 mW power goal, the two faults of 1.2 and the record of the 1.2.1 figures compared. ``signoff/pending`` holds
no row.

::

   PASS  frozen       6 of 6 items passed, 342 s
   PASS  mutants      2 of 2 items passed, 453 s
   PASS  rtl          7 of 7 items passed, 1709 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       2 of 2 items passed, 111 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS thc-1.2.1: 32 passed; not applicable: antenna, levels

The report lines are in ``runs/release-1.2.1.txt`` and ``runs/signoff-17.txt``. Release 1.2 as released passed again
on a clean clone of e41de18 with its record compared (``make signoff-1.2``, run signoff-15).

.. table:: Release 1.2.1 against release 1.2

   ========================================  =========================  ===============================
   figure                                    1.2 (signoff-14, -15)      1.2.1 (signoff-17)
   ========================================  =========================  ===============================
   power at SS (mW)                          97.8                       97.8
   setup at SS / TT / FF (ps)                +17.9 / +162.4 / +196.2    +17.9 / +162.3 / +196.5
   hold at SS / TT / FF (ps)                 +18.5 / +12.5 / +7.4       +18.5 / +12.5 / +7.4
   shift setup at SS / TT / FF (ps)          +439.5 / +513.1 / +551.6   +439.5 / +513.1 / +551.6
   ``scan_en`` hold at FF (ps)               not timed (held at 1)      +28.6 at the SE pins (eco-2)
   timed endpoints                           60,424                     75,137 (shift adds ``scan_en``)
   excepted endpoints                        354                        606
   placed cells                              93,716                     93,717
   clock insertion, SS / TT / FF (ps)        324.8 / 251.7 / 215.4      324.8 / 251.7 / 215.5
   clock skew over every sink (ps)           29.1 / 26.4 / 30.8         29.1 / 26.4 / 30.8
   mutants caught                            28 of 30, 15 of 20         28 of 30, 15 of 20
   abstract                                  equal to 1.0's             1.0's, M9 columns 1.0 um wider
   timing views                              flow's extraction          sign-off's parasitics, corrected
   ========================================  =========================  ===============================

Every own check after the sign-off passed on 1.2.1 in signoff-17, each with its bad input failing: the route gate,
utilization (67.0%), SLVT share, the clock report at SS, TT and FF on the sign-off's parasitics, the solver's timing at
the 128x64 macro with the SRAM gate and chip enables, the hold into the macro inputs at FF (+11.7 ps), the scan flush,
the four-state reset check, the equivalence of the routed ECO netlist, the views check, the assertion tests, the ECO's
selection and check with their bad inputs, the abstract's pin comparison with 1.0's, the abstract read-back (430 pins
routed from the parent edge, 0 router violations, 35 straps met by a parent M9 grid, four bad abstracts refused), the
timing read-back at SS and FF in both modes (the figures of run readback-1 to the digit: most optimistic +0.68 ps at SS
and +0.45 ps at FF, most pessimistic -14.66 ps, insertion within 0.9 ps, both bad views refused), the replay of the
constraints of each mode and corner against the sign-off's endpoints (60,424 checks in func and 89,756 in shift,
0 unconstrained, within 0.006 ps) with its two bad inputs, and the 1.2 bench comparison
and proof against the 1.1 RTL with their bad inputs.
