// SRAM wrapper bench

module sram_512x32_tb;

  logic        clk = 1'b0;
  logic        en = 1'b0;
  logic        we = 1'b0;
  logic [8:0]  addr = '0;
  logic [31:0] wdata = '0;
  logic [3:0]  wmask = '0;
  logic [31:0] rdata;
  logic        bist_en = 1'b0;
  logic        bist_we = 1'b0;
  logic        bist_re = 1'b0;
  logic [8:0]  bist_addr = '0;
  logic [31:0] bist_wdata = '0;

  logic [31:0] expected [512];
  int          passed = 0;
  int          failed = 0;

  sram_512x32 dut (.*);

  always #4 clk = ~clk;

  // Move to just after the next rising edge, where the bench drives and samples
  task automatic step();
    @(posedge clk);
    #1;
  endtask

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] want);
    if (got === want) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: got %h, want %h", what, got, want);
    end
  endtask

  // Apply one functional access for one cycle
  task automatic access(input logic write, input logic [8:0] a, input logic [31:0] d, input logic [3:0] m);
    en <= 1'b1;
    we <= write;
    addr <= a;
    wdata <= d;
    wmask <= m;
    step();
    en <= 1'b0;
    we <= 1'b0;
    wdata <= $urandom;
  endtask

  // Apply one BIST access for one cycle
  task automatic bist_access(input logic write, input logic [8:0] a, input logic [31:0] d);
    bist_we <= write;
    bist_re <= !write;
    bist_addr <= a;
    bist_wdata <= d;
    step();
    bist_we <= 1'b0;
    bist_re <= 1'b0;
  endtask

  initial begin
    logic [31:0] word;
    logic [3:0]  mask;
    logic [8:0]  a;
    step();

    // fill every word
    $display("fill");
    for (int i = 0; i < 512; i++) begin
      word = $urandom;
      expected[i] = word;
      access(1'b1, 9'(i), word, 4'hF);
    end

    // merge byte lanes
    $display("byte lanes");
    for (int i = 0; i < 200; i++) begin
      a = 9'($urandom);
      word = $urandom;
      mask = 4'($urandom);
      for (int b = 0; b < 4; b++) begin
        if (mask[b]) begin
          expected[a][8*b +: 8] = word[8*b +: 8];
        end
      end
      access(1'b1, a, word, mask);
    end

    // read back, output valid after the taking edge
    $display("read back");
    for (int i = 0; i < 512; i++) begin
      access(1'b0, 9'(i), '0, '0);
      check($sformatf("read %0d", i), rdata, expected[i]);
    end

    // keep the output across writes and idle cycles
    $display("output hold");
    access(1'b0, 9'd7, '0, '0);
    access(1'b1, 9'd8, 32'h1234_5678, 4'hF);
    expected[8] = 32'h1234_5678;
    step();
    check("hold", rdata, expected[7]);

    // switch to the BIST pins with quiet cycles around the change
    $display("BIST pins");
    bist_en <= 1'b1;
    step();
    step();
    for (int i = 0; i < 16; i++) begin
      bist_access(1'b1, 9'(i), ~expected[i]);
      expected[i] = ~expected[i];
    end
    for (int i = 0; i < 16; i++) begin
      bist_access(1'b0, 9'(i), '0);
      check($sformatf("BIST read %0d", i), rdata, expected[i]);
    end

    // ignore functional accesses in BIST mode
    access(1'b1, 9'd3, 32'hDEAD_BEEF, 4'hF);
    step();
    bist_en <= 1'b0;
    step();
    step();
    access(1'b0, 9'd3, '0, '0);
    check("functional write ignored in BIST mode", rdata, expected[3]);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
