// Receive MAC unit test

`timescale 1ns/1ps

module mac_rx_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        fifo_read;
  logic [10:0] fifo_data;
  logic        fifo_empty;
  logic        rx_valid;
  logic [7:0]  rx_data;
  logic        rx_first;
  logic        rx_last;
  logic        rx_good;
  logic [10:0] rx_length;
  logic        rx_error;

  // Assert reset with an edge, so that four-state simulation sees it
  initial #0.1 rst_n = 1'b0;

  int passed = 0;
  int failed = 0;

  logic [10:0] queue [$];
  logic [7:0]  seen [$];
  int          frames_seen = 0;
  logic        last_good;
  logic        last_error;
  logic [10:0] last_length;
  logic        first_ok;

  mac_rx dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .fifo_read  (fifo_read),
    .fifo_data  (fifo_data),
    .fifo_empty (fifo_empty),
    .rx_valid   (rx_valid),
    .rx_data    (rx_data),
    .rx_first   (rx_first),
    .rx_last    (rx_last),
    .rx_good    (rx_good),
    .rx_length  (rx_length),
    .rx_error   (rx_error)
  );

  always #4.2553 clk = ~clk;

  // Offer the queued entries like a FIFO head
  initial begin
    fifo_empty = 1'b1;
    fifo_data = 11'h7FF;
  end

  always @(posedge clk) begin
    if (fifo_read && !fifo_empty) begin
      void'(queue.pop_front());
    end
  end

  always @(negedge clk) begin
    fifo_empty = queue.size() == 0;
    fifo_data = fifo_empty ? 11'h7FF : queue[0];
  end

  // Collect the output stream
  always @(posedge clk) begin
    if (rx_valid) begin
      if (rx_first) begin
        seen.delete();
        first_ok = 1'b1;
      end
      seen.push_back(rx_data);
      if (rx_last) begin
        frames_seen++;
        last_good = rx_good;
        last_error = rx_error;
        last_length = rx_length;
      end
    end
    if (!rx_valid && (rx_first || rx_last || rx_good || rx_error)) begin
      $display("FAIL: status strobe without rx_valid");
      failed++;
    end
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

  // Queue one frame of the given length, FCS included, with gaps
  task automatic send_frame(input int length, input bit corrupt, input bit errored, input bit gaps);
    logic [7:0] bytes [$];
    logic [31:0] fcs;
    for (int i = 0; i < length - 4; i++) begin
      bytes.push_back(8'($urandom));
    end
    fcs = crc32(bytes);
    for (int i = 0; i < 4; i++) begin
      bytes.push_back(fcs[8*i +: 8]);
    end
    if (corrupt) begin
      bytes[length / 2] ^= 8'h10;
    end
    for (int i = 0; i < length; i++) begin
      queue.push_back({errored && i == length - 1, i == length - 1, i == 0, bytes[i]});
      if (gaps) begin
        repeat ($urandom_range(0, 3)) @(posedge clk);
      end
    end
    wait (queue.size() == 0);
    repeat (6) @(posedge clk);
  endtask

  task automatic expect_frame(input int length, input bit good, input string what);
    check(last_length == 11'(length > 2047 ? 2047 : length), {what, ": length"});
    check(last_good == good, {what, ": good"});
    check(last_error == !good, {what, ": error"});
  endtask

  initial begin
    int count_before;
    logic [7:0] vector [$];
    $display("mac_rx_tb: start");

    // Check the reference CRC on the standard vector
    vector = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
    check(crc32(vector) == 32'hCBF43926, "reference CRC-32");

    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    // Drop entries that precede the first start
    queue.push_back({3'b000, 8'h11});
    queue.push_back({3'b010, 8'h22});
    repeat (8) @(posedge clk);
    check(frames_seen == 0, "tail count_before first start dropped");

    $display("mac_rx_tb: lengths and FCS");
    send_frame(64, 0, 0, 0);
    expect_frame(64, 1, "64 bytes");
    send_frame(63, 0, 0, 0);
    expect_frame(63, 0, "63 bytes");
    send_frame(1518, 0, 0, 1);
    expect_frame(1518, 1, "1518 bytes");
    send_frame(1519, 0, 0, 0);
    expect_frame(1519, 0, "1519 bytes");
    send_frame(100, 1, 0, 1);
    expect_frame(100, 0, "bad FCS");
    send_frame(100, 0, 1, 0);
    expect_frame(100, 0, "rx_er");
    send_frame(2100, 0, 0, 0);
    expect_frame(2100, 0, "saturated length");
    check(seen.size() == 2100, "every byte passed on");

    $display("mac_rx_tb: back to back");
    count_before = frames_seen;
    for (int n = 0; n < 20; n++) begin
      send_frame($urandom_range(64, 300), 0, 0, n % 2);
      expect_frame(last_length, 1, "random good frame");
    end
    check(frames_seen == count_before + 20, "twenty frames counted");

    $display("mac_rx_tb: reset mid-frame");
    for (int i = 0; i < 30; i++) begin
      queue.push_back({2'b00, i == 0, 8'(i)});
    end
    repeat (10) @(posedge clk);
    rst_n = 1'b0;
    queue.delete();
    repeat (2) @(posedge clk);
    rst_n = 1'b1;
    queue.push_back({3'b010, 8'h55});
    repeat (6) @(posedge clk);
    count_before = frames_seen;
    send_frame(80, 0, 0, 0);
    check(frames_seen == count_before + 1, "frame after reset seen once");
    expect_frame(80, 1, "frame after reset");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL: watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
