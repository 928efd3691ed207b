============================
Pachino-THC interface
============================

``thc`` has a sample interface on the main clock ``clk`` and a 32-bit AHB-Lite slave on the fabric clock ``hclk``. The two
clocks are asynchronous. The function behind the ports is given in the specification (*Pachino-THC transmit harmonic canceller*).

Ports
=====

.. table:: Ports

   ============================================  ===  =====  ===========================================================
   port                                          dir  clock  function
   ============================================  ===  =====  ===========================================================
   ``clk``                                       in          main clock, 1474.56 MHz, pin at the southwest corner
   ``rst_n``                                     in   async  core reset, active low, pin at the southwest corner
   ``tx_i[15:0]``, ``tx_q[15:0]``                in   clk    transmit sample, north edge
   ``tx_valid``                                  in   clk    transmit strobe, at most one in 24 cycles
   ``rx<b>_in_i[15:0]``, ``rx<b>_in_q[15:0]``    in   clk    receive sample of branch b = 0..3, west edge
   ``rx<b>_in_valid``                            in   clk    receive strobe, at most one in 12 cycles, all four together
   ``rx<b>_out_i[15:0]``, ``rx<b>_out_q[15:0]``  out  clk    cancelled sample, east edge
   ``rx<b>_out_valid``                           out  clk    output strobe, 4 cycles after the input strobe is sampled
   ``hclk``                                      in          fabric clock, 250 MHz, south edge
   ``hresetn``                                   in   hclk   fabric reset, active low, synchronous to ``hclk``
   ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``    in   hclk   AHB-Lite address phase, south edge
   ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``   in   hclk   AHB-Lite address phase, south edge
   ``hprot[3:0]``, ``hready``                    in   hclk   AHB-Lite address phase, south edge
   ``hwdata[31:0]``                              in   hclk   AHB-Lite write data
   ``hrdata[31:0]``, ``hreadyout``, ``hresp``    out  hclk   AHB-Lite response, straight from flip-flops
   ``scan_en``, ``test_mode``                    in          scan shift enable, test mode (reset synchronizer bypass)
   ``scan_in[16:0]``                             in          scan chain inputs
   ``scan_out[16:0]``                            out         scan chain outputs, low until the chains are stitched
   ============================================  ===  =====  ===========================================================

Samples are 16-bit two's complement. A strobe qualifies its sample in the cycle it is high. ``rx<b>_out_i`` and ``rx<b>_out_q``
hold their last value while ``rx<b>_out_valid`` is low, except that the core reset clears them to zero.

Stream timing
-------------

* ``tx_valid`` pulses are at least 24 cycles apart, and the ``rx<b>_in_valid`` pulses at least 12 apart. The canceller keeps up
  with one cancelled sample per branch every 12 cycles.
* The four receive strobes are high in the same cycles. The design counts receive samples on ``rx0_in_valid``.
* Reference sample ``r[n - D]`` must be in the history before receive sample n needs it, so receive sample n must be sampled at
  least 120 cycles after ``tx_valid`` of transmit sample ``floor((n - D) / 2)``, and the transmit stream must not lead by so much
  that the sample has been overwritten (1,024 reference samples later).
* ``rx<b>_out_valid`` rises 4 cycles after the edge that samples ``rx<b>_in_valid``, the same for every branch and in bypass.

AHB-Lite slave
==============

The slave accepts single word transfers. A transfer is started in the address phase when ``hsel``, ``hready`` and
``htrans[1]`` are high (NONSEQ or SEQ). IDLE and BUSY transfers get a zero-wait OKAY. ``hburst`` and ``hprot`` are ignored, so the
beats of a burst are separate transfers. ``hrdata`` is zero except in the last cycle of a read that completes with OKAY.

Outcomes
--------

.. table:: Transfer outcomes

   ========================================================  ================================================================
   case                                                      outcome
   ========================================================  ================================================================
   word access (``hsize`` = 2, ``haddr[1:0]`` = 0) to a      OKAY after wait states, while the access crosses to the main
   mapped register, both resets high                         clock domain and back; the data phase, its last cycle included,
                                                             lasts 5 to 7 ``hclk`` cycles
   ``hsize`` other than 2, or ``haddr[1:0]`` not zero        ERROR, nothing written
   address not in the register map                           ERROR
   write to a read-only register                             ERROR, nothing written
   any transfer while the core is in reset (``rst_n`` low,   ERROR. A transfer in progress when the core reset starts also
   or its synchronized copy in the ``hclk`` domain active)   ends with ERROR, and whether its write happened is free, except
                                                             that it may end OKAY when ``hreadyout`` is sampled high at the
                                                             first ``hclk`` edge after ``rst_n`` falls, and a read also at
                                                             the second, with the value read. An edge that follows the
                                                             fall by less than the reset synchronizer's set delay and a
                                                             setup time may count as one before it
   transfer in the two or three ``hclk`` cycles after        ERROR, or OKAY after wait states; either is allowed
   ``rst_n`` rises
   transfer in the first ``hclk`` cycle after ``hresetn``    OKAY after wait states, never lost
   rises
   transfer while ``hresetn`` is low                         none: ``hreadyout`` is high, ``hresp`` low. A write in progress
                                                             when ``hresetn`` falls is done whole or not at all, and which
                                                             of the two is free
   back-to-back transfers (next address phase during the     each completes in order; a read after a write to the same
   data phase of the last)                                   register returns the written value for registers that read back
                                                             what was written
   ========================================================  ================================================================

ERROR takes two cycles: ``hreadyout`` low with ``hresp`` high, then both high. OKAY ends with ``hreadyout`` high and ``hresp``
low.

Register map
============

Offsets are byte addresses within the 4 KiB window. Reset values apply after ``rst_n``; ``hresetn`` alone changes no register.

.. table:: Registers

   ==========  ===========  ======  ==========  ========================================================================================
   offset      name         access  reset       contents
   ==========  ===========  ======  ==========  ========================================================================================
   0x000       ID           RO      0x54484301  block identifier
   0x004       CTRL         RW      0x00000401  control, fields below
   0x008       DELAY        RW      0           [9:0] D; reads the D in effect
   0x00C       NCO_FCW      RW      0           NCO frequency word; reads the word in effect
   0x010       NCO_GAIN     RW      8           [4:0] right shift of the NCO steering term
   0x014       STEER_MIN    RW      0x00001000  [31:0] energy floor for a delay step
   0x018       STEER_RATIO  RW      16          [4:0] multiple of the mean tap energy, in quarters
   0x01C       STATUS       RW1C    0           [0] RANGE: a delay step was refused at 0 or 1,023
                                                [1] STEPPED: a delay step was made; writing 1 clears a bit
   0x020       UPDATE       RO      0           [31:16] number of tap updates since reset
                                                [15:0] receive sample count, modulo 2^16, of the boundary of the last update that
                                                [31:16] counts, whether or not it changed a tap
   0x100 + 4i  TAP          RO      0           i = 8b + k, tap k of branch b; [15:0] real, [31:16] imaginary, Q3.12
   ==========  ===========  ======  ==========  ========================================================================================

Bits not named read as zero and ignore writes. Every other offset is unmapped.

.. table:: CTRL fields

   =======  ===========  =====  ======================================================================================
   bits     field        reset  function
   =======  ===========  =====  ======================================================================================
   0        BYPASS       1      the outputs equal the inputs; applies to the next sample
   1        ADAPT        0      record captures and adapt the taps; a change from 0 to 1 clears the adaptation
   2        DELAY_STEER  0      let the steering unit step D
   3        NCO_STEER    0      let the steering unit correct the NCO word
   4        ORDER        0      0: second harmonic, 1: third harmonic
   10:8     LAMBDA_M     4      m of lambda = 1 - 2^-m; 0 acts as 1
   31       CLEAR        0      writing 1 clears the adaptation at the next boundary; reads 0
   =======  ===========  =====  ======================================================================================

Register timing
---------------

Every field except ``BYPASS`` and ``STATUS`` is staged and applies at the next apply edge (one cycle after the edge that samples
receive sample ``256c - 1``). A write of ``DELAY`` or ``NCO_FCW``, a write of ``CTRL`` that changes ``ORDER`` or ``LAMBDA_M``, and
a write of 1 to ``CTRL.CLEAR`` each clear the adaptation at that boundary. ``ADAPT`` clears it at the boundary where it applies as
1 after applying as 0, and the solve due there still applies. Only the applied value counts, so a write that sets ``ADAPT`` and
one that clears it again before the next boundary cause no clear. Taps, D, the NCO word, ``UPDATE`` and the ``STATUS`` bits change
only at apply edges, so a read between two boundaries is stable. A write that reaches the main clock domain in the cycle of an
apply edge takes effect at that boundary or the next, and so does the clear that a change of ``ADAPT`` in it causes; the order is
free.

A delay step at the ends of the range: with D = 0 and the peak at tap 0, or with D = 1,023 and the peak at tap 7, D and the taps stay,
and ``STATUS.RANGE`` is set. ``UPDATE`` still counts the update.

Reset lengths
-------------

``rst_n`` must be low for at least two ``clk`` periods (1.36 ns), and ``hresetn`` must be sampled low at one rising edge of
``hclk`` at least. The specification derives both. After ``rst_n`` the canceller is in bypass with taps zero, D zero and
adaptation off, and after ``hresetn`` alone it keeps running with its configuration. Strobes sampled at the first three ``clk``
edges after ``rst_n`` rises are ignored, and those from the fifth on are taken; one at the fourth may be either.
