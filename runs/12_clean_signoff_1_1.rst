Run 12: release 1.1, one clean ``make signoff`` of all three levels
===================================================================

``make signoff`` ran once from a clean checkout of commit a1a44e0, with
``build/`` empty, on a machine that held no result of an earlier run. It
built the frozen chip to GDS, then signed it off beside ``make
later-layouts`` (the late change as an ECO on the frozen routed database,
then the swap hold as a metal-only ECO on the late change's), then the two
ECO levels' sign-offs as job slots freed, two at a time, and closed with the
project's own checks. Every sign-off ran the kit's complete deck, its extra
rules included, and ``--record``.

The make call started at 23:07 and ended at 01:47 (UTC), 160 minutes in all:

=======================  ===========  ==========  ==========================
Step                     Start        End         Result
=======================  ===========  ==========  ==========================
Frozen flow to GDS       23:07        23:18       GDS with seal ring and fill
``godavari`` sign-off    23:18        00:26       SIGNOFF OPEN (routing)
``make later-layouts``   23:18        23:38       both ECO layouts and pictures
``godavari_eco``         23:38        00:43       SIGNOFF OPEN (routing)
``godavari_eco2``        00:26        01:31       SIGNOFF OPEN (routing)
Project checks           01:31        01:47       22 passed, 0 failed     
=======================  ===========  ==========  ==========================

``make signoff`` found 46 GB of memory available and ran two sign-offs at a
time. No job was stopped for memory. The used memory was not sampled in this
run; one reading near 00:05, with the frozen chip's and the late change's
sign-offs side by side, gave 38 GB used.

Sign-off of ``godavari``
------------------------

.. code-block:: text

   PASS  slack        60 of 60 items passed, 229 s
   PASS  power        4 of 4 items passed, 858 s
   PASS  ir           2 of 2 items passed, 1040 s
   OPEN  routing      5 of 6 items passed, 1128 s
   PASS  gatesim      22 of 22 items passed, 1431 s
   PASS  mutants      2 of 2 items passed, 1500 s
   PASS  rtl          6 of 6 items passed, 1536 s
   PASS  lvs          24 of 24 items passed, 2201 s
   PASS  drc          3 of 3 items passed, 4096 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF OPEN godavari (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Sign-off of ``godavari_eco``
----------------------------

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 217 s
   PASS  slack        60 of 60 items passed, 386 s
   PASS  frozen       5 of 5 items passed, 399 s
   OPEN  routing      5 of 6 items passed, 1543 s
   PASS  gatesim      22 of 22 items passed, 1698 s
   PASS  rtl          6 of 6 items passed, 1707 s
   PASS  mutants      2 of 2 items passed, 1738 s
   PASS  lvs          24 of 24 items passed, 2136 s
   PASS  drc          3 of 3 items passed, 3911 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF OPEN godavari_eco (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record

Sign-off of ``godavari_eco2``
-----------------------------

.. code-block:: text

   PASS  slack        60 of 60 items passed, 196 s
   PASS  equiv        6 of 6 items passed, 287 s
   PASS  frozen       7 of 7 items passed, 344 s
   PASS  bench        16 of 16 items passed, 424 s
   OPEN  routing      5 of 6 items passed, 1020 s
   PASS  lvs          24 of 24 items passed, 1865 s
   PASS  rtl          6 of 6 items passed, 2000 s
   PASS  mutants      2 of 2 items passed, 2095 s
   PASS  gatesim      24 of 24 items passed, 2155 s
   PASS  drc          3 of 3 items passed, 3861 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF OPEN godavari_eco2 (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record

``frozen`` kept the outline, pins, pin order, placement, base layers,
TopVia2 and TopMetal2 of the late change's layout with 0 changes each, and
the goals counted 0 cells added, 0 removed, 0 moved and 0 resized, with 76
nets rerouted.

Each deck ran 863 KLayout rules and the density rules and found nothing
outside the kit's cells. Inside them, the 907 markers where a bond pad meets
its I/O cell are noted and not counted on each level, as in runs 09 to 11. The only open item of each level is the tool row
``routing:top_layer``. With signoff 1.6d it still counts the 52 signal
pads' bond pad openings on TopMetal2 as routing above TopMetal1:

.. code-block:: text

   fail top_layer: 52 nets above TopMetal1: bist_done on TopMetal2 at 1982.000 105.000 um,
        bist_fail on TopMetal2 at 2090.000 105.000 um, branch0_crs_dv on TopMetal2 at
        2465.000 1875.000 um, ... and 47 more

``make top-layer`` stands in for it (below).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``godavari``
     - ``godavari_eco``
     - ``godavari_eco2``
   * - Setup WNS, slow corner, ``func`` / ``shift`` / ``bist`` (ns)
     - +0.695 / +8.743 / +0.695
     - +0.301 / +8.736 / +0.301
     - +0.270 / +8.736 / +0.270
   * - Hold WNS, slow / fast corner (ns)
     - +0.204 / +0.070
     - +0.209 / +0.077
     - +0.209 / +0.077
   * - Port skew (ns)
     - 0.254
     - 0.255
     - 0.256
   * - Static drop, worst rail
     - 1.26 mV (0.10%)
     - 1.26 mV (0.10%)
     - 1.26 mV (0.10%)
   * - Workload power, typical corner (mW)
     - 13.30
     - 13.30
     - 13.31
   * - Cells after synthesis / registers / placed cells
     - 55,228 / 13,642 / 69,453
     - 55,558 / 13,674 / 69,723
     - 55,435 / 13,678 / 69,723
   * - Cells added / removed / moved / resized, nets rerouted
     -
     - 302 / 32 / 0 / 0, 878
     - 0 / 0 / 0 / 0, 76
   * - Line and branch coverage
     - 99.4%, 98.2%
     - 99.4%, 98.2%
     - 99.4%, 98.2%
   * - Mutants, all and control
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - DRC (kit's complete deck), LVS
     - 0, 24 of 24
     - 0, 24 of 24
     - 0, 24 of 24

The worst setup paths are those of the earlier runs: the trunk engine's
``reg_address[2]`` to the register file's read data on the frozen chip
(``reg_rdata[29]``) and on the swap hold (``reg_rdata[2]``, through the hold's
read gate), and the late change's ``CYCLE_AGE`` count on ``godavari_eco``.

Same result as runs 10 and 11
-----------------------------

Every figure above equals that of run 10 (``godavari``, ``godavari_eco``) and
run 11 (``godavari_eco2``). ``--record`` wrote the 60 figures of
``runs/signoff.csv`` with the values already committed, so the file did not
change. The three layout pictures that the run draws are byte for byte those
of runs 10 and 11, and the spare table that the swap hold's budget step
writes equals the one in *Godavari-BRC floorplan*, "Spare cells after the
late change". The ECO stage of the swap hold again locked 169,939 cells,
took 26 spares, routed 68 nets again (router violations 27 to 0, 0 antenna
violations) and counted 0 cells added, moved or resized after global and
after detailed routing.

The sign-offs took 65 to 68 minutes each here, against 125 to 140 minutes
in runs 10 and 11; most of the difference is in the deck (3,861 to 4,096 s
against 7,497 to 8,399 s). The machine was a fresh one.

Project checks
--------------

``make project-checks`` closed the run with 22 passed and 0 failed. Each
check that has a bad input failed on it as it must:

===================================  =================================================================
Check                                Result
===================================  =================================================================
``pad-list-check``                   PASS, the pad list matches its sources; bad: a 30 mA drive named
``check-placed``                     PASS; its bad input: all four faults named
``scan-shift``                       PASS, all four chains shift (3,475 or 3,476 bits each); bad: 2 broken chains
``four-state``, ``-netlist``         PASS, all 28 control outputs known from reset on (RTL and netlist); bad: the unknown ``tx_en`` caught
``idle-power``, ``-routed``          PASS, 8.4% and 13.1% of full load (limit 16%); bad: 100.0% caught
``current-density``, ``-fixture``    PASS; bad: a 1.136 mA/um wire and a 0.5 mA cut caught
``swap-visibility``                  PASS; bad: the slow swap (9 cycles) caught
``top-layer``                        PASS on all three DEF files, no signal wire on TopMetal2; bad: the wire named
``fill-rules-bad``                   fails as it must on a bad fill (M2Fil.a1, M2Fil.a2)
``base-layers``                      PASS, 18 base layers equal in the two ECO GDS files (100 s); bad: 1 of 18 differ
===================================  =================================================================

After the run, on the same build
--------------------------------

=================================  ===========================================================
Step                               Result
=================================  ===========================================================
``make eco-equivalence``           EQUIVALENT, exit 0 in 11 s (the late change's routed netlist)
``make eco2-equivalence``          EQUIVALENT, exit 0 in 13 s (the swap hold's routed netlist)
``make views``                     13 views of each of the three levels, read-back check 15 of 15
                                   each (74 to 86 s a level)
``make strict-antenna``            on each of the three final GDS files: 0 items in 31 rules
                                   (1,726 to 1,742 s each, the three side by side)
=================================  ===========================================================

What was not checked
--------------------

* The routing check's top-layer item stays open on all three levels, as a
  tool row in ``signoff/pending``.
* The GDS and DEF files of this run were not compared byte for byte with
  those of runs 10 and 11, which this machine did not hold. The figures, the
  recorded values and the pictures above are equal.
* ``make fill-rules`` was not run on this build; the sign-off's deck holds
  the kit's fill and density rules and found nothing.
* The hold registers and the late change's registers are off the scan
  chains.
