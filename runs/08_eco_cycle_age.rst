Run 08: the late change as an ECO on the frozen layout
=======================================================

The late change adds an 8-bit cycle-age count to each branch's ``swap_ctrl``
and reads it at ``CYCLE_AGE``. It lives in ``eco/`` as patches to the RTL, the
documents, the unit benches and the chip bench, which ``make`` applies to a copy
in ``build/eco/src``. The same clean ``make signoff`` as run 07 (commit
6cf4394) synthesized the changed RTL, patched the frozen routed database of
run 07 and signed the result off as ``godavari_eco``.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 36 s
   PASS  placement    3 of 3 items passed, 89 s
   PASS  structure    7 of 7 items passed, 123 s
   PASS  antenna      1 of 1 items passed, 210 s
   PASS  grid         11 of 11 items passed, 227 s
   PASS  macros       7 of 7 items passed, 397 s
   PASS  bench        15 of 15 items passed, 511 s
   PASS  equiv        6 of 6 items passed, 522 s
   PASS  crossings    11 of 11 items passed, 556 s
   PASS  parasitics   3 of 3 items passed, 668 s
   PASS  electrical   28 of 28 items passed, 670 s
   PASS  corners      15 of 15 items passed, 687 s
   PASS  slack        60 of 60 items passed, 694 s
   PASS  coverage     3 of 3 items passed, 715 s
   FAIL  frozen       4 of 5 items passed, 967 s
   PASS  exceptions   3 of 3 items passed, 1493 s
   PASS  clocks       21 of 21 items passed, 1499 s
   PASS  constrained  26 of 26 items passed, 1500 s
   PASS  sdc          33 of 33 items passed, 1502 s
   PASS  power        4 of 4 items passed, 2026 s
   PASS  gatesim      22 of 22 items passed, 2704 s
   PASS  ir           2 of 2 items passed, 2765 s
   FAIL  routing      5 of 6 items passed, 2826 s
   PASS  mutants      2 of 2 items passed, 2991 s
   PASS  rtl          6 of 6 items passed, 3157 s
   PASS  drc          3 of 3 items passed, 3681 s
   PASS  lvs          24 of 24 items passed, 3772 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   FAIL  goals        4 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL godavari_eco (not signed off): 27 passed; failed: frozen, routing, goals; not applicable: rebuilt, levels, faults, record

How the patch is found
----------------------

``scripts/eco_cones.py`` simulates the frozen layout's netlist, the frozen
synthesis and the changed synthesis over 131,072 random vectors of register,
port and macro outputs. An input of a register, clock gate, macro or pad whose
function differs between the two syntheses is a changed endpoint. Its new cone
is copied into the database only down to nets of the layout that compute the
same function, and a register input whose new function is its old one joined
with one or two new terms keeps its old net and gets one gate. New registers
take spare flops on the same gated clock, and new gates take a spare cell of
their kind within 150 um.

A first plan with 4,096 vectors joined five read data inputs to nets that
differ from the wanted ones only on rare inputs. The sign-off's equivalence
check failed those five registers, and the team's equivalence checker found
the same five points. With 131,072 vectors the plan changed there, and
equivalence passed.

A first layout missed setup by 1.42 ns on the new counters, whose gates were
spread over the channel on the smallest spare cells, and loaded one reset
buffer with 39 pins. The ECO stage now repairs the new logic with every frozen
cell dont_touch and locked: slew, fanout and capacitance first, then setup and
hold. The router also shifted three frozen cells by one site beside crowded
pins, so the frozen cells stay locked until the rows are filled again.

Changes against the frozen database
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Changed endpoints (32 new registers, 8 read data inputs, 4 clock gate enables and the rest of the new registers' inputs)
     - 108
   * - New registers on spare flops
     - 32 of 52
   * - New gates on spare cells
     - 83 of 195 gates
   * - Cells added (new gates and repair buffers)
     - 292
   * - Cells removed
     - 32, the spare flops renamed as the new registers
   * - Cells resized
     - 2
   * - Frozen cells moved
     - 7 (3 frozen cells by one site, 4 spare cells)
   * - Nets rerouted
     - 855
   * - Old clock gate enables left without loads, in place
     - 4

Timing and checks of ``godavari_eco``
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07, frozen
     - Run 08, ECO
   * - Verdict
     - OPEN on the tool row ``routing:top_layer``
     - FAIL: ``frozen`` placement (3 frozen cells one site off), ``goals`` (7 cells moved), and the tool row
   * - Setup WNS, slow corner, ``func`` / ``shift`` (ns)
     - +0.695 / +8.743
     - +0.251 / +8.733
   * - Hold WNS, slow / fast corner (ns)
     - +0.204 / +0.070
     - +0.206 / +0.076
   * - Port skew (ns)
     - 0.254
     - 0.255
   * - Static drop, worst rail
     - 1.26 mV (0.10%)
     - 1.26 mV (0.10%)
   * - Workload power, typical corner (mW)
     - 13.30
     - 13.31
   * - Registers
     - 13,642
     - 13,674
   * - Mutants, random / control
     - 28 of 30 / 17 of 20
     - 28 of 30 / 17 of 20
   * - Coverage, lines / branches
     - 99.4% / 98.2%
     - 99.4% / 98.2%
   * - DRC, LVS
     - 0, 24 of 24
     - 0, 24 of 24

The ECO's netlist is proved equal to the changed RTL by the sign-off's
``rtl`` check, and to the changed synthesis register by register by its
``equiv`` check. ``make eco-equivalence`` runs the team's equivalence checker
on the same netlist: it proved the release ECO equivalent in 29 s (exit 0), and on the first, faulty plan it named the same five read data inputs as differing (``tools/`` keeps the log lines). It ran after ``make signoff`` on the same build, with the fix of commit b88d3ed that creates its log folder.

Frozen cells after run 08
-------------------------

The ``frozen`` check found three frozen cells (``_043223_``, ``_043226_`` and
``rebuffer21860``, near 700, 645 um) shifted by one site, and the goal
``cells_moved`` counted those three and four spare gates that the edits had
taken. Run 08's ECO stage locked frozen cells by name and only around
legalization and routing, so cells could shift in the repair steps between
them, and a spare flop renamed as a new register fell out of the name list.

``flow/eco.tcl`` now locks every cell of the frozen database by object once
the fill cells are removed, and keeps every one of them dont_touch through
repair, so that only new cells are placed, sized and buffered. Locked before
the fill cells were removed, the fill cells stayed in the rows and the new
cells found no site (DPL-0036), so the lock follows ``remove_fillers``. The
stage prints the count of frozen cells off their place after each step, and a
probe on run 07's layout read 0 after every step, passed ``frozen`` (5 of 5)
and met ``cells_moved`` 0 with ``cells_resized`` 0. Run 09 gives the release
figures.

What was not checked
--------------------

* The 32 new registers are not on the scan chains, since the spare flops are
  plain flops. Scan covers the frozen logic as before.
* The kit's extra DRC rules and the antenna values of pad inputs, as in run 07
  (run 09 has probes of both).
* The bench's reference model fills arrays of queues inside a class, which
  Verilator 5.046 was seen to reduce to their last element in the event log;
  that log now works on a copy. Run 09 gives what this means for the frozen
  bench and for the model's other arrays of queues.
