Late change, unit testbenches: checks of the CYCLE_AGE count.

swap_ctrl_tb follows the count in its model and checks counting, saturation
at 255, the clear on the toggle, no clear on a deferred request, the clear
winning over a cycle end in the same cycle, reset, and that the gated clock
stays off while idle. branch_engine_tb checks one cycle_end per finished
cycle, the count after each cycle, and software and chip reset.
reg_file_tb reads CYCLE_AGE of several branches. Apply with patch -p1 from
the repository root.

diff --git a/tests/unit/branch_engine_tb.sv b/tests/unit/branch_engine_tb.sv
index 6be9c61..258c21d 100644
--- a/tests/unit/branch_engine_tb.sv
+++ b/tests/unit/branch_engine_tb.sv
@@ -33,6 +33,8 @@ module branch_engine_tb;
   logic        swap_pending;
   logic        swap_request;
   logic        trunk_busy = 1'b0;
+  logic        cycle_end;
+  logic [7:0]  cycle_age;
 
   logic        tx_valid;
   logic [7:0]  tx_data;
@@ -77,6 +79,7 @@ module branch_engine_tb;
   logic        extra_event = 1'b0;
   logic        event_pulse = 1'b0;
   logic        event_on_swap = 1'b0;
+  int          cycle_ends = 0;
 
   branch_engine #(.BRANCH(BRANCH)) dut (
     .*,
@@ -84,7 +87,8 @@ module branch_engine_tb;
   );
 
   swap_ctrl u_swap (
-    .clk, .rst_n (core_rst_n), .test_mode, .swap_request, .trunk_busy, .bank_select, .swap_pending
+    .clk, .rst_n (core_rst_n), .test_mode, .swap_request, .trunk_busy, .bank_select, .swap_pending,
+    .cycle_end, .cycle_age
   );
 
   for (genvar p = 0; p < 2; p++) begin : g_port
@@ -100,6 +104,13 @@ module branch_engine_tb;
 
   always #4 clk = ~clk;
 
+  // Count cycle end pulses between the edges
+  always @(negedge clk) begin
+    if (cycle_end) begin
+      cycle_ends++;
+    end
+  end
+
   task automatic step();
     @(posedge clk);
     #1;
@@ -258,6 +269,8 @@ module branch_engine_tb;
     logic [15:0] clean_before;
     logic [15:0] dirty_before;
     logic [15:0] timeouts_before;
+    logic [7:0]  age_before;
+    int          ends_before;
     $display("cycle %0d: %s, L %0d", expected_number, name, frame_length);
     length = int'(frame_length);
     working = int'(bank_select);
@@ -269,6 +282,8 @@ module branch_engine_tb;
     clean_before = clean_count;
     dirty_before = dirty_count;
     timeouts_before = timeout_count;
+    age_before = cycle_age;
+    ends_before = cycle_ends;
     sent.delete();
     sent_done = 1'b0;
     pulse_event();
@@ -306,6 +321,8 @@ module branch_engine_tb;
     if (!trunk_busy) begin
       check({name, ": bank select"}, bank_select, clean ? 1 - working : working);
     end
+    check({name, ": one cycle end"}, cycle_ends, ends_before + 1);
+    check({name, ": cycle age"}, cycle_age, clean && !trunk_busy ? 0 : age_before + 1);
 
     // input bytes written where they belong, nothing else touched
     for (int i = 0; i < 2048; i++) begin
@@ -442,6 +459,7 @@ module branch_engine_tb;
     step();
     check("swap after trunk frame", bank_select, 1 - started);
     check("swap done", swap_pending, 0);
+    check("cycle age cleared by the swap", cycle_age, 0);
     run_cycle("after pending swap", RETURN_CLEAN);
 
     // software reset ends the cycle without counting
@@ -452,9 +470,13 @@ module branch_engine_tb;
       logic [15:0] clean_before;
       logic [15:0] dirty_before;
       logic        select_before;
+      logic [7:0]  age_before;
+      int          ends_before;
       clean_before = clean_count;
       dirty_before = dirty_count;
       select_before = bank_select;
+      age_before = cycle_age;
+      ends_before = cycle_ends;
       pulse_event();
       repeat (300) step();
       check("active before reset", cycle_active, 1);
@@ -470,6 +492,8 @@ module branch_engine_tb;
       step();
       check("no swap", bank_select, select_before);
       check("no cycle until event", cycle_active, 0);
+      check("reset keeps cycle age", cycle_age, age_before);
+      check("cut cycle does not end", cycle_ends, ends_before);
       expected_number++;
     end
     repeat (40) step();
@@ -490,6 +514,7 @@ module branch_engine_tb;
     check("chip reset clears number", cycle_number, 0);
     check("chip reset clears clean count", clean_count, 0);
     check("chip reset clears led", led_link, 0);
+    check("chip reset clears cycle age", cycle_age, 0);
     core_rst_n = 1'b1;
     rst_n = 1'b1;
     step();
diff --git a/tests/unit/reg_file_tb.sv b/tests/unit/reg_file_tb.sv
index 5988a94..01a5ceb 100644
--- a/tests/unit/reg_file_tb.sv
+++ b/tests/unit/reg_file_tb.sv
@@ -51,6 +51,7 @@ module reg_file_tb;
   logic [3:0][15:0] clean_count = '0;
   logic [3:0][15:0] dirty_count = '0;
   logic [3:0][15:0] timeout_count = '0;
+  logic [3:0][7:0]  cycle_age = '0;
   logic [3:0]       dc_write_valid;
   logic [2:0]       dc_write_select;
   logic [63:0]      dc_write_data;
@@ -113,6 +114,7 @@ module reg_file_tb;
     .clean_count           (clean_count),
     .dirty_count           (dirty_count),
     .timeout_count         (timeout_count),
+    .cycle_age             (cycle_age),
     .dc_write_valid        (dc_write_valid),
     .dc_write_select       (dc_write_select),
     .dc_write_data         (dc_write_data),
@@ -333,7 +335,13 @@ module reg_file_tb;
     expect_reg("CLEAN_CYCLES 2", 12'h51C, 32'h1111);
     expect_reg("DIRTY_CYCLES 2", 12'h520, 32'h2222);
     expect_reg("TIMEOUTS 2", 12'h524, 32'h3333);
-    expect_reg("CYCLE_AGE 2", 12'h528, 32'h0);
+    expect_reg("CYCLE_AGE 2 at 0", 12'h528, 32'h0);
+    cycle_age[2] = 8'hA5;
+    cycle_age[1] = 8'hFF;
+    expect_reg("CYCLE_AGE 2", 12'h528, 32'h0000_00A5);
+    expect_reg("CYCLE_AGE 1", 12'h4A8, 32'h0000_00FF);
+    expect_reg("CYCLE_AGE 0", 12'h428, 32'h0);
+    expect_reg("after CYCLE_AGE 2", 12'h52C, 32'h0);
 
     $display("reg_file_tb: DC registers");
     dc_system_time[1] = 64'h0102_0304_0506_0708;
diff --git a/tests/unit/swap_ctrl_tb.sv b/tests/unit/swap_ctrl_tb.sv
index 0c75435..c5e7d49 100644
--- a/tests/unit/swap_ctrl_tb.sv
+++ b/tests/unit/swap_ctrl_tb.sv
@@ -10,36 +10,57 @@ module swap_ctrl_tb;
   logic bank_select;
   logic swap_pending;
   logic clock_request;
+  logic cycle_end = 1'b0;
+  logic [7:0] cycle_age;
 
   logic model_select;
   logic model_pending;
+  logic [7:0] model_age;
   int   passed = 0;
   int   failed = 0;
+  int   gated_edges = 0;
+  int   saturated_ends = 0;
 
   swap_ctrl dut (.*);
 
   always #4 clk = ~clk;
 
+  // Count the edges of the gated clock
+  always @(posedge dut.gclk) begin
+    gated_edges++;
+  end
+
   task automatic step();
     @(posedge clk);
     #1;
   endtask
 
-  task automatic check(input string what, input logic got, input logic want);
+  task automatic check(input string what, input logic [7:0] got, input logic [7:0] want);
     if (got === want) begin
       passed++;
     end else begin
       failed++;
-      $display("FAIL %s: got %b, want %b", what, got, want);
+      $display("FAIL %s: got %0d, want %0d", what, got, want);
     end
   endtask
 
   // Apply one cycle of inputs and follow the model
-  task automatic cycle(input logic request, input logic busy);
+  task automatic cycle(input logic request, input logic busy, input logic ended = 1'b0);
+    logic toggle;
     swap_request = request;
     trunk_busy = busy;
+    cycle_end = ended;
     step();
-    if ((request || model_pending) && !busy) begin
+    cycle_end = 1'b0;
+    toggle = (request || model_pending) && !busy;
+    if (toggle) begin
+      model_age = '0;
+    end else if (ended && model_age != 8'd255) begin
+      model_age++;
+    end else if (ended) begin
+      saturated_ends++;
+    end
+    if (toggle) begin
       model_select = !model_select;
       model_pending = 1'b0;
     end else if (request) begin
@@ -47,6 +68,7 @@ module swap_ctrl_tb;
     end
     check("bank_select", bank_select, model_select);
     check("swap_pending", swap_pending, model_pending);
+    check("cycle_age", cycle_age, model_age);
   endtask
 
   initial begin
@@ -54,9 +76,11 @@ module swap_ctrl_tb;
     rst_n = 1'b0;
     model_select = 1'b0;
     model_pending = 1'b0;
+    model_age = '0;
     step();
     check("reset select", bank_select, 1'b0);
     check("reset pending", swap_pending, 1'b0);
+    check("reset age", cycle_age, 8'd0);
     rst_n = 1'b1;
 
     // swap at once while the trunk is idle
@@ -74,11 +98,71 @@ module swap_ctrl_tb;
     cycle(1'b0, 1'b0);
     check("swapped after frame", bank_select, 1'b0);
 
-    // random requests, never while pending
+    // count cycle ends until the swap of a clean one
+    $display("cycle-age count");
+    repeat (3) cycle(1'b0, 1'b0, 1'b1);
+    check("three cycle ends", cycle_age, 8'd3);
+    cycle(1'b0, 1'b0, 1'b1);
+    check("clean cycle end", cycle_age, 8'd4);
+    cycle(1'b1, 1'b0);
+    check("clear on the toggle", cycle_age, 8'd0);
+    check("toggled with the clear", bank_select, 1'b1);
+
+    // keep the count while the swap waits for a trunk frame
+    $display("cycle-age count behind a trunk frame");
+    cycle(1'b0, 1'b1, 1'b1);
+    cycle(1'b0, 1'b1, 1'b1);
+    cycle(1'b1, 1'b1);
+    check("no clear on the request", cycle_age, 8'd2);
+    repeat (6) cycle(1'b0, 1'b1);
+    check("no clear while pending", cycle_age, 8'd2);
+    check("select held while pending", bank_select, 1'b1);
+    cycle(1'b0, 1'b0);
+    check("clear when the swap takes effect", cycle_age, 8'd0);
+    check("toggled after the frame", bank_select, 1'b0);
+
+    // saturate at 255
+    $display("cycle-age saturation");
+    repeat (254) cycle(1'b0, 1'b0, 1'b1);
+    check("254 cycle ends", cycle_age, 8'd254);
+    cycle(1'b0, 1'b0, 1'b1);
+    check("255 cycle ends", cycle_age, 8'd255);
+    repeat (40) cycle(1'b0, $urandom % 2 == 0, 1'b1);
+    check("held at 255", cycle_age, 8'd255);
+
+    // let the clear win over a cycle end in the same cycle
+    $display("cycle-age clear and cycle end together");
+    cycle(1'b1, 1'b0, 1'b1);
+    check("clear wins over a request's cycle end", cycle_age, 8'd0);
+    cycle(1'b0, 1'b0, 1'b1);
+    cycle(1'b1, 1'b1);
+    cycle(1'b0, 1'b0, 1'b1);
+    check("clear wins over a pending swap's cycle end", cycle_age, 8'd0);
+
+    // clock the count only on cycle ends and swaps
+    $display("clock gate");
+    begin
+      int edges;
+      edges = gated_edges;
+      repeat (20) cycle(1'b0, $urandom % 2 == 0);
+      check("no clock while idle", 8'(gated_edges - edges), 8'd0);
+      cycle(1'b0, 1'b0, 1'b1);
+      check("clock on a cycle end", 8'(gated_edges - edges), 8'd1);
+    end
+
+    // random requests, never while pending, and random cycle ends
     $display("random");
     for (int i = 0; i < 2000; i++) begin
-      cycle(!model_pending && ($urandom % 8 == 0), $urandom % 3 == 0);
+      cycle(!model_pending && ($urandom % 8 == 0), $urandom % 3 == 0, $urandom % 4 == 0);
+    end
+
+    // rare swaps, so that the count reaches 255
+    $display("random with rare swaps");
+    saturated_ends = 0;
+    for (int i = 0; i < 4000; i++) begin
+      cycle(!model_pending && ($urandom % 700 == 0), $urandom % 3 == 0, $urandom % 2 == 0);
     end
+    check("random cycle ends at 255", 8'(saturated_ends > 0), 8'd1);
 
     // scan mode leaves the function alone
     test_mode = 1'b1;
@@ -86,7 +170,8 @@ module swap_ctrl_tb;
     cycle(1'b1, 1'b0);
     test_mode = 1'b0;
 
-    // reset clears both
+    // reset clears the select, the pending swap and the count
+    repeat (5) cycle(1'b0, 1'b0, 1'b1);
     cycle(1'b1, 1'b1);
     rst_n = 1'b0;
     #1;
@@ -94,6 +179,7 @@ module swap_ctrl_tb;
     model_pending = 1'b0;
     check("reset select", bank_select, 1'b0);
     check("reset pending", swap_pending, 1'b0);
+    check("reset age", cycle_age, 8'd0);
 
     $display("%0d passed, %0d failed", passed, failed);
     $finish;
