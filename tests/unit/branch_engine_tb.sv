// Branch cycle engine bench

module branch_engine_tb;

  localparam logic [1:0] BRANCH = 2'd2;

  typedef enum int {
    RETURN_CLEAN,
    RETURN_BAD_WKC,
    RETURN_BAD_FCS,
    RETURN_LONG,
    RETURN_OTHER_INDEX,
    RETURN_OTHER_TYPE,
    RETURN_OTHER_COMMAND,
    RETURN_NONE
  } return_kind_t;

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
  logic [15:0] timeout = 16'h0100;

  logic        cycle_event;
  logic        bank_select;
  logic        swap_pending;
  logic        swap_request;
  logic        trunk_busy = 1'b0;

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
  int          slow_port = 0;
  int          rx_gap = 9;
  logic [7:0]  sent [$];
  logic        sent_done = 1'b0;
  logic [7:0]  expected_number = '0;
  logic [7:0]  ring_inputs [2048];
  return_kind_t ring_kind = RETURN_CLEAN;
  logic        ring_start = 1'b0;
  logic        ring_busy = 1'b0;
  int          extra_event_delay = 0;
  logic        extra_event = 1'b0;
  logic        event_pulse = 1'b0;
  logic        event_on_swap = 1'b0;

  branch_engine #(.BRANCH(BRANCH)) dut (
    .*,
    .cycle_event (event_pulse | extra_event | (event_on_swap & swap_request))
  );

  swap_ctrl u_swap (
    .clk, .rst_n (core_rst_n), .test_mode, .swap_request, .trunk_busy, .bank_select, .swap_pending
  );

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

  // Reach the image through the SRAM models
  function automatic logic [7:0] image_byte(input int bank, input int i);
    logic [31:0] word;
    if (bank == 0) begin
      word = g_port[0].u_port.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[(i >> 2) % 512];
    end else begin
      word = g_port[1].u_port.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[(i >> 2) % 512];
    end
    return word[8 * (i % 4) +: 8];
  endfunction

  task automatic fill_bank(input int bank);
    for (int w = 0; w < 512; w++) begin
      if (bank == 0) begin
        g_port[0].u_port.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[w] = $urandom;
      end else begin
        g_port[1].u_port.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[w] = $urandom;
      end
    end
  endtask

  // Take bytes like mac_tx, at full speed or at about line rate
  always @(posedge clk) begin
    if (tx_valid && tx_ready) begin
      sent.push_back(tx_data);
      if (tx_last) begin
        sent_done <= 1'b1;
      end
    end
    if (slow_port != 0) begin
      tx_ready <= $urandom % 8 == 0;
    end else begin
      tx_ready <= $urandom % 4 != 0;
    end
  end

  // Build the frame the engine should send
  function automatic void expected_frame(input logic [7:0] image [], output logic [7:0] frame [$]);
    logic [10:0] header_length;
    header_length = frame_length + 11'd12;
    frame = {8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'(BRANCH),
             8'h88, 8'hA4, header_length[7:0], 8'({5'b00010, header_length[10:8]}),
             8'h0C, expected_number, logical_address[7:0], logical_address[15:8], logical_address[23:16],
             logical_address[31:24], frame_length[7:0], 8'({5'd0, frame_length[10:8]}), 8'h00, 8'h00};
    for (int i = 0; i < int'(frame_length); i++) begin
      frame.push_back(image[i]);
    end
    frame.push_back(8'h00);
    frame.push_back(8'h00);
  endfunction

  // Return the frame like the ring and mac_rx, following the transmission
  task automatic ring(input return_kind_t kind, input int delay);
    logic [7:0] frame [$];
    int         length;
    int         data_end;
    logic [15:0] wkc;
    length = int'(frame_length);
    data_end = 26 + length;
    wkc = kind == RETURN_BAD_WKC ? expected_wkc + 16'd1 : expected_wkc;
    for (int p = 0; p < 28 + length || p < 60; p++) begin
      logic [7:0] b;
      while (p >= 28 + length ? !sent_done : sent.size() < p + 1 + delay && !sent_done) begin
        step();
      end
      b = p < 28 + length ? sent[p] : 8'h00;
      if (p >= 26 && p < data_end) begin
        b = ring_inputs[p - 26];
      end
      if (p == data_end) begin
        b = wkc[7:0];
      end
      if (p == data_end + 1) begin
        b = wkc[15:8];
      end
      if (p == 17 && kind == RETURN_OTHER_INDEX) begin
        b = b + 8'd1;
      end
      if (p == 13 && kind == RETURN_OTHER_TYPE) begin
        b = 8'hA5;
      end
      if (p == 16 && kind == RETURN_OTHER_COMMAND) begin
        b = 8'h0A;
      end
      frame.push_back(b);
    end
    if (kind == RETURN_LONG) begin
      frame.push_back(8'h00);
    end
    repeat (4) frame.push_back(8'($urandom));
    foreach (frame[p]) begin
      repeat (1 + $urandom % rx_gap) step();
      rx_valid = 1'b1;
      rx_data = frame[p];
      rx_first = p == 0;
      rx_last = p == frame.size() - 1;
      rx_good = rx_last && kind != RETURN_BAD_FCS;
      rx_length = rx_last ? 11'(frame.size()) : 11'd0;
      step();
      rx_valid = 1'b0;
      rx_first = 1'b0;
      rx_last = 1'b0;
      rx_good = 1'b0;
    end
  endtask

  task automatic pulse_event();
    event_pulse = 1'b1;
    step();
    event_pulse = 1'b0;
  endtask

  // Raise one more cycle event after a delay
  always @(posedge clk) begin
    extra_event <= extra_event_delay == 1;
    if (extra_event_delay > 0) begin
      extra_event_delay <= extra_event_delay - 1;
    end
  end

  // Run the ring for each started cycle
  always begin
    step();
    if (ring_start) begin
      ring_busy = 1'b1;
      ring_start = 1'b0;
      ring(ring_kind, 4 + $urandom % 20);
      ring_busy = 1'b0;
    end
  end

  // Run one cycle and check the frame, the image, the swap and the counters
  task automatic run_cycle(input string name, input return_kind_t kind);
    logic [7:0]  image [];
    logic [7:0]  frame [$];
    logic [7:0]  after;
    int          working;
    int          started;
    int          length;
    bit          taken;
    bit          clean;
    logic [15:0] clean_before;
    logic [15:0] dirty_before;
    logic [15:0] timeouts_before;
    $display("cycle %0d: %s, L %0d", expected_number, name, frame_length);
    length = int'(frame_length);
    working = int'(bank_select);
    image = new[2048];
    for (int i = 0; i < 2048; i++) begin
      image[i] = image_byte(working, i);
      ring_inputs[i] = 8'($urandom);
    end
    clean_before = clean_count;
    dirty_before = dirty_count;
    timeouts_before = timeout_count;
    sent.delete();
    sent_done = 1'b0;
    pulse_event();
    check({name, ": cycle active"}, longint'(cycle_active), 1);
    started = 0;
    if (kind != RETURN_NONE) begin
      ring_kind = kind;
      ring_start = 1'b1;
    end
    while ((cycle_active || ring_start || ring_busy) && started < 100000) begin
      step();
      started++;
    end
    check({name, ": cycle ended"}, longint'(cycle_active), 0);

    // sent frame
    expected_frame(image, frame);
    check({name, ": sent length"}, sent.size(), frame.size());
    for (int i = 0; i < frame.size() && i < sent.size(); i++) begin
      if (sent[i] != frame[i]) begin
        check($sformatf("%s: sent byte %0d", name, i), sent[i], frame[i]);
        break;
      end
    end

    // counters and swap
    taken = kind inside {RETURN_CLEAN, RETURN_BAD_WKC, RETURN_BAD_FCS, RETURN_LONG};
    clean = kind == RETURN_CLEAN;
    repeat (3) step();
    check({name, ": clean count"}, clean_count, clean_before + 16'(clean));
    check({name, ": dirty count"}, dirty_count, dirty_before + 16'(!clean));
    check({name, ": timeouts"}, timeout_count, timeouts_before + 16'(!taken));
    check({name, ": last clean"}, last_clean, clean);
    check({name, ": led"}, led_link, clean);
    if (!trunk_busy) begin
      check({name, ": bank select"}, bank_select, clean ? 1 - working : working);
    end

    // input bytes written where they belong, nothing else touched
    for (int i = 0; i < 2048; i++) begin
      logic [7:0] want;
      want = image[i];
      if (taken && i < length && i >= int'(input_start) && i < int'(input_start) + int'(input_length)) begin
        want = ring_inputs[i];
      end
      after = image_byte(working, i);
      if (after != want) begin
        check($sformatf("%s: image byte %0d", name, i), after, want);
        break;
      end
    end
    expected_number++;
  endtask

  initial begin
    int started;
    #1;
    rst_n = 1'b0;
    core_rst_n = 1'b0;
    repeat (3) step();
    core_rst_n = 1'b1;
    step();
    rst_n = 1'b1;
    step();
    fill_bank(0);
    fill_bank(1);

    // idle, no cycle without enable
    check("idle", cycle_active, 0);
    pulse_event();
    check("no cycle without enable", cycle_active, 0);
    check("first cycle number", cycle_number, 0);

    cycle_enable = 1'b1;
    logical_address = 32'h1234_5678;
    expected_wkc = 16'd3;
    timeout = 16'd40;

    // clean cycles of several lengths
    frame_length = 11'd40;
    input_start = 11'd8;
    input_length = 11'd20;
    run_cycle("clean", RETURN_CLEAN);
    frame_length = 11'd1;
    input_start = 11'd0;
    input_length = 11'd1;
    run_cycle("one byte", RETURN_CLEAN);
    frame_length = 11'd31;
    input_start = 11'd3;
    input_length = 11'd100;
    run_cycle("padded", RETURN_CLEAN);
    frame_length = 11'd32;
    input_start = 11'd0;
    input_length = 11'd0;
    run_cycle("no inputs", RETURN_CLEAN);
    frame_length = 11'd0;
    run_cycle("empty datagram", RETURN_CLEAN);
    frame_length = 11'd203;
    input_start = 11'd101;
    input_length = 11'd77;
    rx_gap = 2;
    run_cycle("bursty receive", RETURN_CLEAN);
    rx_gap = 9;

    // dirty cycles leave the banks
    frame_length = 11'd64;
    input_start = 11'd16;
    input_length = 11'd16;
    run_cycle("bad WKC", RETURN_BAD_WKC);
    run_cycle("bad FCS", RETURN_BAD_FCS);
    run_cycle("longer frame", RETURN_LONG);

    // discarded frames end in a timeout
    timeout = 16'd12;
    run_cycle("other index", RETURN_OTHER_INDEX);
    run_cycle("other type", RETURN_OTHER_TYPE);
    run_cycle("other command", RETURN_OTHER_COMMAND);
    run_cycle("no return", RETURN_NONE);

    // timeout counts from the start of transmission
    $display("timeout time");
    timeout = 16'd3;
    frame_length = 11'd4;
    pulse_event();
    started = 0;
    while (cycle_active && started < 2000) begin
      step();
      started++;
    end
    check("timeout not early", longint'(started >= 3 * 128 - 2), 1);
    check("timeout not late", longint'(started <= 3 * 128 + 4), 1);
    expected_number++;
    timeout = 16'd40;

    // a long frame at line rate overlaps the return with the transmission
    slow_port = 1;
    timeout = 16'd300;
    frame_length = 11'd1486;
    input_start = 11'd0;
    input_length = 11'd1486;
    run_cycle("long at line rate", RETURN_CLEAN);
    frame_length = 11'd300;
    input_start = 11'd7;
    input_length = 11'd250;
    run_cycle("overlapped", RETURN_CLEAN);
    slow_port = 0;
    timeout = 16'd40;

    // skipped events
    $display("skipped events");
    frame_length = 11'd20;
    input_start = 11'd0;
    input_length = 11'd4;
    extra_event_delay = 20;
    run_cycle("event during cycle", RETURN_CLEAN);
    check("no second cycle", cycle_active, 0);
    event_on_swap = 1'b1;
    run_cycle("event with the swap request", RETURN_CLEAN);
    event_on_swap = 1'b0;
    check("no cycle on the old bank", cycle_active, 0);

    // swap held back by a trunk frame
    $display("swap behind trunk frame");
    trunk_busy = 1'b1;
    run_cycle("clean behind trunk frame", RETURN_CLEAN);
    check("swap pending", swap_pending, 1);
    pulse_event();
    check("no cycle while swap pending", cycle_active, 0);
    started = int'(bank_select);
    trunk_busy = 1'b0;
    step();
    check("swap after trunk frame", bank_select, 1 - started);
    check("swap done", swap_pending, 0);
    run_cycle("after pending swap", RETURN_CLEAN);

    // software reset ends the cycle without counting
    $display("software reset");
    frame_length = 11'd200;
    slow_port = 1;
    begin
      logic [15:0] clean_before;
      logic [15:0] dirty_before;
      logic        select_before;
      clean_before = clean_count;
      dirty_before = dirty_count;
      select_before = bank_select;
      pulse_event();
      repeat (300) step();
      check("active before reset", cycle_active, 1);
      rst_n = 1'b0;
      step();
      check("reset ends cycle", cycle_active, 0);
      check("reset keeps clean count", clean_count, clean_before);
      check("reset keeps dirty count", dirty_count, dirty_before);
      check("reset keeps number", cycle_number, expected_number);
      check("no bank access in reset", bank_en, 0);
      repeat (5) step();
      rst_n = 1'b1;
      step();
      check("no swap", bank_select, select_before);
      check("no cycle until event", cycle_active, 0);
      expected_number++;
    end
    repeat (40) step();
    slow_port = 0;
    frame_length = 11'd24;
    run_cycle("after software reset", RETURN_CLEAN);
    check("number after reset", cycle_number, expected_number - 1);

    // scan mode keeps the clock running without changing the function
    test_mode = 1'b1;
    run_cycle("clock always on", RETURN_CLEAN);
    test_mode = 1'b0;

    // chip reset starts the numbering again
    core_rst_n = 1'b0;
    rst_n = 1'b0;
    step();
    check("chip reset clears number", cycle_number, 0);
    check("chip reset clears clean count", clean_count, 0);
    check("chip reset clears led", led_link, 0);
    core_rst_n = 1'b1;
    rst_n = 1'b1;
    step();
    expected_number = '0;
    run_cycle("first after chip reset", RETURN_CLEAN);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
