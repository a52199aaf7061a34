Run 16: sign-off of the 125 MHz grade with its open items listed
================================================================

Run 15 read its list of open items before the grade's rows stood in it, and
the sign-off allows only one list, so the rows of ``signoff/pending`` moved
into ``tb/pending``, the list that the lock lets the project narrow. The
grade's layout of run 14 was then signed off again, alone and with
``--record``, at commit 6b093c7, from 05:30 to 06:44 (UTC), 74 minutes. The
grade's sources differ from run 15's only in the ``flow`` entries of the design
description.

.. code-block:: text

   PASS  slack        60 of 60 items passed
   PASS  electrical   28 of 28 items passed
   PASS  clocks       21 of 21 items passed
   OPEN  coverage     1 of 2 items passed
   OPEN  bench        14 of 16 items passed
   OPEN  mutants      0 of 1 items passed
   OPEN  routing      5 of 6 items passed
   PASS  ir           2 of 2 items passed, 1954 s
   PASS  rtl          6 of 6 items passed, 2137 s
   PASS  lvs          24 of 24 items passed, 2241 s
   OPEN  gatesim      20 of 24 items passed, 2508 s
   PASS  drc          3 of 3 items passed, 4398 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF OPEN godavari_125 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, routing

Every figure equals run 15's, and ``--record`` wrote the values already in
``runs/signoff.csv``. The open checks are the rows of ``tb/pending``: the
top-layer tool row, and the two runs of the locked bench that fail at exactly
8.0 ns with the gate simulation, coverage and mutant checks that need them
(run 14 gives both causes and a probe that passes every run once the two bench
lines are mended outside the repository).

Checks beside the sign-off
--------------------------

================================================  ================================================
Check                                             Result
================================================  ================================================
``make fill-rules-125`` on the grade's GDS        PASS, 0 items in 69 rules, densities within
                                                  limits (27 minutes, 4 threads)
``make strict-antenna-125`` on the grade's GDS    PASS, 0 items in 31 rules (36 minutes)
``make views-125``                                15 passed, 0 failed (86 s)
``make g125-units``                               16 passed, 0 failed
frozen checks after the per-level change, on the  15 passed, 0 failed; idle power 8.4%, as in
released layouts of run 15                        run 07
``make -j2 frozen-layout g125-layout``, a clean   both layouts in 12.6 minutes (06:25 to 06:38);
checkout of commit 231366e                        pictures byte-equal to the committed ones
``make project-checks-125`` at 8.0 ns, after      15 passed, 0 failed (06:51 to 07:04); idle power
the sign-off                                      8.1% synthesized and 13.0% routed, swap
                                                  visibility with held swaps 2 cycles (at most 6),
                                                  4 chains shifted, utilization 55.5% at the
                                                  floorplan and 56.5% placed (frozen chip 55.3%
                                                  and 56.3% by the same count), no signal wire
                                                  on TopMetal2; every bad input failed
================================================  ================================================

The first side-by-side trial of the two layouts stopped at once: the flow's
makefile writes the floorplan's database and constraints in one recipe, and
under the outer ``make -j2`` it looked for the second file as a target of its
own. The flow now runs with ``-j1`` inside, and the second trial passed.

The side-by-side trial went on with ``make later-layouts`` (06:38 to 06:58)
and ``make def-sums``: the three released DEF files equal the sums of
release 1.1, and the grade's final DEF is byte-equal to the one signed off
here (SHA-256 6352b54d2d28a7e2c9740d7a1200eb995c7602d1087c59e130553d58c21bae98).

