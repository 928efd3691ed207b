rtl-1
=====

The first RTL change after the freeze at 3ac258d, made for two findings of a review of the signed-off block: the
reference for equivalence held x values, and the sign-off rtl check left 2,376 compare points to random simulation.

Cause
-----

The steering unit read ``steer_ratio[count]`` with a three-bit count against a five-bit vector, so the ratio state gave
x for counts 5 to 7, which no reset reaches but which a proof from any state must cover. The solver logged a step into
its 16-entry chain through a 32-bit index (``8 + newer``), which synthesis drops past the end and some simulators wrap.
With that x in the reference, the equivalence job had to take every x as any value (``golden_x: dont_care``).

The reference also held 160 register bits that the synthesized netlist lacked: bits 10 to 0 of each lane's
``sum_re`` and ``sum_im`` (132), and bits 13 to 0 of the harmonic generator's complex products (28). The correlation
rounds a lane sum by adding 2^11 and shifting by 12, and the harmonic generator rounds by adding 2^14 and shifting by
15, so those bits carry nothing into any result and synthesis removed their registers.

The 2,376 undecided points of the rtl check (run rtl-diag, on the layout of 2dc9d5d) are not these bits. They are
the partial products and sums behind every multiplier, listed in the check's list of points:

.. table:: Undecided compare points of rtl-diag

   ======================================================================  ======
   registers                                                               points
   ======================================================================  ======
   lane partial products (rr, ii, ri, ir, each high and low)                  960
   lane products ``prod_re``, ``prod_im`` and three accumulator bits          265
   branch canceller multipliers (four branches)                               764
   harmonic generator multiplier                                              187
   interpolator and decimator multipliers, pre-adders and sums                145
   steering and solver products and sums                                       55
   ======================================================================  ======

Each is the upper part of a 16 x 8 or 17 x 8 product, whose bits below about 10 were proved. The check's SAT sweep
runs with a conflict limit of 3,000, and equality of the upper bits of two differently built multipliers (the RTL's
array against the synthesized tree) takes more than that, so they fall back to 20,000 random cycles. The own
equivalence check proves the same netlists in full.

Fix
---

The ratio bits are padded to eight with zeros before the count selects one, and the log write is guarded to the eight
entries of the newer half with a four-bit index. The lanes now deliver ``acc[43:11]`` and the correlation rounds the
33-bit sum by adding one and halving; the complex multiplier takes a ``DROP`` parameter, and the harmonic generator
uses it with 14 and rounds its 19-bit products the same way. Both roundings give exactly the values of the old ones.
The multiplier points are a limit of the rtl check and need no change of the design.

.. table:: Before and after

   ============================================  ======================  ==========================
   figure                                        3ac258d                 5a5e923
   ============================================  ======================  ==========================
   register bits in the RTL                      14,816                  14,656
   registers in the synthesized netlist          14,656                  14,656
   x findings of the reference                   Const, Index            Const
   synthesized cells (8 threads)                 82,703                  83,459
   synthesized area (um2)                        16,959.6                17,074.0
   equivalence, synthesized netlist              x taken as any value    proved with x free, 43 s
   ============================================  ======================  ==========================

The remaining ``Const`` findings are data inputs that the front end leaves open where a register's enable is off, and
the proof takes them as free. The cell count grew by 756 with the two edits of the first commit, which changed the
steering and solver logic by a few gates only; synthesis of the unchanged rest does not repeat exactly after any edit.

Unchecked
---------

The testbench passed on the new RTL (``signoff run --only lock,design,bench``, 16 of 16). An equivalence run of the old
RTL against the new netlist ended inconclusive after its 900 s budget, since the 160 removed registers have no partner
and the old reference still held the ratio x, so the unchanged function rests on the roundings' arithmetic and on the
bench.
