release-1.1
===========

Release 1.1 of ``thc`` is commit 7bc5acc (the repository holds no tag for it). It is the routed layout of release 1.0
with the restart clear added by a functional ECO (run eco-1). From a clean checkout of it, with the build folder empty,
``make signoff`` synthesized and laid out 1.0 from the committed files, applied the patch and the ECO, and ran the
whole sign-off of ``signoff/thc-1.1.toml`` and every own check on 1.1 (run signoff-9). Then
``signoff run signoff/thc-1.1.toml --release --out build/signoff/release-1.1`` ran the release bars. Both ended with
``SIGNOFF PASS``, 32 checks passed, with the frozen check against the 1.0 DEF, the fault of the 1.0 clear rule and the
record of signoff-8 compared. ``signoff/pending`` holds no row, and there is no ``tb/pending``. The same day
``make signoff-1.0`` passed on the 1.0 layout with the 1.0 record compared (run signoff-10).

::

   PASS  frozen       7 of 7 items passed, 762 s
   PASS  rtl          7 of 7 items passed
   PASS  faults       1 of 1 items passed, 218 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS thc-1.1: 32 passed; not applicable: antenna, levels

The report lines are in ``runs/release-1.1.txt`` and ``runs/signoff-9.txt``.

.. table:: Release 1.1 against release 1.0

   ====================================  =======================  =======================
   figure                                1.0 (signoff-10)         1.1 (signoff-9)
   ====================================  =======================  =======================
   setup at SS / TT / FF (ps)            +11.9 / +163.0 / +195.7  +11.9 / +161.3 / +196.0
   hold at SS / TT / FF (ps)             +22.6 / +12.5 / +7.3     +22.6 / +12.5 / +7.3
   placed cells                          95,619                   95,625
   cells added / removed / resized       none                     7 / 1 / 0
   cells moved, nets rerouted            none                     0, 26
   clock skew over every sink, SS (ps)   56.1                     56.1
   clock insertion, SS (ps)              346.2                    346.2
   IR drop on VDD                        1.79%                    1.79%
   power at SS (mW)                      137.1                    137.1
   mutants caught                        28 of 30, 15 of 20       28 of 30, 15 of 20
   ====================================  =======================  =======================

Every own check passed on 1.1 in signoff-9: the route gate, utilization (67.5%), SLVT share (20.6%), the clock report
at SS, TT and FF on the sign-off's parasitics, the solver's timing at the 128x64 macro, the scan flush, the four-state
reset check, the equivalence of the routed netlist with the patched RTL, the views check, the abstract's equality with
1.0's, the harmonic generator's assertion test and the ECO's clock wiring and exception checks, each with its bad input.
The whole run took 2 h 2 min and the release run 1 h 0 min, with other runs beside them.

On a second machine, ``make signoff`` on a clean checkout of commit 30fd600, which adds only records and documents to
7bc5acc, ended with ``SIGNOFF PASS``, 32 checks passed with the record compared, and every own check passed, with
the same slack, clock, power, IR and ECO figures as signoff-9 and views equal to the committed ones (run signoff-11,
51 minutes alone on 15 cores, ``runs/signoff-11.txt``).
