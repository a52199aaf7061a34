Godavari-BRC release notes
==========================

Release 1.2
-----------

Release 1.2 adds a second speed grade, ``godavari_125``, with the core at
125 MHz (8.0 ns). It is pin-compatible with the 117.5 MHz chip: the same
package, die, pad ring, pad order and bond pads, and the function of
release 1.1. It is a full-mask layout of its own, in which ``CYCLE_AGE`` and
``SWAP_HOLD`` are ordinary logic and every register is on the scan chains.
MDC runs at ``core_clk`` / 52 (416 ns), because a divider of 48 would give
384 ns, under the 400 ns minimum of IEEE 802.3 clause 22.
*Godavari-BRC 125 MHz grade* describes the grade, and *Godavari-BRC
integration notes*, "125 MHz grade", what a board sees differently.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
   * - ``godavari_125``
     - release run, one clean ``make signoff`` of all four levels (run 17),
       with the same figures as the grade's sign-offs alone (runs 15 and
       16): every timing,
       layout and deck check passes at 8.0 ns, setup +0.173 ns and hold
       +0.070 ns; DRC 0 with the kit's extra rules and density, LVS 24 of
       24; open on the top-layer tool row and on two runs of the locked
       bench that fail at exactly 8.0 ns, with the gate simulation, coverage
       and mutant checks that need them

The released levels ``godavari``, ``godavari_eco`` and ``godavari_eco2`` are
those of release 1.1. Their layouts were rebuilt without sign-off after the
grade's changes to shared files, and their final DEF files equal the sums
committed from release 1.1 (runs 13 and 15). In the release run (run 17,
197 minutes from an empty build), each of them ended SIGNOFF OPEN on the
top-layer tool row alone with release 1.1's figures, their final DEF files
again equal to those sums, and the project checks passed (24 of 24 for the
released levels, 15 of 15 for the grade).

Release 1.1
-----------

Release 1.1 adds ``SWAP_HOLD`` in bit 2 of each branch's ``BRANCH_CONTROL``.
While it is set, a clean cycle end of that branch does not swap its banks.
The ring keeps running on the working bank, the trunk keeps the shadow bank,
and ``CYCLE_AGE`` keeps counting to 255. ``reset_n`` clears the bit, and a
software reset of the branch leaves it. The copy of *Godavari-BRC interface*
that ``make eco2-src`` writes describes the bit in "Swap hold", with the core
cycle in which it is sampled.

The change is a metal-only ECO of the late change's routed database, as a
block sees a change after its base layers are taped out. It takes 25 spare
cells and one spare buffer beside the read mux and adds, removes, moves and
resizes no cell. Only wires, vias and metal fill change, and the base layers
of the GDS equal those of the late change's GDS.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
   * - ``godavari_eco2``
     - SIGNOFF OPEN on the tool row of the top-layer item alone (run 12);
       DRC 0 in 863 rules and density, LVS 24 of 24; frozen outline, pins,
       pin order, placement and base layers kept; 0 cells added, removed,
       moved or resized, 76 nets rerouted

The frozen chip and the late change (``godavari`` and ``godavari_eco``) are
those of release 1.0.1. One ``make signoff`` from a clean checkout built and
signed off all three levels together (run 12), each with the kit's complete
deck, and gave the figures of release 1.0.1 for the first two levels and of
the swap hold's first sign-off (run 11) for the third. *Godavari-BRC
floorplan*, "Spare cells after the late change", lists the spares that the
swap hold takes.

If your software writes byte 0 of ``BRANCH_CONTROL``, it must now write bit 2
as well: a 1 there, which release 1.0 ignored, holds the swap.

Open in release 1.1:

* The sign-off's top-layer item counts the bond pad terminals on TopMetal2 as
  routing, on all three levels. The project's own check of the same DEF
  files stands in for it.
* The hold registers, like those of the late change, are not on the scan
  chains.

Release 1.0.1
-------------

Release 1.0.1 replaces the metal fill of both layouts, whose width and space
broke the kit's extra DRC rules 1,693 times in release 1.0. Every metal fill
piece is now a rectangle of legal width and space, and both levels were
signed off with the kit's complete deck, its extra rules and its fill and
density rules included, from one clean ``make signoff`` of commit 4ea0848
(run 10). Fill enters the GDS alone, so the netlists, the DEF files, the
timing and every other figure are those of release 1.0.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
   * - ``godavari``
     - SIGNOFF OPEN on the tool row of the top-layer item alone; DRC 0 in 863
       rules and density, LVS 24 of 24
   * - ``godavari_eco``
     - SIGNOFF OPEN on the same tool row alone; DRC 0 in 863 rules and
       density, LVS 24 of 24; 302 cells added, none moved

The metal densities fall by 0.6 to 2.4 points and stay within the kit's
35% to 60% (Metal2 47.9%, Metal5 57.2%). *Godavari-BRC floorplan*, "Seal ring
and fill", describes the fill. ``make fill-rules`` runs the kit's fill and
density rules alone on a GDS in about 35 minutes.

Open in release 1.0.1:

* The sign-off's top-layer item counts the bond pad terminals on TopMetal2 as
  routing, on both levels. The project's own check of the same DEF stands in
  for it.
* The registers of the late change are not on the scan chains.
* The two levels' sign-offs side by side need about 42 GB of memory, so
  ``make signoff`` runs them one after the other on a machine with less free.

Release 1.0
-----------

Release 1.0 is the first complete hand-off of Godavari-BRC to chip
integration. It contains the frozen chip and the chip after the late change,
both built and signed off from one clean ``make signoff`` of commit f666c8f
(run 09).

.. list-table::
   :header-rows: 1

   * - Part
     - Content
   * - Frozen chip (``godavari``)
     - RTL frozen at RTL freeze, 2,570.40 um square die, 72 pads, ten 512x32
       SRAMs, four scan chains and memory BIST, with 52 spare flops and 346
       spare gates for the late change. Sign-off: SIGNOFF OPEN on the tool
       row of the top-layer item alone.
   * - Late change (``godavari_eco``)
     - An 8-bit cycle-age count per branch at ``CYCLE_AGE``, made as an ECO
       on the frozen routed database with spare cells. No cell of the frozen
       database moves. Sign-off: SIGNOFF OPEN on the same tool row
       alone.
   * - Documents
     - *Godavari-BRC specification*, *interface*, *unit interfaces*,
       *floorplan*, *pad list*, *integration notes*, *protocol models* and
       *design review*. The late change's documents are the patched copies
       that ``make eco-src`` writes.
   * - Hand-off views
     - ``make views`` builds, for both layouts, the GDS with seal ring and
       fill, a LEF abstract, Liberty timing models at the slow, typical and
       fast corners, the netlist with and without supplies, SPEF for each
       corner and the SDC of each mode. None of them is committed.

You can rebuild every result from the repository with ``make signoff`` and
``make views``. *Godavari-BRC integration notes* give the board budgets, test
access and views, and the README gives the measured figures with their runs.

Open in this release
--------------------

* The sign-off's top-layer item counts the bond pad terminals on TopMetal2 as
  routing, on both levels. The project's own check of the same DEF stands in
  for it.
* The kit's extra DRC rules, which the sign-off leaves out, found 1,693 width
  and space items on the project's own metal fill in a probe. The drawn
  layout passed them. Release 1.0.1 fixes the fill.
* The registers of the late change are not on the scan chains.
* The cell count is 73% over the plan's 32,000, which was then corrected to
  about 55,000.
