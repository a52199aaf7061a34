Godavari-BRC release notes
==========================

Release 1.0
-----------

Release 1.0 is the first complete hand-off of Godavari-BRC to chip
integration. It contains the frozen chip and the chip after the late change,
both built and signed off from one clean ``make signoff`` of commit 6cf4394.

.. list-table::
   :header-rows: 1

   * - Part
     - Content
   * - Frozen chip (``godavari``)
     - RTL frozen at RTL freeze, 2,570.40 um square die, 72 pads, ten 512x32
       SRAMs, four scan chains and memory BIST, with 52 spare flops and 346
       spare gates for the late change. Sign-off run 07: SIGNOFF OPEN on the tool row of the top-layer item.
   * - Late change (``godavari_eco``)
     - An 8-bit cycle-age count per branch at ``CYCLE_AGE``, made as an ECO
       on the frozen routed database with spare cells.
       Sign-off run 08: SIGNOFF FAIL, since three frozen cells came out one site off their places, besides the same tool row.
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

* The ECO shifted three frozen cells by one site. The ECO stage now locks
  frozen cells from its start, which no run has tried yet.
* The sign-off's top-layer item counts the bond pad terminals on TopMetal2 as
  routing. The project's own check of the same DEF stands in for it.
* The kit's extra DRC rules, the antenna values of the pad inputs and the
  stricter antenna deck were not run.
* The registers of the late change are not on the scan chains.
* The cell count is 73% over the plan's 32,000.
