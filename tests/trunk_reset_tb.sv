// Trunk buffers across resets

`timescale 1ns/1ps

module trunk_reset_tb;

  localparam realtime REF_HALF = 10ns;
  localparam int PREAMBLE_DIBITS = 31;
  localparam int GAP_DIBITS = 48;
  localparam int FRAME_BYTES = 1518;
  localparam realtime BUFFER_MARGIN_NS = 1000.0;
  localparam realtime RETURN_LIMIT_NS = 200000.0;

  real period_ns;
  logic core_clk = 0;
  logic ref_clk = 0;
  logic reset_n = 1;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [1:0] trunk_rxd = 0, branch0_rxd = 0, branch1_rxd = 0, branch2_rxd = 0, branch3_rxd = 0;
  logic trunk_crs_dv = 0, branch0_crs_dv = 0, branch1_crs_dv = 0, branch2_crs_dv = 0, branch3_crs_dv = 0;
  logic trunk_rx_er = 0, branch0_rx_er = 0, branch1_rx_er = 0, branch2_rx_er = 0, branch3_rx_er = 0;
  wire [1:0] trunk_txd, branch0_txd, branch1_txd, branch2_txd, branch3_txd;
  wire trunk_tx_en, branch0_tx_en, branch1_tx_en, branch2_tx_en, branch3_tx_en;
  wire [3:0] sync, led_link;
  wire mdc, bist_done, bist_fail;
  tri1 mdio;

  godavari_chip dut (.*);

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
      $fatal(1, "trunk_reset: FAIL, no core clock period: give +period_ns=<ns>");
    end
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end
  always #(REF_HALF) ref_clk = ~ref_clk;

  typedef byte unsigned bytes_t[$];

  int failures = 0;

  task automatic fail(string message);
    failures++;
    $display("trunk_reset: FAIL %s at %0.1f ns", message, $realtime);
  endtask

  // Ethernet FCS
  function automatic bit [31:0] crc32(bytes_t data);
    bit [31:0] crc = 32'hFFFF_FFFF;
    foreach (data[i]) begin
      crc ^= 32'(data[i]);
      for (int bit_index = 0; bit_index < 8; bit_index++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  // Build an EtherCAT frame of empty NOP datagrams
  // Each empty datagram costs the engine its header and working-counter reads,
  // so a frame of them holds its buffer in processing for a few microseconds
  // and the next frame must take the other buffer. NOP leaves the frame as it
  // was, so it returns byte for byte.
  function automatic bytes_t nop_frame(int tag, int total = FRAME_BYTES);
    bytes_t frame;
    bit [31:0] fcs;
    int datagrams = (total - 20) / 12;
    for (int i = 0; i < 6; i++) frame.push_back(8'hFF);
    frame.push_back(8'h02);
    frame.push_back(8'h00);
    frame.push_back(8'h00);
    frame.push_back(8'h00);
    frame.push_back(8'(tag >> 8));
    frame.push_back(8'(tag));
    frame.push_back(8'h88);
    frame.push_back(8'hA4);
    frame.push_back(8'(datagrams * 12));
    frame.push_back(8'h10 | 8'((datagrams * 12) >> 8));
    for (int n = 0; n < datagrams; n++) begin
      frame.push_back(8'h00);
      frame.push_back(8'(n));
      frame.push_back(8'(tag));
      frame.push_back(8'(tag >> 8));
      frame.push_back(8'h00);
      frame.push_back(8'h00);
      frame.push_back(8'h00);
      frame.push_back(n == datagrams - 1 ? 8'h00 : 8'h80);
      frame.push_back(8'h00);
      frame.push_back(8'h00);
      frame.push_back(8'(n));
      frame.push_back(8'(tag));
    end
    while (frame.size() < total - 4) frame.push_back(8'(frame.size()));
    fcs = crc32(frame);
    for (int i = 0; i < 4; i++) frame.push_back(fcs[8 * i +: 8]);
    return frame;
  endfunction

  // Trunk receive pins
  // The chip samples on the rising ref_clk edge, so the bench drives on the falling one.
  bytes_t send_queue[$];
  bit sending = 0;
  realtime first_byte_time[$];
  realtime last_dibit_time[$];

  always begin
    bytes_t frame;
    wait (send_queue.size() > 0);
    frame = send_queue.pop_front();
    sending = 1;
    repeat (GAP_DIBITS) @(negedge ref_clk);
    for (int n = 0; n < PREAMBLE_DIBITS; n++) begin
      @(negedge ref_clk);
      trunk_crs_dv = 1;
      trunk_rxd = 2'b01;
    end
    @(negedge ref_clk);
    trunk_rxd = 2'b11;
    foreach (frame[i]) begin
      for (int lane = 0; lane < 4; lane++) begin
        @(negedge ref_clk);
        trunk_rxd = frame[i][2 * lane +: 2];
        if (i == 0 && lane == 3) first_byte_time.push_back($realtime + REF_HALF);
      end
    end
    last_dibit_time.push_back($realtime + REF_HALF);
    @(negedge ref_clk);
    trunk_crs_dv = 0;
    trunk_rxd = 2'b00;
    sending = 0;
  end

  // Trunk transmit pins
  bytes_t returned[$];
  realtime return_start[$];
  logic [1:0] dibits[$];
  bit in_frame = 0;
  realtime frame_start;

  always @(negedge ref_clk) begin
    if ($isunknown(trunk_tx_en) || (trunk_tx_en === 1'b1 && $isunknown(trunk_txd))) begin
      if (reset_n === 1'b1) fail($sformatf("trunk_tx_en or trunk_txd unknown (%b %b)", trunk_tx_en, trunk_txd));
    end else if (trunk_tx_en) begin
      if (!in_frame) frame_start = $realtime;
      in_frame = 1;
      dibits.push_back(trunk_txd);
    end else if (in_frame) begin
      bytes_t frame;
      frame.delete();
      in_frame = 0;
      for (int i = PREAMBLE_DIBITS + 1; i + 3 < dibits.size(); i += 4)
        frame.push_back({dibits[i + 3], dibits[i + 2], dibits[i + 1], dibits[i]});
      returned.push_back(frame);
      return_start.push_back(frame_start);
      $display("trunk_reset: frame of %0d bytes returned from %0.1f ns", frame.size(), frame_start);
      dibits.delete();
    end
  end

  task automatic wait_sent();
    while (send_queue.size() > 0 || sending) @(negedge ref_clk);
  endtask

  // Send two frames of one size at line rate
  // Both must return, since back-to-back frames of one size are accepted at
  // line rate (*Godavari-BRC interface*, "Frame buffers and overload"). The
  // first is still in processing when the second reaches the buffers, so a
  // chip with one buffer left drops the second.
  task automatic line_rate_pair(string phase, int tag);
    bytes_t first = nop_frame(tag);
    bytes_t second = nop_frame(tag + 1);
    int count_before = returned.size();
    realtime deadline;
    first_byte_time.delete();
    last_dibit_time.delete();
    send_queue.push_back(first);
    send_queue.push_back(second);
    wait_sent();
    deadline = $realtime + RETURN_LIMIT_NS;
    while (returned.size() < count_before + 2 && $realtime < deadline) @(negedge ref_clk);
    repeat (200) @(negedge ref_clk);
    if (returned.size() != count_before + 2) begin
      fail($sformatf("%s: %0d of 2 line-rate frames returned", phase, returned.size() - count_before));
      return;
    end
    if (returned[count_before] != first) fail($sformatf("%s: first frame returned changed", phase));
    if (returned[count_before + 1] != second) fail($sformatf("%s: second frame returned changed", phase));

    // Check that the pair needed both buffers
    // The first frame's buffer comes free when its transmission reads two
    // words, a few cycles before trunk_tx_en rises, so its return must start
    // well after the second frame's first byte.
    if (return_start[count_before] - first_byte_time[1] < BUFFER_MARGIN_NS)
      fail($sformatf("%s: the first frame returned %0.2f us after the second began, too soon to show that it needed the other buffer",
                     phase, (return_start[count_before] - first_byte_time[1]) / 1000.0));
    $display("trunk_reset: %s: both frames returned, the first %0.2f us after its end and %0.2f us after the second began",
             phase, (return_start[count_before] - last_dibit_time[0]) / 1000.0, (return_start[count_before] - first_byte_time[1]) / 1000.0);
  endtask

  // Nothing may come out between a reset and the next frame
  task automatic quiet_after_reset(string phase, int count_at_release, realtime wait_ns);
    #(wait_ns);
    if (returned.size() != count_at_release)
      fail($sformatf("%s: %0d frames sent after the reset with no frame received", phase, returned.size() - count_at_release));
    if (in_frame) fail($sformatf("%s: a frame is being sent after the reset with no frame received", phase));
  endtask

  task automatic pulse_reset(string phase);
    @(negedge ref_clk);
    reset_n = 0;
    $display("trunk_reset: %s: reset_n asserted", phase);
    #(20.0 * period_ns);
    reset_n = 1;
  endtask

  // Clear the send queue and the pins after a cut frame
  task automatic end_frame_in_progress();
    wait_sent();
    repeat (GAP_DIBITS) @(negedge ref_clk);
  endtask

  initial begin
    int tag;
    int count;
    realtime started;
    tag = 16'h0100;

    // Assert the reset by an edge, since a start at 0 gives no event to the asynchronous resets
    #2 reset_n = 0;
    #(16.0 * period_ns) reset_n = 1;
    #20000.0;
    $display("trunk_reset: core_clk period %0.4f ns, reset released and memory clear over", period_ns);

    line_rate_pair("after power-on reset", tag);
    tag += 2;

    // reset_n while a frame fills its buffer
    send_queue.push_back(nop_frame(tag));
    tag += 1;
    wait (first_byte_time.size() > 0);
    #20000.0;
    pulse_reset("during reception");
    count = returned.size();
    end_frame_in_progress();
    quiet_after_reset("during reception", count, 20000.0);
    line_rate_pair("after reset_n during reception", tag);
    tag += 2;

    // reset_n while a frame is in processing
    first_byte_time.delete();
    last_dibit_time.delete();
    count = returned.size();
    send_queue.push_back(nop_frame(tag));
    tag += 1;
    wait (last_dibit_time.size() > 0);
    #600.0;
    if (returned.size() != count || in_frame) fail("during processing: the frame returned before the reset");
    pulse_reset("during processing");
    quiet_after_reset("during processing", count, 20000.0);
    line_rate_pair("after reset_n during processing", tag);
    tag += 2;

    // reset_n while a long frame is returned and a short one waits for the transmitter
    first_byte_time.delete();
    last_dibit_time.delete();
    send_queue.push_back(nop_frame(tag, 1518));
    send_queue.push_back(nop_frame(tag + 1, 200));
    tag += 2;
    wait_sent();
    #3000.0;
    // Count the frame that the reset cuts off
    if (!in_frame) fail("during transmission: no frame being returned at the reset");
    count = returned.size() + (in_frame ? 1 : 0);
    pulse_reset("during transmission");
    quiet_after_reset("during transmission", count, 20000.0);
    count = returned.size();
    line_rate_pair("after reset_n during transmission", tag);
    tag += 2;

    // BIST hold while a frame fills its buffer
    first_byte_time.delete();
    send_queue.push_back(nop_frame(tag));
    tag += 1;
    wait (first_byte_time.size() > 0);
    #20000.0;
    @(negedge ref_clk);
    scan_en = 1;
    $display("trunk_reset: BIST request during reception");
    started = $realtime;
    while (bist_done !== 1'b1 && $realtime - started < 200000.0) @(negedge ref_clk);
    if (bist_done !== 1'b1) fail("BIST hold: bist_done never rose");
    scan_en = 0;
    count = returned.size();
    end_frame_in_progress();
    quiet_after_reset("BIST hold", count, 20000.0);
    line_rate_pair("after the BIST hold during reception", tag);

    if (failures != 0) begin
      $display("trunk_reset: FAIL, %0d checks failed", failures);
      $error("trunk buffers across resets");
    end else begin
      $display("trunk_reset: PASS, both buffers took line-rate frames after every reset in mid-traffic");
    end
    $finish;
  end

endmodule
