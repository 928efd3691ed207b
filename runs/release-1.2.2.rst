release-1.2.2
=============

Release 1.2.2 of ``thc`` is commit 06ef75d (the repository holds no tag for it). It is the routed layout of release
1.2.1 with the VSS rails of the lane channel east of ``u_capture_ram[3]`` and ``[8]`` fed at their west end too, by the
metal-only ECO of run eco-3. It changes no cell, RTL, bench, model, case or constraint, and its netlist and abstract
are those of 1.2.1.

From a clean clone of 06ef75d, with the build folder empty and an empty HOME, ``make signoff`` applied the 1.1 and 1.2
patches, synthesized and laid out 1.2 from the committed files, ran the hold ECO of 1.2.1 and the grid ECO, extracted
the sign-off's parasitics (``signoff run --only parasitics``), wrote the views, ran the whole sign-off of
``signoff/thc-1.2.2.toml`` and every own check on 1.2.2, the read-backs included, and the bad inputs of the 1.2.1 ECO
that it starts from (run signoff-18, 143.6 minutes beside drc seeds, the release run and the test command, make exited 0). The clone sat outside the folder that holds
the locked limits, so that run's lock check had nothing to compare (N/A). ``signoff run signoff/thc-1.2.2.toml
--release --out build/signoff/release-1.2.2`` then ran the release bars on the same build from a clone of 06ef75d that
does sit beside the locked limits, and its lock check passed (38.1 minutes, beside the end of signoff-18, the test
command and drc seeds). Both ended with ``SIGNOFF PASS``: 31 checks in signoff-18 with lock not applicable, and 32 in
the release run, with the frozen table against 1.2.1 with M8, V7, M9 and V8 unchanged, the 100 mW power goal, the new
goal of at most 1.5% static drop, the two faults of 1.2 and the record of the 1.2.2 figures compared.
``signoff/pending`` holds no row.

::

   PASS  lock         2 of 2 items passed, 3 s
   PASS  frozen       11 of 11 items passed, 419 s
   PASS  ir           2 of 2 items passed, 1508 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS thc-1.2.2: 32 passed; not applicable: antenna, levels

The record's figures were written before the clean run by ``signoff run --record`` with the bench, size, constrained,
exceptions, slack, power, routing and placement checks on the working build of 64bbafd, whose layout equals that of
06ef75d (commit c76d3aa). The report lines are in ``runs/release-1.2.2.txt`` and ``runs/signoff-18.txt``. The drc
draws beyond the default one are in ``runs/drc-seeds-1.2.2.rst``.
