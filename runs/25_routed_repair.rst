Run 25: a repair on the routed database, and proved ECO cones
=============================================================

Run 24 left three levels short of sign-off on the mended RTL. The late change
missed setup by 0.197 ns, the revision by 0.030 ns, and the swap hold's
layout failed equivalence on two registers. Run 25 mends the cone comparison
that writes both ECO patches, adds a timing repair on the routed database, and
lays out and signs off the three levels again. The frozen chip and the grade
are unchanged: their final DEF files still have run 24's sums. The work ran in
one checkout, brought forward commit by commit, on the run 24 build with
signoff 1.6d, and every full sign-off ran the kit's complete deck with
``--record``.

==========================================  =====  =====  ============================================
Step                                        Start  End    Result
==========================================  =====  =====  ============================================
revision: routed repair and finish          18:51  19:02  +0.445 to +0.649 ns in the flow's reading
(d33f386)
``godavari_lp`` slack trial                 18:56  19:00  setup +0.096 ns
``godavari_lp`` sign-off                    19:02  20:36  SIGNOFF OPEN (routing)
both ECO layouts, repair to 0.5 ns          18:52  19:17  late change's ECO, then the swap hold's
(d33f386)
late change ``--only slack,frozen,goals``   19:02  19:07  setup -0.047 ns, 3 cells moved, 410 added
swap hold ``--only equiv,frozen,slack``     19:09  19:13  equivalence passed, setup -0.043 ns
late change, ECO cells derated, 0.15 ns     19:16  19:20  to GDS
(b1cb7f8)
late change ``--only slack,frozen,goals``   19:20  19:25  register read -0.013 ns
late change, derated, 0.35 ns (78d5cd1)     19:27  19:34  first round taken back; stopped
swap hold, derated, 0.35 ns (78d5cd1)       19:27  19:46  to GDS
swap hold ``--only slack,frozen,goals``     19:37  19:42  setup +0.077 ns, 626 cells added
late change, derated, 0.15 then 0.35 ns     19:35  19:56  to GDS
(960873b)
late change ``--only slack,frozen,goals``   19:49  19:54  setup +0.138 ns, 364 cells added
``godavari_eco2`` sign-off                  19:49  21:23  SIGNOFF OPEN (routing)
``godavari_eco`` sign-off                   20:42  22:04  SIGNOFF OPEN (routing)
``make project-checks-lp``                  20:43  20:55  15 passed, 0 failed
``make project-checks``                     21:34  21:52  21 passed, 1 failed (``def-sums``)
==========================================  =====  =====  ============================================

Swap hold: a tap that only simulation had matched
-------------------------------------------------

The cone comparison matched nets by their values on 131,072 random patterns.
Two matches were wrong, and equivalence found both.

* ``core_busy``, the core clock's wake, is a wide OR of the units' activity.
  The swap hold gates one term, the swap request, with the new hold bit, and
  no random pattern set every other term to 0 at once. The endpoint was taken
  as unchanged and never patched.
* ``reg_rdata[2]`` was patched, but one of its taps (``_015826_``, an
  ``a22oi`` and an inverter of the read mux) equals the register output
  ``g_dc_stage[3].offset_q[34]`` except on one rare address decode.

The comparison now proves what it relies on with the Z3 solver (commit
a05eb90): every tap, every constant, every resubstitution form, the clock of
each spare flop that takes a new register, and each endpoint whose cone reads
other registers than before. Each patched input is proved equal to the
changed synthesis at the end, and a solver answer of unknown is never taken
as equal. A self-check at the start must refute a 40-input decode that
simulation sees as constant 0.

============================  ====================  ======================
ECO plan                      ``godavari_eco``      ``godavari_eco2``
============================  ====================  ======================
changed endpoints             108                   129 (``core_busy``)
registers on spare flops      32                    36
gates on spares               85                    105
new cells                     121                   263
taps refuted by the solver    0                     40, and 5 constants
cells left without loads      4                     71, kept in place
============================  ====================  ======================

The late change's plan and edits are the same byte for byte as run 24's. The
swap hold's grows by 83 gates, most of them for ``core_busy``'s OR tree,
because its synthesis groups the terms differently from the layout and no
subtree of the layout is proved equal. The swap hold's equivalence check then
passed.

Setup: the sign-off reads long wires slower
-------------------------------------------

The sign-off extracts the routed layout with the kit's rules and reads the
slow corner with 1.12 times their capacitance. The flow's repairs work on
estimates, at placement in the ECO stage and at global routing in the
revision's flow. The revision's window table path read +0.45 ns in the flow's
final report and -0.030 ns at sign-off, a data path 6.4% slower.

The new stage (``flow/routed_repair.tcl``, commit ca60c33) loads the routed
database with every mode, leaves the pads to the port budgets, and lets the
router size and buffer on extracted wires, routing each round again and
keeping only the rounds that gain. On an ECO level it holds the frozen
cells, every spare, every register and the clock tree in size and place.

==================================================  ==============  =============  ==========
Repair                                              Flow, before    Flow, after    Sign-off
==================================================  ==============  =============  ==========
revision, 0.5 ns                                    +0.445          +0.649         +0.096
late change, 0.5 ns                                 -0.088          +0.581         -0.047
late change, ECO cells at 1.15, 0.15 ns             -0.528          +0.186         -0.013
late change, ECO cells at 1.15, 0.15 and 0.35 ns    -0.528          +0.376         +0.138
swap hold, ECO cells at 1.15, 0.35 ns               +0.018          +0.404         +0.077
==================================================  ==============  =============  ==========

Slacks are in ns at the slow corner in ``func``. The flow's reading is the
repair's own, with the ECO cells derated where the row says so.

A flat margin did not reach the late change's count, whose spare gates drive
long wires and read about 10% slower at sign-off, while frozen paths agree
within a few percent. A late derate of 1.15 on all data made 60 frozen
endpoints fail in the flow's reading, and the repair took its first round
back for too little gain. The derate therefore applies to the cells that the
ECO added or took from the spares (commit 765f437). The register read through
the ECO's mux then missed by 0.013 ns, since most of its delay is in frozen
cells on long wires, so the repair aims at 0.35 ns (commit 78d5cd1). A single
repair toward 0.35 ns gained too little on the late change and was taken
back, so that level repairs to 0.15 ns and then to 0.35 ns (commit 960873b).

Two spares that the first ECO repair had sized were legalized elsewhere and
counted as moved cells, so spares are held as well. The late change adds 364
cells against its budget of 400, and the swap hold 626, for which its budget
was raised to 800. The pending rows of both setup misses and of the swap
hold's equivalence are gone.

Verdicts
--------

.. code-block:: text

   godavari_lp    PASS  drc  3 of 3 items passed, 5601 s
                  SIGNOFF OPEN godavari_lp (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record
   godavari_eco2  PASS  drc  3 of 3 items passed, 5645 s
                  SIGNOFF OPEN godavari_eco2 (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record
   godavari_eco   PASS  drc  3 of 3 items passed, 4915 s
                  SIGNOFF OPEN godavari_eco (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record

Each level's one open item is the top-layer tool row of ``tb/pending``, with
the same 52 bond pad terminals as in runs 19 and 24, so the row was tried
again and stands. Each deck item reads 0 shapes, with the 907 markers where
a bond pad meets its I/O cell noted and not counted, as in earlier runs.

===============================  ==================  ==================  ==================
Figure                           ``godavari_eco``    ``godavari_eco2``   ``godavari_lp``
===============================  ==================  ==================  ==================
setup, slow, ``func``            +0.138 ns           +0.077 ns           +0.096 ns
hold, slow / fast                +0.210 / +0.074     +0.201 / +0.072     +0.155 / +0.047
port skew                        0.413 ns            0.407 ns            0.176 ns
power on the workload            13.61 mW            13.63 mW            9.05 mW
static IR drop                   0.11%               0.11%               0.14%
registers proved equal           13,812              13,816              13,806
lines / branches covered         98.95 / 97.97%      98.95 / 97.98%      98.97 / 98.10%
mutants caught, all / control    28/30, 18/20        28/30, 18/20        26/30, 18/20
cells added, moved (frozen)      364, 0              626, 0
trunk processing                 797 cycles          797 cycles          797 cycles
===============================  ==================  ==================  ==================

The survivors are run 07's four on both ECO levels and four of the whole
draw and two of the control draw on the revision, all with the reasons that
runs 07 and 23 give.

Project checks
--------------

``make project-checks-lp`` passed 15 of 15 on the revision's sign-off folder,
each check with its bad input. The routed idle share is 15.95% (bar 16%).
``make project-checks`` of the released levels passed 21 of 22: ``def-sums``
failed, because the checkout still held run 24's sums, with the two ECO
levels named. With the sums of this run (``runs/released_def_sums.txt``) it
passes on all three, and ``top-layer`` passed on the three released DEFs.

Not run or not checked
----------------------

* A clean ``make signoff``: the levels were built and signed off level by
  level from one checkout, so no clean run repeats the new DEF sums yet.
* The swap hold's layout was built at commit 78d5cd1, before the repair
  hook took a list of margins (commit 960873b). Its routed repair alone was
  run again with the later hook on the same ECO database, and gave a database
  whose DEF equals the first byte for byte. The whole level was not built
  again.
* The strict antenna deck on the frozen chip and the grade, the fill rules
  alone on the frozen chip, the grade and the late change, and the hand-off
  views.

Strict antenna deck and fill rules
----------------------------------

After the sign-offs, ``make strict-antenna`` ran on the GDS of the late
change, the swap hold and the revision (21:58 to 23:05), and ``make
fill-rules`` on the swap hold's and the revision's (22:23 to 23:00). Each
found 0 items:

.. code-block:: text

   strict-antenna: 0 items in 31 rules
   strict-antenna: PASS
   fill-rules: 0 items in 69 rules
   fill-rules: PASS

The kit's tables run of the fill rules exits 1 on ``metal1_pin_Offgrid``
(5,120 markers on both layouts), which the script counts as no fill rule and
leaves to the sign-off's DRC. That DRC passed on both levels.
