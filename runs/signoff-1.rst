signoff-1
=========

The first whole sign-off run, in both modes at SS, TT and FF, on the route-3 layout (commit 03e3725, with the
testbench under edit for coverage). It took 24 minutes.

Result
------

``SIGNOFF FAIL``: 8 checks passed. Routing, drc, lvs, macros, grid, placement, corners and parasitics failed only on
their pending rows, which the run asked to remove. Functional timing passed at every corner (setup +17.2 ps at SS,
hold +0.1 ps at FF).

.. table:: Misses

   ===========  ==============================================================  ==========================================
   check        finding                                                         cause
   ===========  ==============================================================  ==========================================
   gatesim      11 runs fail on the final netlist from sample 1024 on            six SRAM clock pins on gated leaves
   equiv, rtl   6 SRAM clock pins differ from the RTL                            the same
   power, ir    the workload fails on the final netlist                         the same
   crossings    84 unlisted, rst_n into 132 synchronous-reset registers          test bypass merged into larger gates
   slack        shift setup -2.6 ns, ``scan_in[16]`` to an hclk flop             chain 16 ends timed on clk
   clocks       clock pin slew 86.8 ps at TT (limit 60), 68 capture flops        long leaf nets
   electrical   SE slew 373 ps (limit 320); ``scan_in[16]``, ``test_mode``       scan enable tree, unbuffered inputs
                without a port buffer
   structure    8 unread inputs                                                 ``hburst``, ``hprot``, ``htrans[0]``
   exceptions   6 exceptions without a comment of their own                     comment layout of the SDC
   ===========  ==============================================================  ==========================================

The tree step had moved each SRAM's clock pin onto the leaf net of the nearest register that a buffer drives, without
asking whether a clock gate lay above that buffer. The equivalence checker refuted the netlist at
``u_capture_ram[0].u_ram.u_macro.clk`` in the same way.

Fixes
-----

The reset bypass of the synchronizers became a kit AND gate that synthesis keeps (an RTL change, with this run as its
reason), chain 16 is timed on hclk in both SDC files, every exception has its own comment, the SRAMs take only leaves
of the ungated tree, every input port gets a buffer after stitching, the tree aims at 60 ps of slew at the registers,
and global routing repairs the scan enable again. The unread inputs are allowed in the sign-off configuration, with
the interface specification as the reason. These went into route-4 and signoff-2.
