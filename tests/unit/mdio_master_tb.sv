// MDIO master unit test

`timescale 1ns/1ps

module mdio_master_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        start = 1'b0;
  logic        write = 1'b0;
  logic [4:0]  phy_address = 5'd0;
  logic [4:0]  register_address = 5'd0;
  logic [15:0] write_data = 16'd0;
  logic        busy;
  logic [15:0] read_data;
  logic        mdc;
  logic        mdio_out;
  logic        mdio_oe;
  logic        mdio_line;

  logic        phy_oe = 1'b0;
  logic        phy_out = 1'b1;
  logic [15:0] phy_register = 16'hA5C3;
  logic        sampled [$];
  int          rises = 0;
  int          high_cycles = 0;
  int          low_cycles = 0;
  int          high_run = 0;
  int          low_run = 0;
  logic        mdc_before = 1'b0;
  bit          in_transaction = 1'b0;

  // Assert reset with an edge, so that four-state simulation sees it
  initial #0.1 rst_n = 1'b0;

  int passed = 0;
  int failed = 0;

  mdio_master dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (1'b0),
    .start            (start),
    .write            (write),
    .phy_address      (phy_address),
    .register_address (register_address),
    .write_data       (write_data),
    .busy             (busy),
    .read_data        (read_data),
    .mdc              (mdc),
    .mdio_out         (mdio_out),
    .mdio_oe          (mdio_oe),
    .mdio_in          (mdio_line)
  );

  always #4.2553 clk = ~clk;

  // Resolve the line with a pull-up
  assign mdio_line = mdio_oe ? mdio_out : phy_oe ? phy_out : 1'b1;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL: %s", what);
    end
  endtask

  // Measure the mdc waveform in core cycles
  always @(posedge clk) begin
    if (mdc) begin
      high_run++;
      if (low_run != 0 && in_transaction && rises > 1 && low_run != 24) begin
        $display("FAIL: mdc low for %0d cycles", low_run);
        failed++;
      end
      low_run = 0;
    end else begin
      if (high_run != 0 && high_run != 24) begin
        $display("FAIL: mdc high for %0d cycles", high_run);
        failed++;
      end
      high_run = 0;
      low_run++;
    end
    if (mdio_oe && phy_oe) begin
      $display("FAIL: both ends drive mdio");
      failed++;
    end
  end

  // Play the PHY: sample at mdc rises and answer reads after them
  always @(posedge mdc) begin
    sampled.push_back(mdio_line);
    rises++;
    if (rises >= 48 && rises <= 65 && sampled[35] && !sampled[36]) begin
      fork
        begin
          automatic int bit_index = rises - 1;
          #($urandom_range(0, 300));
          phy_oe = bit_index < 64;
          phy_out = bit_index == 47 ? 1'b0 : bit_index < 64 ? phy_register[63 - bit_index] : 1'b1;
        end
      join_none
    end
  end

  // Run one transaction and return the bits the PHY took
  task automatic transact(input bit is_write, input logic [4:0] phy, input logic [4:0] register,
                          input logic [15:0] data);
    sampled.delete();
    rises = 0;
    @(negedge clk);
    write = is_write;
    phy_address = phy;
    register_address = register;
    write_data = data;
    start = 1'b1;
    in_transaction = 1'b1;
    @(negedge clk);
    start = 1'b0;
    check(busy, "busy after start");

    // Starts while busy are ignored
    repeat (100) @(negedge clk);
    start = 1'b1;
    write = ~is_write;
    @(negedge clk);
    start = 1'b0;
    write = is_write;

    while (busy) begin
      @(negedge clk);
    end
    in_transaction = 1'b0;
    phy_oe = 1'b0;
    check(rises == 65, $sformatf("65 mdc rises (%0d)", rises));
    check(!mdc && !mdio_oe, "mdc low and mdio released at the end");
  endtask

  task automatic expect_header(input bit is_write, input logic [4:0] phy, input logic [4:0] register);
    logic [13:0] header;
    check(sampled[0] == 1'b1, "lead-in rise sees the pull-up");
    for (int i = 1; i <= 32; i++) begin
      if (sampled[i] != 1'b1) begin
        check(0, $sformatf("preamble bit %0d", i - 1));
      end
    end
    for (int i = 0; i < 14; i++) begin
      header[13 - i] = sampled[33 + i];
    end
    check(header == {2'b01, is_write ? 2'b01 : 2'b10, phy, register}, "start, op code and addresses");
  endtask

  initial begin
    logic [15:0] data;
    $display("mdio_master_tb: start");
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    repeat (100) @(posedge clk);
    check(!mdc && !mdio_oe && !busy, "idle after reset");

    $display("mdio_master_tb: write");
    transact(1'b1, 5'd3, 5'd17, 16'hBEEF);
    expect_header(1'b1, 5'd3, 5'd17);
    check(sampled[47] == 1'b1 && sampled[48] == 1'b0, "write turnaround 10");
    for (int i = 0; i < 16; i++) begin
      data[15 - i] = sampled[49 + i];
    end
    check(data == 16'hBEEF, "write data");

    $display("mdio_master_tb: read");
    for (int n = 0; n < 3; n++) begin
      phy_register = 16'($urandom);
      transact(1'b0, 5'(n + 1), 5'(n + 4), 16'hFFFF);
      expect_header(1'b0, 5'(n + 1), 5'(n + 4));
      check(read_data == phy_register, $sformatf("read data %h, expected %h", read_data, phy_register));
    end

    $display("mdio_master_tb: idle");
    repeat (200) @(posedge clk);
    check(!mdc && !busy, "idle stays quiet");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL: watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
