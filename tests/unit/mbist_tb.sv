// Memory clear and BIST bench

module mbist_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         test_mode = 1'b0;
  logic         bist_request = 1'b0;
  logic         bist_en;
  logic         bist_we;
  logic         bist_re;
  logic [8:0]   bist_addr;
  logic [31:0]  bist_wdata;
  logic [319:0] bist_rdata;
  logic         engines_hold;
  logic         clear_done;
  logic         bist_done;
  logic         bist_fail;
  logic         clock_request;

  // functional side of all ten memories
  logic         en = 1'b0;
  logic         we = 1'b0;
  logic [8:0]   addr = '0;
  logic [31:0]  wdata = '0;
  logic [9:0][31:0] rdata;
  logic [319:0] fault_mask = '0;
  logic         stuck_cell = 1'b0;

  int passed = 0;
  int failed = 0;

  mbist dut (.*);

  // image banks 0 to 7
  for (genvar b = 0; b < 8; b++) begin : g_bank
    bank_port #(.PARITY(1'(b % 2))) u_port (
      .clk, .rst_n, .test_mode,
      .bank_select  (1'b0),
      .trunk_en     (en), .trunk_we (we), .trunk_addr (addr), .trunk_wdata (wdata), .trunk_wmask (4'hF),
      .branch_en    (en), .branch_we (we), .branch_addr (addr), .branch_wdata (wdata), .branch_wmask (4'hF),
      .bist_en, .bist_we, .bist_re, .bist_addr, .bist_wdata,
      .rdata        (rdata[b])
    );
  end

  // frame buffers 0 and 1 with their capture registers
  for (genvar f = 0; f < 2; f++) begin : g_buffer
    logic [31:0] sram_rdata;
    sram_512x32 u_sram (
      .clk, .en, .we, .addr, .wdata, .wmask (4'hF), .rdata (sram_rdata),
      .bist_en, .bist_we, .bist_re, .bist_addr, .bist_wdata
    );
    always_ff @(posedge clk) begin
      rdata[8 + f] <= sram_rdata;
    end
  end

  assign bist_rdata = rdata ^ fault_mask;

  always #4 clk = ~clk;

  // Hold one cell of frame buffer 1 at 0
  always @(negedge clk) begin
    if (stuck_cell) begin
      g_buffer[1].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[300][31] = 1'b0;
    end
  end

  task automatic step();
    @(posedge clk);
    #1;
  endtask

  task automatic check(input string what, input logic got, input logic want);
    if (got === want) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: got %b, want %b", what, got, want);
    end
  endtask

  // Fill all memories through the functional side
  task automatic fill();
    for (int i = 0; i < 512; i++) begin
      en = 1'b1;
      we = 1'b1;
      addr = 9'(i);
      wdata = $urandom | 32'h0000_0100;
      step();
    end
    en = 1'b0;
    we = 1'b0;
  endtask

  // Read all memories back and count nonzero words
  task automatic expect_clear(input string what);
    int dirty;
    dirty = 0;
    for (int i = 0; i < 512 + 2; i++) begin
      en = i < 512;
      we = 1'b0;
      addr = 9'(i);
      step();
      if (i >= 2) begin
        for (int m = 0; m < 10; m++) begin
          if (rdata[m] != '0) begin
            dirty++;
          end
        end
      end
    end
    en = 1'b0;
    if (dirty == 0) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: %0d words not cleared", what, dirty);
    end
  endtask

  // Count cycles until a flag rises, with a limit
  task automatic wait_for(input string what, ref logic flag, input int limit, output int cycles);
    cycles = 0;
    while (!flag && cycles < limit) begin
      step();
      cycles++;
    end
    if (flag) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: not within %0d cycles", what, limit);
    end
  endtask

  // Check that BIST mode starts only after the engines have been held a while
  int hold_cycles = 0;
  always @(posedge clk) begin
    if (!engines_hold) begin
      hold_cycles <= 0;
    end else begin
      hold_cycles <= hold_cycles + 1;
    end
    if (rst_n && bist_en && hold_cycles < 4) begin
      failed++;
      $display("FAIL BIST mode after %0d held cycles", hold_cycles);
    end
    if (rst_n && !engines_hold && (bist_en || bist_we || bist_re)) begin
      failed++;
      $display("FAIL BIST access while engines run");
    end
  end

  initial begin
    int cycles;

    #1;
    rst_n = 1'b0;
    // memories hold data before reset ends
    $display("clear after reset");
    step();
    check("hold in reset", engines_hold, 1'b1);
    check("clear not done in reset", clear_done, 1'b0);
    fill();
    rst_n = 1'b1;
    wait_for("clear after reset", clear_done, 600, cycles);
    $display("clear took %0d cycles", cycles);
    check("engines released", engines_hold, 1'b0);
    check("no BIST done", bist_done, 1'b0);
    expect_clear("clear after reset");

    // passing March test
    $display("March test");
    fill();
    bist_request = 1'b1;
    step();
    step();
    check("engines held for BIST", engines_hold, 1'b1);
    check("clear flag dropped", clear_done, 1'b0);
    wait_for("March test", bist_done, 12 * 512 + 64, cycles);
    $display("March test took %0d cycles", cycles);
    check("no fail", bist_fail, 1'b0);
    repeat (20) step();
    check("done held", bist_done, 1'b1);
    check("engines still held", engines_hold, 1'b1);
    bist_request = 1'b0;
    wait_for("clear after BIST", clear_done, 600, cycles);
    check("done kept", bist_done, 1'b1);
    check("engines released after clear", engines_hold, 1'b0);
    expect_clear("clear after BIST");

    // a stuck data bit in one bank
    $display("stuck bit");
    fault_mask[3 * 32 + 7] = 1'b1;
    bist_request = 1'b1;
    step();
    step();
    check("done cleared at start", bist_done, 1'b0);
    wait_for("March with stuck bit", bist_done, 12 * 512 + 64, cycles);
    check("fail on stuck bit", bist_fail, 1'b1);
    bist_request = 1'b0;
    fault_mask = '0;
    wait_for("clear after failing BIST", clear_done, 600, cycles);
    check("fail kept", bist_fail, 1'b1);

    // a single cell held at 0 in frame buffer 1
    $display("stuck cell");
    stuck_cell = 1'b1;
    bist_request = 1'b1;
    step();
    step();
    check("fail cleared at start", bist_fail, 1'b0);
    wait_for("March with stuck cell", bist_done, 12 * 512 + 64, cycles);
    check("fail on stuck cell", bist_fail, 1'b1);
    bist_request = 1'b0;
    stuck_cell = 1'b0;
    wait_for("clear after stuck cell", clear_done, 600, cycles);

    // request dropped in the middle of the test
    $display("aborted test");
    fill();
    bist_request = 1'b1;
    repeat (1000) step();
    bist_request = 1'b0;
    step();
    wait_for("clear after abort", clear_done, 600, cycles);
    check("aborted test not done", bist_done, 1'b0);
    check("aborted test no fail", bist_fail, 1'b0);
    expect_clear("clear after abort");

    // request during the clear after reset
    $display("request during clear");
    rst_n = 1'b0;
    step();
    rst_n = 1'b1;
    repeat (100) step();
    bist_request = 1'b1;
    wait_for("March after clear", bist_done, 12 * 512 + 700, cycles);
    check("clear not done while BIST holds", clear_done, 1'b0);
    check("no fail after reset", bist_fail, 1'b0);
    bist_request = 1'b0;
    wait_for("final clear", clear_done, 600, cycles);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
