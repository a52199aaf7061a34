// Branch cycle start and end bench

module branch_cycle_tb;

  localparam logic [1:0] BRANCH = 2'd1;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        core_rst_n = 1'b1;
  logic        test_mode = 1'b0;

  logic        cycle_enable = 1'b0;
  logic [31:0] logical_address = '0;
  logic [10:0] frame_length = '0;
  logic [10:0] input_start = '0;
  logic [10:0] input_length = '0;
  logic [15:0] expected_wkc = '0;
  logic [15:0] timeout = 16'd40;

  logic        cycle_event = 1'b0;
  logic        bank_select = 1'b0;
  logic        swap_pending = 1'b0;
  logic        swap_request;

  logic        tx_valid;
  logic [7:0]  tx_data;
  logic        tx_last;
  logic        tx_ready = 1'b0;

  logic        rx_valid = 1'b0;
  logic [7:0]  rx_data = '0;
  logic        rx_first = 1'b0;
  logic        rx_last = 1'b0;
  logic        rx_good = 1'b0;
  logic [10:0] rx_length = '0;

  logic        bank_en;
  logic        bank_we;
  logic [8:0]  bank_addr;
  logic [31:0] bank_wdata;
  logic [3:0]  bank_wmask;
  logic [63:0] bank_rdata;

  logic        cycle_active;
  logic        last_clean;
  logic [7:0]  cycle_number;
  logic [15:0] clean_count;
  logic [15:0] dirty_count;
  logic [15:0] timeout_count;
  logic        led_link;
  logic        clock_request;

  int          passed = 0;
  int          failed = 0;
  int          request_cycles = 0;
  logic [7:0]  sent [$];
  logic        sent_done = 1'b0;
  logic        ring_start = 1'b0;
  logic        ring_busy = 1'b0;

  // Connect by name, so that outputs added on other levels stay open
  branch_engine #(.BRANCH(BRANCH)) dut (
    .clk, .rst_n, .core_rst_n, .test_mode, .clock_request,
    .cycle_enable, .logical_address, .frame_length, .input_start, .input_length, .expected_wkc, .timeout,
    .cycle_event, .bank_select, .swap_pending, .swap_request,
    .tx_valid, .tx_data, .tx_last, .tx_ready,
    .rx_valid, .rx_data, .rx_first, .rx_last, .rx_good, .rx_length,
    .bank_en, .bank_we, .bank_addr, .bank_wdata, .bank_wmask, .bank_rdata,
    .cycle_active, .last_clean, .cycle_number, .clean_count, .dirty_count, .timeout_count, .led_link
  );

  // Swap as swap_ctrl does with no trunk frame in process
  // The model stands in for swap_ctrl, whose ports differ between levels.
  always @(posedge clk) begin
    if (swap_request) begin
      bank_select <= !bank_select;
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_port
    bank_port #(.PARITY(1'(p))) u_port (
      .clk, .rst_n (core_rst_n), .test_mode, .bank_select,
      .trunk_en (1'b0), .trunk_we (1'b0), .trunk_addr ('0), .trunk_wdata ('0), .trunk_wmask ('0),
      .branch_en (bank_en), .branch_we (bank_we), .branch_addr (bank_addr), .branch_wdata (bank_wdata),
      .branch_wmask (bank_wmask),
      .bist_en (1'b0), .bist_we (1'b0), .bist_re (1'b0), .bist_addr ('0), .bist_wdata ('0),
      .rdata (bank_rdata[32*p +: 32])
    );
  end

  always #4 clk = ~clk;

  task automatic step();
    @(posedge clk);
    #1;
  endtask

  task automatic check(input string what, input longint got, input longint want);
    if (got == want) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: got %0h, want %0h", what, got, want);
    end
  endtask

  // Count the cycles with a swap request
  always @(negedge clk) begin
    if (swap_request) begin
      request_cycles++;
    end
  end

  // Take bytes at about line rate
  always @(posedge clk) begin
    if (tx_valid && tx_ready) begin
      sent.push_back(tx_data);
      if (tx_last) begin
        sent_done <= 1'b1;
      end
    end
    tx_ready <= $urandom % 8 == 0;
  end

  // Return the sent frame with the expected WKC, as a clean ring does
  task automatic ring();
    logic [7:0] frame [$];
    int         length;
    length = int'(frame_length);
    while (!sent_done) begin
      step();
    end
    foreach (sent[p]) frame.push_back(sent[p]);
    frame[26 + length] = expected_wkc[7:0];
    frame[27 + length] = expected_wkc[15:8];
    while (frame.size() < 60) frame.push_back(8'h00);
    repeat (4) frame.push_back(8'($urandom));
    foreach (frame[p]) begin
      repeat (1 + $urandom % 4) step();
      rx_valid = 1'b1;
      rx_data = frame[p];
      rx_first = p == 0;
      rx_last = p == frame.size() - 1;
      rx_good = rx_last;
      rx_length = rx_last ? 11'(frame.size()) : 11'd0;
      step();
      rx_valid = 1'b0;
      rx_first = 1'b0;
      rx_last = 1'b0;
      rx_good = 1'b0;
    end
  endtask

  // Run the ring for each started cycle
  always begin
    step();
    if (ring_start) begin
      ring_busy = 1'b1;
      ring_start = 1'b0;
      ring();
      ring_busy = 1'b0;
    end
  end

  task automatic start_cycle();
    sent.delete();
    sent_done = 1'b0;
    cycle_event = 1'b1;
    step();
    cycle_event = 1'b0;
    check("cycle started", cycle_active, 1);
  endtask

  task automatic wait_cycle_end();
    int waited;
    waited = 0;
    while (cycle_active && waited < 100000) begin
      step();
      waited++;
    end
    check("cycle ended", cycle_active, 0);
  endtask

  // Check the address field of the last frame sent
  task automatic check_address(input string name, input logic [31:0] want);
    logic [31:0] got;
    check({name, ": frame sent"}, sent.size() >= 22, 1);
    if (sent.size() < 22) return;
    got = {sent[21], sent[20], sent[19], sent[18]};
    check({name, ": address"}, got, want);
  endtask

  // Change BRANCH_LOGICAL_ADDRESS once a number of frame bytes have been taken
  task automatic address_change(input string name, input int taken);
    logic [31:0] address_at_start;
    $display("branch_cycle_tb: address changed after %0d bytes", taken);
    address_at_start = logical_address;
    start_cycle();
    while (sent.size() < taken) begin
      step();
    end
    logical_address = ~logical_address;
    wait_cycle_end();
    check_address(name, address_at_start);
  endtask

  // Reset the branch in the cycle after a clean cycle-end check
  task automatic reset_after_check();
    logic [15:0] clean_before;
    logic [15:0] dirty_before;
    logic        select_before;
    int          requests_before;
    $display("branch_cycle_tb: software reset after a clean check");
    clean_before = clean_count;
    dirty_before = dirty_count;
    select_before = bank_select;
    requests_before = request_cycles;
    start_cycle();
    ring_start = 1'b1;
    wait_cycle_end();

    // Assert the reset in the request cycle, the one in which cycle_active has fallen
    rst_n = 1'b0;
    step();
    check("reset after check: swap request cycles", request_cycles - requests_before, 1);
    check("reset after check: bank select", bank_select, !select_before);
    check("reset after check: clean count", clean_count, clean_before + 16'd1);
    check("reset after check: dirty count", dirty_count, dirty_before);
    check("reset after check: last clean", last_clean, 1);
    requests_before = request_cycles;
    repeat (4) step();
    rst_n = 1'b1;
    repeat (4) step();
    check("reset after check: no request after release", request_cycles, requests_before);
    check("reset after check: no cycle until event", cycle_active, 0);
  endtask

  initial begin
    logic select;
    #1;
    rst_n = 1'b0;
    core_rst_n = 1'b0;
    repeat (3) step();
    core_rst_n = 1'b1;
    step();
    rst_n = 1'b1;
    step();

    cycle_enable = 1'b1;
    frame_length = 11'd40;
    input_start = 11'd4;
    input_length = 11'd8;
    expected_wkc = 16'd3;

    // Write the address during the header
    $display("branch_cycle_tb: address held for the cycle");
    timeout = 16'd12;
    logical_address = 32'h1234_5678;
    address_change("change before byte 18", 4);
    // The engine loads the next byte as one is taken, so after 19 bytes byte 19
    // is already in its output register.
    address_change("change between bytes 19 and 20", 19);
    start_cycle();
    wait_cycle_end();
    check_address("unchanged address", logical_address);

    // Reset the branch in the swap request cycle
    timeout = 16'd40;
    reset_after_check();

    // Run the next cycle as usual
    $display("branch_cycle_tb: clean cycle after the reset");
    select = bank_select;
    start_cycle();
    ring_start = 1'b1;
    wait_cycle_end();
    while (ring_busy) step();
    repeat (3) step();
    check("clean cycle after reset: last clean", last_clean, 1);
    check("clean cycle after reset: number", cycle_number, 8'd4);
    check("clean cycle after reset: bank select", bank_select, !select);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("branch_cycle_tb: %0d checks failed", failed);
    end
    $finish;
  end

endmodule
