// Register file unit test

`timescale 1ns / 1ps

module reg_file_tb;

  logic             clk = 1'b0;
  logic             rst_n = 1'b1;
  logic             reg_read = 1'b0;
  logic             reg_write = 1'b0;
  logic [11:2]      reg_address = '0;
  logic [31:0]      reg_wdata = '0;
  logic [3:0]       reg_wmask = '0;
  logic [31:0]      reg_rdata;
  logic             reg_write_accepted;
  logic             window_write;
  logic             window_read;
  logic [4:0]       window_index;
  logic [1:0]       window_field;
  logic [31:0]      window_wdata;
  logic [3:0]       window_wmask;
  logic [31:0]      window_rdata;
  logic [15:0]      station_address;
  logic             clear_done = 1'b0;
  logic             bist_done = 1'b0;
  logic             bist_fail = 1'b0;
  logic [3:0]       bank_select = '0;
  logic [3:0]       swap_pending = '0;
  logic             rx_drop = 1'b0;
  logic             rx_error = 1'b0;
  logic             frame_processed = 1'b0;
  logic             frame_overrun = 1'b0;
  logic             mdio_start;
  logic             mdio_write;
  logic [4:0]       mdio_phy_address;
  logic [4:0]       mdio_register_address;
  logic [15:0]      mdio_write_data;
  logic             mdio_busy = 1'b0;
  logic [15:0]      mdio_read_data = '0;
  logic [3:0]       cycle_enable;
  logic [3:0]       software_reset;
  logic [3:0][31:0] logical_address;
  logic [3:0][10:0] frame_length;
  logic [3:0][10:0] input_start;
  logic [3:0][10:0] input_length;
  logic [3:0][15:0] expected_wkc;
  logic [3:0][15:0] timeout;
  logic [3:0]       last_clean = '0;
  logic [3:0]       cycle_active = '0;
  logic [3:0][7:0]  cycle_number = '0;
  logic [3:0][15:0] clean_count = '0;
  logic [3:0][15:0] dirty_count = '0;
  logic [3:0][15:0] timeout_count = '0;
  logic [3:0]       dc_write_valid;
  logic [2:0]       dc_write_select;
  logic [63:0]      dc_write_data;
  logic [3:0]       dc_domain_ready = 4'hF;
  logic [3:0][63:0] dc_system_time = '0;
  logic [3:0][63:0] dc_tx_timestamp = '0;
  logic [3:0][63:0] dc_rx_timestamp = '0;

  int passed = 0;
  int failed = 0;

  always #4 clk = ~clk;

  reg_file dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .test_mode             (1'b0),
    .reg_read              (reg_read),
    .reg_write             (reg_write),
    .reg_address           (reg_address),
    .reg_wdata             (reg_wdata),
    .reg_wmask             (reg_wmask),
    .reg_rdata             (reg_rdata),
    .reg_write_accepted    (reg_write_accepted),
    .window_write          (window_write),
    .window_read           (window_read),
    .window_index          (window_index),
    .window_field          (window_field),
    .window_wdata          (window_wdata),
    .window_wmask          (window_wmask),
    .window_rdata          (window_rdata),
    .station_address       (station_address),
    .clear_done            (clear_done),
    .bist_done             (bist_done),
    .bist_fail             (bist_fail),
    .bank_select           (bank_select),
    .swap_pending          (swap_pending),
    .rx_drop               (rx_drop),
    .rx_error              (rx_error),
    .frame_processed       (frame_processed),
    .frame_overrun         (frame_overrun),
    .mdio_start            (mdio_start),
    .mdio_write            (mdio_write),
    .mdio_phy_address      (mdio_phy_address),
    .mdio_register_address (mdio_register_address),
    .mdio_write_data       (mdio_write_data),
    .mdio_busy             (mdio_busy),
    .mdio_read_data        (mdio_read_data),
    .cycle_enable          (cycle_enable),
    .software_reset        (software_reset),
    .logical_address       (logical_address),
    .frame_length          (frame_length),
    .input_start           (input_start),
    .input_length          (input_length),
    .expected_wkc          (expected_wkc),
    .timeout               (timeout),
    .last_clean            (last_clean),
    .cycle_active          (cycle_active),
    .cycle_number          (cycle_number),
    .clean_count           (clean_count),
    .dirty_count           (dirty_count),
    .timeout_count         (timeout_count),
    .dc_write_valid        (dc_write_valid),
    .dc_write_select       (dc_write_select),
    .dc_write_data         (dc_write_data),
    .dc_domain_ready       (dc_domain_ready),
    .dc_system_time        (dc_system_time),
    .dc_tx_timestamp       (dc_tx_timestamp),
    .dc_rx_timestamp       (dc_rx_timestamp)
  );

  // Model the window table storage
  logic [23:0][2:0][31:0] windows = '0;

  assign window_rdata = windows[window_index][window_field];

  always_ff @(posedge clk) begin
    if (window_write) begin
      for (int i = 0; i < 4; i++) begin
        if (window_wmask[i]) begin
          windows[window_index][window_field][8*i +: 8] <= window_wdata[8*i +: 8];
        end
      end
    end
  end

  // Record DC posts
  int          post_count = 0;
  logic [3:0]  post_valid;
  logic [2:0]  post_select;
  logic [63:0] post_data;

  always_ff @(posedge clk) begin
    if (|dc_write_valid) begin
      post_count <= post_count + 1;
      post_valid <= dc_write_valid;
      post_select <= dc_write_select;
      post_data <= dc_write_data;
    end
  end

  // Count MDIO starts
  int start_count = 0;

  always_ff @(posedge clk) begin
    if (mdio_start) begin
      start_count <= start_count + 1;
    end
  end

  task automatic check(input string name, input logic [63:0] got, input logic [63:0] want);
    if (got === want) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: got %h, want %h", name, got, want);
    end
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data, input logic [3:0] mask,
                           input logic accept);
    @(negedge clk);
    reg_write = 1'b1;
    reg_address = address[11:2];
    reg_wdata = data;
    reg_wmask = mask;
    #1;
    check($sformatf("accept %h", address), 64'(reg_write_accepted), 64'(accept));
    @(negedge clk);
    reg_write = 1'b0;
    reg_wmask = '0;
    @(negedge clk);
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    @(negedge clk);
    reg_read = 1'b1;
    reg_address = address[11:2];
    @(negedge clk);
    reg_read = 1'b0;
    data = reg_rdata;
  endtask

  task automatic expect_reg(input string name, input logic [11:0] address, input logic [31:0] want);
    logic [31:0] data;
    read_reg(address, data);
    check(name, 64'(data), 64'(want));
  endtask

  task automatic pulse(ref logic signal);
    @(negedge clk);
    signal = 1'b1;
    @(negedge clk);
    signal = 1'b0;
  endtask

  logic [31:0] word;

  initial begin
    $display("reg_file_tb: reset");
    #1;
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    $display("reg_file_tb: reset values");
    expect_reg("CHIP_ID", 12'h000, 32'h4744_0001);
    expect_reg("STATION_ADDRESS", 12'h004, 32'h0);
    expect_reg("WINDOW_COUNT", 12'h00C, 32'd24);
    expect_reg("TIMEOUT 2", 12'h514, 32'h0100);
    expect_reg("BRANCH_CONTROL 3", 12'h580, 32'h0);
    expect_reg("OFFSET 1", 12'h888, 32'h0);
    check("timeout outputs", 64'(timeout), {4{16'h0100}});

    $display("reg_file_tb: chip registers");
    write_reg(12'h004, 32'hFFFF_1234, 4'b0011, 1'b1);
    expect_reg("STATION_ADDRESS", 12'h004, 32'h0000_1234);
    check("station output", 64'(station_address), 64'h1234);
    write_reg(12'h004, 32'h0000_AB00, 4'b0010, 1'b1);
    expect_reg("STATION_ADDRESS byte 1", 12'h004, 32'h0000_AB34);
    write_reg(12'h000, 32'h1, 4'b1111, 1'b0);
    expect_reg("CHIP_ID after write", 12'h000, 32'h4744_0001);
    write_reg(12'h02C, 32'h1, 4'b1111, 1'b0);
    expect_reg("unlisted", 12'h02C, 32'h0);
    write_reg(12'hC00, 32'h1, 4'b1111, 1'b0);
    expect_reg("top quarter", 12'hC00, 32'h0);
    write_reg(12'h004, 32'h0, 4'b0000, 1'b0);
    clear_done = 1'b1;
    bist_fail = 1'b1;
    bank_select = 4'b0101;
    swap_pending = 4'b1000;
    expect_reg("CHIP_STATUS", 12'h008, 32'h0000_8505);
    clear_done = 1'b0;
    bist_fail = 1'b0;
    bist_done = 1'b1;
    expect_reg("CHIP_STATUS done", 12'h008, 32'h0000_8502);

    $display("reg_file_tb: counters");
    repeat (3) pulse(frame_processed);
    repeat (2) pulse(rx_error);
    pulse(rx_drop);
    repeat (4) pulse(frame_overrun);
    expect_reg("TRUNK_RX_FRAMES", 12'h010, 32'd3);
    expect_reg("TRUNK_RX_ERRORS", 12'h014, 32'd2);
    expect_reg("TRUNK_RX_DROPS", 12'h018, 32'd1);
    expect_reg("TRUNK_OVERRUNS", 12'h01C, 32'd4);
    write_reg(12'h010, 32'h0, 4'b1111, 1'b0);
    @(negedge clk);
    rx_drop = 1'b1;
    repeat (65535) @(negedge clk);
    rx_drop = 1'b0;
    expect_reg("TRUNK_RX_DROPS wrap", 12'h018, 32'd0);

    $display("reg_file_tb: MDIO");
    write_reg(12'h024, 32'h0000_BEEF, 4'b0011, 1'b1);
    write_reg(12'h020, 32'h8000_0000 | (32'd1 << 10) | (32'd9 << 5) | 32'd3, 4'b1111, 1'b1);
    check("mdio fields", 64'({mdio_write, mdio_register_address, mdio_phy_address, mdio_write_data}),
          64'({1'b1, 5'd9, 5'd3, 16'hBEEF}));
    check("mdio start", 64'(start_count), 64'd1);
    mdio_busy = 1'b1;
    expect_reg("MDIO_CONTROL busy", 12'h020, 32'h8000_0000 | (32'd1 << 10) | (32'd9 << 5) | 32'd3);
    write_reg(12'h020, 32'h8000_0000, 4'b1000, 1'b1);
    check("mdio start while busy", 64'(start_count), 64'd1);
    mdio_busy = 1'b0;
    write_reg(12'h020, 32'h0000_0000, 4'b1000, 1'b1);
    check("mdio no start", 64'(start_count), 64'd1);
    mdio_read_data = 16'h5A5A;
    expect_reg("MDIO_READ_DATA", 12'h028, 32'h0000_5A5A);
    expect_reg("MDIO_WRITE_DATA", 12'h024, 32'h0000_BEEF);

    $display("reg_file_tb: window table");
    write_reg(12'h100, 32'h0000_0010, 4'b1111, 1'b1);
    write_reg(12'h104, 32'h0000_0020, 4'b1111, 1'b1);
    write_reg(12'h278, 32'h8102_0005, 4'b1111, 1'b1);
    write_reg(12'h10C, 32'h1, 4'b1111, 1'b0);
    write_reg(12'h280, 32'h1, 4'b1111, 1'b0);
    check("window 23 map", 64'(windows[23][2]), 64'h8102_0005);
    expect_reg("WINDOW_START 0", 12'h100, 32'h10);
    expect_reg("WINDOW_END 0", 12'h104, 32'h20);
    expect_reg("WINDOW_MAP 23", 12'h278, 32'h8102_0005);
    expect_reg("window pad", 12'h10C, 32'h0);
    expect_reg("beyond window 23", 12'h280, 32'h0);

    $display("reg_file_tb: branch registers");
    for (int k = 0; k < 4; k++) begin
      logic [11:0] base;
      base = 12'h400 + 12'(k * 128);
      write_reg(base + 12'h00, 32'h3, 4'b0001, 1'b1);
      write_reg(base + 12'h04, 32'h1000_0000 + 32'(k), 4'b1111, 1'b1);
      write_reg(base + 12'h08, 32'hFFFF_FFFF, 4'b1111, 1'b1);
      write_reg(base + 12'h0C, 32'h0123_0045 + 32'(k), 4'b1111, 1'b1);
      write_reg(base + 12'h10, 32'h0000_00A0 + 32'(k), 4'b0001, 1'b1);
      write_reg(base + 12'h14, 32'h0000_0200, 4'b0010, 1'b1);
      write_reg(base + 12'h18, 32'h1, 4'b1111, 1'b0);
      write_reg(base + 12'h28, 32'h1, 4'b1111, 1'b0);
    end
    check("cycle_enable", 64'(cycle_enable), 64'hF);
    check("software_reset", 64'(software_reset), 64'hF);
    check("logical_address 2", 64'(logical_address[2]), 64'h1000_0002);
    check("frame_length 1", 64'(frame_length[1]), 64'h7FF);
    check("input_start 3", 64'(input_start[3]), 64'h048);
    check("input_length 3", 64'(input_length[3]), 64'h123);
    check("expected_wkc 0", 64'(expected_wkc[0]), 64'h00A0);
    check("timeout 1", 64'(timeout[1]), 64'h0200);
    write_reg(12'h500, 32'h1, 4'b0001, 1'b1);
    check("software_reset released", 64'(software_reset), 64'hB);
    expect_reg("BRANCH_CONTROL 2", 12'h500, 32'h1);
    expect_reg("INPUT_AREA 3", 12'h58C, 32'h0123_0048);
    expect_reg("FRAME_LENGTH 1", 12'h488, 32'h7FF);
    bank_select = 4'b0100;
    swap_pending = 4'b0100;
    last_clean = 4'b0100;
    cycle_active = 4'b0100;
    cycle_number[2] = 8'hC3;
    clean_count[2] = 16'h1111;
    dirty_count[2] = 16'h2222;
    timeout_count[2] = 16'h3333;
    expect_reg("BRANCH_STATUS 2", 12'h518, 32'h0000_C30F);
    expect_reg("BRANCH_STATUS 1", 12'h498, 32'h0000_0000);
    expect_reg("CLEAN_CYCLES 2", 12'h51C, 32'h1111);
    expect_reg("DIRTY_CYCLES 2", 12'h520, 32'h2222);
    expect_reg("TIMEOUTS 2", 12'h524, 32'h3333);
    expect_reg("CYCLE_AGE 2", 12'h528, 32'h0);

    $display("reg_file_tb: DC registers");
    dc_system_time[1] = 64'h0102_0304_0506_0708;
    dc_tx_timestamp[1] = 64'h1112_1314_1516_1718;
    dc_rx_timestamp[3] = 64'h2122_2324_2526_2728;
    expect_reg("SYSTEM_TIME 1 low", 12'h880, 32'h0506_0708);
    expect_reg("SYSTEM_TIME 1 high", 12'h884, 32'h0102_0304);
    expect_reg("TX_TIMESTAMP 1 high", 12'h8AC, 32'h1112_1314);
    expect_reg("RX_TIMESTAMP 3 low", 12'h9B0, 32'h2526_2728);
    write_reg(12'h880, 32'h1, 4'b1111, 1'b0);
    write_reg(12'h894, 32'h1, 4'b1111, 1'b0);

    write_reg(12'h888, 32'hAAAA_5555, 4'b1111, 1'b1);
    check("no post on low word", 64'(post_count), 64'd0);
    write_reg(12'h88C, 32'h0000_00CC, 4'b0001, 1'b1);
    check("no post without top byte", 64'(post_count), 64'd0);
    write_reg(12'h88C, 32'h1200_0000, 4'b1000, 1'b1);
    check("offset post", 64'(post_count), 64'd1);
    check("offset post unit", 64'(post_valid), 64'b0010);
    check("offset post select", 64'(post_select), 64'd0);
    check("offset post data", post_data, 64'h1200_00CC_AAAA_5555);
    expect_reg("OFFSET 1 high", 12'h88C, 32'h1200_00CC);

    write_reg(12'h990, 32'hFFFF_FFF0, 4'b1111, 1'b1);
    check("drift post", 64'(post_count), 64'd2);
    check("drift post unit", 64'(post_valid), 64'b1000);
    check("drift post select", 64'(post_select), 64'd1);
    check("drift post data", post_data, 64'h0000_0000_FFFF_FFF0);

    write_reg(12'h818, 32'h9ABC_DEF0, 4'b1111, 1'b1);
    write_reg(12'h81C, 32'h1234_5678, 4'b1111, 1'b1);
    check("sync start post", 64'({post_valid, 1'b0, post_select}), 64'({4'b0001, 1'b0, 3'd2}));
    check("sync start data", post_data, 64'h1234_5678_9ABC_DEF0);
    write_reg(12'h920, 32'h000F_4240, 4'b1111, 1'b1);
    check("sync period post", 64'({post_valid, 1'b0, post_select}), 64'({4'b0100, 1'b0, 3'd3}));
    check("sync period data", post_data, 64'h000F_4240);
    write_reg(12'h924, 32'hFFFF_FFFF, 4'b1111, 1'b1);
    check("sync control post", 64'({post_valid, 1'b0, post_select}), 64'({4'b0100, 1'b0, 3'd4}));
    check("sync control data", post_data, 64'h0000_FF01);
    expect_reg("SYNC_CONTROL 2", 12'h924, 32'h0000_FF01);
    expect_reg("SYNC_PERIOD 2", 12'h920, 32'h000F_4240);
    expect_reg("SYNC_START 0 low", 12'h818, 32'h9ABC_DEF0);
    expect_reg("DRIFT 3", 12'h990, 32'hFFFF_FFF0);
    check("post count", 64'(post_count), 64'd5);

    dc_domain_ready = 4'b1011;
    write_reg(12'h908, 32'h7777_7777, 4'b1111, 1'b0);
    write_reg(12'h90C, 32'h7777_7777, 4'b1111, 1'b0);
    check("dropped post", 64'(post_count), 64'd5);
    expect_reg("OFFSET 2 after drop", 12'h908, 32'h0);
    write_reg(12'h988, 32'h0000_0001, 4'b1111, 1'b1);
    check("other unit still written", 64'(post_count), 64'd5);
    dc_domain_ready = 4'hF;

    $display("reg_file_tb: back-to-back posts");
    @(negedge clk);
    reg_write = 1'b1;
    reg_wmask = 4'b1111;
    reg_address = 10'(12'h80C >> 2);
    reg_wdata = 32'h0000_0011;
    @(negedge clk);
    reg_address = 10'(12'h810 >> 2);
    reg_wdata = 32'h0000_0022;
    @(negedge clk);
    reg_write = 1'b0;
    reg_wmask = '0;
    @(negedge clk);
    check("two posts", 64'(post_count), 64'd7);
    check("second post select", 64'(post_select), 64'd1);
    check("second post data", post_data, 64'h22);

    $display("reg_file_tb: read during write");
    @(negedge clk);
    reg_write = 1'b1;
    reg_read = 1'b1;
    reg_wmask = 4'b1111;
    reg_address = 10'(12'h004 >> 2);
    reg_wdata = 32'h0000_7777;
    @(negedge clk);
    reg_write = 1'b0;
    reg_read = 1'b0;
    check("read returns old value", 64'(reg_rdata), 64'h0000_AB34);
    read_reg(12'h004, word);
    check("write landed", 64'(word), 64'h7777);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
