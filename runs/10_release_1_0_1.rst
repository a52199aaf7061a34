Run 10: release 1.0.1, metal fill to the kit's complete deck
============================================================

Release 1.0's GDS failed the kit's extra rules on its own metal fill (run 09:
1,693 width and space items on Metal1 to Metal5). The fill script cut the open
area on a grid and then opened each piece by sizing it down and up by 0.5 um.
Sizing a piece with a notch or a cut corner that way leaves necks of about
0.4 um and notches inside one polygon, which the width rule (1.0 um) and the
space rule (0.42 um, a notch counts) flag. The fix splits each piece into
rectangles (its convex parts, or the widest rectangle of each horizontal
trapezoid where a sized corner makes it non-Manhattan), keeps the open area
0.21 um short of the fill spacing, shrinks every rectangle by 0.21 um on
each side and snaps it inwards to the 5 nm grid. Every piece is then a
rectangle of at least 1 um, 0.42 um off the drawn metal and off every other
piece (*Godavari-BRC floorplan*, "Seal ring and fill").

``make signoff`` then ran once from a clean checkout of commit 4ea0848 with
``build/`` empty, with the kit's extra rules on in both configurations and the
two levels' sign-offs side by side.

Fill rules alone
----------------

``make fill-rules`` runs the kit's fill rules in place in minutes: the extra
rules deck on a copy that holds only the filler layers, TRANS and
PWell:block, the main deck's filler tables and the density deck. It ran on the
final GDS of run 09 (before) and on the same merged layouts filled by the new
script (after), for both levels. It is a loop for building the fill, not a
sign-off.

===================  ==============  ==============  ================  ================
Rule                 ``godavari``    ``godavari``    ``godavari_eco``  ``godavari_eco``
                     before          after           before            after
===================  ==============  ==============  ================  ================
M1Fil.a1 (width)     2               0               2                 0
M2Fil.a1             938             0               942               0
M3Fil.a1             414             0               420               0
M4Fil.a1             86              0               92                0
M5Fil.a1             64              0               62                0
M2Fil.b (space)      145             0               143               0
M3Fil.b              27              0               26                0
M4Fil.b              16              0               13                0
M5Fil.b              1               0               1                 0
other filler rules   0               0               0                 0
filler tables        0               0               0                 0
density              0               0               0                 0
===================  ==============  ==============  ================  ================

The extra rules deck took 8 to 10 minutes on the filler copy, the tables 5
to 7 and the density deck 15. Its count on run 09's frozen GDS equals that of
the full deck in run 09's probe, rule by rule. The new fill lowers the metal
densities by 0.6 to 2.4 points:

==========  ==========  ==========  ==============
Layer       Run 09      Run 10      Kit's window
==========  ==========  ==========  ==============
Metal1      51.0%       50.2%       35% to 60%
Metal2      50.3%       47.9%       35% to 60%
Metal3      54.3%       52.9%       35% to 60%
Metal4      56.5%       55.9%       35% to 60%
Metal5      58.1%       57.2%       35% to 60%
==========  ==========  ==========  ==============

Activ (38.4%), GatPoly (17.2%), TopMetal1 (45.3%) and TopMetal2 (41.8%) did
not change.

Sign-off of ``godavari``
------------------------

.. code-block:: text

   PASS  slack        60 of 60 items passed, 436 s
   PASS  power        4 of 4 items passed, 1294 s
   PASS  ir           2 of 2 items passed, 1667 s
   OPEN  routing      5 of 6 items passed, 1776 s
   PASS  mutants      2 of 2 items passed, 1939 s
   PASS  rtl          6 of 6 items passed, 2283 s
   PASS  lvs          24 of 24 items passed, 3215 s
   PASS  drc          3 of 3 items passed, 8366 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF OPEN godavari (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The deck ran 863 KLayout rules and the density rules (run 09: 591, with the
note that the extra rules were not run), and found nothing outside the kit's
black boxes. The 907 markers where a bond pad meets its I/O cell are noted and
not counted, as in run 09.

Sign-off of ``godavari_eco``
----------------------------

The late change's ECO stage ran on the frozen database as in run 09 and wrote
the same layout: 302 cells added, 32 spare flops renamed, none resized or
moved, 878 nets rerouted, and 0 frozen cells off their place after each step.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 394 s
   PASS  slack        60 of 60 items passed, 532 s
   PASS  frozen       5 of 5 items passed, 710 s
   PASS  power        4 of 4 items passed, 1476 s
   OPEN  routing      5 of 6 items passed, 1785 s
   PASS  mutants      2 of 2 items passed, 2016 s
   PASS  gatesim      22 of 22 items passed, 2020 s
   PASS  rtl          6 of 6 items passed, 2238 s
   PASS  lvs          24 of 24 items passed, 2969 s
   PASS  drc          3 of 3 items passed, 7497 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF OPEN godavari_eco (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record

Its deck also ran 863 KLayout rules and the density rules and found nothing
outside the kit's cells. The only open item of both levels is the tool row
``routing:top_layer``, which counts the 52 signal pads' bond pad openings on
TopMetal2 as routing above TopMetal1 with signoff 1.6d, as in run 09. ``make
top-layer`` stands in for it.

Figures
-------

Every figure of both levels equals run 09's (the reports differ only in the
bench's run time), so the figures table of run 09 stands for run 10:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``godavari``
     - ``godavari_eco``
   * - Setup WNS, slow corner, ``func`` / ``shift`` / ``bist`` (ns)
     - +0.695 / +8.743 / +0.695
     - +0.301 / +8.736 / +0.301
   * - Hold WNS, slow / fast corner (ns)
     - +0.204 / +0.070
     - +0.209 / +0.077
   * - Port skew (ns)
     - 0.254
     - 0.255
   * - Static drop, worst rail
     - 1.26 mV (0.10%)
     - 1.26 mV (0.10%)
   * - Workload power, typical corner (mW)
     - 13.30
     - 13.30
   * - Cells after synthesis / registers / placed cells
     - 55,228 / 13,642 / 69,453
     - 55,558 / 13,674 / 69,723
   * - DRC (kit's complete deck), LVS
     - 0, 24 of 24
     - 0, 24 of 24

Unchanged by the fill
---------------------

Fill enters only the GDS. The files of run 10 compare with run 09's as
follows (``cmp``): the synthesized netlists of both levels, the final DEF of
both levels, the frozen level's final database and the ECO's start database
are byte for byte equal. Every timing, power, drop and size figure of both
levels is the same as in run 09, and ``--record`` wrote the same values to
``runs/signoff.csv``.

Memory and time
---------------

The two levels' sign-offs ran side by side. The first ECO sign-off was
stopped by the kernel's out-of-memory killer at 14:21, 37 minutes in (exit
137), while both levels' decks and three other jobs ran on the 47 GB
machine. Its main process held 9.8 GB. The ECO sign-off was started again by
hand on the same build with the same command, at 14:37, beside the frozen
level's, and the used memory then peaked at 41.6 GB (sampled every 30 s). The
extra rules' longest part took 139 minutes of the frozen level's 8,366 s deck.

``make signoff`` now starts the two sign-offs side by side only if 44 GB are
available when they start, and one after the other otherwise.

Project checks
--------------

``make signoff`` ended with all 20 project checks passed, among them
``fill-rules-bad``, which names a neck, a narrow space, a piece near a drawn
line and a piece off the grid in a small Metal2 GDS. The whole ``make
signoff`` took 190 minutes with the ECO level's first sign-off failed.

What was not checked
--------------------

* ``make fill-rules`` ran on run 10's own GDS files of both levels too, with
  the script of commit 7c20c72, which adds the main deck's grid table (35
  minutes each, 4 threads). Every filler rule and the density deck found 0
  items, and the densities were as above. The grid table, which reads the
  kit's cells as well, found 5,120 Metal1 pin shapes off the 5 nm grid on each
  level, all inside the kit's SRAM cell ``RM_IHPSG13_1P_BLDRV``, which the
  sign-off reads as a black box, so that run ended in FAIL. The script now
  judges only the filler rules of that table and prints the others; it was
  not run again on the full GDS after that change.
* The kit's scripts for fill were read, not run on this die.
* The registers of the late change remain off the scan chains, and the five
  mutant survivors of run 07 stand as they were.
