drc-seeds
=========

The drc check runs the kit's deck on 64 of the die's 320 windows a run, a fifth by its design. To widen the sample
before release, it ran four more times on the GDS of signoff-6 (commit a8182d7), each with another seed and its own
output folder::

   signoff run signoff/thc.toml --only drc --seed N --out build/signoff/drc-seedN

The layout of the release checkout is the same: its DEF is byte-identical, and its GDS differs only in the dates of
the structure headers.

.. table:: Runs

   =======  ==========  =======  ==========  ===================================  =========
   seed     windows     result   violations  markers in rules stock blocks break  time (s)
   =======  ==========  =======  ==========  ===================================  =========
   default  64 of 320   pass     0           50,669 in 17 rules (signoff-6)       in run
   2        64 of 320   pass     0           49,735 in 17 rules                   516
   3        64 of 320   pass     0           49,809 in 17 rules                   581
   4        64 of 320   pass     0           52,242 in 14 rules                   1,019
   5        64 of 320   pass     0           54,167 in 17 rules                   933
   =======  ==========  =======  ==========  ===================================  =========

Each run passed its three items (the GDS against the database in wires and cells, and the deck with no judged
violation). The seeds draw their windows independently, so the five runs cover at most 320 window draws but not
necessarily every window; which windows they shared was not read. The markers in the rules that the kit's stock
blocks break too are not judged by the check and were not studied here.
