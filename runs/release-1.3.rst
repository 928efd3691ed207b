release-1.3
===========

Release 1.3 of ``thc`` is commit 8861ea8 (the repository holds no tag for it). It is a new layout of the 1.2 function
with five RTL mends (run rtl-3): the round counters and the solve start of the lane schedule below six lanes, the
history read, and the two reset crossings of the handshake. Its grid feeds the VSS rails of the lane channel east of
``u_capture_ram[3]`` and ``[8]`` at both ends, and its flow mends the scan enable's hold under the shift constraints
(run layout-1.3). Its abstract is that of 1.2.1.

From a clean clone of 8861ea8 beside the locked limits, with the build folder empty and an empty HOME, ``make signoff``
applied the 1.1, 1.2 and 1.3 patches, synthesized and laid out 1.3 from the committed files, extracted the sign-off's
parasitics (``signoff run --only parasitics``), wrote the views, ran the whole sign-off of ``signoff/thc-1.3.toml`` and
every own check on 1.3, the benches of the mends on 1.3 and on the 1.2 RTL and the read-backs included (run
signoff-19, 99.6 minutes, beside the release run for its last half hour, make exited 0). ``signoff run
signoff/thc-1.3.toml --release --out build/signoff/release-1.3`` then ran the release bars on the same build (29.8
minutes). Both ended with ``SIGNOFF PASS``, 31 checks each, lock included: the 100 mW power goal, the goal of at most
1.5% static drop, the two faults of 1.2 on the 1.3 copy, the committed views of ``views-1.3/`` and ``views-1.2.1/``
rebuilt, and the record of the 1.3 figures compared. ``signoff/pending`` holds no row.

::

   PASS  rebuilt      5 of 5 items passed, 2 s
   PASS  lock         2 of 2 items passed, 3 s
   PASS  crossings    10 of 10 items passed, 210 s
   PASS  slack        39 of 39 items passed, 325 s
   PASS  ir           2 of 2 items passed, 1025 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS thc-1.3: 31 passed; not applicable: frozen, antenna, levels

The record's figures were written before the clean run by ``signoff run --record`` on the working build of the same
source (run record-1.3, commit c43839e). A first clean ``make signoff`` of c43839e was stopped by hand while it wrote
the views, since its timing read-back would have failed: the integration notes still gave the mean register arrival of
1.2.1, which the read-back takes for its parent's constraints, and the working build's read-back refused it by 1.0 to
1.8 ps. Commit 8861ea8 gives those of 1.3. The report lines are in ``runs/release-1.3.txt`` and ``runs/signoff-19.txt``.
