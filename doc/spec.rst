=========================================
Pachino-THC transmit harmonic canceller
=========================================

Pachino-THC rebuilds the second or third harmonic of the low-band uplink from the transmit baseband and subtracts it from four
high-band receive branches. It is one flat macro, ``thc``, on ASAP7, clocked at 1474.56 MHz (678.168 ps, twelve cycles per
receive sample) with a 250 MHz AHB-Lite control port. This document is the specification that the C model, the RTL and the
testbench are written from. The ports and registers are specified in the interface specification (*Pachino-THC interface*).

Overview
========

The transmit samples enter at 61.44 Msps and the four receive branches at 122.88 Msps. The reference path interpolates the
transmit signal by four, raises it to the second or third power without conjugation, shifts it in frequency with a 32-bit NCO and
decimates it by two to the receive rate. The history buffer delays the reference by D samples (0 to 1,023). Each branch forms an
estimate with an 8-tap complex FIR and subtracts it from its receive input.

The taps adapt by exponentially weighted recursive least squares. Every 256 receive samples form a capture. The correlation
lanes compute the reference correlation and each branch's cross-correlation with its residual from one capture while the next is
recorded. A dichotomous coordinate descent (DCD) solver then updates the taps with shifts and additions only. The steering unit
moves D by one sample when the tap energy collects at an edge tap, and corrects the NCO frequency from the rotation of the taps
between solves.

.. table:: Units

   ===============================  =======================  ===========================================
   unit                             module                   rate
   ===============================  =======================  ===========================================
   first half-band interpolator     ``thc_halfband_interp``  one input per 24 cycles, 23 taps
   second half-band interpolator    ``thc_halfband_interp``  one input per 12 cycles, 11 taps
   harmonic generator               ``thc_harmonic``         one sample per 6 cycles
   NCO and mixer                    ``thc_nco``              one sample per 6 cycles
   half-band decimator              ``thc_halfband_decim``   one output per 12 cycles, 23 taps
   history buffer                   ``thc_history``          one write, up to two reads per 12 cycles
   branch canceller (four)          ``thc_branch``           one sample per 12 cycles
   capture buffers                  ``thc_capture``          one write per 12 cycles, one read per cycle
   correlation lanes (``LANES``)    ``thc_lane``             one product per cycle
   correlation store and writeback  ``thc_correlation``      per lane round
   DCD solver                       ``thc_solver``           per capture
   delay and NCO steering           ``thc_steering``         per capture
   AHB-Lite slave                   ``thc_ahb_slave``        per transfer
   register file                    ``thc_registers``        per transfer
   ===============================  =======================  ===========================================

Number formats
==============

Every sample is a complex pair of 16-bit two's-complement words (Q1.15 when read as fractions). The following operators are used
throughout, on integers of unbounded width:

``rnd(v, s)``
   rounding right shift, half up: ``floor((v + 2^(s-1)) / 2^s)`` for ``s >= 1``, and ``v`` for ``s = 0``.

``sat(v, n)``
   saturation to an n-bit two's-complement word: ``min(max(v, -2^(n-1)), 2^(n-1) - 1)``.

Complex values are written ``a = (a.re, a.im)``. Every rounding and saturation below is applied to the real and imaginary parts
separately. Products and sums inside a stage are exact; a stage rounds and saturates only at its output.

Reference path
==============

Sample indices
--------------

Transmit sample t (t = 0, 1, ... counted from the first ``tx_valid`` after the core reset) is ``x[t]``. The first interpolator
gives ``a[0 .. 2t+1]``, the second ``b[0 .. 4t+3]``, the harmonic generator and mixer ``y[0 .. 4t+3]`` and the decimator
``r[0 .. 2t+1]``. Every sample with a negative index is zero. So each transmit sample yields exactly two reference samples,
``r[2t]`` and ``r[2t+1]``.

Half-band coefficients
----------------------

Both 23-tap filters use the twelve coefficients ``g``, and the 11-tap filter the six coefficients ``q``, in Q15. Each set sums to
32,768, so the DC gain is one. The filters are Kaiser-windowed half-bands (beta 5.0 and 4.0); their stopbands beyond 0.8 pi are
below -67 dB and -42 dB.

.. table:: Coefficients

   =====  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
   index  0       1       2       3       4       5       6       7       8       9       10      11
   =====  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
   g      -70     375     -1093   2570    -5872   20474   20474   -5872   2570    -1093   375     -70
   q      370     -3546   19560   19560   -3546   370
   =====  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======

Interpolators
-------------

::

   a[2t]   = sat(rnd(sum(i = 0..11) g[i] * x[t - i], 15), 16)
   a[2t+1] = x[t - 5]
   b[2m]   = sat(rnd(sum(i = 0..5)  q[i] * a[m - i], 15), 16)
   b[2m+1] = a[m - 2]

The pass-through phases are the centre taps of the half-bands (0.5 times the interpolation gain of two), so they need no
multiplier.

Harmonic generator
------------------

The order N (2 or 3) is the ``ORDER`` field of ``CTRL`` as it applies to the transmit sample (see `Configuration changes`_).

::

   s2 = ( sat(rnd(b.re^2 - b.im^2, 15), 16),  sat(rnd(b.re * b.im, 14), 16) )
   N = 2:  h = s2
   N = 3:  h = ( sat(rnd(s2.re * b.re - s2.im * b.im, 15), 16),  sat(rnd(s2.re * b.im + s2.im * b.re, 15), 16) )

NCO and mixer
-------------

The phase ``p`` is a 32-bit word, zero after the core reset. Harmonic sample k uses ``p[k]``, and
``p[k+1] = (p[k] + F) mod 2^32``, where F is the frequency word in effect for the transmit sample that gave sample k. The phase
is never reset except by the core reset.

The quarter-wave table has 256 entries of 15 bits, ``T[i] = round(32767 * sin(pi/2 * (i + 0.5) / 256))`` (round half away from
zero, which equals half up here since all entries are positive). With ``u = p[31:22]``, ``quadrant = u[9:8]`` and ``i = u[7:0]``:

.. table:: Sine and cosine from the table

   ========  ============  ============
   quadrant  sin           cos
   ========  ============  ============
   0         T[i]          T[255 - i]
   1         T[255 - i]    -T[i]
   2         -T[i]         -T[255 - i]
   3         -T[255 - i]   T[i]
   ========  ============  ============

::

   y = ( sat(rnd(h.re * cos - h.im * sin, 15), 16),  sat(rnd(h.re * sin + h.im * cos, 15), 16) )

The table is generated by ``model/gen_tables.py``, which writes both the C table and the RTL case statement.

Decimator
---------

::

   r[j] = sat(rnd(sum(i = 0..11) g[i] * y[2j + 1 - 2i] + 32768 * y[2j - 10], 16), 16)

Reference sample ``r[j]`` depends on ``y[2j - 21 .. 2j + 1]``, so after a change of order or NCO word that first applies to
harmonic sample ``4t``, the first reference sample made only of new harmonic samples is ``r[2t + 11]``.

History buffer and delay
========================

Receive sample n (n = 0, 1, ... counted from the first ``rx0_in_valid`` after the core reset) is ``d_b[n]`` on branch b. The
reference sample aligned with it is ``x_ref[n] = r[n - D]``, where D is the delay in effect for sample n. Reference sample
``r[j]`` is written to history address ``j mod 1024`` and read from there, so D counts samples from the start of the two streams,
not from the most recent write. A read of a negative index gives zero.

The history holds 1,024 samples in four fakeram7_256x32 macros (address bits [9:8] select the macro, the word holds the real part
in bits [15:0] and the imaginary part in [31:16]). The decimator output is held in a register and written in a fixed slot of the
receive cycle counter that no read uses, so a write and a read never meet in one macro. The counter runs on between receive
samples, and ``r[j]`` is written at most 96 cycles after ``tx_valid`` of transmit sample ``floor(j / 2)``.

The line entry for receive sample n (``r[n - D]``, or ``r[n - D - 1]`` and ``r[n - D]`` after a step down) is read two cycles
after receive sample n - 1 arrives, and the estimate is formed from the line in the following cycles. Sample n - 1 can arrive
before that entry is written. When the history write of an entry that the read took lands later, but before sample n arrives,
the read is repeated in the cycle after the write without moving the line, and the estimate is formed again 10 cycles after the
write. The write is matched on the reference index modulo 2,048, so the write that overwrites the entry 1,024 reference samples
later is not taken for it. Under the 120-cycle rule of the interface specification (*Stream timing*), the repeated estimate is
ready at least 14 cycles before sample n is sampled. An entry is readable from its write until it is overwritten, which must not
happen before its receive sample arrives.

Reference line
--------------

All four branches share one 8-sample reference line ``v[0..7]``. For receive sample n it holds

::

   v[k] = x_ref[n - k]   with the delay of each entry as it was read

When D is unchanged, the line shifts by one and reads ``r[n - D]``. A steering step of D by +1 holds the line for one sample, and a
step by -1 shifts in two samples (``r[n - D - 1]``, then ``r[n - D]``, with the new D), so after a step every entry again equals
``r[n - k - D]``. A delay written by software shifts in one sample at the new D, so the line holds a mix for seven samples.

Branch canceller
================

Each branch b has eight complex taps ``w_b[k]``, 16-bit words in Q3.12 (one tap LSB is 2^-12). For every receive sample n:

::

   est_b[n] = sat(rnd(sum(k = 0..7) w_b[k] * v[k], 12), 16)          (complex product, exact sum)
   e_b[n]   = sat(d_b[n] - est_b[n], 16)
   out_b[n] = BYPASS ? d_b[n] : e_b[n]

``e_b[n]`` is the residual that adaptation records, also while ``BYPASS`` is set. ``BYPASS`` applies from the next sample that
enters the input register after the write reaches the main clock domain.

The receive path is an input register, the subtraction with saturation, and registers that carry the result to the east edge.
``rx<b>_out_valid`` is launched exactly 4 cycles after the edge that samples ``rx<b>_in_valid`` (the limit is 6). The estimate for
sample n is formed in the 12 cycles after sample n - 1 arrives, so receive samples must be at least 12 cycles apart. The four
``rx<b>_in_valid`` strobes come from one decimator and are asserted in the same cycle; the sample count uses ``rx0_in_valid``.

Adaptation
==========

Captures
--------

Capture c holds receive samples ``256c .. 256c + 255``. Its boundary is sample ``256c``. The configuration that applies at a
boundary (taps, D, NCO word, order, lambda, enables) is transferred from the staging registers at the apply edge ``A_c``, the clock edge one cycle after the edge at which
the input register samples receive sample ``256c - 1``. Taps and D applied at boundary c are used for samples
``256c`` onwards.

A capture records the line head ``v[0]`` and the four residuals ``e_b`` of each of its samples into one set of five
fakeram7_256x32 macros (``u_capture_ram[0..4]`` for set 0, ``[5..9]`` for set 1, in the order reference, branch 0 to 3), while
the lanes read the other set. Capture c is recorded if all of these hold at its apply edge:

* ``ADAPT`` is set;
* ``256c - D >= G``, where G is the first good reference index: 0 after the core reset, and ``2t + 11`` after a write of
  ``NCO_FCW`` or a change of ``ORDER`` that first applies to transmit sample t;
* the lanes can take it when it ends (see `Lane schedule`_ and `Fewer lanes`_).

A recorded capture c is processed by the lanes during capture c + 1 and solved during capture c + 2, and its taps apply at
boundary c + 3. With fewer than six lanes, see `Fewer lanes`_. Boundary 0 has no apply edge, so capture 0 is never recorded and
staged values first apply at ``A_1``. When ``ADAPT`` is cleared, captures already recorded are still processed and their taps
still apply, unless ``ADAPT`` is set again at the next boundary (see `Clears and restarts`_).

Correlation entries
-------------------

For a capture with samples ``i = 0..255``, let ``u[i] = v[0]`` of sample i and ``e_b[i]`` its residuals. The 68 entries are sums
over the 249 samples ``i = 7..255``:

::

   R[j][k] = sum(i = 7..255) conj(u[i - j]) * u[i - k]        0 <= j <= k <= 7
   c_b[j]  = sum(i = 7..255) conj(u[i - j]) * e_b[i]           0 <= b <= 3, 0 <= j <= 7

``conj(a) * z = (a.re*z.re + a.im*z.im, a.re*z.im - a.im*z.re)``, 33 bits. Every sum is exact in a 44-bit accumulator (249
products need 41 bits, so the accumulators never wrap). The entries are numbered: ``R[j][j]`` is entry j (0..7), the 28 entries
``R[j][k]``, ``j < k``, follow in row order (``R[0][1]`` is entry 8, ``R[0][7]`` entry 14, ``R[1][2]`` entry 15, ``R[6][7]``
entry 35), and ``c_b[j]`` is entry ``36 + 8b + j``.

Lane schedule
-------------

A round reads the capture once, one sample per cycle, for 256 cycles. The capture unit broadcasts ``u[i]``, the seven samples
before it from a local delay line, and the four residuals to every lane. Lane l in round m computes entry ``m * LANES + l`` for
``m < MR = ceil(36 / LANES)`` (an R entry, if below 36) and entry ``36 + (m - MR) * LANES + l`` for
``MR <= m < MR + ceil(32 / LANES)`` (a cross-correlation entry, if below 68). With six lanes this is 6 + 6 = 12 rounds, 3,072
cycles, one capture at 12 cycles a sample, so every capture can be processed. The pass of capture c starts in the cycle after the
last write of capture c.

Each lane has one complex multiplier in two pipeline stages and registered real and imaginary products. Each 44-bit
accumulator adds, holds or loads its product every cycle. The writeback register samples it in the cycle after its last add of a
round, while the accumulator loads the first product of the next round. These accumulators form the path group ``accumulator``.

Correlation store
-----------------

The fakeram7_128x64 holds two sets of 64 words (set s at addresses ``64s .. 64s + 63``). Every word is two 32-bit parts.

.. table:: Words of a set

   ======  ==============================  ====================  ====================
   word    contents                        bits [31:0]           bits [63:32]
   ======  ==============================  ====================  ====================
   0..27   R entries 8..35                 real part             imaginary part
   28..31  diagonals 2w-56 and 2w-55       ``R[2w-56][2w-56]``   ``R[2w-55][2w-55]``
   32..63  ``c_b[j]`` at word 32 + 8b + j  real part             imaginary part
   ======  ==============================  ====================  ====================

Each lane sum S is scaled to 32 bits as ``S32 = sat(rnd(S, 12), 32)`` per part. With ``m`` the ``LAMBDA_M`` value in effect
(lambda = 1 - 2^-m) and ``wlam(z) = z - rnd(z, m)``:

::

   first writeback after reset or clear:   R = sat(S32 * 2^m, 32)             beta = c32
   every later writeback:                   R = sat(wlam(R_prev) + S32, 32)    beta = sat(wlam(rho) + c32, 32)

``R_prev`` is the entry of the previous processed capture, and ``rho`` is the residual that the previous solve wrote into the same
cross-correlation word. Processed captures alternate between the sets. The imaginary part of a diagonal sum is zero and is not
stored. Storing ``R = S * 2^m`` first makes ``R * 2^-m`` equal one capture's sum from the start, which the replay relies on.

DCD solver
----------

The solver takes the branches in turn (0 to 3). For branch b it loads ``beta_b`` into a residual vector ``rho[0..7]`` and views it
as 16 real coordinates, ``rho_p`` with ``p = 2k`` the real part and ``p = 2k + 1`` the imaginary part of entry k. Column k of R
is ``R[j][k]`` for j = 0..7, with ``R[j][k] = conj(R[k][j])`` for ``j > k``. A column is always shifted part by part before any
conjugation: for ``j > k`` the shifted entry is ``(rnd(R[k][j].re, s), -rnd(R[k][j].im, s))``. All residual arithmetic saturates to
32 bits after each update.

Applying step ``sigma * 2^e`` (sigma = +1 or -1) to coordinate p with shift s is:

::

   real coordinate (p = 2k):      rho[j] = rho[j] - sigma * colshift(k, s)[j]
   imaginary coordinate (p = 2k+1): rho[j].re = rho[j].re + sigma * colshift(k, s)[j].im
                                    rho[j].im = rho[j].im - sigma * colshift(k, s)[j].re

**Replay.** A capture did not see the solves whose taps applied after its boundary, so before its own iterations the solver
applies every logged step of those ``NR`` solves of this branch to rho, the older solve first and each in logged order, with shift
``s = 12 + m - e`` (R scaled by 1 - lambda = 2^-m). ``NR`` is 2 with six or more lanes, and `Fewer lanes`_ gives it otherwise. A
clear empties the log.

**Iterations.** The exponent starts at ``e = 11`` (half a tap unit). Up to 8 updates are made:

::

   repeat up to 8 times:
       p = the coordinate with the largest |rho_p| (ties: the lowest p); k = p div 2
       while e > 0 and |rho_p| <= rnd(R[k][k], 13 - e):  e = e - 1
       if |rho_p| <= rnd(R[k][k], 13 - e):  stop
       sigma = sign(rho_p)
       delta_b[p] = delta_b[p] + sigma * 2^e;  log (p, sigma, e)
       apply step (p, sigma, e) with shift s = 12 - e

The solver then writes rho back into the eight cross-correlation words of branch b, and the new taps are
``w_b[k] = sat(w_b[k] + delta_b[k], 16)`` per part, where ``w_b`` are the taps in effect while the solve runs. The whole solve,
four branches with replay, ends before the first cross-correlation writeback of the next pass (cycle 1,792 of that pass with six
lanes, at the end of its seventh round), which the RTL asserts.

Steering
--------

After each solve the steering unit computes, from the new taps ``w'`` and the taps in effect ``w``:

::

   E[k]  = sum(b) (w'_b[k].re^2 + w'_b[k].im^2)                 34 bits, unsigned
   total = sum(k) E[k]
   phi   = sum(b, k) (w'_b[k].im * w_b[k].re - w'_b[k].re * w_b[k].im)

**Delay.** Let kmax be the tap with the largest E. A step is wanted when ``DELAY_STEER`` is set, kmax is 0 or 7, no other tap has
the same E, ``E[kmax] div 4 > STEER_MIN``, and ``32 * E[kmax] > STEER_RATIO * total``. For kmax = 7 the step is D + 1 and the new
taps move one place toward tap 0 (``w'[k] = w'[k+1]``, ``w'[7] = 0``); for kmax = 0 the step is D - 1 and they move toward tap 7
(``w'[k] = w'[k-1]``, ``w'[0] = 0``). A step that would take D outside 0 to 1,023 is not made, the taps are not moved, and
``STATUS.RANGE`` is set. A step that is made sets ``STATUS.STEPPED``. Ties and energies at or below the thresholds never step, so D
does not walk when no harmonic is present.

**NCO.** When ``NCO_STEER`` is set, the frequency word in effect becomes ``(F + rnd(phi, NCO_GAIN)) mod 2^32``.

The steering unit uses the settings in effect while it runs, not those that apply at the boundary where its result applies.
The taps, D and F from one solve apply together at the capture's apply boundary. A delay step also clears the adaptation as
`Clears and restarts`_ says, and the capture that starts at that boundary is recorded at once (the line is consistent after a step).

Clears and restarts
-------------------

A clear empties both correlation sets and the step log, and discards every capture that began before the boundary at which it
applies: the capture being recorded, the lane pass in flight and the solve not yet applied. It happens at a boundary for these
reasons:

* software wrote ``DELAY`` or ``NCO_FCW``, changed ``ORDER`` or ``LAMBDA_M`` in a write of ``CTRL``, or wrote 1 to ``CTRL.CLEAR``;
  the taps stay as they are, and the solve that would have applied at this boundary is discarded;
* the steering unit made a delay step; the taps, D and F of that solve apply;
* ``ADAPT`` applies as 1 at this boundary after applying as 0 at the one before (a restart); the taps, D and F of the solve
  due here apply, as at a delay step.

After a write of ``NCO_FCW`` or a change of ``ORDER`` by software, G becomes the first reference index made only of new harmonic samples, so no
capture is recorded from the old reference. After a software write of D, G is unchanged, and the rule ``256c - D >= G`` keeps the
capture unit from reading history that was never written.

When software writes and the steering unit steps at the same boundary, the software write wins and the step is discarded.
A software write at the boundary where ``ADAPT`` is set again discards the solve due there in the same way.

While ``ADAPT`` is 0 no capture is recorded, but the solves of the captures recorded before still apply. The first capture after
a restart is therefore recorded with taps that already hold every logged step. The clear at the restart empties the log, and the
solve of this capture replays nothing and its writeback stores ``R = S32 * 2^m``. With six lanes, a restart at the boundary
after the one where ``ADAPT`` applied as 0 discards the pass of the last capture recorded before, and a later restart loses
none. The rule follows the value that applies at the boundary, not the writes. A write that sets ``ADAPT`` and another that
clears it before the next boundary change nothing, unlike a change of ``ORDER`` or ``LAMBDA_M``. Release 1.0 lacks this clear.

Fewer lanes
-----------

A pass takes ``256 * ROUNDS`` cycles, where ``ROUNDS = ceil(36 / LANES) + ceil(32 / LANES)`` (34 with two lanes). The lanes take
a capture that ends at apply edge ``A_k`` if at least ``256 * ROUNDS`` cycles have passed since the apply edge that ended the
capture of the last pass, or if a clear has ended that pass. Otherwise the capture is dropped, and the next capture is recorded
into the same set.

Let c' be the first capture after a recorded capture c that the lanes can take. The solve of c starts once its pass has written
back and ``A_(c'+1)`` has passed, and its taps apply at boundary ``c' + 2``. Its replay covers the solves whose taps applied after
boundary c, which are two (``NR`` = 2) when capture c - 1 was processed too, and one otherwise.

With receive samples s cycles apart the lanes take every P-th capture, ``P = ceil(ROUNDS / s)``. The taps of capture c then apply
at boundary ``c + P + 2``, and ``NR`` is 2 for P = 1 and 1 for larger P. Six lanes have P = 1 at every spacing. Two lanes have
P = 3 from 12 to 16 cycles, P = 2 from 17 to 33 cycles and P = 1 from 34 cycles on. The planned and frozen count is six lanes
(see `Size`_).

Configuration changes
=====================

Software writes land in staging registers in the main clock domain. ``BYPASS`` applies at once. Every other field applies at the
next apply edge ``A_c``. Order and NCO word apply to the reference path from the first transmit sample whose ``tx_valid`` is
sampled at ``A_c`` or later; one sampled before ``A_c`` uses the old values. A write that reaches the main domain in the
same cycle as ``A_c`` applies at this boundary or at the next one; the order is free, and the testbench makes no such write.

Reading ``DELAY`` and ``NCO_FCW`` returns the values in effect, which the steering unit changes, so a written value reads back
after the next boundary.

Control, clocks and resets
==========================

Clocks
------

``clk`` (678.168 ps) runs everything but the bus interface. ``hclk`` (4.0 ns) is asynchronous to it. ``hclk`` may stop while no
transfer is in progress. All configuration and status registers are in the main domain. Each AHB access crosses through a
four-phase handshake (request, then acknowledge, each through a synchronizer) with the address, write data and read data held
stable while they cross. Synchronizers have three stages into ``clk`` and two into ``hclk``, and sit behind ``thc_sync``. Every
crossing is bounded by ``set_max_delay -ignore_clock_latency`` at one main-clock period with ``set_false_path -hold``; the clocks
have no other path between them.

The design is one flat level, so flat timing across a hierarchy does not apply to it.

Resets
------

All flip-flops that are reset use synchronous reset, because the ASAP7 scan flip-flop has no asynchronous reset. The exceptions
are the reset synchronizers, which assert at once and release through their stages, and which ``test_mode`` bypasses.

.. table:: Resets

   ===========  ===========================================================================================================
   reset        what it does alone
   ===========  ===========================================================================================================
   ``rst_n``    Returns the canceller to its reset configuration (bypass, taps zero, D zero, NCO word zero, adaptation off)
                and empties the history, capture and correlation state by marking them unwritten. Resets the main-clock end of
                the handshake at once, and through a two-stage synchronizer the bus end of it. AHB transfers get the ERROR
                response while the core is in reset, and a transfer in progress when it starts ends with ERROR, except
                at the reset's first ``hclk`` edges as the interface specification (*Transfer outcomes*) gives.
   ``hresetn``  Resets the bus interface directly (it is synchronous to ``hclk``), and through a three-stage synchronizer the
                main-clock end of the handshake. The canceller keeps running with its configuration, and a write in
                progress when ``hresetn`` falls is done whole or not at all.
   ===========  ===========================================================================================================

The bus interface leaves reset in the first ``hclk`` cycle with ``hresetn`` high, so it never misses the first transfer. It
inserts wait states until the main-clock end of the handshake is out of reset too (at most 4 main-clock cycles plus one
``hclk`` cycle), then completes the transfer. After ``rst_n`` rises, the bus end still sees the core in reset for two or three
``hclk`` cycles; a transfer in that window gets either ERROR or OKAY after wait states (the outcome is free there), and every
later one gets OKAY.

Reset entry. The synchronizers assert asynchronously, so their outputs reach the synchronously reset flip-flops behind them at
different times, and two flip-flops can take the same reset at edges one apart. Inside the core this is harmless, because every
flip-flop that a synchronizer clears stays in reset for several more edges, and the words and macro contents that are not reset
are taken as unknown after a reset, as at power-up. The handshake is different, because its decisions act on state that the reset
does not clear. The main-clock end writes configuration registers, which ``hresetn`` leaves alone, and the bus end answers the
master. Each of these decisions is therefore taken in one flip-flop. At the main-clock end, ``sampled`` is high for the one cycle
of an access and alone decides that it is made, and ``bus_ack`` alone decides its acknowledge. The transfer words, read data and
error loaded under them have no reset, so they are taken whole and stay held while the bus end may still read them. At the bus
end, ``hreadyout`` alone decides whether a write completes against the synchronized core reset. A read is decided by
``hreadyout`` and every ``hrdata`` flip-flop together, so it takes a copy of the synchronized core reset retimed by one ``hclk``
flip-flop. That is why a read can still end OKAY with its data when ``hreadyout`` is sampled at the second ``hclk`` edge after
``rst_n`` falls, and a write only at the first (interface specification, *Transfer outcomes*).

Minimum lengths. The synchronous resets last at least three ``clk`` cycles and two ``hclk`` cycles after the release. Every
pipeline in the design clears in one cycle of its synchronous reset, and each clock gate opens in the cycle its reset is asserted,
because the gate wrapper ORs the reset into the enable. ``rst_n`` must be low for at least two ``clk`` periods (1.36 ns), enough
for the asynchronous clear of the synchronizer flip-flops at every corner with margin. ``hresetn`` must be low at one rising edge
of ``hclk`` at least (one ``hclk`` cycle); the three-stage synchronizer into ``clk`` then sees it low for at least five ``clk``
edges. Both minima hold alone, together and at any point of a transfer.

Clock gating
------------

Clock gates (ASAP7 ICG, test enable on ``scan_en``) behind ``thc_clock_gate`` gate every register group that loads at the 12- or
24-cycle rate or only during adaptation: the filter delay lines and accumulators of the reference path, the reference line, each
branch's tap and estimate registers, the capture write registers, the lane operand registers while the lanes are idle, the
solver and the steering unit. The wrapper ORs its domain's reset into the enable, so every gated register sees its synchronous
reset.

Scan
----

The RTL declares ``scan_en``, ``test_mode``, ``scan_in[16:0]`` and ``scan_out[16:0]`` and ties ``scan_out`` low. The flow swaps
flip-flops for scan flip-flops after the floorplan and stitches 17 chains by placement after the first global placement: 16 on
``clk`` and one on ``hclk``, each of at most 1,000 flip-flops. No chain mixes clocks or ends on a synchronizer's first stage. The
reset synchronizers are not scanned.

Memories
========

.. table:: Macros

   =======================  ===============  ================================================  ===========================================
   instances                macro            contents                                          access
   =======================  ===============  ================================================  ===========================================
   ``u_history_ram[0..3]``  fakeram7_256x32  reference history, 1,024 samples                  one write and up to two reads per 12 cycles
   ``u_capture_ram[0..9]``  fakeram7_256x32  two sets of reference and four residual captures  one write per 12 cycles, one read per cycle
   ``u_correlation_ram``    fakeram7_128x64  two sets of the 68 entries in 64 words            writeback, then solver
   =======================  ===============  ================================================  ===========================================

The macros sit behind ``thc_sram_256x32`` and ``thc_sram_128x64``. Read data are registered next to the macro, because
clock-to-output is 218 ps before derate. The macro contents are unknown after reset; nothing reads a word before writing it,
because of the rules above and because the first writeback after reset or clear does not read the previous set. The kit's macro
views are typical only, so their timing carries a 10% derate and every figure that rests on them is an estimate.

Size
====

``LANES`` is 6. Trial synthesis decides within 2 to 8 which count comes nearest 85,000 placed cells; the runs record gives the
counts.

Floorplan
=========

The outline is a rectangle 1.2 wide to 1 high. Its core holds the cell area after the scan swap plus the macro area at 63%
utilization, where the cell area is that of the trial netlist plus 0.073 um2 for each flip-flop (SDFHx1 against DFFHQNx1). The core
is fixed at RTL freeze at 186.624 x 155.52 um, inside a die of 190.944 x 159.84 um (30,520 um2), which the frozen netlist
fills to 62.5% at the start.

.. table:: Regions

   ==================  =====================================================================================================
   region              contents
   ==================  =====================================================================================================
   north band          the 14 256x32 macros, two high with 2.16 um between them, in seven columns, R0 and MY, each column facing a channel about 20 um
                       wide that holds lanes and the macros' interface registers; each capture stream keeps both buffers in one
                       column, and the two history columns sit at the east end
   east                the reference path under the history columns, with the ``tx_*`` input registers at the north edge
   middle              the correlation macro, writeback, solver and steering
   south middle        the four branch cancellers as strips from the ``rx*_in_*`` pins on the west edge to the ``rx*_out_*``
                       pins on the east edge, each at the height of its pins
   south edge          AHB slave, register file and synchronizers, ``clk`` and ``rst_n`` at the southwest corner
   ==================  =====================================================================================================

Each region's height follows from its cell area at no more than 70% local density, and the heights sum to the core height. Macros
are placed by script from queries on instance names. Hard blockages keep the placer out of the channels' mouths, since it passes over soft ones.

Signals use M1 to M7. The power grid has M1 and M2 rails, M5 and M6 straps, M7 straps, and M8 and M9 straps, with the supply pins
on M9. A 256x32 macro is 8.36 um wide and takes its supplies only from M4 bars across its width, so over the macro band the M5
straps of each net are 5.4 um apart, and the floorplan script checks that the bars of every macro cross at least two straps of
each net. Static IR drop is at most 2% of the supply on each rail, with 1.5 mW in each macro.

The clock enters at the southwest corner. A trunk on upper layers runs to the centroid of the lane array and feeds a balanced
tree. It has two BUFx12f buffers, one beside the pin and one at the centroid of the lane cells, and about 185 um of wire
between them on M6 and M7 at 0.16 um width, the next width that the kit allows above the minimum. The trees behind the
clock gates are built first, so that the tree from the trunk's end balances each gate against the delay behind it. Each macro's clock pin takes a leaf buffer of its own, fed from the net above the nearest ungated register leaf,
so that the macro's pin load stays off that leaf. Insertion delay is at most 380 ps and skew at most 60 ps at each corner. The port
registers are clocked from leaves at one depth below the trunk, ungated, within 25 ps of their mean at SS and FF.

Timing budget
=============

.. table:: Budgets

   ====================  ====================================================================================================
   path                  budget
   ====================  ====================================================================================================
   accumulator loop      600 ps for clock-to-output, the 44-bit add and the three-way select before the 5% derate
   macro read            240 ps clock-to-output after derate, then a register within 20 um
   receive input         270 ps outside, then a register within 10 um of the pin
   receive output        a register within 10 um of the pin, then 370 ps outside
   multiplier            two pipeline stages for 16x16
   crossings             678 ps maximum delay
   ====================  ====================================================================================================

Cells are LVT, with SLVT only where a slow-corner path needs it and at most 28% of all cells. Flip-flops and clock buffers are LVT.

The block is one flat level, timed, routed and signed off as a whole, with the macros by their Liberty views. It has no
partitions and no abstract views, so flat timing across a hierarchy, and the margins that a partition's views would need
at a top, do not apply.
