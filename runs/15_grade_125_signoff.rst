Run 15: first sign-off of the 125 MHz grade, and the released layouts rebuilt
=============================================================================

The grade's layout of run 14 was signed off alone with ``--record``, as the
plan wants while the grade is designed and closed. The sources were those of
commit efb3977 (the grade's patches, its constraints and its sign-off
configuration); the later split of the design description into a patch of
its own changed only the ``flow`` entries of ``design.json``. Beside it, a
clean checkout of commit efb3977 rebuilt the three released layouts without
sign-off, after the grade's changes to the shared constraint file, the flow's
make include and the patch script.

======================================  =====  =====  ============================================
Step                                    Start  End    Result
======================================  =====  =====  ============================================
released layouts, frozen flow           04:12  04:25  GDS with seal ring and fill
released layouts, ``later-layouts``     04:25  04:50  both ECO layouts
``make def-sums``, ``def-sums-bad``     04:50  04:50  3 of 3 sums equal; the bad input fails
``godavari_125`` sign-off               04:13  05:26  every check passes but the five below
CI trial, commit 6b093c7                04:58  05:16  17 passed, 0 failed
``make views-125``                      05:16  05:18  15 passed, 0 failed
======================================  =====  =====  ============================================

Sign-off of ``godavari_125``
----------------------------

.. code-block:: text

   PASS  size         2 of 2 items passed, 14 s
   PASS  placement    3 of 3 items passed, 33 s
   PASS  structure    7 of 7 items passed, 50 s
   PASS  grid         11 of 11 items passed, 70 s
   PASS  antenna      1 of 1 items passed, 77 s
   PASS  crossings    11 of 11 items passed, 139 s
   PASS  equiv        6 of 6 items passed, 156 s
   PASS  electrical   28 of 28 items passed, 231 s
   PASS  slack        60 of 60 items passed, 237 s
   PASS  corners      15 of 15 items passed, 238 s
   PASS  macros       7 of 7 items passed, 291 s
   ERROR coverage     1 of 2 items passed, 465 s
   FAIL  bench        14 of 16 items passed, 472 s
   PASS  exceptions   3 of 3 items passed, 550 s
   PASS  clocks       21 of 21 items passed, 550 s
   PASS  sdc          33 of 33 items passed, 550 s
   ERROR mutants      0 of 1 items passed, 625 s
   PASS  power        4 of 4 items passed, 898 s
   FAIL  routing      5 of 6 items passed, 1109 s
   PASS  ir           2 of 2 items passed, 1762 s
   PASS  rtl          6 of 6 items passed, 1952 s
   PASS  lvs          24 of 24 items passed, 2314 s
   FAIL  gatesim      20 of 24 items passed, 2336 s
   PASS  drc          3 of 3 items passed, 4389 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF FAIL godavari_125 (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, routing

The DRC line notes 907 markers inside black boxes, where a bond pad meets its
I/O cell, which it does not count, as on the released levels. The verdict is
FAIL because the run read its list of open items when it started, before the
rows of the grade stood in it. The five failing checks are those rows:

- ``routing``, ``top_layer``: the 52 bond pad terminals on TopMetal2, the
  tool row of the released levels; ``make project-checks-125`` finds no signal
  wire on TopMetal2 in the grade's final DEF.
- ``bench``: ``test=mdio`` and ``test=swap`` fail in the locked bench at
  exactly 8.0 ns (run 14); ``test=swap_hold`` passes with the SYNC period of
  850 ``ref_clk`` cycles.
- ``gatesim``: the same two runs fail on the synthesized and the final
  netlist from every start; ``swap_hold`` and the other nine pass on both.
- ``coverage``, ``mutants``: both stop on ``test=swap`` and give no figure.

Figures
-------

=============================================  ==================  ==================
Figure                                         Target              Run 15
=============================================  ==================  ==================
setup slack, slow corner, ``func`` / ``bist``  at least 0          +0.173 / +0.173 ns
setup slack, slow corner, ``shift``            at least 0          +8.370 ns
hold slack, slow corner, ``func`` / ``shift``  at least 0          +0.249 / +0.187 ns
hold slack, fast corner, every mode            at least 0          +0.070 ns
port skew of the ``ref_clk`` port registers    at most 0.6 ns      0.325 ns
static IR drop, worst rail                     at most 3%          0.12% (1.39 mV)
power on the workload, typical corner          about 14.2 mW       14.17 mW
trunk processing                               at most 800 cycles  548 cycles
cells after synthesis, logic cells             about 56,000        55,683, 52,023
utilization of the core                                            65.2%
die area                                       at most 6,607,000   6,606,956 um2
=============================================  ==================  ==================

The worst setup path is a register read, from
``u_core.u_trunk_engine.reg_address[8]`` to ``u_core.u_reg_file.reg_rdata[7]``,
with +0.1733 ns at the slow corner in ``func``. The budget of the plan
estimated +0.18 ns for it from the frozen chip's +0.695 ns at 8.51 ns. No
violation was left, so the grade needed no ECO stage on its routed database.

The released layouts' DEF files, rebuilt after the grade's changes to shared
files, equal the sums of release 1.1:

.. code-block:: text

   def_sums: PASS godavari: build/flow/results/final/godavari_chip.def sum 27b888475d4397a4 equals the committed one
   def_sums: PASS godavari_eco: build/flow/results/final_eco/godavari_chip.def sum 5a32551a263f801e equals the committed one
   def_sums: PASS godavari_eco2: build/flow/results/final_eco2/godavari_chip.def sum ad21612ee8415e28 equals the committed one
   def_sums: 3 DEF files checked, 0 failures
