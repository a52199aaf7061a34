Godavari-BRC runs
=================

Each row is a run that reached a stage of the flow. Slacks are in ns at the
slow corner in ``func`` unless the row says otherwise, hold at the fast corner.
The records beside this file give the cause and the fix of each run that
decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
   * - 01 first synthesis, 24 windows
     - 0a757cd
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 1,120,425 cells
   * - 01 synthesis, 16 windows
     - 99a2935
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 1,058,475 cells
   * - 02 idle power, synthesized netlist
     - 251c093
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - idle 8.4% of full load
   * - 03 global route layers, 16 windows (kept)
     - bceacfd
     - global route
     - 1.01
     - 
     - 
     - 59 edges
     - 
     - 
   * - 04 shift hold, 24 windows
     - bceacfd
     - routed
     - 0.758
     - 0
     - 0.068
     - 0
     - 
     - 
   * - 05 first full sign-off, 16 windows
     - 33614ac
     - GDS, sign-off
     - 0.576
     - 0
     - 0.043
     - 0
     - 9,823 (fill)
     - 1,398,529 cells, die 6,606,956
   * - CI placement, 16 windows
     - ac82f31
     - detailed placement
     - 0.678
     - 0
     - 
     - 
     - 
     - 
   * - 06 sign-off at RTL freeze
     - 44d09e1
     - GDS, sign-off
     - 0.476
     - 0
     - 0.061
     - 2 edges, cleared in detailed routing
     - 0
     - 1,403,271 cells, die 6,606,956
   * - 07 release 1.0 sign-off, frozen chip with spare cells
     - 6cf4394
     - GDS, sign-off
     - 0.695
     - 0
     - 0.070
     - 0
     - 0
     - 69,453 cells, die 6,606,956
   * - 08 late change as an ECO on run 07's layout
     - 6cf4394
     - GDS, sign-off
     - 0.251
     - 0
     - 0.076
     - 0
     - 0
     - 69,713 cells; 292 added, 7 moved
   * - 09 release 1.0, ``godavari``, clean ``make signoff``
     - f666c8f
     - GDS, sign-off
     - 0.695
     - 0
     - 0.070
     - 0
     - 0
     - 69,453 cells, die 6,606,956
   * - 09 release 1.0, ``godavari_eco``, same run
     - f666c8f
     - GDS, sign-off
     - 0.301
     - 0
     - 0.077
     - 0
     - 0
     - 69,723 cells; 302 added, 0 moved
   * - 10 release 1.0.1, ``godavari``, clean ``make signoff``, kit's extra rules on
     - 4ea0848
     - GDS, sign-off
     - 0.695
     - 0
     - 0.070
     - 0
     - 0
     - 69,453 cells, die 6,606,956
   * - 10 release 1.0.1, ``godavari_eco``, same run
     - 4ea0848
     - GDS, sign-off
     - 0.301
     - 0
     - 0.077
     - 0
     - 0
     - 69,723 cells; 302 added, 0 moved
   * - 11 release 1.1, ``godavari_eco2``, swap hold as a metal-only ECO on run 10's late-change layout
     - cf3d10b
     - GDS, sign-off
     - 0.270
     - 0
     - 0.077
     - 0
     - 0
     - 69,723 cells; 0 added, removed, moved or resized, 76 nets rerouted
   * - 12 release 1.1, ``godavari``, one clean ``make signoff`` of all three levels, kit's extra rules on
     - a1a44e0
     - GDS, sign-off
     - 0.695
     - 0
     - 0.070
     - 0
     - 0
     - 69,453 cells, die 6,606,956
   * - 12 release 1.1, ``godavari_eco``, same run
     - a1a44e0
     - GDS, sign-off
     - 0.301
     - 0
     - 0.077
     - 0
     - 0
     - 69,723 cells; 302 added, 0 moved
   * - 12 release 1.1, ``godavari_eco2``, same run
     - a1a44e0
     - GDS, sign-off
     - 0.270
     - 0
     - 0.077
     - 0
     - 0
     - 69,723 cells; 0 added, removed, moved or resized, 76 nets rerouted
   * - 13 reference build of the three released layouts, no sign-off
     - b556316
     - GDS (three levels)
     - 
     - 
     - 
     - 
     - 
     - final DEF sums committed, equal to run 12's
   * - 14 trial layout of the 125 MHz grade, placed (ideal clocks)
     - 057638e
     - placement
     - -0.192
     - 
     - 
     - 
     - 
     - 2,219,993 design area, 65%
   * - 14 trial layout of the 125 MHz grade, routed (flow extraction)
     - 057638e
     - GDS
     - 0.256
     - 0
     - 
     - 
     - 0
     - 55,713 cells after synthesis
   * - 15 first sign-off of ``godavari_125`` at 8.0 ns
     - efb3977
     - GDS, sign-off
     - 0.173
     - 0
     - 0.070
     - 0
     - 0
     - 52,023 logic cells, 65.2%; released DEF sums equal
   * - 16 sign-off of ``godavari_125`` with its open items listed, SIGNOFF OPEN
     - 6b093c7
     - GDS, sign-off
     - 0.173
     - 0
     - 0.070
     - 0
     - 0
     - same figures as run 15
   * - 17 release 1.2, one clean ``make signoff`` of four levels: ``godavari``
     - 90c172c
     - GDS, sign-off
     - 0.695
     - 0
     - 0.070
     - 0
     - 0
     - same figures as run 12; DEF sum equal
   * - 17 release 1.2, ``godavari_eco``, same run
     - 90c172c
     - GDS, sign-off
     - 0.301
     - 0
     - 0.077
     - 0
     - 0
     - same figures as run 12; DEF sum equal
   * - 17 release 1.2, ``godavari_eco2``, same run
     - 90c172c
     - GDS, sign-off
     - 0.270
     - 0
     - 0.077
     - 0
     - 0
     - same figures as run 12; DEF sum equal
   * - 17 release 1.2, ``godavari_125``, same run, SIGNOFF OPEN
     - 90c172c
     - GDS, sign-off
     - 0.173
     - 0
     - 0.070
     - 0
     - 0
     - same figures as run 16; DEF byte-equal
   * - 18 bench of every level with the two period-dependent lines changed; the grade at 8.0 ns with coverage, mutants and gate simulation
     - 4f4ac9f
     - bench, coverage, mutants, gate simulation
     - 
     - 
     - 
     - 
     - 
     - grade: 12 of 12 runs, 96 of 96 gate runs, 99.4/98.2%, 28/30 and 17/20 mutants
   * - 19 release 1.2.1, one clean ``make signoff`` of four levels: ``godavari``
     - d94c0c7
     - GDS, sign-off
     - 0.695
     - 0
     - 0.070
     - 0
     - 0
     - same figures as run 17; DEF sum equal; bench with the new MDIO count
   * - 19 release 1.2.1, ``godavari_eco``, same run
     - d94c0c7
     - GDS, sign-off
     - 0.301
     - 0
     - 0.077
     - 0
     - 0
     - same figures as run 17; DEF sum equal
   * - 19 release 1.2.1, ``godavari_eco2``, same run
     - d94c0c7
     - GDS, sign-off
     - 0.270
     - 0
     - 0.077
     - 0
     - 0
     - same figures as run 17; DEF sum equal
   * - 19 release 1.2.1, ``godavari_125``, same run, SIGNOFF OPEN on the tool row alone
     - d94c0c7
     - GDS, sign-off
     - 0.173
     - 0
     - 0.070
     - 0
     - 0
     - same figures as run 17; bench, gate simulation, coverage and mutants pass at 8.0 ns; DEF byte-equal
   * - 20 power breakdown of ``godavari_eco2`` (run 19's folder) and the revision's first layout, frozen function
     - 656b919
     - GDS, power and IR
     - 
     - 
     - 
     - 0
     - 
     - 13.306 mW split by part; first layout 13.682 mW; tree settings -1.0 mW at CTS (estimate); 40 candidate groups 3.0 mW
   * - 21 ``godavari_lp``, 117 register-group gates
     - c69e1d1
     - GDS, power and IR
     - 
     - 
     - 
     - 0
     - 
     - 9.036 mW; idle 17.8% of full load, over 16%
   * - 22 ``godavari_lp``, a gate for each byte of the DC time fraction
     - 252f768
     - GDS, power, IR and timing
     - 0.158
     - 0
     - 0.042
     - 0
     - 
     - 9.283 mW; idle 15.99%
   * - 23 ``godavari_lp`` sign-off of run 22's layout, SIGNOFF OPEN on the tool row alone
     - f5eb166
     - GDS, sign-off
     - 0.158
     - 0
     - 0.042
     - 0
     - 0
     - 9.283 mW; idle 15.99%; 26/30 and 17/20 mutants; 99.41/98.35%; 53,088 cells
   * - 24 release 1.3, mended RTL, ``godavari``, SIGNOFF OPEN on the tool row alone
     - c77da87
     - GDS, sign-off
     - 0.464
     - 0
     - 0.074
     - 0
     - 0
     - trunk processing 797 cycles with the 1,486-byte register read; new DEF sum; crossings after the scan stitch fix
   * - 24 ``godavari_eco``, same run, setup missed, sign-off killed for memory before DRC and LVS
     - c77da87
     - GDS, sign-off
     - -0.197
     - -0.396
     - 
     - 0
     - 
     - 0 frozen cells moved; CYCLE_AGE count of branch 3 through 1x spare gates misses
   * - 24 ``godavari_eco2``, same run, the swap hold with the late change as one ECO on the frozen database
     - c77da87
     - GDS
     - 
     - 
     - 
     - 0
     - 
     - 0 frozen cells moved, 185 new cells; equivalence fails on 2 registers; not signed off
   * - 24 ``godavari_125``, same run, SIGNOFF OPEN on the tool row alone
     - d7fc65f
     - GDS, sign-off
     - 0.147
     - 0
     - 0.059
     - 0
     - 0
     - trunk processing 798 cycles; 13.97 mW
   * - 24 ``godavari_lp``, same run, setup missed
     - ea8533c
     - GDS, sign-off
     - -0.030
     - -0.030
     - 0.047
     - 0
     - 
     - idle 15.95% routed; DRC still running when the run ended
   * - 25 ``godavari_lp``, routed repair at 0.5 ns, SIGNOFF OPEN on the tool row alone
     - d33f386
     - GDS, sign-off
     - 0.096
     - 0
     - 0.047
     - 0
     - 0
     - 9.046 mW; idle 15.95% routed; 26/30 and 18/20 mutants; 98.97/98.10%
   * - 25 ``godavari_eco``, proved cones, routed repair with the ECO cells derated, SIGNOFF OPEN on the tool row alone
     - 960873b
     - GDS, sign-off
     - 0.138
     - 0
     - 0.074
     - 0
     - 0
     - 0 frozen cells moved, 364 cells added; repairs to 0.5 ns and to 0.15 ns had left -0.047 and -0.013 ns
   * - 25 ``godavari_eco2``, proved cones, routed repair with the ECO cells derated, SIGNOFF OPEN on the tool row alone
     - 78d5cd1
     - GDS, sign-off
     - 0.077
     - 0
     - +0.201 / +0.072 nsW
     - 0
     - 0; 24 of 24W
     - equivalence passes (``core_busy`` now patched); 0 frozen cells moved, 626 cells added
