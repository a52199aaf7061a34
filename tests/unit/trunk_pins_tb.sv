// Trunk buffer hand-over at the pins

`timescale 1ns / 1ps

module trunk_pins_tb;

  localparam logic [31:0] CHIP_ID = 32'h4744_0001;
  localparam int BYTE_NS = 80;

  logic       core_clk = 1'b0;
  logic       ref_clk = 1'b0;
  logic       reset_n = 1'b1;
  logic       test_mode = 1'b1;
  logic [1:0] trunk_rxd = '0;
  logic       trunk_crs_dv = 1'b0;
  logic [1:0] trunk_txd;
  logic       trunk_tx_en;
  logic [7:0] branch_txd;
  logic [3:0] branch_tx_en;
  logic       mdc;
  logic       mdio_out;
  logic       mdio_oe;
  logic [3:0] sync;
  logic [3:0] led_link;
  logic       bist_done;
  logic       bist_fail;
  logic [3:0] scan_out;

  int passed = 0;
  int failed = 0;
  realtime core_half = 4.2553;

  always #(core_half) core_clk = ~core_clk;
  always #10 ref_clk = ~ref_clk;

  godavari_core dut (
    .core_clk      (core_clk),
    .ref_clk       (ref_clk),
    .reset_n       (reset_n),
    .test_mode     (test_mode),
    .scan_en       (1'b0),
    .trunk_rxd     (trunk_rxd),
    .trunk_crs_dv  (trunk_crs_dv),
    .trunk_rx_er   (1'b0),
    .trunk_txd     (trunk_txd),
    .trunk_tx_en   (trunk_tx_en),
    .branch_rxd    (8'd0),
    .branch_crs_dv (4'd0),
    .branch_rx_er  (4'd0),
    .branch_txd    (branch_txd),
    .branch_tx_en  (branch_tx_en),
    .mdc           (mdc),
    .mdio_out      (mdio_out),
    .mdio_oe       (mdio_oe),
    .mdio_in       (1'b1),
    .sync          (sync),
    .led_link      (led_link),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .scan_in       (4'd0),
    .scan_out      (scan_out)
  );

  typedef byte unsigned frame_t[$];

  task automatic check(input string name, input logic [31:0] got, input logic [31:0] want);
    if (got === want) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: got %0h, want %0h", name, got, want);
    end
  endtask

  function automatic logic [31:0] crc32(input frame_t bytes);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    foreach (bytes[i]) begin
      crc = crc ^ 32'(bytes[i]);
      for (int b = 0; b < 8; b++) begin
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
      end
    end
    return ~crc;
  endfunction

  // Build a frame of one datagram, padded with a pattern of its index
  // The size counts the FCS, as the receive checks do.
  function automatic frame_t datagram_frame(input byte unsigned command, input byte unsigned index,
                                            input logic [15:0] register_offset, input frame_t data,
                                            input logic [15:0] wkc, input int size);
    frame_t frame;
    logic [15:0] ecat_header;
    logic [15:0] data_length;
    data_length = 16'(data.size());
    for (int i = 0; i < 6; i++) frame.push_back(8'hFF);
    frame.push_back(8'h02);
    for (int i = 0; i < 5; i++) frame.push_back(8'h00);
    frame.push_back(8'h88);
    frame.push_back(8'hA4);
    ecat_header = 16'h1000 | (data_length + 16'd12);
    frame.push_back(ecat_header[7:0]);
    frame.push_back(ecat_header[15:8]);
    frame.push_back(command);
    frame.push_back(index);
    frame.push_back(8'h00);
    frame.push_back(8'h00);
    frame.push_back(register_offset[7:0]);
    frame.push_back(register_offset[15:8]);
    frame.push_back(data_length[7:0]);
    frame.push_back(data_length[15:8]);
    frame.push_back(8'h00);
    frame.push_back(8'h00);
    foreach (data[i]) frame.push_back(data[i]);
    frame.push_back(wkc[7:0]);
    frame.push_back(wkc[15:8]);
    while (frame.size() < size - 4) frame.push_back(8'(index + frame.size()));
    return frame;
  endfunction

  // Give the register bytes that a read from the chip registers returns
  function automatic frame_t register_bytes(input logic [31:0] words [$]);
    frame_t bytes;
    foreach (words[w]) begin
      for (int i = 0; i < 4; i++) bytes.push_back(words[w][8*i +: 8]);
    end
    return bytes;
  endfunction

  function automatic frame_t zero_bytes(input int count);
    frame_t bytes;
    repeat (count) bytes.push_back(8'h00);
    return bytes;
  endfunction

  // Drive bytes on the trunk receive pins, then drop crs_dv
  task automatic send_wire(input frame_t wire_bytes);
    foreach (wire_bytes[i]) begin
      for (int pair = 0; pair < 4; pair++) begin
        @(negedge ref_clk);
        trunk_crs_dv = 1'b1;
        trunk_rxd = wire_bytes[i][2*pair +: 2];
      end
    end
    @(negedge ref_clk);
    trunk_crs_dv = 1'b0;
    trunk_rxd = '0;
  endtask

  task automatic send_frame(input frame_t frame);
    frame_t wire_bytes;
    logic [31:0] fcs;
    fcs = crc32(frame);
    for (int i = 0; i < 7; i++) wire_bytes.push_back(8'h55);
    wire_bytes.push_back(8'hD5);
    foreach (frame[i]) wire_bytes.push_back(frame[i]);
    for (int i = 0; i < 4; i++) wire_bytes.push_back(fcs[8*i +: 8]);
    send_wire(wire_bytes);
  endtask

  task automatic idle(input int byte_times);
    repeat (4 * byte_times - 1) @(negedge ref_clk);
  endtask

  // Collect frames from the trunk transmit pins
  frame_t  received[$];
  realtime return_start[$];

  initial begin
    frame_t bytes;
    logic [7:0] shift;
    int pairs;
    logic in_frame;
    shift = '0;
    pairs = 0;
    in_frame = 1'b0;
    forever begin
      @(negedge ref_clk);
      if (trunk_tx_en) begin
        if (!in_frame) begin
          in_frame = 1'b1;
          pairs = 0;
          bytes.delete();
          return_start.push_back($realtime);
        end
        shift = {trunk_txd, shift[7:2]};
        pairs++;
        if (pairs % 4 == 0) begin
          bytes.push_back(shift);
        end
      end else if (in_frame) begin
        in_frame = 1'b0;
        received.push_back(bytes);
      end
    end
  end

  // Take the next returned frame apart, or report none
  task automatic next_return(input string name, output bit found, output frame_t body);
    frame_t got;
    logic [31:0] fcs;
    found = 1'b0;
    body.delete();
    fork
      begin
        wait (received.size() > 0);
      end
      begin
        repeat (20000) @(posedge core_clk);
      end
    join_any
    disable fork;
    if (received.size() == 0) begin
      failed++;
      $display("FAIL %s: no frame returned", name);
      return;
    end
    found = 1'b1;
    got = received.pop_front();
    check({name, " preamble"}, 32'(got.size() >= 12 && got[0] == 8'h55 && got[7] == 8'hD5), 32'd1);
    if (got.size() < 12) return;
    for (int i = 8; i < got.size() - 4; i++) body.push_back(got[i]);
    fcs = {got[got.size() - 1], got[got.size() - 2], got[got.size() - 3], got[got.size() - 4]};
    check({name, " fcs"}, fcs, crc32(body));
  endtask

  // Compare a returned frame with the expected one, stopping at the first wrong byte
  // The index byte names the frame that came back, so a repeated or spliced
  // frame shows up there first.
  task automatic compare(input string name, input frame_t body, input frame_t want);
    if (body.size() > 17 && body[17] != want[17]) begin
      failed++;
      $display("FAIL %s: got the frame of index 0x%0h, want index 0x%0h", name, body[17], want[17]);
      return;
    end
    check({name, " length"}, 32'(body.size()), 32'(want.size()));
    for (int i = 0; i < want.size() && i < body.size(); i++) begin
      if (body[i] != want[i]) begin
        check($sformatf("%s byte %0d", name, i), 32'(body[i]), 32'(want[i]));
        return;
      end
    end
    passed++;
  endtask

  // Read TRUNK_RX_FRAMES, TRUNK_RX_ERRORS and TRUNK_RX_DROPS in one frame
  task automatic read_counters(input string name, output bit found, output logic [15:0] frames,
                               output logic [15:0] errors, output logic [15:0] drops);
    frame_t body;
    send_frame(datagram_frame(8'd4, 8'h3C, 16'h0010, zero_bytes(12), 16'd0, 64));
    next_return(name, found, body);
    frames = 'x;
    errors = 'x;
    drops = 'x;
    if (!found || body.size() < 40) return;
    check({name, " wkc"}, 32'({body[39], body[38]}), 32'd1);
    frames = {body[27], body[26]};
    errors = {body[31], body[30]};
    drops = {body[35], body[34]};
  endtask

  // Reset the chip and wait for the memory clear
  task automatic reset_chip();
    reset_n = 1'b0;
    #200;
    reset_n = 1'b1;
    repeat (1200) @(posedge core_clk);
    received.delete();
    return_start.delete();
  endtask

  // Send two one-byte runts, then good frames
  // Each runt ends on its first byte, which mac_rx marks first and last at once.
  task automatic one_byte_runts();
    frame_t runt;
    bit found;
    logic [15:0] frames;
    logic [15:0] errors;
    logic [15:0] drops;
    for (int i = 0; i < 7; i++) runt.push_back(8'h55);
    runt.push_back(8'hD5);
    runt.push_back(8'hA5);

    $display("trunk_pins_tb: one-byte runts");
    reset_chip();
    send_wire(runt);
    idle(12);
    send_wire(runt);
    #100us;
    read_counters("frame after two runts", found, frames, errors, drops);
    if (found) begin
      check("runts counted as errors", 32'(errors), 32'd2);
      check("no drops after runts", 32'(drops), 32'd0);
    end
    read_counters("second frame after two runts", found, frames, errors, drops);
    if (found) begin
      check("still no drops", 32'(drops), 32'd0);
      check("frames processed after runts", 32'(frames), 32'd1);
    end
  endtask

  // Return a long frame while two short frames and a medium one arrive
  // The first short frame waits in buffer 1 behind the long frame's return.
  // The second fills buffer 0 behind the long frame's transmitter and ends
  // lead byte times before the long return does. The medium frame follows
  // after the minimum gap and lands in buffer 1 once the first short frame's
  // transmitter hands it back, or is dropped.
  task automatic overload(input int lead, input int medium_size);
    frame_t  requests [4];
    frame_t  replies [4];
    string   names [4];
    frame_t  body;
    bit      found;
    int      returned;
    string   name;
    string   outcome;
    logic [15:0] frames;
    logic [15:0] errors;
    logic [15:0] drops;
    realtime second_start;

    names = '{"long frame", "first short frame", "second short frame", "medium frame"};
    requests[0] = datagram_frame(8'd7, 8'h40, 16'h0000, zero_bytes(8), 16'd0, 849);
    replies[0] = datagram_frame(8'd7, 8'h40, 16'h0000, register_bytes('{CHIP_ID, 32'd0}), 16'd1, 849);
    requests[1] = datagram_frame(8'd7, 8'h51, 16'h0000, zero_bytes(4), 16'd0, 64);
    replies[1] = datagram_frame(8'd7, 8'h51, 16'h0000, register_bytes('{CHIP_ID}), 16'd1, 64);
    requests[2] = datagram_frame(8'd7, 8'h62, 16'h0000, zero_bytes(4), 16'd0, 64);
    replies[2] = datagram_frame(8'd7, 8'h62, 16'h0000, register_bytes('{CHIP_ID}), 16'd1, 64);
    requests[3] = datagram_frame(8'd7, 8'h73, 16'h0000, zero_bytes(4), 16'd0, medium_size);
    replies[3] = datagram_frame(8'd7, 8'h73, 16'h0000, register_bytes('{CHIP_ID}), 16'd1, medium_size);

    reset_chip();
    send_frame(requests[0]);
    idle(12);
    send_frame(requests[1]);

    // Time the second short frame from the start of the long return
    wait (return_start.size() > 0);
    second_start = return_start[0] + (8 + 849 - 8 - 64 - lead) * BYTE_NS;
    while ($realtime < second_start) @(negedge ref_clk);
    send_frame(requests[2]);
    idle(12);
    send_frame(requests[3]);
    #60us;

    // Check the returns in order, the medium frame whole or not at all
    returned = received.size();
    for (int f = 0; f < 4 && f < returned; f++) begin
      name = $sformatf("lead %0d: return %0d", lead, f + 1);
      next_return(name, found, body);
      compare({name, " (", names[f], ")"}, body, replies[f]);
    end
    check($sformatf("lead %0d: frames returned", lead), 32'(returned == 3 || returned == 4), 32'd1);

    // Check that a dropped medium frame is counted
    read_counters($sformatf("lead %0d: counters", lead), found, frames, errors, drops);
    if (found) begin
      check($sformatf("lead %0d: errors", lead), 32'(errors), 32'd0);
      check($sformatf("lead %0d: drops", lead), 32'(drops), 32'(returned == 3));
      check($sformatf("lead %0d: frames", lead), 32'(frames), 32'(returned));
    end
    outcome = returned == 4 ? "returned" : "dropped";
    $display("trunk_pins_tb: overload at %0.4f ns, lead %0d byte times, medium frame of %0d bytes %s",
             2.0 * core_half, lead, medium_size, outcome);
  endtask

  initial begin
    #30ms;
    $display("FAIL watchdog");
    failed++;
    $display("%0d passed, %0d failed", passed, failed);
    $error("trunk_pins_tb: watchdog");
    $finish;
  end

  initial begin
    realtime halves [2];

    // Start in test mode so that the falling reset passes the bypass of every
    // reset synchronizer, as the core bench does.
    $display("trunk_pins_tb: reset");
    #1;
    reset_n = 1'b0;
    #1;
    test_mode = 1'b0;
    #200;
    reset_n = 1'b1;
    repeat (1200) @(posedge core_clk);

    one_byte_runts();

    // Sweep the lead at the released core period and at the 125 MHz grade's.
    // A medium frame that starts within about 1 us of the hand-back of buffer 1
    // at its second word read catches up with the transmitter's reads, which
    // happens at a lead of 31 to 43 byte times at either period.
    halves = '{4.2553, 4.0};
    foreach (halves[h]) begin
      core_half = halves[h];
      $display("trunk_pins_tb: overload sweep at %0.4f ns", 2.0 * core_half);
      for (int lead = 18; lead <= 46; lead++) begin
        overload(lead, 200 + 100 * (lead % 3));
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("trunk_pins_tb: %0d checks failed", failed);
    end
    $finish;
  end

endmodule
