Run 05: first full sign-off of the routed chip
==============================================

The 16-window netlist with the idle clock gating (commit 251c093) was taken
through placement, clock tree, routing and the GDS merge with the layout
settings of commit bceacfd, and the whole sign-off ran on it in all three
modes and at all three corners with the configuration of commit 33614ac
(``signoff run signoff/godavari.toml``, 33 minutes). Each stage took under a
minute on 8 threads, and the GDS merge with seal ring and fill about 8 minutes.

.. code-block:: text

   PASS  slack        60 of 60 items passed
   PASS  clocks       21 of 21 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          24 of 24 items passed
   PASS  gatesim      22 of 22 items passed
   FAIL  drc          3 of 14 items passed
   FAIL  routing      5 of 6 items passed
   FAIL  electrical   19 of 28 items passed
   FAIL  rtl          5 of 6 items passed
   ERROR mutants      0 of 1 items passed
   SIGNOFF FAIL godavari (not signed off): 22 passed; failed: mutants, rtl, structure, crossings, routing, drc, electrical, record

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow (ns)
     - Hold slow (ns)
     - Hold fast (ns)
   * - func
     - 0.576
     - 0.201
     - 0.043
   * - shift
     - 9.056
     - 0.201
     - 0.043
   * - bist
     - 0.576
     - 0.201
     - 0.043

TNS is 0 in every mode. Static drop is 1.35 mV (0.11%) on VSS and 1.19 mV on
VDD, workload power 13.1 mW at the typical corner, and the router left no
violation. Utilization as sign-off counts it is 64.5% after tree, repair and
fill; the plan's 53% counts the netlist entering placement.

What failed and what was done:

- ``structure`` and ``crossings`` failed for want of configuration: the four
  scan lockup latches were not listed, and the crossings had no entries. With
  the ``[[allow]]`` and ``[[crossing]]`` entries of the next commit both pass
  (2 of 2 checks, 11 of 11 crossing items).
- ``drc`` failed on the metal fill. Near the seal ring's cut corners the fill
  left shapes off the 5 nm grid and too close to the ring, and in the core
  Metal2 reached only 19.8% and Metal3 23.8% in some 800 um windows, against
  25%. The fill now keeps 10 um off the cut corners and fills the open area
  itself, cut on a grid, instead of placing fixed boxes and strips. In the
  core window at (1,000, 1,000) um the Metal2 fill rose from 11.3% to 22.2%
  and Metal3 from 10.6% to 22.9%, and no 800 um window of either layer is
  under 28%.
- ``routing`` counts the bond pad openings of the 52 signal pads, which the
  kit draws on TopMetal2, as routing above TopMetal1. No signal wire is on
  TopMetal2, which ``make top-layer`` checks. The item is pending as a tool
  limit.
- ``electrical`` fails on the ``mdio`` pad alone, whose own 0.27 pF comes on
  top of the 10 pF board load, while the kit's bidirectional pads are
  characterised only up to 10 pF. It is pending.
- ``mutants`` and ``rtl`` come from one cause: the bench fails on the RTL as
  the sign-off's Yosys reads it, and 46 registers of that reading differ from
  the netlist, while the netlist passes the bench in gate simulation (22 of 22)
  and equals the RTL in the synthesis tool's own proof.
- ``record`` needs a run with ``--record``.
