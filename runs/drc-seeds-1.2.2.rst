drc-seeds-1.2.2
===============

The sign-off's drc check judges 64 of the die's 320 windows a draw. The grid ECO of release 1.2.2 (run eco-3) added
VSS shapes in the halo west of the lane channel beside ``u_capture_ram[3]`` and ``[8]`` and moved the wires of 707
signal nets, so the test of the release is that every window holding an added shape or a changed wire is checked, up
to 40 draws. The draws are the default draw of the whole sign-off (signoff-18, repeated by release-1.2.2) and seeds 2
to 40, 40 draws in all, each run as

::

   signoff run signoff/thc-1.2.2.toml -j 3 --only drc --seed N --out build/signoff/drc-1.2.2-seedN

up to five side by side. The seeds ran on the GDS of the working build of 64bbafd, whose ``final.def`` equals that of
signoff-18 byte for byte, and ``strmcmp`` found no difference between the two GDS files (it reports the 1.2.1 GDS as
different). Every draw passed its three items (the GDS against the database in wires and in cells, and the deck with
no judged violation), in 804 to 1,359 s each, with 49,914 to 55,091 markers in the 13 to 17 rules that the kit's
stock blocks break too, which are not judged.

Windows
-------

``make RELEASE=1.2.2 drc-coverage`` runs ``scripts/drc_windows.py`` over the folders of all the draws with the ECO's
change list (``build/thc-1.2.2/grid_changes.txt``). A window holds a change when a shape that the ECO added or
removed reaches into it, and lies over a macro when a macro covers at least half of it. The window of each cut is
placed by the spread of its small shapes, as in ``runs/drc-seeds.rst``. The change list with a line cut short is
refused (``drc-coverage-bad``).

::

   $PYTHON_EXE scripts/drc_windows.py build/signoff/run-1.2.2/drc build/signoff/drc-1.2.2-seed{2..40}/drc \
       --changes build/thc-1.2.2/grid_changes.txt

   drc windows: 283 of 320 windows checked at least once, 37 never
   drc windows: 67 windows lie mostly over a macro, 38 of them checked
   drc windows: 73 windows hold a change, 66 checked, 7 never

   drc windows: changes row 15 .....mmCCCCUC..mm..m
   drc windows: changes row 14 .....mmC..CUC..mm..m
   drc windows: changes row 13 .....CmC.CCUCC.mm..m
   drc windows: changes row 12 ....CCCCCCCCCC.mm..m
   drc windows: changes row 11 ....CCCCCCCCCCCCm..m
   drc windows: changes row 10 .....CCCCCCCCCCUm..m
   drc windows: changes row  9 .....CUCCCCCCC.mm..m
   drc windows: changes row  8 .....mm..CCUC..mm..m
   drc windows: changes row  7 .....mmCCCCUCC.mm..m
   drc windows: changes row  6 ......C....CC.......
   drc windows: changes row  5 ....................
   drc windows: changes row  4 .........mm.........
   drc windows: changes row  3 .........mm.........
   drc windows: changes row  2 ....................
   drc windows: changes row  1 ....................
   drc windows: changes row  0 ....................

Each character is a window, west on the left and north at the top: ``C`` a window that holds a change and was checked,
``U`` one that holds a change and was never checked, ``m`` one mostly over a macro with no change, and a dot any
other. The draws per window, over all draws, are

::

   drc windows: row 15 .116a317ga1.9c4.15..
   drc windows: row 14 .16ec2.8cd2.6gd..691
   drc windows: row 13 665f5116ch1.8991.731
   drc windows: row 12 29d9e118eg32fdb1.9c.
   drc windows: row 11 669fl71hrj32qca1.a51
   drc windows: row 10 4hddf54ai9239d6..95.
   drc windows: row  9 5caha5.8if129i9..a62
   drc windows: row  8 8hcb83.9d91.8a83.a8.
   drc windows: row  7 9ga495.5b42.59a2.da.
   drc windows: row  6 fd6a68b893ab766ccah5
   drc windows: row  5 5e78ebbi67dg6ac75fd6
   drc windows: row  4 5ada7caic.5ee5a5b966
   drc windows: row  3 757haf982..8hke78c99
   drc windows: row  2 bdgbgidbb64ehkc9e585
   drc windows: row  1 .8ajcbe3cjgedded33d2
   drc windows: row  0 .8ca792.55ba8756..62

where each digit or letter is the number of draws that checked a window (``a`` is 10, ``b`` 11 and so on) and a dot a
window never checked. The windows of each single draw are the cuts that its folder keeps (``drc/window*.gds``), and
the script prints how many of them no earlier folder had.

Every window that holds a new VSS shape was checked: the column of the halo west of the channel, column 12, from row 7
to row 15, where the shapes lie between y = 71.8 and 157.7 um. After 40 draws, 7 of the 73 windows that hold a change
were never checked. Each lies mostly over a macro and holds only wires of rerouted signal nets, on the layers above the
macro.

.. table:: Windows with a change that no draw checked

   ======  ===  ===============  ===============  ==========================
   column  row  x (um)           y (um)           holds
   ======  ===  ===============  ===============  ==========================
   6       9    57.3 to 66.8     89.9 to 99.9     wires of 1 rerouted net
   11      7    105.0 to 114.6   69.9 to 79.9     wires of 15 rerouted nets
   11      8    105.0 to 114.6   79.9 to 89.9     wires of 10 rerouted nets
   11      13   105.0 to 114.6   129.9 to 139.9   wires of 17 rerouted nets
   11      14   105.0 to 114.6   139.9 to 149.9   wires of 6 rerouted nets
   11      15   105.0 to 114.6   149.9 to 159.8   wires of 1 rerouted net
   15      10   143.2 to 152.7   99.9 to 109.9    wires of 1 rerouted net
   ======  ===  ===============  ===============  ==========================

Column 11 is the column of ``u_capture_ram[3]`` and ``[8]``, west of the ECO's shapes. The plan expected the windows
over the macros to lie outside the draw's reach. The counts show that they are reached less often, not never: of the
67 windows that lie mostly over a macro, 38 were checked at least once in the 40 draws and 29 never, against 37 of all
320 windows never checked. Of the 73 windows with a change, the first draw (signoff-18) checked 15, the first 26 draws
64, and the 40 draws 66.

Not checked
-----------

The 7 windows in the table were never drawn. No other drc deck was run on the 1.2.2 GDS, and no draw beyond the
40th was run.
