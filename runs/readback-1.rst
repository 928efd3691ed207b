readback-1
==========

The hand-off views of release 1.2.1 read back the way a chip reads them, on the ECO layout of run eco-2 and the
parasitics of a ``signoff run --only parasitics`` of it (``build/signoff/parasitics-1.2.1``, the same extraction as
the whole sign-off's, byte for byte but for its date line), commit 6ddfd4e. The same runs are repeated in every
``make signoff`` of 1.2.1.

Parent and constraints
----------------------

``scripts/parent_constraints.py`` writes a parent with one instance of ``thc`` and every block pin on a parent port, and
its constraints from the tables of the integration notes alone: both clocks at their periods and uncertainties, the
mean register arrival of each clock at SS, TT and FF, a BUFx4_ASAP7_75t_L on every input and 5 fF on every output, the
port budgets of each mode, the ports held constant, and the bounded paths. The comparison uses the parent's clocks,
drives and budgets with no exception of the parent; the bounded paths are read only for the parent's own worst slack
afterwards. The flat run reads the routed netlist with the sign-off's parasitics of the corner, the kit's views, the
block's derates and the false paths of the block's own constraints of that mode and corner, since those define which
checks the block has. Both runs are made in openroad, the sign-off's timer.

Findings and fixes
------------------

The first comparison, of the views as the model writer leaves them, failed in four ways, and each became a correction
in ``scripts/liberty_fix.py``:

* The hold arc of ``hresetn`` on ``clk`` was present in the Liberty run and absent in the flat one (the writer drops
  exceptions given with ``-to``). In shift the same held for ``scan_en`` on ``hclk``. Both are removed.
* The reset synchronizers' checks came out as setup arcs against recovery checks in the flat run. They are made
  recovery arcs.
* The clock-to-output arcs were 20 ps optimistic at SS (``scan_out[3]``: -132.5 ps against -152.4 ps flat): the writer
  keeps the derates out of them and out of the clock tree paths, while its check arcs carry them. A view written without
  derates had the same clock-to-output tables to the last digit. They are derated by 1.05 and 0.95, which turns the
  clock tree paths of SS into the earliest and latest flip-flop arrival of the writing session (242.80 and 315.92 ps
  against the measured 242.80 and 315.93 ps).
* Six inputs of branch 3 (``rx3_in_i[1]`` and others, whose pin nets carry 7.6 fF of wire before the first buffer)
  had hold checks up to 5.6 ps optimistic: the writer times the net from an ideal source, and the parent's driver then
  drives the whole net as one capacitance, so the wire counts twice. Each input's hold is raised to the hold that the
  writing session measures with the notes' driver on every input, where that is more.

A first flat run in the router's timer agreed with openroad's within 0.2 ps on every check but three hold checks of
the AHB inputs into ``hresp``, 13.4 ps apart, behind the kit's conditional AO arcs; the parent is therefore timed in
openroad, and the constraints are written and replayed there too.

Result
------

.. table:: Liberty view against flat timing, per pin, clock, check and edge (ps)

   =====  ======  ======  ===================  ====================  ==============  ====================
   mode   corner  checks  most optimistic      most pessimistic      unchecked pins  insertion, worst gap
   =====  ======  ======  ===================  ====================  ==============  ====================
   func   SS      1,671   +0.68 ``hrdata[8]``  -14.66 ``htrans[1]``  10 of 10        +0.9 (hclk min)
   func   FF      1,671   +0.45 ``hrdata[3]``  -7.45 ``hready``      10 of 10        +0.5 (hclk min)
   shift  SS      1,670   +0.68 ``hrdata[8]``  -14.66 ``htrans[1]``  11 of 11        +0.9 (hclk min)
   shift  FF      1,670   +0.45 ``hrdata[3]``  -7.45 ``hready``      11 of 11        +0.5 (hclk min)
   =====  ======  ======  ===================  ====================  ==============  ====================

No check was found in one run alone. Three checks are more than 10 ps pessimistic at SS in each mode, the holds of
``hready``, ``hsel`` and ``htrans[1]`` into ``u_ahb.hresp`` (14.7 ps): the router's timer, which wrote the view, reads
the kit's conditional AO arcs on that path differently from openroad. The unchecked pins are those of the notes'
table. The mean register arrivals measured flat are within 0.1 ps of the notes' at SS and FF.

``hclk`` insertion from a BUFx4 at the pin, flat, over its 86 flip-flops: 50.0 to 61.6 ps at SS, 37.2 to 45.7 ps at TT
and 29.9 to 36.7 ps at FF, mean 55.8, 41.4 and 33.3 ps. For ``clk``: 249.7 to 324.8 ps at SS, 192.6 to 251.7 ps at TT,
158.5 to 215.5 ps at FF, over 14,585 flip-flops.

The parent's own timing with the bounded paths on top, in the Liberty run: functional setup +73.5 ps and hold +42.1 ps
at SS, +182.2 ps and +12.3 ps at FF; shift setup +5,537.6 ps at SS.

Bad inputs
----------

``make RELEASE=1.2.1 readback-timing-bad`` passes when both are refused:

::

   FAIL func SS: hresetn clk hold rise only in the Liberty run, slack -153.8 ps
   FAIL func SS: hrdata[0] hclk output_hold fall Liberty slack 153.1 ps, flat 139.0 ps at hrdata[0], +14.2 ps optimistic
   FAIL func SS: rx3_in_i[5] clk setup fall Liberty slack 191.5 ps, flat 188.4 ps at u_datapath.u_branch[3].u_canceller.sample_i[5]$_DFF_P_/D, +3.1 ps optimistic

The first two are from the released 1.2 view (1,114 FAIL lines in all); the third is the corrected view with the setup
of ``rx3_in_i[5]`` made 3 ps optimistic, a check that is not the worst of its pin (its worst is 97.9 ps, this one
188.5 ps).

Abstract
--------

``make RELEASE=1.2.1 abstract-readback`` reads ``thc.lef`` into a parent die of 260.064 x 228.960 um with the block at
(34.56, 34.56) um, puts one parent port on the facing edge and track of each of the 430 signal pins, and routes them:
every pin on the edge and layer of the notes' pin table, every pin accessed, 0 router violations, every net connected
port to pin. A parent M9 strap of the block strap's width and net runs over each of the 35 straps with no fault in the
router's rule check. The abstracts of 1.0, 1.1 and 1.2 left each strap's column open only as wide as the strap, which
gave 70 faults on M9 (two a strap); the 1.2.1 abstract opens 1.0 um more on each side, the M9 spacing of the
technology LEF for wide metal, and keeps pins, outline and supplies of 1.0 (``make RELEASE=1.2.1 abstract-pins``). The
four bad abstracts (a pin moved to the north edge, a pin covered by an obstruction, a strap's column closed, and one
closed down to the strap's width) each fail.

Not checked
-----------

The comparison is made at SS and FF only; TT is run flat for its figures. Other parent drivers than the notes' are not
covered by the raised input holds. The released views of 1.0, 1.1 and 1.2 are given under known weaknesses in the
release notes.
