place-2
=======

Setup repair was added after ``repair_design``, together with the corrected capture columns and the hard mouth
blockages. The repair itself closed every endpoint, but detailed placement then undid it.

Cause
-----

The repair ended at a WNS of +11.6 ps with no failing endpoint, after removing 789 buffers, inserting 916 and
resizing 53,620 cells. Legalization then moved cells by up to 97 um and added 8% to the wire length, and the worst path came out at
-205.8 ps. It runs from ``u_adaptation.u_capture.residual[52]`` to ``b_im[4]`` of four lanes through repair inverters
that were left up to 60 um from the lanes. Buffers that the repair inserts inside a lane region belong to no group,
and the legalizer keeps cells of no group out of every region, so each was pushed to the nearest free row.

A first attempt with the hard blockages alone also failed the placement check, because the taps and endcaps inserted
before the blockages lay under them (DPL-0033, 66 fixed cells). The floorplan now cuts the rows under the mouth
blockages before the taps are inserted.

Fix
---

Before detailed placement, every placed cell of no group whose centre lies in a region joins that region's group
(run place-3).

.. table:: Before and after

   ================================  =========  =========
   figure                            place-2    place-3
   ================================  =========  =========
   WNS after repair (ps)             11.6       not read
   WNS after legalization (ps)       -205.8     -112.6
   TNS after legalization (ps)       -5,035.0   -425.6
   largest displacement (um)         97.1       94.3
   ================================  =========  =========

The cell count of this run was not recorded.
