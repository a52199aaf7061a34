Run 11: release 1.1, the swap hold as a metal-only ECO
======================================================

Release 1.1 adds ``SWAP_HOLD`` in bit 2 of each branch's ``BRANCH_CONTROL``
to the chip after the late change, with spare cells and metal alone. The
start is the late change's final routed database of run 10. The build folder
of run 10 was copied, and ``godavari`` and ``godavari_eco`` were not built
again, so their layouts, GDS files and sign-offs are run 10's. Only the swap
hold's steps ran: ``make eco2-src``, ``make eco2-synth``, ``make eco2-layout``
(spare budget, ECO stage, report, GDS with seal ring and fill) and its
sign-off with ``--record``, started by hand with the command that ``make
signoff`` uses. The commit is cf3d10b.

First spare plan
----------------

The first plan gated each branch's registered swap request with the hold
where the netlist's NOR of ``swap_pending`` and ``swap_request`` takes it, as
``swap_ctrl`` does in the RTL. Synthesis had shared that NOR between
``swap_ctrl`` and the branch engine's cycle start (``start`` needs
``!swap_pending && !swap_request``), so the gate also let a branch start a
cycle with its own request still set. The sign-off's equivalence check (run
with ``--only equiv,frozen,goals`` before the full sign-off) named it:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 432 s
         fail registers: 284 of 13688 registers' next states differ from the synthesised netlist:
         u_core.u_branch_engine_0.cycle_active, u_core.u_branch_engine_0.cycle_number[0], ... and 279 more

The team's checker ended inconclusive on the same netlist after 887 s and
named ``u_branch_engine_0.cycle_active`` as a suspect. The loads of each
shared NOR were traced forward to their registers: one, a NAND4 of the cycle
start, goes to the branch engine, and the others go to ``swap_ctrl``, to the
core's clock request, or nowhere (a gate that the late change left without
a load). The fix gives each branch a spare NOR2 of its
own (``engine_idle0`` to ``engine_idle3``) from ``swap_pending`` and the
ungated request, and moves only the cycle start's pin to it. The inverter
that stands in for a missing ``inv_1`` now takes a spare NAND2 first, so that
the four NOR2s near the read mux stay free. *Godavari-BRC floorplan*, "Spare
cells after the late change", gives the new tables. The same check then
passed in 66 s, and the team's checker proved the netlist in 21 s (``make
eco2-equivalence``), with the spares' names kept.

The same sign-off run also showed that ``layers`` in ``[frozen]`` names the
layers that must stay as they were, not those that may change: listing
Metal1 to TopMetal1 failed every routing layer on the new wires. The
configuration now keeps TopVia2 and TopMetal2 alone, beside the base layers.

ECO stage
---------

The stage locks all 169,939 placed cells, connects 25 spares and a spare
buffer, drops the wires of the 68 nets whose pins changed and routes them
again. The router's violations went from 27 to 0 in its first passes, the
antenna check found 0 net and 0 pin violations, and no round of antenna
repair ran. The stage counts cells after global and after detailed routing:
0 added, 0 moved, 0 resized both times. Its estimate from global routing was
+0.37 ns setup and +0.09 ns hold. ``make eco2-layout`` took 14 minutes, most
of it in the GDS fill.

Sign-off of ``godavari_eco2``
-----------------------------

.. code-block:: text

   PASS  bench        16 of 16 items passed, 529 s
   PASS  slack        60 of 60 items passed, 636 s
   PASS  frozen       7 of 7 items passed, 716 s
   PASS  coverage     3 of 3 items passed, 838 s
   PASS  equiv        6 of 6 items passed, 1089 s
   OPEN  routing      5 of 6 items passed, 2137 s
   PASS  mutants      2 of 2 items passed, 3226 s
   PASS  rtl          6 of 6 items passed, 3334 s
   PASS  gatesim      24 of 24 items passed, 3346 s
   PASS  lvs          24 of 24 items passed, 3760 s
   PASS  drc          3 of 3 items passed, 8399 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF OPEN godavari_eco2 (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record

``frozen`` kept outline, pins, pin order, placement, base layers, TopVia2 and
TopMetal2 with 0 changes each. The deck ran 863 KLayout rules and the
density rules and found nothing outside the kit's black boxes. The bench ran
its 12 runs, ``+test=swap_hold`` among them, on the RTL and on the routed
netlist (``gatesim``). The five mutant survivors are those of run 07. The
only open item is the tool row ``routing:top_layer``, as on the other two
levels. The sign-off took 140 minutes, 8,399 s of it in the deck.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``godavari_eco`` (run 10)
     - ``godavari_eco2`` (run 11)
   * - Setup WNS, slow corner, ``func`` / ``shift`` / ``bist`` (ns)
     - +0.301 / +8.736 / +0.301
     - +0.270 / +8.736 / +0.270
   * - Hold WNS, slow / fast corner (ns)
     - +0.209 / +0.077
     - +0.209 / +0.077
   * - Port skew (ns)
     - 0.255
     - 0.256
   * - Static drop, worst rail
     - 1.26 mV (0.10%)
     - 1.26 mV (0.10%)
   * - Workload power, typical corner (mW)
     - 13.304
     - 13.306
   * - Placed cells
     - 69,723
     - 69,723
   * - Cells added / removed / moved / resized
     - 302 / 32 / 0 / 0 against the frozen layout
     - 0 / 0 / 0 / 0 against the late change's layout
   * - Nets rerouted
     - 878
     - 76
   * - Wire length (um)
     - 5,351,929
     - 5,358,539
   * - Line and branch coverage
     - 99.4%, 98.2%
     - 99.4%, 98.2%
   * - Mutants, all and control
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - DRC (kit's complete deck), LVS
     - 0, 24 of 24
     - 0, 24 of 24

The worst setup path of the swap hold's layout runs from the trunk engine's
``reg_address[2]`` to ``u_reg_file.reg_rdata[2]``, through the late change's
read gates, ``read_join`` (``spare_rd_or2_1_2``) and the read strobe's gate:
+0.270 ns. In run 10 the worst path was in the late change's ``CYCLE_AGE``
count (+0.301 ns), which the swap hold leaves as it was (+0.301 ns, second
in the report). The sign-off counts 76 nets rerouted where the stage dropped the wires of
68. The difference was not traced. The new nets' run lengths, loads and the one buffer are in the
floorplan's tables.

Project checks
--------------

Run one by one on this build, not through ``make project-checks``:

=========================  ==========================================================
Check                      Result
=========================  ==========================================================
``base-layers``            PASS, 18 base layers equal in both ECO GDS files (266 s)
``base-layers-bad``        fails as it must: 1 of 18 base layers differ (246 s)
``top-layer``              PASS on all three DEF files, 52 ports on their bond pads
``top-layer-bad``          fails as it must
``make eco2-equivalence``  EQUIVALENT, exit 0 in 21 s
``make views-eco2``        13 views, read-back check 15 of 15 (178 s)
``make strict-antenna``    on the swap hold's GDS: 0 items in 31 rules (3,027 s)
=========================  ==========================================================

What was not checked
--------------------

* One ``make signoff`` of all three levels from a clean checkout has not run.
  Its new step ``make later-layouts`` ran once on this build after the
  sign-off (36 minutes): it built both ECO layouts again, and the DEF files
  were byte for byte equal, the GDS files equal but for their date records.
  The three sign-offs two at a time were not exercised.
* The other project checks were not run again on this build; their inputs
  for ``godavari`` and ``godavari_eco`` are run 10's.
* ``make fill-rules`` was not run on the swap hold's GDS; the sign-off's deck
  holds its fill and density rules.
* The hold registers, like the late change's, are off the scan chains.
* The views read back cleanly but note 277 cell outputs without a load (the
  cones that the late change replaced), which the SPEF cannot annotate.
