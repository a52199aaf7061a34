// Dual-clock FIFO unit test

`timescale 1ns/1ps

module byte_fifo_tb;

  logic ref_clk = 1'b0;
  logic core_clk = 1'b0;

  always #10 ref_clk = ~ref_clk;
  always #4.2553 core_clk = ~core_clk;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL: %s", what);
    end
  endtask

  // One FIFO with a numbering writer and a checking reader
  // The reader accepts only rising numbers, never a number written before a
  // reset once the flush has had time, and, between resets, no gap at all.
  bit traffic = 1'b1;
  bit reading = 1'b1;
  bit resets = 1'b0;

  for (genvar side = 0; side < 2; side++) begin : g_fifo
    logic        write_clk;
    logic        read_clk;
    logic        write_rst_n = 1'b1;
    logic        read_rst_n = 1'b1;
    logic        write = 1'b0;
    logic [15:0] write_data = 16'd0;
    logic        full;
    logic        read = 1'b0;
    logic [15:0] read_data;
    logic        empty;
    logic [4:0]  read_level;
    logic        write_clock_request;
    logic        read_clock_request;
    logic [1:0]  write_wake = 2'b00;
    logic [1:0]  read_wake = 2'b00;

    int          next_value = 1;
    int          last_read = 0;
    int          watermark = 0;
    time         flush_until = 0;
    int          epoch = 0;
    int          read_epoch = -1;
    int          reads = 0;
    int          resets_done = 0;

    if (side == 0) begin : g_rx
      assign write_clk = ref_clk;
      assign read_clk = core_clk;
    end else begin : g_tx
      assign write_clk = core_clk;
      assign read_clk = ref_clk;
    end

    byte_fifo #(
      .WIDTH (16),
      .DEPTH (16)
    ) dut (
      .test_mode           (1'b0),
      .write_clk           (write_clk),
      .write_rst_n         (write_rst_n),
      .write_wake          (write_wake[1]),
      .write_clock_request (write_clock_request),
      .write               (write),
      .write_data          (write_data),
      .full                (full),
      .read_clk            (read_clk),
      .read_rst_n          (read_rst_n),
      .read_wake           (read_wake[1]),
      .read_clock_request  (read_clock_request),
      .read                (read),
      .read_data           (read_data),
      .empty               (empty),
      .read_level          (read_level)
    );

    // Wake each side from the other's clock request, two of its own edges late as in the core
    always @(posedge write_clk) begin
      write_wake <= {write_wake[0], read_clock_request};
    end

    always @(posedge read_clk) begin
      read_wake <= {read_wake[0], write_clock_request};
    end

    // Write numbers at random
    always @(negedge write_clk) begin
      if (write) begin
        next_value++;
      end
      write = traffic && write_rst_n && !full && $urandom_range(0, 3) != 0;
      write_data = 16'(next_value);
    end

    // Read at random and judge each number
    always @(negedge read_clk) begin
      read = traffic && reading && read_rst_n && !empty && $urandom_range(0, 2) != 0;
      if (!empty && read_level == 0) begin
        $display("FAIL: level zero while not empty");
        failed++;
      end
      if (read_level > 16) begin
        $display("FAIL: level %0d", read_level);
        failed++;
      end
    end

    always @(posedge read_clk) begin
      if (read && !empty && read_rst_n) begin
        reads++;
        if (int'(read_data) <= last_read) begin
          $display("FAIL: fifo %0d read %0d after %0d", side, read_data, last_read);
          failed++;
        end
        if ($time > flush_until && int'(read_data) <= watermark) begin
          $display("FAIL: fifo %0d read %0d written before a reset", side, read_data);
          failed++;
        end
        if (read_epoch == epoch && int'(read_data) != last_read + 1) begin
          $display("FAIL: fifo %0d lost data: %0d after %0d", side, read_data, last_read);
          failed++;
        end
        if ($time > flush_until) begin
          read_epoch = epoch;
        end
        last_read = int'(read_data);
      end
    end

    // Reset either side now and then, some for less than a cycle of the other clock
    task automatic pulse_reset(input bit write_side, input int cycles);
      watermark = write ? next_value : next_value - 1;
      epoch++;
      read_epoch = -1;
      flush_until = $time + 600;
      resets_done++;
      if (write_side) begin
        write_rst_n = 1'b0;
        repeat (cycles) @(negedge write_clk);
        write_rst_n = 1'b1;
      end else begin
        read_rst_n = 1'b0;
        repeat (cycles) @(negedge read_clk);
        read_rst_n = 1'b1;
      end
    endtask

    // Assert reset with an edge, so that four-state simulation sees it
    initial begin
      #0.1;
      write_rst_n = 1'b0;
      read_rst_n = 1'b0;
      #1;
      write_rst_n = 1'b1;
      read_rst_n = 1'b1;
      wait (resets);
      repeat (60) begin
        #($urandom_range(200, 2000) + 0.37);
        pulse_reset($urandom_range(0, 1), $urandom_range(1, 6));
      end
    end
  end

  initial begin
    $display("byte_fifo_tb: start");
    #20us;
    check(g_fifo[0].reads > 500 && g_fifo[1].reads > 500, "traffic without reset");
    $display("byte_fifo_tb: resets on either side");
    resets = 1'b1;
    #80us;
    check(g_fifo[0].resets_done == 60 && g_fifo[1].resets_done == 60, "resets applied");
    check(g_fifo[0].reads > 2000 && g_fifo[1].reads > 2000, "traffic across resets");

    $display("byte_fifo_tb: short reset empties a filled FIFO");
    resets = 1'b0;
    #3us;
    reading = 1'b0;
    #2us;
    traffic = 1'b0;
    #1us;
    check(g_fifo[0].full && g_fifo[1].full, "both FIFOs filled");
    check(g_fifo[0].read_level == 16 && g_fifo[1].read_level == 16, "level 16 when full");
    g_fifo[0].pulse_reset(1'b0, 1);
    g_fifo[1].pulse_reset(1'b1, 1);
    #1us;
    check(g_fifo[0].empty && !g_fifo[0].full, "core-side pulse empties the receive direction");
    check(g_fifo[1].empty && !g_fifo[1].full, "core-side pulse empties the transmit direction");
    check(g_fifo[0].read_level == 0 && g_fifo[1].read_level == 0, "level zero after flush");
    reading = 1'b1;
    traffic = 1'b1;
    #5us;
    check(g_fifo[0].reads > 3000 && g_fifo[1].reads > 3000, "traffic after flush");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
