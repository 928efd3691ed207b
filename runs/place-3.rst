place-3
=======

With the repair cells kept in their regions, the worst paths moved to the reference path and the history buffer.

Cause
-----

The two worst endpoints missed by 112.6 ps::

   clk  -112.59  u_datapath.u_decim.sum[33]$_DFF_P_  u_datapath.u_history.write_data[27]$_DFF_P_
   clk  -112.56  u_datapath.u_decim.sum[33]$_DFF_P_  u_datapath.u_decim.real_part[11]$_DFF_P_

A comparison of the cell positions before and after legalization showed 136 cells moved by more than 10 um. Most were
history and decimator registers (``u_history.write_data``, ``u_decim.real_part``) and their drivers, which global
placement had left on top of the ``u_capture_ram[4]`` and ``u_history_ram[0]`` columns. Lanes 4 and 5 filled the
channel between the history columns, so the registers that serve those macros had no free row near their pins. The
``tx_*`` input buffers, whose pins lay over the lane channels, were moved 63 um for the same reason.

Fix
---

The channel between the history columns no longer holds lanes. It is 20 um wide and holds the history interface and
the transmit input registers, with the ``tx_*`` pins on the north edge over it. The three lane channels are sized from
the lane area at 70% density plus a 2 um strip on each side for the interface registers of the facing macros, which
gives 29.38 um. The westmost capture column faces a lane channel of its own.

.. table:: Before and after

   ==========================  =========  =========
   figure                      place-3    place-4
   ==========================  =========  =========
   WNS, clk (ps)               -112.6     -22.4
   TNS, all groups (ps)        -425.6     -1,657.5
   largest displacement (um)   94.3       34.0
   ==========================  =========  =========

TNS rose because the reset paths of the path delay group and more near-critical lane paths now fail by a few
picoseconds each. The cell count of this run was not recorded.
