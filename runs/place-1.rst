place-1
=======

The first placement of the real netlist ran the flow as it had been written against a stub: floorplan, scan swap,
power grid, timing-driven global placement, ``repair_design`` and detailed placement, without setup repair.

Cause
-----

Three faults came from names and rules that had been guessed on the stub:

* The capture macros were paired by consecutive index (``u_capture_ram[0]`` over ``[1]``), while a capture stream
  uses ``u_capture_ram[s]`` in set 0 and ``[s + 5]`` in set 1. Each column therefore held two streams of one set.
* The channel mouths had soft blockages, which the placer ignores.
* The lanes filled all three channels, the one between the history columns included.

The timing report was dominated by two paths. The reset input reaches the synchronous resets of the core through a
term of the test-mode bypass in ``u_rst_core``, which synthesis builds as ``test_mode & rst_n | !test_mode & !stage |
rst_n & !stage`` (an AO222). The last term keeps ``rst_n`` live with ``test_mode`` held at 0, although it cannot
change the output. The second path is the solver's state decode::

   timing: path delay     endpoints   3499  worst   -118.1 ps  tns    -1555.9 ps
   timing: clk            endpoints  15408  worst   -114.7 ps  tns   -25373.7 ps
   timing: accumulator    endpoints    528  worst     49.7 ps  tns        0.0 ps

The sign-off crossing search on this layout found the same reset term structurally::

   fail reset/rst_n: rst_n reaches u_adaptation.u_capture.u_line_gate.u_icg.ENA, which is no flip-flop, ... and 3278 more

Fix
---

The columns now pair each stream's two buffers, the mouths get hard blockages with the rows cut under them, and
placement runs ``repair_timing -setup`` after ``repair_design`` (run place-2). The reset term is a matter of the RTL
and synthesis, and is left open.

.. table:: Before and after

   ==========================  ================  ====================
   figure                      place-1           place-4
   ==========================  ================  ====================
   cells after placement       87,516            87,722
   cell area (um2)             13,248.1          13,288.8
   WNS, all groups (ps)        -118.1            -22.4
   TNS (ps)                    -26,529.5         -1,657.5
   accumulator WNS (ps)        49.7              16.4
   ==========================  ================  ====================

Hold was not reported in this run.
