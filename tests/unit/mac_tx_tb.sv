// Transmit MAC unit test

`timescale 1ns/1ps

module mac_tx_tb;

  logic       clk = 1'b0;
  logic       rst_n = 1'b1;
  logic       tx_valid = 1'b0;
  logic [7:0] tx_data = 8'd0;
  logic       tx_last = 1'b0;
  logic       tx_ready;
  logic       fifo_write;
  logic [9:0] fifo_data;
  logic       fifo_full = 1'b0;
  bit         backpressure = 1'b0;

  // Assert reset with an edge, so that four-state simulation sees it
  initial #0.1 rst_n = 1'b0;

  int passed = 0;
  int failed = 0;

  logic [9:0] written [$];

  mac_tx dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .tx_valid   (tx_valid),
    .tx_data    (tx_data),
    .tx_last    (tx_last),
    .tx_ready   (tx_ready),
    .fifo_write (fifo_write),
    .fifo_data  (fifo_data),
    .fifo_full  (fifo_full)
  );

  always #4.2553 clk = ~clk;

  // Record FIFO writes and throttle them at random
  always @(posedge clk) begin
    if (fifo_write) begin
      if (fifo_full) begin
        $display("FAIL: write into a full FIFO");
        failed++;
      end
      written.push_back(fifo_data);
    end
  end

  always @(posedge clk) begin
    #1;
    fifo_full = backpressure && ($urandom_range(0, 2) == 0);
  end

  function automatic logic [31:0] crc32(input logic [7:0] bytes [$]);
    logic [31:0] crc = 32'hFFFFFFFF;
    foreach (bytes[i]) begin
      crc ^= {24'd0, bytes[i]};
      for (int b = 0; b < 8; b++) begin
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
      end
    end
    return ~crc;
  endfunction

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL: %s", what);
    end
  endtask

  // Offer one frame of bytes 0 to N-5, changing inputs on falling edges
  task automatic offer(input logic [7:0] bytes [$], input bit gaps);
    @(negedge clk);
    for (int i = 0; i < bytes.size(); i++) begin
      if (gaps && $urandom_range(0, 1) == 1) begin
        tx_valid = 1'b0;
        @(negedge clk);
      end
      tx_valid = 1'b1;
      tx_data = bytes[i];
      tx_last = i == bytes.size() - 1;
      while (!tx_ready) begin
        @(negedge clk);
      end
      @(negedge clk);
    end
    tx_valid = 1'b0;
    tx_last = 1'b0;
  endtask

  // Compare what reached the FIFO with the frame expected on the wire
  task automatic expect_wire(input logic [7:0] bytes [$], input string what);
    logic [7:0] padded [$];
    logic [31:0] fcs;
    int total;
    padded = bytes;
    while (padded.size() < 60) begin
      padded.push_back(8'h00);
    end
    fcs = crc32(padded);
    total = 8 + padded.size() + 4;
    repeat (20) @(posedge clk);
    while (written.size() < total) begin
      @(posedge clk);
    end
    check(written.size() == total, {what, ": entry count"});
    for (int i = 0; i < 8; i++) begin
      check(written[i] == {1'b0, i == 0, i == 7 ? 8'hD5 : 8'h55}, {what, ": preamble"});
    end
    for (int i = 0; i < padded.size(); i++) begin
      if (written[8 + i] != {2'b00, padded[i]}) begin
        check(0, $sformatf("%s: byte %0d", what, i));
      end
    end
    for (int i = 0; i < 4; i++) begin
      check(written[8 + padded.size() + i] == {i == 3, 1'b0, fcs[8*i +: 8]}, {what, ": FCS"});
    end
    repeat (total) begin
      void'(written.pop_front());
    end
  endtask

  task automatic run_frame(input int length, input bit gaps, input string what);
    logic [7:0] bytes [$];
    for (int i = 0; i < length; i++) begin
      bytes.push_back(8'($urandom));
    end
    fork
      offer(bytes, gaps);
      expect_wire(bytes, what);
    join
  endtask

  initial begin
    $display("mac_tx_tb: start");
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);

    $display("mac_tx_tb: padding");
    run_frame(1, 0, "one byte");
    run_frame(14, 0, "header only");
    run_frame(59, 0, "59 bytes");
    run_frame(60, 0, "60 bytes");
    run_frame(61, 1, "61 bytes");
    run_frame(1514, 0, "longest frame");

    $display("mac_tx_tb: backpressure");
    backpressure = 1'b1;
    for (int n = 0; n < 10; n++) begin
      run_frame($urandom_range(1, 200), n % 2, "random frame");
    end
    backpressure = 1'b0;

    $display("mac_tx_tb: idle");
    repeat (20) @(posedge clk);
    check(written.size() == 0, "nothing written while idle");
    check(!tx_ready, "not ready while idle");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL: watchdog (%0d written, state %0d)", written.size(), dut.state);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
