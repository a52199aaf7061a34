// Distributed-clock unit test

`timescale 1ns/1ps

module dc_unit_tb;

  localparam logic [2:0] SELECT_OFFSET = 3'd0;
  localparam logic [2:0] SELECT_DRIFT = 3'd1;
  localparam logic [2:0] SELECT_SYNC_START = 3'd2;
  localparam logic [2:0] SELECT_SYNC_PERIOD = 3'd3;
  localparam logic [2:0] SELECT_SYNC_CONTROL = 3'd4;

  logic        ref_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        ref_rst_n = 1'b1;
  logic        core_rst_n = 1'b1;
  logic        tx_sof = 1'b0;
  logic        rx_sof = 1'b0;
  logic        trunk_sof = 1'b0;
  logic        sync_out;
  logic        write_valid = 1'b0;
  logic [2:0]  write_select = 3'd0;
  logic [63:0] write_data = 64'd0;
  logic        snapshot_load = 1'b0;
  logic        snapshot_buffer = 1'b0;
  logic        read_buffer = 1'b0;
  logic        frame_in_process = 1'b0;
  logic [63:0] system_time;
  logic [63:0] tx_timestamp;
  logic [63:0] rx_timestamp;
  logic        domain_ready;
  logic        cycle_event;
  logic        ref_clock_request;
  logic        core_clock_request;
  logic [1:0]  ref_wake = 2'b00;
  logic [1:0]  core_wake = 2'b00;

  int burst_gap = 3;
  // Assert reset with an edge, so that four-state simulation sees it
  initial #0.1 ref_rst_n = 1'b0;
  initial #0.1 core_rst_n = 1'b0;

  int passed = 0;
  int failed = 0;

  always #10 ref_clk = ~ref_clk;
  always #4.2553 core_clk = ~core_clk;

  dc_unit dut (
    .ref_clk            (ref_clk),
    .ref_rst_n          (ref_rst_n),
    .tx_sof             (tx_sof),
    .rx_sof             (rx_sof),
    .trunk_sof          (trunk_sof),
    .sync_out           (sync_out),
    .ref_wake           (ref_wake[1]),
    .ref_clock_request  (ref_clock_request),
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .test_mode          (1'b0),
    .core_wake          (core_wake[1]),
    .core_clock_request (core_clock_request),
    .write_valid        (write_valid),
    .write_select       (write_select),
    .write_data         (write_data),
    .snapshot_load      (snapshot_load),
    .snapshot_buffer    (snapshot_buffer),
    .read_buffer        (read_buffer),
    .frame_in_process   (frame_in_process),
    .system_time        (system_time),
    .tx_timestamp       (tx_timestamp),
    .rx_timestamp       (rx_timestamp),
    .domain_ready       (domain_ready),
    .cycle_event        (cycle_event)
  );

  // Wake each side from the other's clock request, two of its own edges late as in the core
  always @(posedge ref_clk) begin
    ref_wake <= {ref_wake[0], core_clock_request};
  end

  always @(posedge core_clk) begin
    core_wake <= {core_wake[0], ref_clock_request};
  end

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL: %s", what);
    end
  endtask

  // ------------------------------------------------------------------
  // model of local and system time, cycle by cycle
  // ------------------------------------------------------------------

  logic [95:0] model_local = 96'd0;
  logic [63:0] system_history [int];
  logic        sync_history [int];
  int          cycle = 0;
  int          local_mismatches = 0;
  int          sync_pulses = 0;
  int          cycle_events = 0;

  always @(posedge ref_clk) begin
    logic [31:0] drift_used;
    drift_used = dut.drift;
    #0.5;
    if (!ref_rst_n) begin
      model_local = 96'd0;
    end else begin
      model_local = model_local + {64'd20, 32'd0} + {{64{drift_used[31]}}, drift_used};
      if ({dut.local_ns, dut.local_fraction} != model_local) begin
        local_mismatches++;
      end
    end
    cycle++;
    system_history[cycle] = model_local[95:32] + dut.offset;
    sync_history[cycle] = sync_out;
    if (sync_out && !sync_history[cycle - 1]) begin
      sync_pulses++;
    end
  end

  always @(posedge core_clk) begin
    if (cycle_event) begin
      cycle_events++;
    end
  end

  // ------------------------------------------------------------------
  // stimulus
  // ------------------------------------------------------------------

  // Post one register write from the core side
  task automatic post(input logic [2:0] select, input logic [63:0] data);
    @(negedge core_clk);
    check(domain_ready, "domain ready for a write");
    write_valid = 1'b1;
    write_select = select;
    write_data = data;
    @(negedge core_clk);
    write_valid = 1'b0;
  endtask

  task automatic settle();
    repeat (10) @(posedge ref_clk);
  endtask

  // Raise one strobe for a ref_clk cycle and return the system time it must capture
  task automatic strobe(input int which, output logic [63:0] expected);
    @(posedge ref_clk);
    #1;
    case (which)
      0: tx_sof = 1'b1;
      1: rx_sof = 1'b1;
      default: trunk_sof = 1'b1;
    endcase
    #1;
    expected = system_history[cycle];
    @(posedge ref_clk);
    #1;
    tx_sof = 1'b0;
    rx_sof = 1'b0;
    trunk_sof = 1'b0;
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  function automatic logic [63:0] system_now();
    return system_history[cycle];
  endfunction

  // Check every SYNC rise against the schedule start + k * period
  logic [63:0] schedule_start;
  logic [63:0] schedule_period;
  bit          schedule_on = 1'b0;
  int          schedule_index = 0;

  always @(posedge ref_clk) begin
    #1;
    if (schedule_on && sync_history[cycle] && !sync_history[cycle - 1]) begin
      logic [63:0] due;
      due = schedule_start + schedule_period * 64'(schedule_index);
      if ($signed(system_history[cycle - 1] - due) < 0) begin
        $display("FAIL: SYNC %0d early: %0d before %0d", schedule_index, system_history[cycle - 1], due);
        failed++;
      end
      schedule_index++;
    end
  end

  function automatic int due_count(input logic [63:0] now);
    if ($signed(now - schedule_start) < 0) begin
      return 0;
    end
    return int'((now - schedule_start) / schedule_period) + 1;
  endfunction

  // Measure pulse widths and gaps
  int high_run = 0;
  int low_run = 0;
  int width_expected = 1;
  int width_errors = 0;
  int catchup_gaps = 0;

  always @(posedge ref_clk) begin
    #1;
    if (sync_history[cycle]) begin
      if (low_run == 1) begin
        catchup_gaps++;
      end
      high_run++;
      low_run = 0;
    end else begin
      if (high_run != 0 && high_run != width_expected) begin
        width_errors++;
        $display("FAIL: SYNC high for %0d cycles, expected %0d", high_run, width_expected);
      end
      high_run = 0;
      low_run++;
    end
  end

  initial begin
    logic [63:0] expected_tx;
    logic [63:0] expected_rx;
    logic [63:0] expected_trunk [3];
    logic [63:0] previous_tx;
    logic [63:0] start;
    int pulses_before;
    int events_before;

    void'($value$plusargs("burst_gap=%d", burst_gap));
    $display("dc_unit_tb: start");
    #1;
    core_rst_n = 1'b1;
    repeat (3) @(posedge ref_clk);
    check(!domain_ready, "not ready while ref_clk is in reset");
    #3;
    ref_rst_n = 1'b1;
    repeat (6) @(posedge ref_clk);
    check(domain_ready, "ready after both resets");

    $display("dc_unit_tb: local time and drift");
    repeat (50) @(posedge ref_clk);
    post(SELECT_DRIFT, 64'h0000_0000_4000_0001);
    repeat (200) @(posedge ref_clk);
    post(SELECT_DRIFT, 64'h0000_0000_8000_0000);
    repeat (200) @(posedge ref_clk);
    post(SELECT_DRIFT, 64'h0000_0000_FFFF_FFFF);
    repeat (100) @(posedge ref_clk);
    check(dut.drift == 32'hFFFF_FFFF, "drift taken");
    check(local_mismatches == 0, $sformatf("local time matches the model (%0d mismatches)", local_mismatches));

    $display("dc_unit_tb: timestamps");
    post(SELECT_OFFSET, 64'h1234_5678_0000_0000);
    settle();
    strobe(0, expected_tx);
    core_cycles(12);
    check(tx_timestamp == expected_tx, $sformatf("tx timestamp %h, expected %h", tx_timestamp, expected_tx));
    strobe(1, expected_rx);
    core_cycles(12);
    check(rx_timestamp == expected_rx, "rx timestamp");
    check(tx_timestamp == expected_tx, "tx timestamp kept");

    $display("dc_unit_tb: timestamps wait for the end of frame processing");
    previous_tx = tx_timestamp;
    @(negedge core_clk);
    frame_in_process = 1'b1;
    strobe(0, expected_tx);
    core_cycles(30);
    check(tx_timestamp == previous_tx, "tx timestamp held while a frame is in process");
    strobe(0, expected_tx);
    strobe(1, expected_rx);
    core_cycles(30);
    check(tx_timestamp == previous_tx, "still held");
    @(negedge core_clk);
    frame_in_process = 1'b0;
    core_cycles(3);
    check(tx_timestamp == expected_tx, "latest tx timestamp after the frame");
    check(rx_timestamp == expected_rx, "latest rx timestamp after the frame");

    $display("dc_unit_tb: trunk snapshots per buffer");
    strobe(2, expected_trunk[0]);
    repeat (40) @(posedge ref_clk);
    @(negedge core_clk);
    snapshot_load = 1'b1;
    snapshot_buffer = 1'b0;
    @(negedge core_clk);
    snapshot_load = 1'b0;
    read_buffer = 1'b0;
    core_cycles(1);
    check(system_time == expected_trunk[0], "snapshot of buffer 0");
    strobe(2, expected_trunk[1]);
    repeat (40) @(posedge ref_clk);
    @(negedge core_clk);
    snapshot_load = 1'b1;
    snapshot_buffer = 1'b1;
    @(negedge core_clk);
    snapshot_load = 1'b0;
    strobe(2, expected_trunk[2]);
    core_cycles(20);
    check(system_time == expected_trunk[0], "buffer 0 keeps its time while the next frames start");
    read_buffer = 1'b1;
    core_cycles(1);
    check(system_time == expected_trunk[1], "snapshot of buffer 1");
    check(expected_trunk[1] != expected_trunk[2], "distinct trunk times");

    $display("dc_unit_tb: SYNC pulses");
    post(SELECT_DRIFT, 64'd0);
    settle();
    start = system_now() + 64'd3000;
    schedule_start = start;
    schedule_period = 64'd1000;
    schedule_index = 0;
    schedule_on = 1'b1;
    width_expected = 3;
    pulses_before = sync_pulses;
    events_before = cycle_events;
    post(SELECT_SYNC_PERIOD, 64'd1000);
    post(SELECT_SYNC_START, start);
    post(SELECT_SYNC_CONTROL, 64'h0000_0301);
    repeat (400) @(posedge ref_clk);
    check(sync_pulses - pulses_before == due_count(system_now()), $sformatf("%0d pulses on schedule", sync_pulses - pulses_before));
    check(sync_pulses - pulses_before >= 5, "pulses seen");
    core_cycles(10);
    check(cycle_events - events_before == sync_pulses - pulses_before, "one cycle event per pulse");

    $display("dc_unit_tb: catch-up after an offset jump");
    catchup_gaps = 0;
    post(SELECT_OFFSET, 64'h1234_5678_0000_0000 + 64'd4500);
    schedule_on = 1'b0;
    repeat (30) @(posedge ref_clk);
    check(catchup_gaps >= 3, $sformatf("catch-up pulses one low cycle apart (%0d)", catchup_gaps));
    repeat (300) @(posedge ref_clk);
    check(sync_pulses - pulses_before == due_count(system_now()), $sformatf("%0d pulses, %0d due", sync_pulses - pulses_before, due_count(system_now())));
    core_cycles(10);
    check(cycle_events - events_before == sync_pulses - pulses_before, "cycle events through catch-up");

    $display("dc_unit_tb: offset back and width 0");
    post(SELECT_OFFSET, 64'h1234_5678_0000_0000 - 64'd20000);
    post(SELECT_SYNC_CONTROL, 64'h0000_0001);
    width_expected = 1;
    repeat (1400) @(posedge ref_clk);
    check(sync_pulses - pulses_before == due_count(system_now()), "no pulses repeat after a backward jump");
    check(width_errors == 0, "pulse widths");

    $display("dc_unit_tb: single shot with period 0");
    post(SELECT_SYNC_PERIOD, 64'd0);
    repeat (100) @(posedge ref_clk);
    pulses_before = sync_pulses;
    start = system_now() + 64'd2000;
    post(SELECT_SYNC_START, start);
    repeat (400) @(posedge ref_clk);
    check(sync_pulses - pulses_before == 1, "one pulse with period 0");
    post(SELECT_SYNC_START, system_now() + 64'd500);
    repeat (200) @(posedge ref_clk);
    check(sync_pulses - pulses_before == 2, "a start write arms it again");
    post(SELECT_SYNC_CONTROL, 64'd0);

    $display("dc_unit_tb: bursts of posted writes");
    core_cycles(20);
    for (int burst = 0; burst < 30; burst++) begin
      @(negedge core_clk);
      for (int i = 0; i < 4; i++) begin
        write_valid = 1'b1;
        write_select = i == 0 ? SELECT_OFFSET : i == 1 ? SELECT_DRIFT : i == 2 ? SELECT_SYNC_PERIOD : SELECT_SYNC_START;
        write_data = 64'(burst * 16 + i + 64'h100);
        @(negedge core_clk);
        write_valid = 1'b0;
        @(negedge core_clk);
      end
      repeat (burst_gap + $urandom_range(0, 3)) @(negedge core_clk);
    end
    settle();
    check(dut.offset == 64'(29 * 16 + 0 + 64'h100), "last offset of the bursts");
    check(dut.drift == 32'(29 * 16 + 1 + 64'h100), "last drift of the bursts");
    check(dut.sync_period == 32'(29 * 16 + 2 + 64'h100), "last period of the bursts");

    $display("dc_unit_tb: ref_clk reset drops writes");
    #3.3;
    ref_rst_n = 1'b0;
    core_cycles(8);
    check(!domain_ready, "not ready during the ref_clk reset");
    write_valid = 1'b1;
    write_select = SELECT_OFFSET;
    write_data = 64'h0BAD_0BAD_0BAD_0BAD;
    @(negedge core_clk);
    write_valid = 1'b0;
    repeat (2) @(posedge ref_clk);
    #3;
    ref_rst_n = 1'b1;
    core_cycles(12);
    check(domain_ready, "ready again");
    check(dut.offset == 64'd0, "write during the ref_clk reset dropped");
    check(dut.local_ns < 64'd400, "local time restarts");
    check(local_mismatches == 0, "local time matches the model throughout");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL: watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
