Godavari-BRC release notes
==========================

Release 1.3
-----------

Release 1.3 mends four faults of the RTL that were seen at the pins of every
level, adds the low-power revision, ``godavari_lp`` (*Godavari-BRC low-power
revision*), and lays out every level again from the mended RTL (runs 24
and 25).

- A trunk frame that ends on its first byte after the start-of-frame
  delimiter takes no frame buffer. Such a runt had kept its buffer for good,
  and two of them stopped the trunk until ``reset_n``.
- A frame received into a buffer that the transmitter is still reading, and
  that completes a word while the word before it still waits for its read,
  is dropped whole and counted in ``TRUNK_RX_DROPS``. A word was lost before,
  and a returned frame could come back twice or spliced.
- The swap request of a clean cycle is reset by the core reset only, so a
  software reset in the core cycle after the cycle-end check keeps the
  counted cycle's swap.
- The cyclic frame takes ``BRANCH_LOGICAL_ADDRESS`` at the start of each
  cycle, as it takes ``FRAME_LENGTH``, so a write during the header no longer
  tears the address.

The four mends stand in ``rtl/`` and in the patches of every level, each with
a unit test that fails without it. The bench's workload now ends with the
slowest frame, a register read of 1,486 bytes, which the chip returns 797 core
cycles after its last di-bit (798 in the grade) against at most 800. The DC
units' 64-bit time captures are judged as qualified crossings. The documents
give what the chip does where they were wrong or silent (*Godavari-BRC
interface*, *specification*, *integration notes*, *protocol models*).

The swap hold is now built with the late change as one ECO on the frozen
routed database, by the same cone comparison that builds the late change. The
metal-only ECO of releases 1.1 to 1.2.1 names nets of the release 1.1
database and runs at commit eedeada. The comparison proves every net of the
layout that a patch reuses, and every endpoint that it leaves alone, with an
SMT solver. Both ECO levels and the revision get a timing repair on the routed
database, which holds the frozen cells of an ECO level in size and place. The
final DEF sums of the two ECO levels are new (``runs/released_def_sums.txt``).

The low-power revision has 129 more clock gates than the swap hold's function,
each enabled exactly by its group's load condition, and a clock tree that
spaces its own cells and uses no 16x cells. It is pin-compatible with the
released chip and draws 9.05 mW on the workload.

Run 24 laid out the frozen chip and the grade from the mended RTL, and run 25
the late change, the swap hold and the revision. Every level is SIGNOFF OPEN
on the top-layer tool row alone:

==================  ==========  ==========  ==========  ==========  ==========
Figure              godavari    eco         eco2        125         lp
==================  ==========  ==========  ==========  ==========  ==========
setup, slow         +0.464 ns   +0.138 ns   +0.077 ns   +0.147 ns   +0.096 ns
hold, fast          +0.074 ns   +0.074 ns   +0.072 ns   +0.059 ns   +0.047 ns
power, workload     13.60 mW    13.61 mW    13.63 mW    13.97 mW    9.05 mW
trunk processing    797         797         797         798         797
==================  ==========  ==========  ==========  ==========  ==========

Open in release 1.3:

* One clean ``make signoff`` of all five levels that repeats the new DEF
  sums.
* Eight of the revision's gates pass every bench with their enable held
  high.
* The strict antenna deck on the frozen chip and the grade, the fill rules
  alone on the frozen chip, the grade and the late change, and the hand-off
  views. The strict deck passed on the other three levels, and the fill rules
  on the swap hold and the revision (run 25).

Release 1.2.1
-------------

Release 1.2.1 changes two lines of the testbench that depend on the core
period, which kept four checks of the 125 MHz grade open in release 1.2
(*Godavari-BRC design review*, DR-24, in the grade's copy; *Godavari-BRC
125 MHz grade*, "Bench at 8.0 ns"). No layout changes: every final DEF file
equals its sum from release 1.1 or 1.2.

- The MDIO PHY model counts an ``mdc`` interval as ``int'(dt /
  core_period)``, in the common bench of every level. The old count added
  0.5 before a cast that rounds as well, and read an interval of exactly 26
  core cycles as 27 at 8.0 ns.
- The grade's bench patch sets the cycle-age checks' branch ``TIMEOUT`` to
  15 units of 128 core cycles, 15,360 ns at 8.0 ns. At 14 units (14,336 ns)
  the ring model found no room for branch 0's return. The released levels
  keep 14 units, 15,251 ns at 8.5106 ns.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
   * - ``godavari_125``
     - release run, one clean ``make signoff`` of all four levels (run 19):
       SIGNOFF OPEN on the top-layer tool row alone, 28 checks passed. Every
       bench run passes at 8.0 ns on the RTL and in gate simulation of both
       netlists; coverage 99.4% of lines and 98.2% of branches; mutants 28 of
       30 and 17 of 20. Setup +0.173 ns, hold +0.070 ns, DRC 0 with the
       kit's extra rules and density, LVS 24 of 24, and the final DEF equal to
       release 1.2's (SHA-256 6352b54d...)
   * - ``godavari``, ``godavari_eco``, ``godavari_eco2``
     - the same run: each SIGNOFF OPEN on the top-layer tool row alone, with
       release 1.1's figures, every bench run passing at 8.5106 ns with the
       new count, and the final DEF files equal to their sums from release
       1.1

The project checks of both grades passed in the same run (24 of 24 for the released levels, 15 of 15 for the grade at 8.0 ns), and
the run took 228 minutes from an empty build.

Open in release 1.2.1:

* The sign-off's top-layer item counts the bond pad terminals on TopMetal2 as
  routing, on all four levels, so no level is SIGNOFF PASS. The project's own
  check of the same DEF files stands in for it.
* Five mutants survive on every level; run 07 gives the reasons.
* On the released levels the late change's and the swap hold's registers are
  not on the scan chains; the grade has them on the chains.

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
       24; open on the top-layer tool row and on two runs of the bench
       that failed at exactly 8.0 ns, with the gate simulation, coverage
       and mutant checks that need them (release 1.2.1 closes the four)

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

.. image:: layout_eco2.png
   :alt: Layout with the swap hold (godavari_eco2)
   :width: 360px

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

.. image:: layout_eco.png
   :alt: Layout after the late change (godavari_eco)
   :width: 360px

You can rebuild every result from the repository with ``make signoff`` and
``make views``. *Godavari-BRC integration notes* give the board budgets, test
access and views, and the README gives the measured figures of the current release with their
runs.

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

Figures of earlier runs
-----------------------

Each figure names the run in ``runs/`` that made it. The README gives the
figures of the current release.

Release 1.1, one clean ``make signoff`` of commit a1a44e0 (run 12), equal to
those of run 10 (commit 4ea0848, the frozen chip and the late change) and run
11 (commit cf3d10b, the swap hold on run 10's late-change layout). Runs 17
and 19 repeated every one of them.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``godavari``
     - ``godavari_eco``
     - ``godavari_eco2``
   * - setup WNS, slow corner, ``func`` / ``shift`` / ``bist``
     - +0.695 / +8.743 / +0.695 ns
     - +0.301 / +8.736 / +0.301 ns
     - +0.270 / +8.736 / +0.270 ns
   * - hold WNS, slow / fast corner
     - +0.204 / +0.070 ns
     - +0.209 / +0.077 ns
     - +0.209 / +0.077 ns
   * - cells after synthesis
     - 55,228
     - 55,558
     - 55,435 (the layout keeps the late change's 69,723 placed cells)
   * - DRC, LVS
     - 0 in 863 rules and density, 24 of 24
     - the same
     - the same
   * - ECO changes
     -
     - 302 added, 32 spare flops renamed, 0 resized, 0 moved, 878 nets
       rerouted
     - 0 added, removed, moved or resized, 76 nets rerouted; base layers kept
   * - equivalence of the routed netlist
     - 13,642 registers
     - 13,674 registers; also ``make eco-equivalence``, exit 0 in 11 s
     - 13,678 registers; also ``make eco2-equivalence``, exit 0 in 13 s
   * - antennas, kit deck made strict
     - 0 items in 31 rules
     - 0 items in 31 rules
     - 0 items in 31 rules
   * - DC current density in the grid
     - worst 8% of the Metal1 limit (VDD, run 09)
     -
     -

Other figures that no later run repeats:

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Run, commit
   * - cells, first synthesis with 24 windows
     - 59,644, against about 32,000 first planned; it led to 16 windows and
       the corrected size of about 55,000
     - 01, 0a757cd
   * - the 125 MHz grade's trial at 8.0 ns
     - met 8.0 ns with the frozen chip's floorplan and settings and no RTL
       change beyond the MDC divider; *Godavari-BRC 125 MHz grade* gives its
       budget
     - 14
   * - ``make signoff`` of three levels
     - 160 minutes, two sign-offs at a time
     - 12, a1a44e0
   * - ``make signoff`` of four levels, nothing beside it
     - 197 minutes
     - 17, 90c172c
   * - CI on a clean clone with an empty HOME
     - 17 minutes, 18 of 18 steps passed
     - CI trial, 56fe5f3
