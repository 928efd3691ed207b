drc-seeds-1.3
=============

The sign-off's drc check judges 64 of the die's 320 windows a draw. Besides the default draw of signoff-19, four more
draws (``signoff run signoff/thc-1.3.toml --only drc --seed N``, seeds 2 to 5, two cores each) ran on the GDS of
signoff-19, from the clone of commit 8861ea8, side by side with the test command (ci-8). Each passed with 0 judged
violations, in 1,289 to 1,417 s. ``scripts/drc_windows.py`` counted the windows of the five draws from their folders:

::

   build/signoff/run-1.3/drc: 64 windows, 64 not in an earlier folder
   build/signoff/drc-1.3-seed2/drc: 64 windows, 52 not in an earlier folder
   build/signoff/drc-1.3-seed3/drc: 64 windows, 39 not in an earlier folder
   build/signoff/drc-1.3-seed4/drc: 64 windows, 27 not in an earlier folder
   build/signoff/drc-1.3-seed5/drc: 64 windows, 18 not in an earlier folder
   200 of 320 windows checked at least once, 120 never

Draws per window, north row first, west column first (``.`` never checked):

::

   row 15 .1.....111..122..1..
   row 14 ..1111..3....2...1..
   row 13 ...31....2..12...31.
   row 12 112.3..2....122..11.
   row 11 1.2211.241..3.1.....
   row 10 13.321.1311122....1.
   row  9 122121..231.341..31.
   row  8 2222...211..21...21.
   row  7 1211.1.112....1..12.
   row  6 23.1..23..222..23122
   row  5 111.3211213221111121
   row  4 .1211.211.11.2112211
   row  3 1.1222221..13321221.
   row  2 111.321121113321..21
   row  1 1221111..23112211.11
   row  0 .1142...111.1.1...22

200 of the 320 windows were checked at least once and 120 never. Which of them lie over macros was not counted. No
draw found a violation, so nothing was mended.
