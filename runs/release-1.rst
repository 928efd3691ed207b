release-1
=========

Release 1.0 of ``thc`` is commit 80f094a (the repository holds no tag for it). From a clean checkout of it, with the build folder empty,
``make signoff`` rebuilt the layout, the GDS and the views from the committed files and ran the whole sign-off and
the own checks (run signoff-7), and then ``signoff run signoff/thc.toml --release --out build/signoff/release`` ran
the release bars. Both ended with ``SIGNOFF PASS``. ``signoff/pending`` holds no row, and there is no ``tb/pending``.

::

   PASS  rebuilt      3 of 3 items passed, 2 s
   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed
   PASS  rtl          7 of 7 items passed, 2327 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS thc: 30 passed; not applicable: frozen, antenna, levels, faults

.. table:: Runs of the release

   ===============================  =========  ================  ===========================================
   run                              time       verdict           note
   ===============================  =========  ================  ===========================================
   ``make signoff`` (signoff-7)     88 min     ``SIGNOFF PASS``  record compared; own checks, equivalence and
                                                                 views check pass
   ``signoff run --release``        39 min     ``SIGNOFF PASS``  30 checks passed, figures as signoff-6
   ===============================  =========  ================  ===========================================

The times include a drc seed run and the test command, which ran beside them. Its figures equal those of signoff-6:
setup +11.9 ps and hold +7.3 ps, 137.1 mW, 1.79% IR drop, 95,619 placed cells. The report's summary lines are in
``runs/release-1.txt``.

Open at release, as the README of that commit lists: skew over every sink at SS is 0.2 ps under its limit, twelve mutants survive
with reasons but no proof, 2,384 compare points of the rtl check rest on random cycles (the own equivalence check
proves them), the SRAM views are typical only, and IR drop is static.
