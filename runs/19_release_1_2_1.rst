Run 19: release 1.2.1, one clean ``make signoff`` of all four levels
====================================================================

``make signoff`` ran once from a clean checkout of commit d94c0c7, which
carries the changed MDIO PHY count, the grade's cycle-age ``TIMEOUT`` of 15
units and the shortened list of open items (run 18), with ``build/`` empty, on
an otherwise idle machine (15 cores, 47 GB), with signoff 1.6d. It built the
frozen chip and the 125 MHz grade to GDS side by side, signed off the four
levels two at a time with ``--record`` (``make later-layouts`` took the
second slot first), and closed with the project's own checks of both clock
grades. Every sign-off ran the kit's complete deck, its extra rules included.

The make call started at 15:37 and ended at 19:25 (UTC), 228 minutes in all:

==============================  =====  =====  ===================================
Step                            Start  End    Result
==============================  =====  =====  ===================================
frozen chip and grade to GDS    15:37  15:49  both layouts, side by side
``godavari`` sign-off           15:49  17:01  SIGNOFF OPEN (routing)
``make later-layouts``          15:49  16:12  both ECO layouts and pictures
``godavari_125`` sign-off       16:12  17:39  SIGNOFF OPEN (routing)
``godavari_eco`` sign-off       17:01  18:15  SIGNOFF OPEN (routing)
``godavari_eco2`` sign-off      17:39  18:53  SIGNOFF OPEN (routing)
``make project-checks``, then   18:53  19:25  24 passed, 0 failed; then 15
``make project-checks-125``                   passed, 0 failed
==============================  =====  =====  ===================================

``make signoff`` found 45 GB available and ran two sign-offs at a time. No job
was stopped. The run took 31 minutes more than run 17, mostly in the grade's
sign-off (87 minutes against 73), whose gate simulation, coverage and mutant
checks now run in full, and in the later sign-offs that waited for it. The four layout pictures came out byte-equal to the committed
ones.

Verdicts and DRC
----------------

.. code-block:: text

   godavari       PASS  drc  3 of 3 items passed, 4279 s
                  SIGNOFF OPEN godavari (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record
   godavari_eco   PASS  drc  3 of 3 items passed, 4419 s
                  SIGNOFF OPEN godavari_eco (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record
   godavari_eco2  PASS  drc  3 of 3 items passed, 4415 s
                  SIGNOFF OPEN godavari_eco2 (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record
   godavari_125   PASS  drc  3 of 3 items passed, 5211 s
                  SIGNOFF OPEN godavari_125 (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Each deck item reads "ran 863 KLayout rules, density", with 0 shapes of the
database missing from the GDS and 0 cells differing; the markers where a bond
pad meets its I/O cell, inside the kit's cells, are noted and not counted, as
in runs 09 to 17. LVS passed 24 of 24 on every level.

Every level's one open item is the top-layer tool row of ``tb/pending``,
tried again with signoff 1.6d, with the same item as in run 17:

.. code-block:: text

   fail top_layer: 52 nets above TopMetal1: bist_done on TopMetal2 at 1982.000 105.000 um, ...

``make top-layer`` stands in for it in the project checks.

The grade's function checks at 8.0 ns
-------------------------------------

.. code-block:: text

   PASS  bench        16 of 16 items passed, 594 s
   PASS  coverage     3 of 3 items passed, 762 s
   PASS  mutants      2 of 2 items passed, 2188 s
   PASS  gatesim      24 of 24 items passed, 2493 s

All twelve bench runs pass at 8.0 ns, ``test=mdio`` and ``test=swap``
among them, and every run passes in gate simulation of the synthesized and
the final netlist from each of four starts. Line coverage is 99.406% (1,505
of 1,514), branch coverage 98.223% (774 of 788), and the mutant check caught
28 of 30 (93.3%, bar 85%) and 17 of 20 control mutants (85%, bar 70%), with
the same five survivors as the released levels (run 07 gives the reasons).
These are run 18's figures.

Figures
-------

.. code-block:: text

   ================================  ==============  ==================  ===================  =================
   Figure                            ``godavari``    ``godavari_eco``    ``godavari_eco2``    ``godavari_125``
   ================================  ==============  ==================  ===================  =================
   core period (ns)                  8.5106          8.5106              8.5106               8.0
   setup, slow, func (ns)            +0.695          +0.301              +0.270               +0.173
   setup, slow, shift (ns)           +8.743          +8.736              +8.736               +8.370
   setup, slow, bist (ns)            +0.695          +0.301              +0.270               +0.173
   hold, slow, every mode (ns)       +0.204          +0.209              +0.209               +0.187
   hold, fast, every mode (ns)       +0.070          +0.077              +0.077               +0.070
   port skew (ns)                    0.254           0.255               0.256                0.325
   static drop                       1.26 mV         1.26 mV             1.26 mV              1.39 mV (0.12%)
   workload power, typical (mW)      13.30           13.30               13.31                14.17
   cells after synthesis             55,228          55,558              55,435               55,683
   registers                         13,642          13,674              13,678               13,678
   placed cells                      69,453          69,723              69,723               73,007
   trunk processing (core cycles)    547             547                 547                  548
   bench runs                        11              11                  12                   12
   gate simulation items             22 of 22        22 of 22            24 of 24             24 of 24
   line / branch coverage (%)        99.4 / 98.2     99.4 / 98.2         99.4 / 98.2          99.4 / 98.2
   mutants, all / control            28/30, 17/20    28/30, 17/20        28/30, 17/20         28/30, 17/20
   DRC, LVS                          0, 24 of 24     0, 24 of 24         0, 24 of 24          0, 24 of 24
   ================================  ==============  ==================  ===================  =================

The late change counted 302 cells added, 32 removed (spare flops renamed), 0
moved, 0 resized and 878 nets rerouted; the swap hold 0 added, removed, moved
or resized and 76 nets rerouted. Every figure that run 17 measured equals run 17's, and ``--record`` left
``runs/signoff.csv`` unchanged.

Final DEF sums
--------------

``make def-sums`` (in the project checks) found the three released final DEF
files equal to the sums of release 1.1 in ``runs/released_def_sums.txt``
(``godavari`` 27b88847..., ``godavari_eco`` 5a32551a..., ``godavari_eco2``
ad21612e...). The grade's final DEF has SHA-256
6352b54d2d28a7e2c9740d7a1200eb995c7602d1087c59e130553d58c21bae98, the sum of
release 1.2 (runs 15 to 17).

Project checks
--------------

Frozen levels, 24 of 24: idle power 8.4% synthesized and 13.1% routed (at
most 16%), four-state on RTL and netlist, scan shift through all four chains,
swap visibility within 2 of 6 cycles, current density, top layer on the three
DEF files, base layers, fill rules' bad input, pad list and DEF sums, each
with its bad input failing. Grade at 8.0 ns, 15 of 15: idle power 8.1% and
13.0%, four-state, swap visibility with held swaps within 2 cycles of 6, four
chains shifted, utilization, top layer, each bad input failing.

What was not checked
--------------------

* ``routing:top_layer`` stays a tool row on all four levels.
* The GDS files differ in their bytes from run 17's, as every build's do (run
  13); each one passed the kit's complete deck and LVS in this run.
* Views, the strict antenna deck and the fill rules were not run again on this
  build: the final DEF files are byte-equal to run 17's, on whose build they
  passed for the grade (run 17) and the released levels (run 12).
* The used memory was not sampled.
