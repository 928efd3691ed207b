layout-1.3
==========

The layout of release 1.3, a new run of the stock stages on 8 threads with the pins of the 1.0 abstract, as for 1.2.
Two steps replace the ECOs of 1.2.1 and 1.2.2, and both were first run on the unchanged 1.2 source, so that their
effect could be judged apart from the mends.

Rail feed
---------

The rows of the lane channel east of ``u_capture_ram[3]`` and ``[8]`` start just east of the VSS strap at
x = 115.86 um, which ends in the macro halo (ir-1). The grid stage now carries each VSS rail there west over the strap
and joins it by the grid's own stack and an M3 landing, and carries the strap north over the top rails, as the grid ECO
of 1.2.2 did after routing. Before placement no clock wire lies there, so all 160 rails are fed, against 158 in 1.2.2:

::

   pdn: 160 VSS rails fed at the strap at x = 115.860 um, y 71.820 to 157.680 um

On the 1.2 source, the sign-off's drop check gave 8.05 mV (1.28%) on VSS and 8.59 mV (1.36%) on VDD, both under the
goal of 1.5%.

Scan enable hold
----------------

The functional constraints hold ``scan_en`` off, so the flow's hold repair never sees its paths into the SE pins. On the
1.2 source, the sign-off's slack check failed in shift mode at every corner, as 1.2 had before its hold ECO:

::

   fail hold/shift/FF: -0.016139 ns (at least 0), scan_en to u_adaptation.u_steering.ring[24][31]$_DFFE_PP_/SE; 2 of 44653 endpoints miss, by 0.03212 ns in all

Three ways were tried on that routed database, in sessions of their own:

* A second mode in the flow's session: ``read_sdc -mode shift`` dropped the functional constraints (STA-3451), and with
  both modes loaded and a shift scene at the fast corner, the timer read 706 endpoints under hold and one repair added
  1,695 buffers and resized 551 cells, against the 2 endpoints that the sign-off finds. The tester's clock reference
  of the shift constraints is taken from the clock arrivals, which that mode did not yet have when it was read.
* A session with the shift constraints alone found the two ring endpoints that the sign-off finds (-13.3 and -13.1 ps
  at the fast corner, on the flow's extraction), but ``repair_timing -hold -hold_margin 8`` added 405 buffers and resized 116 cells, since
  the margin reaches the SI paths of the chains, which sit near 8 ps.
* One delay cell (HB2xp67) in front of the scan enable endpoints under 25 ps of hold at the fast corner, on each
  driver net, as the hold ECO of 1.2.1 chose, in a session with the shift constraints alone after the global route.

The third was kept (``flow/shift_hold.tcl``). On the 1.2 source it put one cell on net7546 before the two ring
endpoints (-21.6 and -21.5 ps on the global route's estimate, 14.0 ps after), and the sign-off's slack check then passed
all 39 items, setup +15.0 ps and hold +7.3 ps. The step fails if an endpoint under the margin has its worst hold from
elsewhere than ``scan_en``.

Runs
----

.. table:: Layout runs

   ==========================================  ============  ===========  ==========================================
   source                                      delay cells   flow setup   sign-off slack check
                                                             (ps, SS)
   ==========================================  ============  ===========  ==========================================
   1.2, rail feed alone                        none          +11.1        shift hold fails at SS, TT and FF
   1.2, rail feed and hold step                1             +10.7        passes, setup +15.0 ps, hold +7.3 ps
   1.3 without the history mend                1             +8.8         passes, setup +14.5 ps, hold +7.8 ps
   1.3 (commit 8861ea8)                        0             +10.9        passes, setup +15.3 ps, hold +8.2 ps
   ==========================================  ============  ===========  ==========================================

Each run took 3.3 minutes from synthesis to the final database. The flow figures are on its own extraction, and the
sign-off figures from ``signoff run --only slack`` (the last row from the whole run that wrote the record of 1.3). In the
release layout the hold step found no scan enable endpoint under 25 ps (39.1 ps at the global route), so it added no
cell, and the sign-off's shift hold at FF is +8.2 ps, on the SI path of a lane register. The history mend moved the
slack by under 1 ps.

Unchecked
---------

The rail feed serves only the channel named by ``GRID_FEED_STRAP_X``. Every other rail end beside a macro column is
still fed from one side (L2), and the worst points of both rails lie at such ends. The hold step was not shown to add a
cell in the release layout, only on the 1.2 source and on the 1.3 source without the history mend. Drc was judged on
five draws of 64 windows, 200 of the 320 in all (drc-seeds-1.3).
