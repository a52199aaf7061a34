Run 04: hold in scan shift
==========================

The first timing sign-off of the routed layout failed only in the scan shift
mode:

.. code-block:: text

   fail hold/shift/slow_1p08V_125C: -1.8143 ns (at least 0), scan_en to u_core.u_bist_request_sync.meta$_DFF_PN0_/D; 1483 of 44130 endpoints miss
   fail hold/shift/fast_1p32V_m40C: -0.026088 ns (at least 0), u_core.u_branch_tx_fifo_1.write_peer_held$_DFF_PN0_/Q to u_core.u_branch_tx_fifo_1.u_read_sync.meta[0]$_DFF_PN0_/D; 47 of 44130 endpoints miss

The flow repaired against ``sdc/func.sdc`` alone. There, case analysis holds
``scan_en`` at 0, the scan data pins take no setup check and every crossing
between ``ref_clk`` and ``core_clk`` has its hold cut. In shift, ``scan_en`` and
the scan inputs arrive 2 ns after the ``core_clk`` pin edge, against a tree of
4.2 to 4.5 ns at the slow corner, and the crossings become paths of one clock.
The repair never saw these paths.

The fix reads all three modes after the tree (``flow/modes.tcl``, sourced by
the clock tree hook and again before global routing) and defines slow and fast
scenes for shift and BIST beside the functional ones, so that ``repair_timing``
works on six scenes at once. The hold repair then found 3,996 endpoints after
the tree and inserted 2,091 buffers, and 2,130 more at global route. Setup was
unchanged.

.. list-table::
   :header-rows: 1

   * - Sign-off figure (24-window netlist)
     - Before
     - After
   * - setup, func slow (ns)
     - 0.441
     - 0.758
   * - hold, func fast (ns)
     - 0.047
     - 0.068
   * - hold, shift slow (ns)
     - -1.814
     - 0.225
   * - hold, shift fast (ns)
     - -0.026
     - 0.068
   * - failing slack items
     - 3 of 60
     - 0 of 60

The same settings on the 16-window netlist gave the figures of run 05. The
tree itself is long: 28 levels from the ``core_clk`` pad to the deepest
registers, and 4.5 ns of latency at the slow corner, against the 2 ns that the
specification's budget assumes. The port budgets still pass, but a shorter
tree would save most of the 4,300 hold buffers. That is unchecked.
