// Core integration smoke test

`timescale 1ns / 1ps

module godavari_core_tb;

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

  always #4.2553 core_clk = ~core_clk;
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
      $display("FAIL %s: got %h, want %h", name, got, want);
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

  // Build a frame of register datagrams
  function automatic frame_t register_frame(input byte unsigned command, input logic [15:0] register_offset,
                                            input logic [31:0] data, input logic [15:0] wkc);
    frame_t frame;
    logic [15:0] ecat_header;
    for (int i = 0; i < 6; i++) frame.push_back(8'hFF);
    frame.push_back(8'h02);
    for (int i = 0; i < 5; i++) frame.push_back(8'h00);
    frame.push_back(8'h88);
    frame.push_back(8'hA4);
    ecat_header = 16'h1000 | 16'd16;
    frame.push_back(ecat_header[7:0]);
    frame.push_back(ecat_header[15:8]);
    frame.push_back(command);
    frame.push_back(8'h5A);
    frame.push_back(8'h00);
    frame.push_back(8'h00);
    frame.push_back(register_offset[7:0]);
    frame.push_back(register_offset[15:8]);
    frame.push_back(8'd4);
    frame.push_back(8'h00);
    frame.push_back(8'h00);
    frame.push_back(8'h00);
    for (int i = 0; i < 4; i++) frame.push_back(data[8*i +: 8]);
    frame.push_back(wkc[7:0]);
    frame.push_back(wkc[15:8]);
    while (frame.size() < 60) frame.push_back(8'h00);
    return frame;
  endfunction

  // Send a frame on the trunk receive pins
  task automatic send_frame(input frame_t frame);
    frame_t wire_bytes;
    logic [31:0] fcs;
    fcs = crc32(frame);
    for (int i = 0; i < 7; i++) wire_bytes.push_back(8'h55);
    wire_bytes.push_back(8'hD5);
    foreach (frame[i]) wire_bytes.push_back(frame[i]);
    for (int i = 0; i < 4; i++) wire_bytes.push_back(fcs[8*i +: 8]);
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
    repeat (48) @(negedge ref_clk);
  endtask

  // Collect frames from the trunk transmit pins
  frame_t received[$];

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

  // Check a returned frame against the expected one
  task automatic check_return(input string name, input frame_t want);
    frame_t got;
    frame_t body;
    logic [31:0] fcs;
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
    got = received.pop_front();
    check({name, " preamble"}, 32'(got.size() >= 8 && got[0] == 8'h55 && got[7] == 8'hD5), 32'd1);
    for (int i = 8; i < got.size() - 4; i++) body.push_back(got[i]);
    check({name, " length"}, 32'(body.size()), 32'(want.size()));
    fcs = {got[got.size() - 1], got[got.size() - 2], got[got.size() - 3], got[got.size() - 4]};
    check({name, " fcs"}, fcs, crc32(body));
    for (int i = 0; i < want.size() && i < body.size(); i++) begin
      check($sformatf("%s byte %0d", name, i), 32'(body[i]), 32'(want[i]));
    end
  endtask

  initial begin
    #300000;
    $display("FAIL watchdog");
    failed++;
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    // Start in test mode so that the falling reset passes the bypass of every
    // reset synchronizer; a two-state simulator starts the synchronizers at 0
    // and would otherwise show no reset edge to the flops behind clock gates.
    $display("godavari_core_tb: reset");
    #1;
    reset_n = 1'b0;
    #1;
    test_mode = 1'b0;
    #200;
    reset_n = 1'b1;

    $display("godavari_core_tb: memory clear");
    repeat (1200) @(posedge core_clk);

    $display("godavari_core_tb: register write frame");
    send_frame(register_frame(8'd5, 16'h0404, 32'hDEAD_BEEF, 16'd0));
    check_return("write frame", register_frame(8'd5, 16'h0404, 32'hDEAD_BEEF, 16'd1));

    $display("godavari_core_tb: register read frame");
    send_frame(register_frame(8'd4, 16'h0404, 32'h0000_0000, 16'd0));
    check_return("read frame", register_frame(8'd4, 16'h0404, 32'hDEAD_BEEF, 16'd1));

    $display("godavari_core_tb: chip identification");
    send_frame(register_frame(8'd7, 16'h0000, 32'h0000_0000, 16'd0));
    check_return("CHIP_ID frame", register_frame(8'd7, 16'h0000, 32'h4744_0001, 16'd1));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
