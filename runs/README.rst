Runs
====

``runs.csv`` is the table of runs: one row a run, with the commit, the stage reached, the cell count and area, the
worst setup and hold slack, overflow and router or deck violations, and a note. A run that decided something has a
record of its own here (``NAME.rst``), and a sign-off run keeps the sign-off report's lines (``NAME.txt``).
``signoff.csv`` holds the figures that the sign-off records with ``--record``, one row a configuration and figure.

Every run on a clean clone had the clone's ``build`` folder linked to a folder outside the checkout, so that the
clone began with an empty build folder. The sign-off command and the mutant notes print that folder by its place on
the machine that ran them. In the records, that prefix is rewritten to ``build/``, relative to the checkout, and no
other part of a quoted line or figure is changed. Scratch folders under ``/tmp`` in the commands of ``power-1.rst``
are quoted as they were run.
