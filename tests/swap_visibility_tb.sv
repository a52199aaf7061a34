// Swap visibility bench

`timescale 1ns/1ps

module swap_visibility_tb;

  localparam int LIMIT = 6;
  localparam int OFFSETS = 8;
  localparam int FRAME_CYCLES = 12;

  // How a trial treats the swap hold
  // HOLD_NONE leaves it clear. HOLD_BEFORE first makes two requests while the
  // swap is held, one with no frame in process and one during a frame, checks
  // that neither swaps nor sets pending, and clears the hold before the trial's
  // own request. HOLD_PENDING sets the hold after the trial's request has gone
  // pending behind a frame, which must still swap when the frame ends.
  typedef enum {HOLD_NONE, HOLD_BEFORE, HOLD_PENDING} hold_t;

  real period_ns;
  logic clk = 0;
  logic rst_n = 0;
  logic test_mode = 0;
  logic swap_request = 0;
  logic trunk_busy = 0;
  logic bank_select;
  logic swap_pending;
  logic clock_request;
  logic cycle_end = 0;
  logic [7:0] cycle_age;
  logic swap_hold = 0;

  logic        trunk_en = 0;
  logic        trunk_we = 0;
  logic [8:0]  trunk_addr = '0;
  logic [31:0] trunk_wdata = '0;
  logic        branch_en = 0;
  logic        branch_we = 0;
  logic [8:0]  branch_addr = '0;
  logic [31:0] branch_wdata = '0;
  logic [1:0][31:0] rdata;

  bit hold_checked;
  int failures = 0;

  // The core clock of the level under check, from +period_ns
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
      $fatal(1, "swap_visibility: FAIL, no core clock period: give +period_ns=<ns>");
    end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Connect by name, so that one bench takes each level's swap_ctrl: the late
  // change adds cycle_end and cycle_age, and the swap hold adds swap_hold. The
  // bench makes no cycle end, and without +swap_hold it keeps the hold clear.
  swap_ctrl u_swap_ctrl (.*);

  for (genvar parity = 0; parity < 2; parity++) begin : g_bank
    bank_port #(.PARITY(parity[0])) u_bank_port (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_mode    (1'b0),
      .bank_select  (bank_select),
      .trunk_en     (trunk_en),
      .trunk_we     (trunk_we),
      .trunk_addr   (trunk_addr),
      .trunk_wdata  (trunk_wdata),
      .trunk_wmask  (4'hf),
      .branch_en    (branch_en),
      .branch_we    (branch_we),
      .branch_addr  (branch_addr),
      .branch_wdata (branch_wdata),
      .branch_wmask (4'hf),
      .bist_en      (1'b0),
      .bist_we      (1'b0),
      .bist_re      (1'b0),
      .bist_addr    (9'd0),
      .bist_wdata   (32'd0),
      .rdata        (rdata[parity])
    );
  end

  function automatic logic [31:0] word_of(bit parity, int address);
    return {parity ? 8'hb1 : 8'ha0, 15'd0, 9'(address)};
  endfunction

  function automatic string case_name(bit pending, hold_t hold);
    case (hold)
      HOLD_BEFORE: return pending ? "after a held request, after a frame" : "after a held request, with no frame in process";
      HOLD_PENDING: return "after a frame with the hold set while pending";
      default: return pending ? "after a frame" : "with no frame in process";
    endcase
  endfunction

  // Fill both banks: the working one through the branch side, the shadow one through the trunk side
  task automatic fill();
    for (int address = 0; address < 32; address++) begin
      @(posedge clk);
      branch_en <= 1;
      branch_we <= 1;
      branch_addr <= 9'(address);
      branch_wdata <= word_of(bank_select, address);
      trunk_en <= 1;
      trunk_we <= 1;
      trunk_addr <= 9'(address);
      trunk_wdata <= word_of(!bank_select, address);
    end
    @(posedge clk);
    branch_en <= 0;
    branch_we <= 0;
    trunk_en <= 0;
    trunk_we <= 0;
  endtask

  // Require the select and pending flag to stay as they were, cycle by cycle, while the swap is held
  task automatic expect_held(bit select, int cycles, string phase);
    repeat (cycles) begin
      @(posedge clk);
      #1;
      if (bank_select !== select || swap_pending !== 1'b0) begin
        $display("swap_visibility: FAIL held request %s: select %b and pending %b, not %b and 0",
                 phase, bank_select, swap_pending, select);
        failures++;
        return;
      end
    end
  endtask

  // Make two requests while the swap is held, then clear the hold
  // The first comes with no frame in process, the second during a frame. Neither
  // may swap or set pending, during the frame or after it. The hold clears in
  // the cycle before the trial's own request, the next clean cycle end.
  task automatic held_requests();
    bit select;

    select = bank_select;
    @(posedge clk);
    swap_hold <= 1;
    @(posedge clk);
    swap_request <= 1;
    @(posedge clk);
    swap_request <= 0;
    expect_held(select, FRAME_CYCLES, "with no frame in process");
    swap_request <= 1;
    trunk_busy <= 1;
    @(posedge clk);
    swap_request <= 0;
    expect_held(select, FRAME_CYCLES, "during a frame");
    trunk_busy <= 0;
    expect_held(select, FRAME_CYCLES, "during a frame, once the frame ended");
    swap_hold <= 0;
  endtask

  // Run one swap and one trunk read of the engine's timing
  // The reference cycle is the one in which the swap may act: the request
  // cycle, or after a pending request the first cycle with no frame in
  // process. A frame is taken OFFSET - 1 cycles after it, and its first read
  // is presented OFFSET cycles after it, as the engine makes no access in the
  // cycle of the take. The data is used two cycles later with the select of
  // that cycle, as the engine picks the shadow bank.
  task automatic trial(bit pending, hold_t hold, int offset, int address, output bit fresh, output int latency);
    bit expected_select;
    logic [31:0] data;

    if (hold == HOLD_BEFORE) begin
      held_requests();
    end
    expected_select = !bank_select;
    @(posedge clk);
    swap_request <= 1;
    trunk_busy <= pending;
    @(posedge clk);
    swap_request <= 0;
    if (pending) begin
      if (hold == HOLD_PENDING) begin
        swap_hold <= 1;
      end
      repeat (FRAME_CYCLES) @(posedge clk);
      if (bank_select !== !expected_select) begin
        $display("swap_visibility: FAIL the select changed while a frame was in process");
        failures++;
      end
      if (hold == HOLD_PENDING && swap_pending !== 1'b1) begin
        $display("swap_visibility: FAIL pending %b with the hold set during the frame, not 1: the pending swap was dropped",
                 swap_pending);
        failures++;
      end
      trunk_busy <= 0;
      repeat (offset) @(posedge clk);
    end else begin
      repeat (offset - 1) @(posedge clk);
    end
    trunk_busy <= 1;
    trunk_en <= 1;
    trunk_addr <= 9'(address);
    @(posedge clk);
    trunk_en <= 0;
    @(posedge clk);
    trunk_busy <= 0;
    #1 data = rdata[!bank_select];
    fresh = data === word_of(!expected_select, address);
    latency = offset + 1;

    // Let a late swap finish, so that each trial starts from a settled select
    repeat (FRAME_CYCLES) @(posedge clk);
    if (swap_pending !== 1'b0 || bank_select !== expected_select) begin
      $display("swap_visibility: FAIL select %b and pending %b %0d cycles after the read, not %b and 0",
               bank_select, swap_pending, FRAME_CYCLES, expected_select);
      failures++;
    end
    swap_hold <= 0;
  endtask

  // Find the first read that returns the new shadow bank, with and without a frame in process,
  // and with the hold as the trial treats it
  task automatic measure(bit pending, hold_t hold, output int first);
    bit fresh;
    int latency;
    first = 0;
    for (int offset = 1; offset <= OFFSETS; offset++) begin
      trial(pending, hold, offset, 3 * offset + (pending ? 1 : 0), fresh, latency);
      $display("swap_visibility: %s, read presented %0d cycles after the reference: %s bank",
               hold == HOLD_NONE ? (pending ? "after a frame" : "no frame in process") : case_name(pending, hold),
               offset, fresh ? "new" : "old");
      if (fresh && first == 0) begin
        first = latency;
      end
      if (!fresh && first != 0) begin
        $display("swap_visibility: FAIL a later read returned the old bank again");
        failures++;
      end
    end
    if (first == 0) begin
      $display("swap_visibility: FAIL no read up to %0d cycles returned the new bank", OFFSETS + 1);
      failures++;
    end else if (first > LIMIT) begin
      $display("swap_visibility: FAIL %s the swap shows after %0d cycles, over %0d", case_name(pending, hold), first, LIMIT);
      failures++;
    end else begin
      $display("swap_visibility: %s the swap shows within %0d cycles of %0d", case_name(pending, hold), first, LIMIT);
    end
    if (first != 0) begin
      $display("swap_visibility: counting the reference cycle as 1, the first new read is presented in cycle %0d and its data used in cycle %0d",
               first, first + 2);
    end
  endtask

  initial begin
    int idle_cycles;
    int frame_cycles;
    int held_idle_cycles;
    int held_frame_cycles;
    int held_pending_cycles;

    #2 rst_n = 0;
    repeat (4) @(posedge clk);
    $display("swap_visibility: core_clk period %0.4f ns", period_ns);
    rst_n <= 1;
    repeat (2) @(posedge clk);
    if (bank_select !== 1'b0 || swap_pending !== 1'b0) begin
      $display("swap_visibility: FAIL select %b and pending %b after reset", bank_select, swap_pending);
      failures++;
    end

    fill();
    $display("swap_visibility: banks filled, select %b", bank_select);
    measure(0, HOLD_NONE, idle_cycles);
    measure(1, HOLD_NONE, frame_cycles);

    // The swap hold, where the level's swap_ctrl has it
    if ($test$plusargs("swap_hold")) begin
      $display("swap_visibility: swap hold driven, held requests before each trial");
      measure(0, HOLD_BEFORE, held_idle_cycles);
      measure(1, HOLD_BEFORE, held_frame_cycles);
      measure(1, HOLD_PENDING, held_pending_cycles);
      hold_checked = 1;
    end

    $display("FIGURE swap_visibility_cycles %0d", idle_cycles);
    $display("FIGURE swap_visibility_after_frame_cycles %0d", frame_cycles);
    if (hold_checked) begin
      $display("FIGURE swap_visibility_after_hold_cycles %0d", held_idle_cycles);
      $display("FIGURE swap_visibility_after_hold_frame_cycles %0d", held_frame_cycles);
      $display("FIGURE swap_visibility_held_pending_cycles %0d", held_pending_cycles);
    end
    if (failures != 0) begin
      $error("swap_visibility: %0d failures", failures);
    end else if (hold_checked) begin
      $display("swap_visibility: PASS, held requests never swapped, and the first request after the hold swapped within %0d cycles",
               LIMIT);
    end else begin
      $display("swap_visibility: PASS");
    end
    $finish;
  end

  initial begin
    #100us;
    $error("swap_visibility: watchdog");
    $finish;
  end

endmodule
