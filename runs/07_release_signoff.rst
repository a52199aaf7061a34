Run 07: release 1.0 sign-off of the frozen chip
================================================

``make signoff`` ran once from a clean checkout of commit 6cf4394, with
``build/`` empty: synthesis, the layout to GDS with the spare cells of the late
change, the sign-off of ``godavari`` with ``--record``, the late change as an
ECO on that layout and its sign-off (run 08), and the project's checks. It
took about three hours on a machine shared with other runs, the ECO half
included. This record covers ``godavari``.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 24 s
   PASS  placement    3 of 3 items passed, 54 s
   PASS  structure    7 of 7 items passed, 101 s
   PASS  antenna      1 of 1 items passed, 164 s
   PASS  grid         11 of 11 items passed, 280 s
   PASS  equiv        6 of 6 items passed, 297 s
   PASS  bench        15 of 15 items passed, 311 s
   PASS  macros       7 of 7 items passed, 340 s
   PASS  crossings    11 of 11 items passed, 454 s
   PASS  parasitics   3 of 3 items passed, 460 s
   PASS  coverage     3 of 3 items passed, 461 s
   PASS  electrical   28 of 28 items passed, 463 s
   PASS  corners      15 of 15 items passed, 510 s
   PASS  slack        60 of 60 items passed, 517 s
   PASS  exceptions   3 of 3 items passed, 721 s
   PASS  constrained  26 of 26 items passed, 723 s
   PASS  clocks       21 of 21 items passed, 723 s
   PASS  sdc          33 of 33 items passed, 724 s
   PASS  power        4 of 4 items passed, 1598 s
   PASS  gatesim      22 of 22 items passed, 1746 s
   OPEN  routing      5 of 6 items passed, 1784 s
   PASS  ir           2 of 2 items passed, 1835 s
   PASS  mutants      2 of 2 items passed, 1966 s
   PASS  rtl          6 of 6 items passed, 2227 s
   PASS  lvs          24 of 24 items passed, 2708 s
   PASS  drc          3 of 3 items passed, 3024 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN godavari (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The layout now holds 52 spare flops and 346 spare gates with 119 tie cells,
placed by query after global placement (*Godavari-BRC floorplan*, "Spare
cells"), and closes with them in every mode at every corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06 (freeze)
     - Run 07
   * - Setup WNS, slow corner, ``func`` / ``shift`` / ``bist`` (ns)
     - +0.476 / +8.449 / +0.476
     - +0.695 / +8.743 / +0.695
   * - Hold WNS, slow / fast corner (ns)
     - +0.127 / +0.061
     - +0.204 / +0.070
   * - Port skew (ns)
     - 0.193
     - 0.254
   * - Static drop, worst rail
     - 0.11% (1.33 mV)
     - 0.10% (1.26 mV)
   * - Workload power, typical corner (mW)
     - 13.7
     - 13.3
   * - Cells placed, fill excluded
     - 
     - 69,453
   * - DRC, LVS
     - 0, 24 of 24
     - 0, 24 of 24

Classes burned down
-------------------

``electrical``: the locked limits now give ``mdio`` a board load of 9.5 pF in
every mode, since the kit's bidirectional pads are characterised to 10 pF
including their own 0.27 pF. The constraints carry the same load, and the
capacitance items that run 06 failed at 10.29 pF are clean, so the pending row
is gone.

=====================================  ==================  ==================
Item                                   Run 06              Run 07
=====================================  ==================  ==================
``mdio`` board load in the SDC         10 pF               9.5 pF, every mode
``electrical`` items                   19 of 28            28 of 28
=====================================  ==================  ==================

``mutants``: directed checks in the chip bench, written from the interface and
specification, caught seven of the twelve survivors: a datagram of 1,100 bytes
whose length needs bit 10, RMII returns whose ``crs_dv`` toggles while the PHY
drains, a branch return that starts while a trunk frame is in process (DC
receive freshness), a software reset while ``ref_clk`` pauses (FIFO echo), the
output launch edge against ``ref_clk`` (clock mux input), and the cycle start
delay after SYNC (transmit FIFO write on branches 0 and 1). The bench stays at
eleven runs.

=====================================  ==================  ==================
Item                                   Run 06              Run 07
=====================================  ==================  ==================
Random mutants caught (bar 26)         24 of 30            28 of 30
Control mutants caught (bar 14)        14 of 20            17 of 20
=====================================  ==================  ==================

Five survivors stay, none of them visible at the pins:

* ``branch_engine.sv:336``, ``rx_taking`` stuck at 1: every frame starts with
  ``rx_first``, which reloads it, and it is only read together with
  ``rx_valid`` and not ``rx_first``, so it differs only after a one-byte frame
  that the MAC never delivers.
* ``godavari_core.sv:283``, the branch receive FIFO term left out of
  ``ref_active``: the port's own request lasts until its last FIFO write, and
  the core side sees that write 2 to 3 core cycles later, before the wake can
  fall. It would only break with a core period over about 20 ns.
* ``branch_engine.sv:324``, ``rx_position`` without reset: every frame start
  of a cycle loads it, and it is read only while ``rx_taking`` is 0.
* ``mac_tx.sv:117``, the padding compare of the trunk MAC stuck at 1: the
  trunk only returns frames of 64 bytes or more, and the length count
  saturates at 60, so the compare is already 1 at every last byte.
* ``trunk_buffers.sv:170``, ``rx_last`` inverted: the only word left unwritten
  is the last partial word, which holds nothing but FCS bytes that the
  transmitter never reads.

``record``: the figures in ``runs/signoff.csv`` were recorded before the bench
of commit f23f2c7, so run 07 records them again from the current bench and
layout.

``routing``: the sign-off still counts the 52 signal pads' terminals on
TopMetal2 as routing above TopMetal1, and the row stays pending as a tool row.
The check's own item names the shapes:

.. code-block:: text

   top_layer fail 52 nets above TopMetal1: bist_done on TopMetal2 at 1982.000 105.000 um, bist_fail on TopMetal2 at 2090.000 105.000 um, branch0_crs_dv on TopMetal2 at 2465.000 1875.000 um, branch0_rx_er on TopMetal2 at 2465.000 1768.000 um, branch0_rxd[0] on TopMetal2 at 2465.000 2090.000 um and 47 more

``make top-layer`` on the same DEF names the bond pad under each of the 52
ports and finds no signal wire on TopMetal2:

.. code-block:: text

   check_top_layer: port bist_done on TopMetal2 at 1982.000 105.000 um is the terminal of bond pad IO_BOND_u_pad_bist_done
   check_top_layer: port bist_fail on TopMetal2 at 2090.000 105.000 um is the terminal of bond pad IO_BOND_u_pad_bist_fail
   check_top_layer: port branch0_crs_dv on TopMetal2 at 2465.000 1875.000 um is the terminal of bond pad IO_BOND_u_pad_branch0_crs_dv
   check_top_layer: port branch0_rx_er on TopMetal2 at 2465.000 1768.000 um is the terminal of bond pad IO_BOND_u_pad_branch0_rx_er
   check_top_layer: port branch0_rxd[0] on TopMetal2 at 2465.000 2090.000 um is the terminal of bond pad IO_BOND_u_pad_branch0_rxd_0
   check_top_layer: port branch0_rxd[1] on TopMetal2 at 2465.000 1982.000 um is the terminal of bond pad IO_BOND_u_pad_branch0_rxd_1
   check_top_layer: port branch0_tx_en on TopMetal2 at 2465.000 1339.000 um is the terminal of bond pad IO_BOND_u_pad_branch0_tx_en
   check_top_layer: port branch0_txd[0] on TopMetal2 at 2465.000 1553.000 um is the terminal of bond pad IO_BOND_u_pad_branch0_txd_0
   check_top_layer: port branch0_txd[1] on TopMetal2 at 2465.000 1446.000 um is the terminal of bond pad IO_BOND_u_pad_branch0_txd_1
   check_top_layer: port branch1_crs_dv on TopMetal2 at 2465.000 695.000 um is the terminal of bond pad IO_BOND_u_pad_branch1_crs_dv
   check_top_layer: port branch1_rx_er on TopMetal2 at 2465.000 803.000 um is the terminal of bond pad IO_BOND_u_pad_branch1_rx_er
   check_top_layer: port branch1_rxd[0] on TopMetal2 at 2465.000 481.000 um is the terminal of bond pad IO_BOND_u_pad_branch1_rxd_0
   check_top_layer: port branch1_rxd[1] on TopMetal2 at 2465.000 588.000 um is the terminal of bond pad IO_BOND_u_pad_branch1_rxd_1
   check_top_layer: port branch1_tx_en on TopMetal2 at 2465.000 1232.000 um is the terminal of bond pad IO_BOND_u_pad_branch1_tx_en
   check_top_layer: port branch1_txd[0] on TopMetal2 at 2465.000 1017.000 um is the terminal of bond pad IO_BOND_u_pad_branch1_txd_0
   check_top_layer: port branch1_txd[1] on TopMetal2 at 2465.000 1124.000 um is the terminal of bond pad IO_BOND_u_pad_branch1_txd_1
   check_top_layer: port branch2_crs_dv on TopMetal2 at 105.000 1875.000 um is the terminal of bond pad IO_BOND_u_pad_branch2_crs_dv
   check_top_layer: port branch2_rx_er on TopMetal2 at 105.000 1768.000 um is the terminal of bond pad IO_BOND_u_pad_branch2_rx_er
   check_top_layer: port branch2_rxd[0] on TopMetal2 at 105.000 2090.000 um is the terminal of bond pad IO_BOND_u_pad_branch2_rxd_0
   check_top_layer: port branch2_rxd[1] on TopMetal2 at 105.000 1982.000 um is the terminal of bond pad IO_BOND_u_pad_branch2_rxd_1
   check_top_layer: port branch2_tx_en on TopMetal2 at 105.000 1339.000 um is the terminal of bond pad IO_BOND_u_pad_branch2_tx_en
   check_top_layer: port branch2_txd[0] on TopMetal2 at 105.000 1553.000 um is the terminal of bond pad IO_BOND_u_pad_branch2_txd_0
   check_top_layer: port branch2_txd[1] on TopMetal2 at 105.000 1446.000 um is the terminal of bond pad IO_BOND_u_pad_branch2_txd_1
   check_top_layer: port branch3_crs_dv on TopMetal2 at 105.000 695.000 um is the terminal of bond pad IO_BOND_u_pad_branch3_crs_dv
   check_top_layer: port branch3_rx_er on TopMetal2 at 105.000 803.000 um is the terminal of bond pad IO_BOND_u_pad_branch3_rx_er
   check_top_layer: port branch3_rxd[0] on TopMetal2 at 105.000 481.000 um is the terminal of bond pad IO_BOND_u_pad_branch3_rxd_0
   check_top_layer: port branch3_rxd[1] on TopMetal2 at 105.000 588.000 um is the terminal of bond pad IO_BOND_u_pad_branch3_rxd_1
   check_top_layer: port branch3_tx_en on TopMetal2 at 105.000 1232.000 um is the terminal of bond pad IO_BOND_u_pad_branch3_tx_en
   check_top_layer: port branch3_txd[0] on TopMetal2 at 105.000 1017.000 um is the terminal of bond pad IO_BOND_u_pad_branch3_txd_0
   check_top_layer: port branch3_txd[1] on TopMetal2 at 105.000 1124.000 um is the terminal of bond pad IO_BOND_u_pad_branch3_txd_1
   check_top_layer: port core_clk on TopMetal2 at 1339.000 2465.000 um is the terminal of bond pad IO_BOND_u_pad_core_clk
   check_top_layer: port led_link[0] on TopMetal2 at 481.000 105.000 um is the terminal of bond pad IO_BOND_u_pad_led_link_0
   check_top_layer: port led_link[1] on TopMetal2 at 588.000 105.000 um is the terminal of bond pad IO_BOND_u_pad_led_link_1
   check_top_layer: port led_link[2] on TopMetal2 at 803.000 105.000 um is the terminal of bond pad IO_BOND_u_pad_led_link_2
   check_top_layer: port led_link[3] on TopMetal2 at 910.000 105.000 um is the terminal of bond pad IO_BOND_u_pad_led_link_3
   check_top_layer: port mdc on TopMetal2 at 1661.000 2465.000 um is the terminal of bond pad IO_BOND_u_pad_mdc
   check_top_layer: port mdio on TopMetal2 at 1017.000 2465.000 um is the terminal of bond pad IO_BOND_u_pad_mdio
   check_top_layer: port ref_clk on TopMetal2 at 1232.000 2465.000 um is the terminal of bond pad IO_BOND_u_pad_ref_clk
   check_top_layer: port reset_n on TopMetal2 at 1553.000 2465.000 um is the terminal of bond pad IO_BOND_u_pad_reset_n
   check_top_layer: port scan_en on TopMetal2 at 1875.000 105.000 um is the terminal of bond pad IO_BOND_u_pad_scan_en
   check_top_layer: port sync[0] on TopMetal2 at 1124.000 105.000 um is the terminal of bond pad IO_BOND_u_pad_sync_0
   check_top_layer: port sync[1] on TopMetal2 at 1232.000 105.000 um is the terminal of bond pad IO_BOND_u_pad_sync_1
   check_top_layer: port sync[2] on TopMetal2 at 1446.000 105.000 um is the terminal of bond pad IO_BOND_u_pad_sync_2
   check_top_layer: port sync[3] on TopMetal2 at 1553.000 105.000 um is the terminal of bond pad IO_BOND_u_pad_sync_3
   check_top_layer: port test_mode on TopMetal2 at 1768.000 105.000 um is the terminal of bond pad IO_BOND_u_pad_test_mode
   check_top_layer: port trunk_crs_dv on TopMetal2 at 695.000 2465.000 um is the terminal of bond pad IO_BOND_u_pad_trunk_crs_dv
   check_top_layer: port trunk_rx_er on TopMetal2 at 910.000 2465.000 um is the terminal of bond pad IO_BOND_u_pad_trunk_rx_er
   check_top_layer: port trunk_rxd[0] on TopMetal2 at 481.000 2465.000 um is the terminal of bond pad IO_BOND_u_pad_trunk_rxd_0
   check_top_layer: port trunk_rxd[1] on TopMetal2 at 588.000 2465.000 um is the terminal of bond pad IO_BOND_u_pad_trunk_rxd_1
   check_top_layer: port trunk_tx_en on TopMetal2 at 2090.000 2465.000 um is the terminal of bond pad IO_BOND_u_pad_trunk_tx_en
   check_top_layer: port trunk_txd[0] on TopMetal2 at 1875.000 2465.000 um is the terminal of bond pad IO_BOND_u_pad_trunk_txd_0
   check_top_layer: port trunk_txd[1] on TopMetal2 at 1982.000 2465.000 um is the terminal of bond pad IO_BOND_u_pad_trunk_txd_1
   check_top_layer: 69396 signal nets, 52 signal and 4 supply port shapes on TopMetal2, 52 of the signal ones on a bond pad
   check_top_layer: PASS, no signal wire on TopMetal2

Release bars
------------

``signoff run signoff/godavari.toml --release`` ran once on the same build,
with its own output folder. The release bars allow no pending row, so the
top-layer item, pending above as a tool row, fails there. The record, checked
against the figures that run 07 had just written, passes 22 of 22. Nothing
else differs from the run above.

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 2360 s
   PASS  lvs          24 of 24 items passed, 3617 s
   PASS  drc          3 of 3 items passed, 3724 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL godavari (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults

Project checks
--------------

``make signoff`` ended with 17 of 19 project checks passed. ``check-placed``
and its bad-input case found no placed DEF, because the sign-off target never
wrote it (CI writes it through ``placed-def``). After ``make flow-def`` on the
same build both passed: setup WNS +0.178 ns and TNS 0 at placement with ideal
clocks, and all four planted faults named. The ``signoff`` target now writes
the placed DEF after placement. Idle standard-cell power on the routed layout
is 13.1% of full load, against 16%.

What was not checked
--------------------

* The kit's extra DRC rules (``extra_rules = false``), which alone take over
  an hour on this die.
* Antenna values of the pad and bond pad inputs, which their LEF files lack,
  and the stricter copy of the kit's antenna deck.
* The spare flops are not on the scan chains.
