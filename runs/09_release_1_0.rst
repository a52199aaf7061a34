Run 09: release 1.0, both levels from one clean make signoff
============================================================

``make signoff`` ran once from a clean checkout of commit f666c8f with
``build/`` empty: synthesis, the frozen layout to GDS, the sign-off of
``godavari`` with ``--record``, the late change as an ECO on that layout, the
sign-off of ``godavari_eco`` with ``--record``, and the project's checks. Since
runs 07 and 08 the ECO stage holds every cell of the frozen database in place
(run 08, "Frozen cells after run 08"), the target writes the placed DEF that
the project checks read, and the pending list keeps only the tool rows. The
frozen layout came out byte for byte equal to run 07's DEF, and the ECO's
layout equal to that of a probe of the same ECO stage on run 07's layout.

Sign-off of ``godavari``
------------------------

.. code-block:: text

   PASS  slack        60 of 60 items passed, 684 s
   PASS  power        4 of 4 items passed, 1287 s
   PASS  ir           2 of 2 items passed, 1786 s
   OPEN  routing      5 of 6 items passed, 1822 s
   PASS  mutants      2 of 2 items passed, 2076 s
   PASS  rtl          6 of 6 items passed, 2191 s
   PASS  drc          3 of 3 items passed, 2584 s
   PASS  lvs          24 of 24 items passed, 2684 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF OPEN godavari (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Sign-off of ``godavari_eco``
----------------------------

.. code-block:: text

   PASS  slack        60 of 60 items passed, 363 s
   PASS  equiv        6 of 6 items passed, 370 s
   PASS  frozen       5 of 5 items passed, 687 s
   PASS  power        4 of 4 items passed, 1499 s
   PASS  gatesim      22 of 22 items passed, 1885 s
   PASS  ir           2 of 2 items passed, 1943 s
   OPEN  routing      5 of 6 items passed, 2176 s
   PASS  mutants      2 of 2 items passed, 2331 s
   PASS  rtl          6 of 6 items passed, 2437 s
   PASS  drc          3 of 3 items passed, 2810 s
   PASS  lvs          24 of 24 items passed, 2874 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF OPEN godavari_eco (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record

The only open item of both levels is the tool row ``routing:top_layer``. It
was tried again with signoff 1.6d and still counts the 52 signal pads' port
shapes, the bond pad openings on TopMetal2, as routing above TopMetal1. ``make
top-layer`` stands in for it as in run 07.

Changes against the frozen database
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08
     - Run 09
   * - Cells added (new gates and repair buffers)
     - 292
     - 302
   * - Cells removed, all of them spare flops renamed as the new registers
     - 32
     - 32
   * - Cells resized
     - 2
     - 0
   * - Cells moved
     - 7
     - 0
   * - Nets rerouted
     - 855
     - 878

The ECO stage prints the count of frozen cells off their place after each
step, and it read 0 after legalization, repair, detailed routing and fill:

.. code-block:: text

   eco: 69453 frozen cells locked
   eco: 32 registers on spare flops, 83 gates on spares, 112 new cells, 4 cells left without loads, kept in place
   eco: 0 frozen cells moved after legalization of the new cells
   eco: 0 frozen cells moved after repair
   eco: 587 nets to route again
   eco: 0 frozen cells moved after detailed routing
   eco: 0 frozen cells moved after fill

With the spare gates dont_touch, repair can only buffer and size the new
cells, and it added ten cells more than in run 08.

``make eco-equivalence`` ran after ``make signoff`` on the same build. The
team's equivalence checker proved the ECO layout's netlist, scan chains
included, equal to the changed RTL (exit 0, 22 s). ``tools/`` keeps the log
lines.

Figures
-------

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
   * - Mutants, random / control
     - 28 of 30 / 17 of 20
     - 28 of 30 / 17 of 20
   * - Coverage, lines / branches
     - 99.4% / 98.2%
     - 99.4% / 98.2%
   * - DRC, LVS
     - 0, 24 of 24
     - 0, 24 of 24

Project checks
--------------

``make signoff`` ended with all 19 project checks passed. The placed-design
check and its bad input now find the placed DEF, which the target writes
after placement, and read setup WNS +0.178 ns and TNS 0 at placement with
ideal clocks. Idle standard-cell power is 8.4% of full load on the synthesized
netlist and 13.1% on the routed layout, against 16%. The worst DC current
density in the grid is 8% of the Metal1 limit, on VDD. The whole ``make
signoff`` took 161 minutes on a machine shared with other runs.

Antenna rules beyond the sign-off
---------------------------------

The router's and the sign-off's antenna checks read antenna values from the LEF
files, and the pads and bond pads have none, so the nets on their inputs went
unjudged. ``make strict-antenna`` runs the kit's antenna deck on the final GDS,
where the pads' own gates are drawn, with the deck made strict: a net counts
as protected only where diffusion joins it on the layers of each step. On a
one-gate GDS under a 10,000 um2 Metal1 plate it names Ant.b on every metal
(``make strict-antenna-bad``).

=====================================  ==================  ==================
GDS                                    Rules               Items
=====================================  ==================  ==================
``godavari``, run 09                   31                  0
``godavari_eco``, run 09 layout        31                  0
=====================================  ==================  ==================

The ``godavari`` row ran on run 09's GDS (58 min, 4 threads). The ECO row ran
on a probe build of the same ECO stage on run 07's layout, whose DEF is byte
for byte equal to run 09's (55 min, 4 threads).

Kit's extra DRC rules
---------------------

The sign-off leaves the kit's extra rules out (``extra_rules = false``), since
they alone take over an hour on this die. A probe ran them once, with a copy
of the configuration that differs only in ``extra_rules = true``
(``--only drc``), on run 07's frozen GDS, whose DEF equals run 09's. It took
112 minutes. Every rule of the drawn layout passed, the front-end rules with
their Activ and GatPoly fill among them, and the metal fill of Metal1 to
Metal5 failed 1,693 times:

.. code-block:: text

   FAIL  drc          3 of 12 items passed, 6728 s
         fail rule/M2Fil.a1: 938 of 'Min. Metal2:filler width = 1.00' at (1481.04, 1284.99) in godavari_chip, (1291.49, 785.61) in godavari_chip, (1290.96, 433.23) in godavari_chip and 935 more
         fail rule/M2Fil.b: 145 of 'Min. Metal2:filler space = 0.42' at (1291.25, 2147.88) in godavari_chip, (1941.12, 1989.54) in godavari_chip, (1626.24, 1748.25) in godavari_chip and 142 more

=====================================  ==================
Rule                                   Items
=====================================  ==================
fill width at least 1.0 um             M1 2, M2 938, M3 414, M4 86, M5 64
fill space at least 0.42 um            M2 145, M3 27, M4 16, M5 1
=====================================  ==================

The items are narrow necks of about 0.4 um in the fill pieces, which the fill
script cuts from the open area and filters by sizing down and up by 0.5 um.
Their cause in the script is not settled, and the metal fill is open. A fix
changes the GDS of both levels and needs its own sign-off run.

Bench model queues
------------------

Run 08 found that Verilator 5.046 keeps only the last element when an
operation acts on one queue of an array of queues through a variable index,
and the late change's bench works on a copy in its event log. A probe showed
the loss only where the array's outer size is not a power of two: six in the
event log, four in the model's other arrays of queues (``tx_hist``,
``rx_hist``, ``m_rise``, ``o_rise``, ``o_width``), which keep every element.
The team's simulator keeps every element in both cases. In the frozen bench
the event log therefore holds only the latest event of each kind, so the
model skips fewer register reads near cycle ends, trunk frames and MDIO
operations than it means to. That makes the check stricter, not weaker: over
the eleven runs, 26 reads that the model means to skip were compared exactly,
and all matched.

What was not checked
--------------------

* The 32 registers of the late change are not on the scan chains, since the
  spare flops are plain flops.
* The mutant counts come from the frozen bench's stricter event log. A mutant
  caught only by one of its 26 extra reads would survive a bench with the full
  log.
