signoff-3
=========

The third whole run, on route-5 (commit 3ac258d: the outline frozen, M8 and M9 straps doubled, each SRAM clock pin on
its own leaf buffer, and the ECO stage), with ``--record``. It took 25 minutes.

Result
------

``SIGNOFF FAIL``: 27 checks passed and one failed. IR drop fell from 2.63% to 1.56% and passed, hold at FF rose from
-0.8 ps to +8.3 ps, and the clocks check passed with 29.6 ps of clock pin slew at TT and the port registers within
14.9 ps of their mean.

The electrical check still found 70 pins over the 320 ps slew limit in both modes, worst 404.5 ps at ``rebuffer748/A``.
Every one lies in the inverter tree of ``scan_en``, behind an INVx1 that drives 12 inverters over 27 fF. In the flow
the same pin read 34.9 ps of slew, because the timer gives a net under case analysis no transition, so neither
``repair_design`` nor its margin saw the tree.

Fix
---

Global routing and the ECO stage lift the case analysis on ``scan_en`` and ``test_mode`` for one more
``repair_design``, and read the SDC again after it. On extracted parasitics with the case lifted, the flow's own count
of slew violators went from 70 (the same pins as sign-off) to 0, at the cost of 140 more rerouted nets in the ECO
stage and 4.1 ps of setup at SS (+14.0 to +9.9 ps). This went into route-6 and signoff-4.
