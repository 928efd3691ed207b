drc-seeds
=========

The drc check runs the kit's deck on 64 of the die's 320 windows of about 9.5 by 10 um a run, a fifth by its design.
To widen the sample, it ran four more times on the GDS of each layout, each with another seed and its own output
folder.

Release 1.0
-----------

Before release 1.0 the four seeds ran on the GDS of signoff-6 (commit a8182d7)::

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

Release 1.2.1
-------------

The layout of release 1.2, which 1.2.1 keeps with one added cell, was judged on the default draw of each sign-off run
alone until these runs. Seeds 2 to 5 ran side by side on the GDS of signoff-17 (the clean clone of commit 59a9afe),
each on 3 cores::

   signoff run signoff/thc-1.2.1.toml -j 3 --only drc --seed N --out build/signoff/drc-seedN

.. table:: Runs on the 1.2.1 GDS

   =========  =========  =======  ==========  ===================================  =========  ===========
   seed       windows    result   violations  markers in rules stock blocks break  time (s)   new windows
   =========  =========  =======  ==========  ===================================  =========  ===========
   default    64 of 320  pass     0           51,430 in 17 rules (signoff-17)      859        64
   2          64 of 320  pass     0           50,842 in 14 rules                   913        50
   3          64 of 320  pass     0           49,863 in 17 rules                   871        40
   4          64 of 320  pass     0           52,436 in 17 rules                   929        23
   5          64 of 320  pass     0           54,033 in 14 rules                   964        20
   =========  =========  =======  ==========  ===================================  =========  ===========

Each run passed its three items: the GDS against the database in wires and in cells, and the deck with no judged
violation. Each took about 15 minutes and at most 3.0 GB.

The run's files do not name the windows, but each keeps the cut of every window that it checked (``drc/window*.gds``).
``scripts/drc_windows.py``, run with a python that has the klayout module, reads them, tells windows apart by the
shapes that each cut holds, and places each on the grid of 20 columns and 16 rows by the middle of the spread of its
small shapes. The cut is the same for the same window in two runs: the default draws of signoff-17 and of the release
run release-1.2.1 gave 64 windows, none new. Over the five draws it found 197 distinct windows on 197 places, so **123
of the 320 windows were never checked**. The new windows of each draw are in the last column of the table. A copy of
the seed 2 folder with one window given twice was refused (``drc windows: FAIL ... repeats a window of the same
draw``).

::

   $PYTHON_EXE scripts/drc_windows.py build/signoff/run-1.2.1/drc build/signoff/drc-seed{2,3,4,5}/drc

   drc windows: 197 of 320 windows checked at least once, 123 never
   drc windows: row 15 .1.....112..122..1..
   drc windows: row 14 ..1111..3....2...1..
   drc windows: row 13 ...3.....2..121..3..
   drc windows: row 12 112.4..2....132..12.
   drc windows: row 11 1.2211.241..3.1..1..
   drc windows: row 10 13.331.1311112....1.
   drc windows: row  9 122121..231.241..31.
   drc windows: row  8 2232...211..21...21.
   drc windows: row  7 121111.112..1.1..12.
   drc windows: row  6 23.1..23..222..22122
   drc windows: row  5 111.3212.1311111.131
   drc windows: row  4 .1211.211.11.2112111
   drc windows: row  3 ..132322...13321221.
   drc windows: row  2 12..1211221133211.21
   drc windows: row  1 .121111.12411222..1.
   drc windows: row  0 .11421..112.1.1...11

Each digit is the number of draws that checked a window, west on the left and north at the top; a dot is a window
never checked. Five independent draws of 64 would leave about 105 windows unchecked on average; 123 is more, and
whether the draw favours some windows was not read. The window folders of the 1.0 seed runs were not kept, so the
windows that they covered cannot be counted now.
