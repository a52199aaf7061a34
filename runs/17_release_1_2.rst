Run 17: release 1.2, one clean ``make signoff`` of all four levels
==================================================================

``make signoff`` ran once from a clean checkout of commit 90c172c, with
``build/`` empty, on an otherwise idle machine (15 cores, 47 GB). It built the
frozen chip and the 125 MHz grade to GDS side by side, then signed off the
four levels two at a time with ``--record`` (``make later-layouts`` took the
second slot first), and closed with the project's own checks of both clock
grades. Every sign-off ran the kit's complete deck, its extra rules included.

The make call started at 07:59 and ended at 11:16 (UTC), 197 minutes in all:

==============================  =====  =====  ===================================
Step                            Start  End    Result
==============================  =====  =====  ===================================
frozen chip and grade to GDS    07:59  08:11  both layouts, side by side
``godavari`` sign-off           08:11  09:12  SIGNOFF OPEN (routing)
``make later-layouts``          08:11  08:29  both ECO layouts and pictures
``godavari_125`` sign-off       08:29  09:42  SIGNOFF OPEN (bench, coverage,
                                              mutants, gatesim, routing)
``godavari_eco`` sign-off       09:12  10:22  SIGNOFF OPEN (routing)
``godavari_eco2`` sign-off      09:42  10:45  SIGNOFF OPEN (routing)
``make project-checks``         10:45  11:03  24 passed, 0 failed
``make project-checks-125``     11:03  11:16  15 passed, 0 failed
==============================  =====  =====  ===================================

``make signoff`` found 46 GB available and ran two sign-offs at a time; one
reading with two decks running gave 37 GB used. No job was stopped.

Verdicts and DRC
----------------

.. code-block:: text

   godavari       PASS  drc  3 of 3 items passed, 3668 s
                  SIGNOFF OPEN godavari (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record
   godavari_eco   PASS  drc  3 of 3 items passed, 4181 s
                  SIGNOFF OPEN godavari_eco (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record
   godavari_eco2  PASS  drc  3 of 3 items passed, 3772 s
                  SIGNOFF OPEN godavari_eco2 (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record
   godavari_125   PASS  drc  3 of 3 items passed, 4388 s
                  SIGNOFF OPEN godavari_125 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, routing; not applicable: frozen, rebuilt, levels, faults, record

Each deck item reads "ran 863 KLayout rules, density", with 0 shapes of the
database missing from the GDS and 0 cells differing; the 907 markers where a
bond pad meets its I/O cell, inside the kit's cells, are noted and not
counted, as in runs 09 to 16. LVS passed 24 of 24 on every level.

The grade's open items are the rows of ``tb/pending``, as in run 16:

.. code-block:: text

   fail run/test=mdio: BENCH FAIL [14564.000 ns] mdc: high for 27 core cycles, expected 26
   fail run/test=swap: BENCH FAIL [4370001.000 ns] watchdog: test swap still running at 4370.0 us,
        after: [3208733.300 ns] ring 0: no return for cycle 29 (no room before the timeout)
   fail top_layer: 52 nets above TopMetal1: bist_done on TopMetal2 at 1982.000 105.000 um, ...

The top-layer tool row was tried again on all four levels with signoff 1.6d
and gave the same item; ``make top-layer`` stands in for it.

Figures
-------

.. code-block:: text

   ========================================  ==============  ==============  ==============  ===============
   Figure                                    ``godavari``    ``godavari_eco``  ``godavari_eco2``  ``godavari_125``
   ========================================  ==============  ==============  ==============  ===============
   core period (ns)                          8.5106          8.5106          8.5106          8.0
   setup, slow, func / shift / bist (ns)     +0.695 /        +0.301 /        +0.270 /        +0.173 /
                                             +8.743 / +0.695 +8.736 / +0.301 +8.736 / +0.270 +8.370 / +0.173
   hold, slow func / fast (ns)               +0.204 / +0.070 +0.209 / +0.077 +0.209 / +0.077 +0.249 / +0.070
   port skew (ns)                            0.254           0.255           0.256           0.325
   static drop                               1.26 mV         1.26 mV         1.26 mV         1.39 mV (0.12%)
   workload power, typical (mW)              13.30           13.31           13.31           14.17
   cells after synthesis / registers         55,228 / 13,642 55,558 / 13,674 55,435 / 13,678 55,683 / 13,678
   placed cells                              69,453          69,723          69,723          73,007
   trunk processing (core cycles)            547             547             547             548
   line / branch coverage                    99.4 / 98.2%    99.4 / 98.2%    99.4 / 98.2%    not measured
   DRC, LVS                                  0, 24 of 24     0, 24 of 24     0, 24 of 24     0, 24 of 24
   ========================================  ==============  ==============  ==============  ===============

The late change counted 302 cells added, 32 removed (spare flops renamed), 0
moved, 0 resized and 878 nets rerouted; the swap hold 0 added, removed, moved
or resized and 76 nets rerouted. Every figure equals run 12's (released
levels) and run 16's (grade), and ``--record`` left ``runs/signoff.csv``
unchanged.

Final DEF sums
--------------

``make def-sums`` (in the project checks) found the three released final DEF
files equal to the sums of release 1.1 in ``runs/released_def_sums.txt``
(``godavari`` 27b88847..., ``godavari_eco`` 5a32551a..., ``godavari_eco2``
ad21612e...). The grade's final DEF has SHA-256
6352b54d2d28a7e2c9740d7a1200eb995c7602d1087c59e130553d58c21bae98, the sum of
the DEF signed off in runs 15 and 16.

Project checks
--------------

Frozen levels, 24 of 24: idle power 8.4% synthesized and 13.1% routed (at
most 16%), four-state on RTL and netlist, scan shift through all four chains,
swap visibility, current density, top layer, base layers and DEF sums, each
with its bad input failing. Grade at 8.0 ns, 15 of 15: idle power 8.1% and
13.0%, swap visibility with held swaps within 2 cycles of 6, four chains
shifted, utilization, top layer, each bad input failing.

After the run, on the same build (12:19 to 12:49)
-------------------------------------------------

* ``make views-125``: 15 passed, 0 failed (93 s).
* ``make fill-rules-125``: PASS, 0 items in 69 rules (21 minutes).
* ``make strict-antenna-125``: PASS, 0 items in 31 rules (29 minutes).

What was not checked
--------------------

* ``routing:top_layer`` stays a tool row on all four levels.
* The grade's bench runs ``test=mdio`` and ``test=swap`` fail at exactly
  8.0 ns in lines of the locked bench, so its gate simulation, coverage and
  mutant checks give no figure (run 14 gives the causes).
* The used memory was read once, not sampled.
