Run 06: sign-off of the frozen netlist
======================================

The netlist of commit 7520f32 (55,274 cells with pads and SRAMs), whose byte
lane case cured the mutant check's run with no mutant on, was laid out again
with the settings of run 05 and the fill of commit 2abc05f, and signed off in
all three modes and corners with ``--record`` from a clean checkout of commit
44d09e1 (35 minutes). The figures went into ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        60 of 60 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          24 of 24 items passed
   OPEN  routing      5 of 6 items passed
   OPEN  electrical   19 of 28 items passed
   OPEN  rtl          5 of 6 items passed
   OPEN  mutants      1 of 2 items passed
         fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   SIGNOFF OPEN godavari (not signed off): 25 passed; open: mutants, rtl, routing, electrical

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow (ns)
     - Hold slow (ns)
     - Hold fast (ns)
   * - func
     - 0.476
     - 0.128
     - 0.061
   * - shift
     - 8.449
     - 0.127
     - 0.061
   * - bist
     - 0.476
     - 0.128
     - 0.061

TNS is 0 in every mode. Static drop is 1.33 mV (0.11%), workload power
13.7 mW at the typical corner, and global routing left 2 gcell edges over
capacity that detailed routing cleared with no violation.

Against run 05, the deck is now clean: the fill keeps off the corner pads and
the seal ring's cut corners, and Metal3 to Metal5 take smaller pieces, so
that Metal5 is 56.9% against the 60% global limit (60.5% before). The
crossings and lockup latches pass with their entries. The mutant check now
runs and scores 24 of 30 random and 14 of 20 control mutants. The twelve
survivors stand in the pending list.

The RTL check still found 46 registers of the window table and register file
different. The cause is the check's naming: its reading of the one-bit
unpacked arrays ``window_enable`` and ``window_direction`` puts element 0 at
the top bit, so it paired window n with the netlist's window 15-n. Commit
522f0ef makes them packed vectors, which an induction proof shows to be the
same function. The netlist was not rebuilt for it, since its register names
already match, and the RTL check alone (``signoff run signoff/godavari.toml
--only rtl``) then passed on the same layout, 6 of 6 items.

Idle power on this layout (``make idle-power-routed``, with the sign-off's
typical parasitics and the bench of commit f23f2c7) is 1.727 mW of standard
cells in the idle window against 13.333 mW at full load, 12.9% against the
16% limit. The clock tree now takes most of the idle power (1.1 mW), since
the tree's root and trunk run on while the unit gates are closed.
