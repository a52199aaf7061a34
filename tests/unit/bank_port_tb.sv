// Bank port bench

module bank_port_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        bank_select = 1'b0;

  logic        trunk_en = 1'b0;
  logic        trunk_we = 1'b0;
  logic [8:0]  trunk_addr = '0;
  logic [31:0] trunk_wdata = '0;
  logic [3:0]  trunk_wmask = '0;

  logic        branch_en = 1'b0;
  logic        branch_we = 1'b0;
  logic [8:0]  branch_addr = '0;
  logic [31:0] branch_wdata = '0;
  logic [3:0]  branch_wmask = '0;

  logic        bist_en = 1'b0;
  logic        bist_we = 1'b0;
  logic        bist_re = 1'b0;
  logic [8:0]  bist_addr = '0;
  logic [31:0] bist_wdata = '0;

  logic [1:0][31:0] rdata;
  logic [31:0]      image [2][512];
  int               passed = 0;
  int               failed = 0;

  for (genvar p = 0; p < 2; p++) begin : g_port
    bank_port #(.PARITY(1'(p))) dut (
      .clk, .rst_n, .test_mode, .bank_select,
      .trunk_en, .trunk_we, .trunk_addr, .trunk_wdata, .trunk_wmask,
      .branch_en, .branch_we, .branch_addr, .branch_wdata, .branch_wmask,
      .bist_en, .bist_we, .bist_re, .bist_addr, .bist_wdata,
      .rdata (rdata[p])
    );
  end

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

  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] d, input logic [3:0] m);
    for (int b = 0; b < 4; b++) begin
      if (m[b]) begin
        old[8*b +: 8] = d[8*b +: 8];
      end
    end
    return old;
  endfunction

  // Present a trunk and a branch access in the same cycle and check both reads
  task automatic both(input logic [8:0] trunk_a, input logic trunk_write, input logic [8:0] branch_a, input logic branch_write);
    int working;
    int shadow;
    logic [31:0] trunk_d;
    logic [31:0] branch_d;
    logic [3:0]  trunk_m;
    logic [3:0]  branch_m;
    logic [31:0] old_working;
    logic [31:0] old_shadow;
    working = int'(bank_select);
    shadow = 1 - working;
    trunk_d = $urandom;
    branch_d = $urandom;
    trunk_m = 4'($urandom);
    branch_m = 4'($urandom);
    trunk_en <= 1'b1;
    trunk_we <= trunk_write;
    trunk_addr <= trunk_a;
    trunk_wdata <= trunk_d;
    trunk_wmask <= trunk_m;
    branch_en <= 1'b1;
    branch_we <= branch_write;
    branch_addr <= branch_a;
    branch_wdata <= branch_d;
    branch_wmask <= branch_m;
    old_working = rdata[working];
    old_shadow = rdata[shadow];
    step();
    trunk_en <= 1'b0;
    branch_en <= 1'b0;
    trunk_wdata <= $urandom;
    branch_wdata <= $urandom;
    trunk_addr <= 9'($urandom);
    branch_addr <= 9'($urandom);
    // read data is not in the capture register after the taking edge
    if (!branch_write) begin
      check("working capture one cycle early", rdata[working], old_working);
    end
    if (!trunk_write) begin
      check("shadow capture one cycle early", rdata[shadow], old_shadow);
    end
    step();
    if (branch_write) begin
      image[working][branch_a] = merge(image[working][branch_a], branch_d, branch_m);
    end else begin
      check($sformatf("branch read bank %0d word %0d", working, branch_a), rdata[working], image[working][branch_a]);
    end
    if (trunk_write) begin
      image[shadow][trunk_a] = merge(image[shadow][trunk_a], trunk_d, trunk_m);
    end else begin
      check($sformatf("trunk read bank %0d word %0d", shadow, trunk_a), rdata[shadow], image[shadow][trunk_a]);
    end
  endtask

  initial begin
    #1;
    rst_n <= 1'b0;
    repeat (2) step();
    rst_n <= 1'b1;
    step();

    // fill both banks, branch into the working one, trunk into the shadow one
    $display("fill");
    for (int i = 0; i < 512; i++) begin
      image[0][i] = '0;
      image[1][i] = '0;
    end
    for (int i = 0; i < 512; i++) begin
      both(9'(i), 1'b1, 9'(i), 1'b1);
    end
    for (int i = 0; i < 512; i++) begin
      image[0][i] = merge(32'hx, image[0][i], 4'hF);
      image[1][i] = merge(32'hx, image[1][i], 4'hF);
    end

    // write every lane in full so that the image is known
    for (int i = 0; i < 512; i++) begin
      trunk_en <= 1'b1;
      trunk_we <= 1'b1;
      trunk_addr <= 9'(i);
      trunk_wdata <= 32'(i) * 32'h0101_0101 ^ 32'hA5A5_0000;
      trunk_wmask <= 4'hF;
      branch_en <= 1'b1;
      branch_we <= 1'b1;
      branch_addr <= 9'(i);
      branch_wdata <= 32'(i) * 32'h0001_0003 ^ 32'h0000_5A5A;
      branch_wmask <= 4'hF;
      image[1][i] = 32'(i) * 32'h0101_0101 ^ 32'hA5A5_0000;
      image[0][i] = 32'(i) * 32'h0001_0003 ^ 32'h0000_5A5A;
      step();
    end
    trunk_en <= 1'b0;
    branch_en <= 1'b0;
    step();

    // random mixed traffic with both selects
    for (int s = 0; s < 4; s++) begin
      $display("traffic with bank_select %0d", bank_select);
      for (int i = 0; i < 300; i++) begin
        both(9'($urandom), 1'($urandom), 9'($urandom), 1'($urandom));
      end
      bank_select <= ~bank_select;
      step();
    end

    // let the clock stop and keep the capture
    $display("idle hold");
    both(9'd5, 1'b0, 9'd6, 1'b0);
    repeat (10) step();
    check("working capture held", rdata[bank_select], image[bank_select][6]);
    check("shadow capture held", rdata[!bank_select], image[!bank_select][5]);

    // BIST pins, quiet cycles around the mode change
    $display("BIST access");
    bist_en <= 1'b1;
    repeat (2) step();
    for (int i = 0; i < 8; i++) begin
      bist_we <= 1'b1;
      bist_addr <= 9'(i);
      bist_wdata <= 32'hC3C3_0000 + 32'(i);
      image[0][i] = 32'hC3C3_0000 + 32'(i);
      image[1][i] = 32'hC3C3_0000 + 32'(i);
      step();
    end
    bist_we <= 1'b0;
    for (int i = 0; i < 8; i++) begin
      bist_re <= 1'b1;
      bist_addr <= 9'(i);
      step();
      bist_re <= 1'b0;
      step();
        check($sformatf("BIST read bank 0 word %0d", i), rdata[0], image[0][i]);
      check($sformatf("BIST read bank 1 word %0d", i), rdata[1], image[1][i]);
    end
    step();
    bist_en <= 1'b0;
    repeat (2) step();
    both(9'd3, 1'b0, 9'd4, 1'b0);

    // scan mode keeps the clock running
    test_mode <= 1'b1;
    both(9'd9, 1'b0, 9'd10, 1'b1);
    test_mode <= 1'b0;

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
