Late change, documents: the CYCLE_AGE count as built.

In *Godavari-BRC specification* the section "Late change" describes the
count, its clear, its reads, resets and clocking, and "Status" notes that the
change is an ECO on the frozen database. In *Godavari-BRC interface* the
branch register table gives CYCLE_AGE its content, with the read rules below
the table. In *Godavari-BRC unit interfaces* the swap_ctrl and branch_engine
entries list the new signals. Apply with patch -p1 from the repository root.

diff --git a/doc/interface.rst b/doc/interface.rst
index 1bf9a67..d8c9200 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -653,7 +653,18 @@ Branch K has its registers at 0x400 + 0x
      - ``CYCLE_AGE``
      - RO
      - 0
-     - reserved, reads 0
+     - bits 7:0, cycle ends since the last swap, saturating at 255
+
+``CYCLE_AGE`` counts every cycle of branch K that ends, clean, dirty or timed
+out, and clears when the branch's swap takes effect. A read during a swap that
+waits for a trunk frame returns the count before the swap, including the clean
+cycle end that requested it, and the first read after the swap has taken
+effect returns 0 plus any cycle ends since. A read never meets the swap
+itself, because a swap never takes effect while a trunk frame is in process.
+A read in the same core cycle as a cycle end returns the count before that
+cycle end. ``reset_n`` clears the count, so a read in the first frame after
+the reset returns 0. A software reset of the branch leaves the count as it
+was, and a cycle that the software reset cuts short is not counted.
 
 Distributed-clock registers
 ~~~~~~~~~~~~~~~~~~~~~~~~~~~
diff --git a/doc/specification.rst b/doc/specification.rst
index d08c8cb..f54982d 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -397,11 +397,64 @@ the run table.
 Late change
 -----------
 
-After sign-off an 8-bit cycle-age count per branch joins ``swap_ctrl``. It
-counts cycle ends since the last swap, saturates at 255, clears on swap and is
-read at ``CYCLE_AGE``, which is reserved now and reads zero. Spare flops and
-gates are placed in each bank channel and beside the register read mux after
-global placement, and the change lands as an ECO on the frozen database.
+After sign-off each branch gets an 8-bit cycle-age count in its ``swap_ctrl``,
+beside the bank select. The change is made as an ECO on the frozen database
+and uses the spare flops and gates placed in each bank channel and beside the
+register read mux after global placement. Synthesized alone, ``swap_ctrl``
+grows by 8 flops and 40 gates, within the 12 flops and about 70 gates of
+spares in each channel.
+
+The branch engine drives ``cycle_end`` for one core cycle at every cycle end,
+clean, dirty or timed out alike. These are the cycles that increment
+``CLEAN_CYCLES`` or ``DIRTY_CYCLES``. ``swap_ctrl`` counts the pulses in
+``cycle_age`` and holds the count at 255 once it gets there.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Signal
+     - From
+     - To
+     - Meaning
+   * - ``cycle_end``
+     - ``branch_engine``
+     - ``swap_ctrl``
+     - high for the one core cycle in which a cycle finishes
+   * - ``cycle_age[7:0]``
+     - ``swap_ctrl``
+     - ``reg_file``
+     - cycle ends since the last toggle of ``bank_select``, saturating at 255
+
+The count clears in the core cycle in which ``bank_select`` toggles, not when
+the swap is requested. A clean cycle end therefore reads as 1 for the one or
+two core cycles until its swap toggles the select, and for as long as a trunk
+frame in process defers the swap. If a toggle and a cycle end fall in the same
+core cycle, the clear wins and the count is 0 afterwards. The frozen branch
+engine cannot produce this case, because no cycle starts while a swap is
+requested or pending.
+
+The register file returns the count in bits 7:0 of ``CYCLE_AGE``, read through
+trunk datagrams like every other register, and ignores writes to it. The read
+data register samples the count at the same edge at which a cycle end changes
+it, so a read in that core cycle returns the value before the cycle end. Reads
+happen only while a trunk frame is in process, when no swap can take effect,
+so a read does not meet the toggle itself.
+
+``reset_n`` clears the count through ``core_rst_n``. A branch software reset
+leaves it, as it leaves the cycle counters, and a cycle that the software
+reset cuts short never finishes, so it is not counted.
+
+The enable of the ``swap_ctrl`` clock gate is widened by ``cycle_end``, so the
+count is clocked whenever it can change. ``bank_select`` and
+``swap_pending`` see these extra edges too and hold their values on them,
+because no swap is wanted then. ``cycle_end`` stays out of the unit's
+``clock_request``, since the branch engine already requests the core clock
+for its whole cycle and ``core_busy`` can keep its frozen logic. With all
+ports silent there is no cycle end and no swap, so the 32 new flops stay
+unclocked in idle and add only their leakage.
+
+A concurrent assertion in ``swap_ctrl`` checks that the count leaves 255 only
+on a toggle or a reset.
 
 Status
 ------
@@ -409,7 +462,8 @@ Status
 The RTL is frozen. The last change before the freeze placed received bytes
 into the frame buffer word by a case on the byte lane, which the sign-off's
 mutant check needed (run 05). From the freeze on, an RTL change needs a reason
-from a report, a review or a failing test, named in its commit.
+from a report, a review or a failing test, named in its commit. The late
+change is an ECO on the frozen database and leaves the frozen RTL as it is.
 
 At the freeze the die was sized on the netlist that enters placement, as
 *Godavari-BRC floorplan* derives it: 55,192 standard cells (55,274 with
diff --git a/doc/units.rst b/doc/units.rst
index 8dc8b09..a8a562c 100644
--- a/doc/units.rst
+++ b/doc/units.rst
@@ -176,18 +176,24 @@ Image
 
 ``swap_ctrl`` (4, ``core_clk``)
   ``clk``, ``rst_n``, ``test_mode``, ``swap_request`` (pulse),
-  ``trunk_busy`` (``frame_in_process``), ``bank_select``, ``swap_pending``.
+  ``trunk_busy`` (``frame_in_process``), ``bank_select``, ``swap_pending``,
+  ``cycle_end`` (pulse), ``cycle_age[7:0]``.
   On ``swap_request`` or while pending, with ``trunk_busy`` low, it toggles
   ``bank_select`` at the end of that cycle and clears pending. With
-  ``trunk_busy`` high it sets pending.
+  ``trunk_busy`` high it sets pending. ``cycle_age`` counts ``cycle_end``
+  pulses up to 255 and clears at the toggle, which wins over a cycle end in
+  the same cycle. The gate also opens on ``cycle_end``, which stays out of
+  ``clock_request`` because the branch engine requests the clock for its
+  whole cycle.
 
 ``branch_engine`` (4, ``core_clk``)
   ``clk``, ``rst_n`` (``port_rst_n``), ``core_rst_n``, ``test_mode``, configuration
   (``cycle_enable``, ``logical_address[31:0]``, ``frame_length[10:0]``,
   ``input_start[10:0]``, ``input_length[10:0]``, ``expected_wkc[15:0]``,
   ``timeout[15:0]``), ``cycle_event`` (pulse), ``bank_select``,
-  ``swap_pending``, ``swap_request``, the ``mac_tx`` stream, the ``mac_rx``
-  stream, the branch access to both bank ports and both ``rdata``, and status
+  ``swap_pending``, ``swap_request``, ``cycle_end`` (pulse at every cycle
+  end, clean or dirty), the ``mac_tx`` stream, the ``mac_rx`` stream, the
+  branch access to both bank ports and both ``rdata``, and status
   (``cycle_active``, ``last_clean``, ``cycle_number[7:0]``,
   ``clean_count[15:0]``, ``dirty_count[15:0]``, ``timeout_count[15:0]``,
   ``led_link``). All its bank writes are taken by the SRAM before it raises
