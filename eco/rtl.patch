Late change, RTL: the CYCLE_AGE count of each branch.

branch_engine drives its cycle end out as cycle_end. swap_ctrl counts the
cycle ends in the 8-bit cycle_age, saturating at 255, clears it in the core
cycle in which bank_select toggles, and opens its clock gate on cycle_end as
well. reg_file ORs the count into the read word at branch offset +0x28, after the
frozen selection, which reads 0 there, and godavari_core
wires the two new signals. Apply with patch -p1 from the repository root.

diff --git a/rtl/branch_engine.sv b/rtl/branch_engine.sv
index 8e669f0..1c9eaec 100644
--- a/rtl/branch_engine.sv
+++ b/rtl/branch_engine.sv
@@ -23,6 +23,7 @@ module branch_engine #(
   input  logic        bank_select,
   input  logic        swap_pending,
   output logic        swap_request,
+  output logic        cycle_end,
 
   // frame to mac_tx
   output logic        tx_valid,
@@ -136,6 +137,7 @@ module branch_engine #(
   // End the cycle once sent and decided, with no bank access in flight
   assign finish = cycle_active && tx_sent && !awaiting && !bank_en;
   assign clean = return_done && return_clean;
+  assign cycle_end = finish;
 
   // Track the cycle
   // The ready flag holds off starts until one clock after reset, so that the
diff --git a/rtl/godavari_core.sv b/rtl/godavari_core.sv
index 8bfc737..aa20061 100644
--- a/rtl/godavari_core.sv
+++ b/rtl/godavari_core.sv
@@ -146,6 +146,8 @@ module godavari_core (
   logic [3:0]       bank_select;
   logic [3:0]       swap_pending;
   logic [3:0]       swap_request;
+  logic [3:0]       cycle_end;
+  logic [3:0][7:0]  cycle_age;
 
   // Memory test
   logic        bist_en;
@@ -935,7 +937,9 @@ module godavari_core (
     .swap_request  (swap_request[0]),
     .trunk_busy    (frame_in_process),
     .bank_select   (bank_select[0]),
-    .swap_pending  (swap_pending[0])
+    .swap_pending  (swap_pending[0]),
+    .cycle_end     (cycle_end[0]),
+    .cycle_age     (cycle_age[0])
   );
 
   swap_ctrl u_swap_ctrl_1 (
@@ -946,7 +950,9 @@ module godavari_core (
     .swap_request  (swap_request[1]),
     .trunk_busy    (frame_in_process),
     .bank_select   (bank_select[1]),
-    .swap_pending  (swap_pending[1])
+    .swap_pending  (swap_pending[1]),
+    .cycle_end     (cycle_end[1]),
+    .cycle_age     (cycle_age[1])
   );
 
   swap_ctrl u_swap_ctrl_2 (
@@ -957,7 +963,9 @@ module godavari_core (
     .swap_request  (swap_request[2]),
     .trunk_busy    (frame_in_process),
     .bank_select   (bank_select[2]),
-    .swap_pending  (swap_pending[2])
+    .swap_pending  (swap_pending[2]),
+    .cycle_end     (cycle_end[2]),
+    .cycle_age     (cycle_age[2])
   );
 
   swap_ctrl u_swap_ctrl_3 (
@@ -968,7 +976,9 @@ module godavari_core (
     .swap_request  (swap_request[3]),
     .trunk_busy    (frame_in_process),
     .bank_select   (bank_select[3]),
-    .swap_pending  (swap_pending[3])
+    .swap_pending  (swap_pending[3]),
+    .cycle_end     (cycle_end[3]),
+    .cycle_age     (cycle_age[3])
   );
   // Image banks
   bank_port #(.PARITY(1'b0)) u_bank_port_0 (
@@ -1180,6 +1190,7 @@ module godavari_core (
     .bank_select     (bank_select[0]),
     .swap_pending    (swap_pending[0]),
     .swap_request    (swap_request[0]),
+    .cycle_end       (cycle_end[0]),
     .tx_valid        (branch_tx_valid[0]),
     .tx_data         (branch_tx_data[0]),
     .tx_last         (branch_tx_last[0]),
@@ -1222,6 +1233,7 @@ module godavari_core (
     .bank_select     (bank_select[1]),
     .swap_pending    (swap_pending[1]),
     .swap_request    (swap_request[1]),
+    .cycle_end       (cycle_end[1]),
     .tx_valid        (branch_tx_valid[1]),
     .tx_data         (branch_tx_data[1]),
     .tx_last         (branch_tx_last[1]),
@@ -1264,6 +1276,7 @@ module godavari_core (
     .bank_select     (bank_select[2]),
     .swap_pending    (swap_pending[2]),
     .swap_request    (swap_request[2]),
+    .cycle_end       (cycle_end[2]),
     .tx_valid        (branch_tx_valid[2]),
     .tx_data         (branch_tx_data[2]),
     .tx_last         (branch_tx_last[2]),
@@ -1306,6 +1319,7 @@ module godavari_core (
     .bank_select     (bank_select[3]),
     .swap_pending    (swap_pending[3]),
     .swap_request    (swap_request[3]),
+    .cycle_end       (cycle_end[3]),
     .tx_valid        (branch_tx_valid[3]),
     .tx_data         (branch_tx_data[3]),
     .tx_last         (branch_tx_last[3]),
@@ -1512,6 +1526,7 @@ module godavari_core (
     .clean_count           (clean_count),
     .dirty_count           (dirty_count),
     .timeout_count         (timeout_count),
+    .cycle_age             (cycle_age),
     .dc_write_valid        (dc_write_valid),
     .dc_write_select       (dc_write_select),
     .dc_write_data         (dc_write_data),
diff --git a/rtl/reg_file.sv b/rtl/reg_file.sv
index c4cb045..30fa31d 100644
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -62,6 +62,7 @@ module reg_file #(
   input  logic [3:0][15:0] clean_count,
   input  logic [3:0][15:0] dirty_count,
   input  logic [3:0][15:0] timeout_count,
+  input  logic [3:0][7:0]  cycle_age,
 
   // distributed clocks
   output logic [3:0]       dc_write_valid,
@@ -514,9 +515,16 @@ module reg_file #(
     end
   end
 
+  // Add CYCLE_AGE after the selection
+  // The frozen selection reads 0 at this offset, so the count is ORed into its
+  // result, which the ECO on the frozen layout can then keep as it is.
+  logic [31:0] age_word;
+
+  assign age_word = branch_region && offset == 5'd10 ? {24'd0, cycle_age[unit]} : '0;
+
   always_ff @(posedge access_clk) begin
     if (reg_read) begin
-      reg_rdata <= read_word;
+      reg_rdata <= read_word | age_word;
     end
   end
 
diff --git a/rtl/swap_ctrl.sv b/rtl/swap_ctrl.sv
index 383a407..6e95203 100644
--- a/rtl/swap_ctrl.sv
+++ b/rtl/swap_ctrl.sv
@@ -8,7 +8,9 @@ module swap_ctrl (
   input  logic swap_request,
   input  logic trunk_busy,
   output logic bank_select,
-  output logic swap_pending
+  output logic swap_pending,
+  input  logic cycle_end,
+  output logic [7:0] cycle_age
 );
 
   logic swap_wanted;
@@ -17,9 +19,12 @@ module swap_ctrl (
   assign swap_wanted = swap_request | swap_pending;
   assign clock_request = swap_wanted;
 
+  // Clock the cycle-age count on cycle ends as well
+  // cycle_end stays out of clock_request. The branch engine requests the core
+  // clock for its whole cycle already, and core_busy keeps its frozen logic.
   clock_gate u_clock_gate (
     .clk         (clk),
-    .enable      (swap_wanted | !rst_n),
+    .enable      ((swap_wanted | cycle_end) | !rst_n),
     .test_enable (test_mode),
     .gclk        (gclk)
   );
@@ -37,7 +42,27 @@ module swap_ctrl (
     end
   end
 
+  // Count cycle ends since the select last toggled
+  // The count clears with the toggle itself, not with the request, so a swap
+  // deferred behind a trunk frame still reads the cycle end that asked for it.
+  logic select_toggle;
+
+  assign select_toggle = swap_wanted && !trunk_busy;
+
+  always_ff @(posedge gclk or negedge rst_n) begin
+    if (!rst_n) begin
+      cycle_age <= '0;
+    end else if (select_toggle) begin
+      cycle_age <= '0;
+    end else if (cycle_end && cycle_age != 8'd255) begin
+      cycle_age <= cycle_age + 8'd1;
+    end
+  end
+
   // Never request while a swap is pending
   assert property (@(posedge clk) disable iff (!rst_n) !swap_request || !swap_pending);
 
+  // Hold the count at 255 until the select toggles
+  assert property (@(posedge clk) disable iff (!rst_n) cycle_age == 8'd255 && !select_toggle |=> cycle_age == 8'd255);
+
 endmodule
