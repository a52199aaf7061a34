// Swap visibility bench

`timescale 1ns/1ps

module swap_visibility_tb;

  localparam int LIMIT = 6;
  localparam int OFFSETS = 8;
  localparam int FRAME_CYCLES = 12;

  logic clk = 0;
  logic rst_n = 0;
  logic swap_request = 0;
  logic trunk_busy = 0;
  logic bank_select;
  logic swap_pending;

  logic        trunk_en = 0;
  logic        trunk_we = 0;
  logic [8:0]  trunk_addr = '0;
  logic [31:0] trunk_wdata = '0;
  logic        branch_en = 0;
  logic        branch_we = 0;
  logic [8:0]  branch_addr = '0;
  logic [31:0] branch_wdata = '0;
  logic [1:0][31:0] rdata;

  int failures = 0;

  always #4.2553 clk = ~clk;

  swap_ctrl u_swap_ctrl (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .swap_request (swap_request),
    .trunk_busy   (trunk_busy),
    .bank_select  (bank_select),
    .swap_pending (swap_pending)
  );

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

  // Run one swap and one trunk read of the engine's timing
  // The reference cycle is the one in which the swap may act: the request
  // cycle, or after a pending request the first cycle with no frame in
  // process. A frame is taken OFFSET - 1 cycles after it, and its first read
  // is presented OFFSET cycles after it, as the engine makes no access in the
  // cycle of the take. The data is used two cycles later with the select of
  // that cycle, as the engine picks the shadow bank.
  task automatic trial(bit pending, int offset, int address, output bit fresh, output int latency);
    bit expected_select;
    logic [31:0] data;

    expected_select = !bank_select;
    @(posedge clk);
    swap_request <= 1;
    trunk_busy <= pending;
    @(posedge clk);
    swap_request <= 0;
    if (pending) begin
      repeat (FRAME_CYCLES) @(posedge clk);
      if (bank_select !== !expected_select) begin
        $display("swap_visibility: FAIL the select changed while a frame was in process");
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
  endtask

  // Find the first read that returns the new shadow bank, with and without a frame in process
  task automatic measure(bit pending, output int first);
    bit fresh;
    int latency;
    first = 0;
    for (int offset = 1; offset <= OFFSETS; offset++) begin
      trial(pending, offset, 3 * offset + (pending ? 1 : 0), fresh, latency);
      $display("swap_visibility: %s, read presented %0d cycles after the reference: %s bank",
               pending ? "after a frame" : "no frame in process", offset, fresh ? "new" : "old");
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
      $display("swap_visibility: FAIL %s the swap shows after %0d cycles, over %0d",
               pending ? "after a frame" : "with no frame in process", first, LIMIT);
      failures++;
    end else begin
      $display("swap_visibility: %s the swap shows within %0d cycles of %0d",
               pending ? "after a frame" : "with no frame in process", first, LIMIT);
    end
    if (first != 0) begin
      $display("swap_visibility: counting the reference cycle as 1, the first new read is presented in cycle %0d and its data used in cycle %0d",
               first, first + 2);
    end
  endtask

  initial begin
    int idle_cycles;
    int frame_cycles;

    #2 rst_n = 0;
    repeat (4) @(posedge clk);
    rst_n <= 1;
    repeat (2) @(posedge clk);
    if (bank_select !== 1'b0 || swap_pending !== 1'b0) begin
      $display("swap_visibility: FAIL select %b and pending %b after reset", bank_select, swap_pending);
      failures++;
    end

    fill();
    $display("swap_visibility: banks filled, select %b", bank_select);
    measure(0, idle_cycles);
    measure(1, frame_cycles);

    $display("FIGURE swap_visibility_cycles %0d", idle_cycles);
    $display("FIGURE swap_visibility_after_frame_cycles %0d", frame_cycles);
    if (failures != 0) begin
      $error("swap_visibility: %0d failures", failures);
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
