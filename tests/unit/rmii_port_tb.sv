// RMII port unit test

`timescale 1ns/1ps

module rmii_port_tb;

  logic        ref_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        ref_rst_n = 1'b1;
  logic        port_rst_n = 1'b1;

  logic [1:0]  rxd = 2'b00;
  logic        crs_dv = 1'b0;
  logic        rx_er = 1'b0;
  logic [1:0]  txd;
  logic        tx_en;
  logic        rx_sof;
  logic        tx_sof;

  logic        rx_fifo_write;
  logic [10:0] rx_fifo_data;
  logic        rx_read;
  logic [10:0] rx_read_data;
  logic        rx_empty;

  logic        tx_fifo_read;
  logic [9:0]  tx_fifo_data;
  logic        tx_fifo_empty;
  logic [4:0]  tx_fifo_level;
  logic        tx_write;
  logic [9:0]  tx_write_data;
  logic        tx_full;

  logic        mac_valid = 1'b0;
  logic [7:0]  mac_data = 8'd0;
  logic        mac_last = 1'b0;
  logic        mac_ready;
  logic        raw_write = 1'b0;
  logic [9:0]  raw_data = 10'd0;
  bit          raw_mode = 1'b0;

  // Assert reset with an edge, so that four-state simulation sees it
  initial #0.1 ref_rst_n = 1'b0;
  initial #0.1 port_rst_n = 1'b0;

  int passed = 0;
  int failed = 0;

  always #10 ref_clk = ~ref_clk;
  always #4.2553 core_clk = ~core_clk;

  rmii_port dut (
    .clk           (ref_clk),
    .rst_n         (ref_rst_n),
    .test_mode     (1'b0),
    .core_rst_n    (port_rst_n),
    .rxd           (rxd),
    .crs_dv        (crs_dv),
    .rx_er         (rx_er),
    .txd           (txd),
    .tx_en         (tx_en),
    .rx_fifo_write (rx_fifo_write),
    .rx_fifo_data  (rx_fifo_data),
    .tx_fifo_read  (tx_fifo_read),
    .tx_fifo_data  (tx_fifo_data),
    .tx_fifo_empty (tx_fifo_empty),
    .tx_fifo_level (tx_fifo_level),
    .rx_sof        (rx_sof),
    .tx_sof        (tx_sof)
  );

  logic       rx_write_request;
  logic       rx_read_request;
  logic       tx_write_request;
  logic       tx_read_request;
  logic [1:0] rx_write_wake = 2'b00;
  logic [1:0] rx_read_wake = 2'b00;
  logic [1:0] tx_write_wake = 2'b00;
  logic [1:0] tx_read_wake = 2'b00;

  // Wake each FIFO side from the other's clock request, two of its own edges late as in the core
  always @(posedge ref_clk) begin
    rx_write_wake <= {rx_write_wake[0], rx_read_request};
    tx_read_wake <= {tx_read_wake[0], tx_write_request};
  end

  always @(posedge core_clk) begin
    rx_read_wake <= {rx_read_wake[0], rx_write_request};
    tx_write_wake <= {tx_write_wake[0], tx_read_request};
  end

  byte_fifo #(.WIDTH(11), .DEPTH(16)) u_rx_fifo (
    .test_mode           (1'b0),
    .write_clk           (ref_clk),
    .write_rst_n         (ref_rst_n),
    .write_wake          (rx_write_wake[1]),
    .write_clock_request (rx_write_request),
    .write               (rx_fifo_write),
    .write_data          (rx_fifo_data),
    .full                (),
    .read_clk            (core_clk),
    .read_rst_n          (port_rst_n),
    .read_wake           (rx_read_wake[1]),
    .read_clock_request  (rx_read_request),
    .read                (rx_read),
    .read_data           (rx_read_data),
    .empty               (rx_empty),
    .read_level          ()
  );

  byte_fifo #(.WIDTH(10), .DEPTH(16)) u_tx_fifo (
    .test_mode           (1'b0),
    .write_clk           (core_clk),
    .write_rst_n         (port_rst_n),
    .write_wake          (tx_write_wake[1]),
    .write_clock_request (tx_write_request),
    .write               (tx_write),
    .write_data          (tx_write_data),
    .full                (tx_full),
    .read_clk            (ref_clk),
    .read_rst_n          (ref_rst_n),
    .read_wake           (tx_read_wake[1]),
    .read_clock_request  (tx_read_request),
    .read                (tx_fifo_read),
    .read_data           (tx_fifo_data),
    .empty               (tx_fifo_empty),
    .read_level          (tx_fifo_level)
  );

  logic       mac_write;
  logic [9:0] mac_fifo_data;

  mac_tx u_mac_tx (
    .clk        (core_clk),
    .rst_n      (port_rst_n),
    .test_mode  (1'b0),
    .tx_valid   (mac_valid),
    .tx_data    (mac_data),
    .tx_last    (mac_last),
    .tx_ready   (mac_ready),
    .fifo_write (mac_write),
    .fifo_data  (mac_fifo_data),
    .fifo_full  (tx_full)
  );

  assign tx_write = raw_mode ? raw_write : mac_write;
  assign tx_write_data = raw_mode ? raw_data : mac_fifo_data;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL: %s", what);
    end
  endtask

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

  // ------------------------------------------------------------------
  // receive side
  // ------------------------------------------------------------------

  int          ref_cycle = 0;
  int          sfd_cycle = -1;
  int          sof_cycles [$];
  logic [10:0] entries [$];

  always @(posedge ref_clk) begin
    ref_cycle++;
    if (rx_sof) begin
      sof_cycles.push_back(ref_cycle);
    end
  end

  // Read the receive FIFO as the MAC would
  always @(negedge core_clk) begin
    rx_read = !rx_empty;
  end

  always @(posedge core_clk) begin
    if (!port_rst_n) begin
      entries.delete();
    end else if (rx_read && !rx_empty) begin
      entries.push_back(rx_read_data);
    end
  end

  // Drive one di-bit per ref_clk cycle, 5 ns after the edge
  task automatic drive(input logic valid, input logic [1:0] pair, input logic error);
    @(posedge ref_clk);
    #5;
    crs_dv = valid;
    rxd = pair;
    rx_er = error;
  endtask

  task automatic receive_frame(input logic [7:0] bytes [$], input int preamble, input int error_at,
                               input int dribble, input int toggle_from = -1);
    for (int i = 0; i < preamble; i++) begin
      drive(1'b1, 2'b01, 1'b0);
    end
    drive(1'b1, 2'b11, 1'b0);
    sfd_cycle = ref_cycle;
    for (int i = 0; i < bytes.size(); i++) begin
      for (int p = 0; p < 4; p++) begin
        drive(toggle_from < 0 || i < toggle_from || p % 2 == 1, bytes[i][2*p +: 2], i == error_at && p == 1);
      end
    end
    for (int i = 0; i < dribble; i++) begin
      drive(1'b1, 2'b10, 1'b0);
    end
    drive(1'b0, 2'b00, 1'b0);
    repeat (12) drive(1'b0, 2'b00, 1'b0);
  endtask

  task automatic expect_entries(input logic [7:0] bytes [$], input bit error, input string what);
    repeat (10) @(posedge core_clk);
    check(entries.size() == bytes.size(), $sformatf("%s: %0d entries, expected %0d", what, entries.size(), bytes.size()));
    for (int i = 0; i < entries.size() && i < bytes.size(); i++) begin
      logic [10:0] expected;
      expected = {error && i == bytes.size() - 1, i == bytes.size() - 1, i == 0, bytes[i]};
      if (entries[i] != expected) begin
        check(0, $sformatf("%s: entry %0d is %h, expected %h", what, i, entries[i], expected));
      end
    end
    entries.delete();
  endtask

  function automatic void random_bytes(ref logic [7:0] bytes [$], input int length);
    bytes.delete();
    for (int i = 0; i < length; i++) begin
      bytes.push_back(8'($urandom));
    end
  endfunction

  // ------------------------------------------------------------------
  // transmit side
  // ------------------------------------------------------------------

  logic [7:0] wire_bytes [$];
  logic [7:0] frames_on_wire [$][$];
  int         tx_en_rise [$];
  int         tx_en_fall [$];
  int         tx_sof_cycles [$];
  logic [7:0] assembling;
  int         pair_index = 0;
  logic       tx_en_before = 1'b0;

  // Decode the wire
  always @(posedge ref_clk) begin
    #1;
    if (tx_sof) begin
      tx_sof_cycles.push_back(ref_cycle);
    end
    if (tx_en && !tx_en_before) begin
      tx_en_rise.push_back(ref_cycle);
      wire_bytes.delete();
      pair_index = 0;
    end
    if (!tx_en && tx_en_before) begin
      tx_en_fall.push_back(ref_cycle);
      frames_on_wire.push_back(wire_bytes);
    end
    if (tx_en) begin
      assembling[2*pair_index +: 2] = txd;
      pair_index++;
      if (pair_index == 4) begin
        wire_bytes.push_back(assembling);
        pair_index = 0;
      end
    end
    tx_en_before = tx_en;
  end

  // Offer a frame to the transmit MAC on falling core edges
  task automatic offer(input logic [7:0] bytes [$]);
    @(negedge core_clk);
    for (int i = 0; i < bytes.size(); i++) begin
      mac_valid = 1'b1;
      mac_data = bytes[i];
      mac_last = i == bytes.size() - 1;
      while (!mac_ready) begin
        @(negedge core_clk);
      end
      @(negedge core_clk);
    end
    mac_valid = 1'b0;
    mac_last = 1'b0;
  endtask

  function automatic bit wire_matches(input logic [7:0] got [$], input logic [7:0] bytes [$]);
    logic [7:0] expected [$];
    logic [31:0] fcs;
    for (int i = 0; i < 7; i++) begin
      expected.push_back(8'h55);
    end
    expected.push_back(8'hD5);
    fcs = crc32(bytes);
    foreach (bytes[i]) begin
      expected.push_back(bytes[i]);
    end
    for (int i = 0; i < 4; i++) begin
      expected.push_back(fcs[8*i +: 8]);
    end
    return got == expected;
  endfunction

  // ------------------------------------------------------------------
  // sequence
  // ------------------------------------------------------------------

  initial begin
    logic [7:0] bytes [$];
    logic [7:0] sent [$][$];
    int frames_before;

    $display("rmii_port_tb: start");
    repeat (3) @(posedge ref_clk);
    ref_rst_n = 1'b1;
    port_rst_n = 1'b1;
    repeat (10) @(posedge ref_clk);

    $display("rmii_port_tb: receive");
    random_bytes(bytes, 64);
    receive_frame(bytes, 31, -1, 0);
    expect_entries(bytes, 1'b0, "plain frame");
    check(sof_cycles.size() == 1 && sof_cycles[0] == sfd_cycle + 2, "rx_sof one cycle after the delimiter is sampled");
    sof_cycles.delete();

    random_bytes(bytes, 70);
    receive_frame(bytes, 0, -1, 3);
    expect_entries(bytes, 1'b0, "no preamble, dribble di-bits");

    random_bytes(bytes, 1);
    receive_frame(bytes, 5, -1, 0);
    expect_entries(bytes, 1'b0, "one byte");

    random_bytes(bytes, 100);
    receive_frame(bytes, 10, 40, 0);
    expect_entries(bytes, 1'b1, "rx_er inside the frame");

    random_bytes(bytes, 1000);
    receive_frame(bytes, 28, -1, 0);
    expect_entries(bytes, 1'b0, "long frame");

    random_bytes(bytes, 72);
    receive_frame(bytes, 28, -1, 0, 60);
    expect_entries(bytes, 1'b0, "crs_dv toggling at the end");

    $display("rmii_port_tb: receive across a core-side reset");
    random_bytes(bytes, 200);
    fork
      receive_frame(bytes, 28, -1, 0);
      begin
        repeat (300) @(posedge core_clk);
        port_rst_n = 1'b0;
        repeat (3) @(posedge core_clk);
        port_rst_n = 1'b1;
      end
    join
    expect_entries('{}, 1'b0, "frame cut by a short reset dropped");
    fork
      receive_frame(bytes, 28, -1, 0);
      begin
        repeat (20) @(posedge core_clk);
        port_rst_n = 1'b0;
      end
    join
    random_bytes(bytes, 80);
    fork
      receive_frame(bytes, 28, -1, 0);
      begin
        repeat (200) @(posedge core_clk);
        port_rst_n = 1'b1;
      end
    join
    expect_entries('{}, 1'b0, "frames during and across a reset dropped");
    random_bytes(bytes, 90);
    receive_frame(bytes, 28, -1, 0);
    expect_entries(bytes, 1'b0, "first frame after the reset");

    $display("rmii_port_tb: transmit");
    for (int n = 0; n < 4; n++) begin
      random_bytes(bytes, n == 3 ? 1514 : $urandom_range(60, 200));
      sent.push_back(bytes);
      offer(bytes);
    end
    wait (frames_on_wire.size() == 4);
    repeat (60) @(posedge ref_clk);
    for (int n = 0; n < 4; n++) begin
      check(wire_matches(frames_on_wire[n], sent[n]), $sformatf("frame %0d on the wire", n));
      check(tx_sof_cycles[n] == tx_en_rise[n], "tx_sof with the rise of tx_en");
    end
    for (int n = 1; n < 4; n++) begin
      check(tx_en_rise[n] - tx_en_fall[n - 1] == 48, $sformatf("gap of %0d cycles", tx_en_rise[n] - tx_en_fall[n - 1]));
    end

    $display("rmii_port_tb: underrun and stale entries");
    frames_on_wire.delete();
    raw_mode = 1'b1;
    @(negedge core_clk);
    for (int i = 0; i < 12; i++) begin
      raw_write = 1'b1;
      raw_data = {1'b0, i == 0, 8'(i)};
      @(negedge core_clk);
    end
    raw_write = 1'b0;
    repeat (120) @(posedge ref_clk);
    check(frames_on_wire.size() == 1 && frames_on_wire[0].size() == 12, "underrun ends tx_en");
    for (int i = 0; i < 5; i++) begin
      raw_write = 1'b1;
      raw_data = {i == 4, 1'b0, 8'hEE};
      @(negedge core_clk);
    end
    raw_write = 1'b0;
    raw_mode = 1'b0;
    repeat (40) @(posedge ref_clk);
    check(frames_on_wire.size() == 1 && tx_fifo_empty, "rest of the frame dropped");
    random_bytes(bytes, 64);
    offer(bytes);
    wait (frames_on_wire.size() == 2);
    check(wire_matches(frames_on_wire[1], bytes), "frame after an underrun");

    $display("rmii_port_tb: transmit cut by a core-side reset");
    frames_before = frames_on_wire.size();
    random_bytes(bytes, 300);
    fork
      offer(bytes);
      begin
        wait (tx_en);
        repeat (200) @(posedge ref_clk);
        port_rst_n = 1'b0;
      end
    join_any
    repeat (10) @(posedge ref_clk);
    check(!tx_en, "tx_en ends within the reset");
    check(frames_on_wire.size() == frames_before + 1 && frames_on_wire[frames_before].size() < 100, "frame cut off");
    disable fork;
    mac_valid = 1'b0;
    port_rst_n = 1'b1;
    repeat (100) @(posedge ref_clk);
    check(!tx_en && frames_on_wire.size() == frames_before + 1, "nothing sent after the reset");
    random_bytes(bytes, 64);
    offer(bytes);
    wait (frames_on_wire.size() == frames_before + 2);
    check(wire_matches(frames_on_wire[frames_before + 1], bytes), "frame after the reset");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #3ms;
    $display("FAIL: watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
