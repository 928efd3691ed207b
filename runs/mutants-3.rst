mutants-3
=========

The second mutant draw was run once on release 1.2, with the RTL and bench of the patched copy that ``make
RELEASE=1.2 power-source`` writes from ``eco/thc-1.1.patch`` and ``eco/thc-1.2.patch`` (commit e41de18, whose sources
are those of b78b214). The design and the bench are unchanged. The draw passes both bars.

::

   signoff run signoff/thc-1.2.toml --only mutants --seed 2 -j 4 --out build/signoff/mutants-1.2-seed2

   PASS  mutants      2 of 2 items passed, 428 s
           note: all: set aside by rule, without proof, and redrawn: 9. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode

The draw was last run on the 1.0 RTL of commit 4f446d7 (mutants-2). No run of it on the 1.1 RTL is recorded, so that
run stands beside 1.2 here. The 1.1 patch changes only the clear rule of the adaptation, and 1.2 adds the macro gates.

.. table:: Counts

   =============  ================================  ==========================================
   draw           1.0 RTL, 4f446d7 (mutants-2)      1.2 (this run; default draw of signoff-14)
   =============  ================================  ==========================================
   default        28 of 30, 15 of 20                28 of 30, 15 of 20
   ``--seed 2``   27 of 30, 18 of 20                27 of 30, 19 of 20
   =============  ================================  ==========================================

Of the 30 mutants over all modules, 27 were caught, one was proved equivalent and one set aside (26, a constant bit of
the ``sel_a`` index function, and 9, ``scan_en`` stuck at 0 on the test pin of a macro gate). Of the 20 control mutants,
19 were caught and two proved equivalent (105 and 106). Nine mutants of the macro gates were set aside by rule and
redrawn before the count, as in the default draw of 1.2, which sets aside 19.

.. table:: Survivors of the second draw

   =========  =========  ==========================================================  =================
   mutants-2  1.2        mutated expression                                          verdict on 1.2
   =========  =========  ==========================================================  =================
   6          6          ``tag2_valid`` stuck at 1 in the ``ctl_add`` condition      survives
   13         14         ``count_wrapped`` in its reset branch (``thc_history.sv``)  survives
   26         27         ``ctl_set`` inverted                                        survives
   93         93         decimator ``odd_line[k] <= odd_line[k - 1]`` kept active    survives
                         during reset
   105        105        ``read_pending`` of the correlation macro stuck at 1        proved equivalent
   =========  =========  ==========================================================  =================

The four survivors change the same signals as four of the five survivors of mutants-2. Mutants 6 and 93 carry the same
numbers and, by the descriptions of mutants-2, the same changes. Mutants 14 and 27 change the signals of that run's 13
and 26, whose numbers moved by one, and 26 is now another mutant. They were not studied again. The sign-off now proves
105 equivalent, which survived on 4f446d7 and on the committed RTL of 3ac258d, and this raises the control count from
18 to 19.

Unchecked
---------

Whether 14 and 27 are exactly mutants 13 and 26 of mutants-2 could not be told, because that run's list was not kept.
Why 105 is now proved was not examined. The draw was not run on the 1.1 RTL.
