rtl-2
=====

The functional change of release 1.1, which clears the adaptation when ``ADAPT`` is set again, as one patch in ``eco/``
on the release 1.0 sources (80f094a). The testbench ran on a copy of ``rtl``, ``tb``, ``model``, ``tests`` and
``design.json`` with the patch applied, once with the release 1.0 clear rule and once with the changed one.

Cause
-----

While ``ADAPT`` is 0 no capture is recorded, but the solves of the captures recorded before it still apply, and the
step log keeps the last two. When ``ADAPT`` is set again without a ``CLEAR`` write, the solve of the first new capture
replays those logged steps into its residual, although the capture was recorded with taps that already hold them, and
the writeback still weighs in the correlation of the capture before the gap. Release 1.0 lists the overshoot of the tap
among its weaknesses, about 6% at m = 3.

Fix
---

The boundary at which ``ADAPT`` applies as 1 after applying as 0 is handled as one with a delay step. The solve due
there applies, and then the correlation sets and the step log are emptied and the pass and solve in flight are
discarded. In the register file only the next state of ``clear`` changes, and no flip-flop is added:

::

   clear <= boundary && (software_clear || (use_result && (step_up || step_down)) || (adapt_staged && !adapt));

``adapt_staged && !adapt`` at a boundary is exactly the change that ``adapt <= adapt_staged`` makes at that edge, so a
write that sets ``ADAPT`` and another that clears it before the boundary cause no clear. The C model clears at the same
point of its boundary step. Every existing case came out bit for bit the same from the changed model, because each sets
``ADAPT`` once after reset, and the clear at that first boundary finds the adaptation empty.

Three cases were added. ``restart_m3`` and ``restart_m4`` (35 captures each) set ``ADAPT`` again after gaps of 1, 2, 3
and 10 boundaries, and ``restart_step`` (19 captures) sets it at the boundaries of an upward and a downward delay step and
together with a write of ``DELAY``. They join the runs ``converge`` and ``delay_steps``, so the bench keeps its twelve
runs. The same patch makes the bench include its files by name through its include folder, because Verilator looked
in the project root first and built the copy's bench from the release 1.0 ``thc_tb_*.svh``. It also arms seven
assertions in five modules, and the correlation store's writeback assertion, at the first reset, as the interpolator's
already was, with a unit bench of the harmonic generator (``harmonic-assert-bad``).

Runs
----

``signoff run --only design,bench`` with a design file that names the copy, two cores:

* ``build/thc-1.1-dev/bench-rtl-1.0``, the release 1.0 RTL with the patched bench, model and cases

  ::

     [144544.854 ns] FAIL case restart_m3 sample 2048 branch 0: expected (244, 145), got (217, 192)
     [201825.345 ns] case restart_m3: 9024 samples compared on each branch, 27902 mismatches
     [275909.049 ns] case restart_m4: 9024 samples compared on each branch, 16638 mismatches
     BENCH FAIL 44956 failures in test converge

* ``build/thc-1.1-dev/bench-rtl-1.1``, the patched copy, ``SIGNOFF PARTIAL`` with design 14 of 14 and bench 16 of 16
* ``build/thc-1.1-dev/bench-fault``, the patched copy with ``eco/faults/adapt_rule_1.0.patch`` applied, which restores
  the release 1.0 register file alone, with the same 44,956 failures as the first run
* ``build/thc-1.1-dev/bench-base``, the release 1.0 bench on the same machine, for the time

Sample 2048 is boundary 8. After the restart at boundary 7, release 1.0 still applies the solve of capture 5 there,
which the change discards. The first difference in ``restart_m4`` is at boundary 19, the first solve after the gap of
10 boundaries. The release 1.0 model and the changed one differ on 6,976 samples of ``restart_m3`` and 4,160 of
``restart_m4``, and the bench's mismatch counts (branch values) and its 416 failed reads agree with that.

.. table:: Before and after

   ============================================  ==============  ==============  ==============
   figure                                        1.0 bench       1.0 RTL         1.1 RTL
   ============================================  ==============  ==============  ==============
   runs passed                                   12 of 12        11 of 12        12 of 12
   ``restart_m3`` mismatches                     not run         27,902          0
   ``restart_m4`` mismatches                     not run         16,638          0
   ``restart_step`` mismatches                   not run         0               0
   simulation of the twelve runs (s)             10.2            11.7            15.1
   bench check (s)                               94              124             126
   ``converge`` run alone (s)                    1.2             not measured    4.2
   ``delay_steps`` run alone (s)                 1.1             not measured    2.0
   ============================================  ==============  ==============  ==============

The simulation figure is the sign-off's ``rtl_simulation_s``, with a limit of 40 s. The times of single runs come from
the built bench run one after another on a loaded machine.

Unchecked
---------

``restart_step`` passes on the release 1.0 RTL too, because a delay step and a write of ``DELAY`` already clear at those
boundaries, so it covers the combination and not the defect. The bench makes no ``CTRL`` write in the cycle of an apply
edge, where the order is free. Coverage, mutants, gate simulation, synthesis and equivalence were not run on the patched
copy. The assertions stand under ``ifndef SYNTHESIS``, and the release 1.0 netlist holds no register of the
interpolator's flag, but the unchanged netlist was not checked by synthesis. The twelve runs passed in four states on the
copy (``make eco-sim``, 15 s), and ``converge`` failed there with the fault applied. The harmonic generator's bad input
failed with its one message after reset and none before, and with the release 1.0 guard the same bench fired twice
before reset, which the rule refuses.
