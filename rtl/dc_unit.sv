// Distributed-clock unit

module dc_unit (
  input  logic        ref_clk,
  input  logic        ref_rst_n,
  input  logic        tx_sof,
  input  logic        rx_sof,
  input  logic        trunk_sof,
  output logic        sync_out,
  input  logic        ref_wake,
  output logic        ref_clock_request,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        core_wake,
  output logic        core_clock_request,
  input  logic        write_valid,
  input  logic [2:0]  write_select,
  input  logic [63:0] write_data,
  input  logic        snapshot_load,
  input  logic        snapshot_buffer,
  input  logic        read_buffer,
  input  logic        frame_in_process,
  output logic [63:0] system_time,
  output logic [63:0] tx_timestamp,
  output logic [63:0] rx_timestamp,
  output logic        domain_ready,
  output logic        cycle_event
);

  localparam logic [2:0] SELECT_OFFSET = 3'd0;
  localparam logic [2:0] SELECT_DRIFT = 3'd1;
  localparam logic [2:0] SELECT_SYNC_START = 3'd2;
  localparam logic [2:0] SELECT_SYNC_PERIOD = 3'd3;
  localparam logic [2:0] SELECT_SYNC_CONTROL = 3'd4;

  // ref_clk side
  logic        queue_empty;
  logic [66:0] queue_word;
  logic [2:0]  queue_select;
  logic [63:0] queue_data;
  logic        queue_pop;
  logic        pop_offset;
  logic        pop_drift;
  logic        pop_start;
  logic        pop_period;
  logic        pop_control;

  logic [31:0] local_fraction;
  logic [63:0] local_ns;
  logic [31:0] fraction_next;
  logic        fraction_carry;
  logic [5:0]  low_next;
  logic        middle_carry;
  logic        high_carry;
  logic [4:0]  time_low;
  logic [4:0]  time_middle;
  logic [53:0] time_high;
  logic        time_middle_clk;
  logic        time_high_clk;
  logic        queue_read_request;

  logic [63:0] offset;
  logic [31:0] drift;
  logic [31:0] sync_period;
  logic        sync_enable;
  logic [7:0]  pulse_width;

  logic [63:0] next_sync;
  logic        next_is_system;
  logic        advance;
  logic        armed;
  logic        sync_reached;
  logic        sync_hit;
  logic [7:0]  width_count;

  logic        capture;
  logic        fold_offset;
  logic        unfold_offset;
  logic        advance_now;
  logic [63:0] adder_a;
  logic [63:0] adder_b;
  logic [63:0] adder_sum;

  logic [63:0] tx_capture;
  logic [63:0] rx_capture;
  logic [63:0] trunk_capture;
  logic        tx_captured;
  logic        rx_captured;
  logic        trunk_captured;

  logic        event_enable;
  logic        event_clk;
  logic        next_clk;
  logic        offset_clk;
  logic        drift_clk;
  logic        period_clk;
  logic        control_clk;
  logic        tx_capture_clk;
  logic        rx_capture_clk;
  logic        trunk_capture_clk;

  // core_clk side
  logic        queue_full;
  logic        queue_write_request;
  logic [3:0]  seen;
  logic [3:0]  seen_last;
  logic        sync_rise;
  logic        trunk_rise;
  logic        tx_rise;
  logic        rx_rise;
  logic        tx_fresh;
  logic        rx_fresh;
  logic        tx_publish;
  logic        rx_publish;
  logic [63:0] trunk_time;
  logic [63:0] tx_pending;
  logic [63:0] rx_pending;
  logic [63:0] snapshot_0;
  logic [63:0] snapshot_1;

  logic        core_event_enable;
  logic        core_event_clk;
  logic        trunk_time_clk;
  logic        tx_pending_clk;
  logic        rx_pending_clk;
  logic        tx_visible_clk;
  logic        rx_visible_clk;
  logic        snapshot_0_clk;
  logic        snapshot_1_clk;

  // Post register writes across to ref_clk
  // reg_file decides a post one cycle before it reaches the queue, so the unit
  // reports itself ready only while two entries are free. A write that finds
  // the queue that full is dropped and not counted, which no master sees
  // unless it writes more than three DC registers of one unit back to back.
  byte_fifo #(
    .WIDTH (67),
    .DEPTH (4)
  ) u_write_queue (
    .test_mode           (test_mode),
    .write_clk           (core_clk),
    .write_rst_n         (core_rst_n),
    .write_wake          (core_wake),
    .write_clock_request (queue_write_request),
    .write               (write_valid),
    .write_data          ({write_select, write_data}),
    .full                (),
    .almost_full         (queue_full),
    .read_clk            (ref_clk),
    .read_rst_n          (ref_rst_n),
    .read_wake           (ref_wake),
    .read_clock_request  (queue_read_request),
    .read                (queue_pop),
    .read_data           (queue_word),
    .empty               (queue_empty),
    .read_level          ()
  );

  // Take writes only while both sides are out of reset and two entries are free
  assign domain_ready = ~queue_full;

  // ref_clk side

  // Advance local time by 20 ns plus drift
  // Only the fraction and bits 4:0 of local time run on the free ref_clk. The
  // step is 19 to 21 ns, so the bits above bit 4 gain at most one, and they
  // count on their own clock gates: bits 9:5 on each carry out of bit 4, bits
  // 63:10 on each carry out of bit 9, about one ref_clk cycle in fifty.
  assign {fraction_carry, fraction_next} = {1'b0, local_fraction} + {1'b0, drift};
  assign low_next = {1'b0, time_low} + 6'd19 + {5'd0, fraction_carry} + {5'd0, ~drift[31]};
  assign middle_carry = low_next[5];
  assign high_carry = low_next[5] & (&time_middle);
  assign local_ns = {time_high, time_middle, time_low};

  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      local_fraction <= 32'd0;
      time_low <= 5'd0;
    end else begin
      local_fraction <= fraction_next;
      time_low <= low_next[4:0];
    end
  end

  clock_gate u_time_middle_gate (
    .clk         (ref_clk),
    .enable      (middle_carry | !ref_rst_n),
    .test_enable (test_mode),
    .gclk        (time_middle_clk)
  );

  always_ff @(posedge time_middle_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      time_middle <= 5'd0;
    end else begin
      time_middle <= time_middle + 5'd1;
    end
  end

  clock_gate u_time_high_gate (
    .clk         (ref_clk),
    .enable      (high_carry | !ref_rst_n),
    .test_enable (test_mode),
    .gclk        (time_high_clk)
  );

  always_ff @(posedge time_high_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      time_high <= 54'd0;
    end else begin
      time_high <= time_high + 54'd1;
    end
  end

  // Decode queue entries
  // A capture needs the shared adder, so the queue waits for that cycle.
  assign capture = tx_sof | rx_sof | trunk_sof;
  assign {queue_select, queue_data} = queue_word;
  assign queue_pop = ~queue_empty & ~capture;
  assign pop_offset = queue_pop & (queue_select == SELECT_OFFSET);
  assign pop_drift = queue_pop & (queue_select == SELECT_DRIFT);
  assign pop_start = queue_pop & (queue_select == SELECT_SYNC_START);
  assign pop_period = queue_pop & (queue_select == SELECT_SYNC_PERIOD);
  assign pop_control = queue_pop & (queue_select == SELECT_SYNC_CONTROL);

  // Share one adder between captures and the next SYNC time
  // next_sync normally holds the next SYNC in local time. A start or offset
  // write turns it into system time first (fold), and a later cycle takes the
  // new offset off again (unfold), so no copy in system time is kept. Unfold
  // and advance wait for an empty queue, so that the queue word, which comes
  // from core_clk registers, steers no adder.
  assign fold_offset = pop_offset & ~next_is_system;
  assign unfold_offset = ~capture & queue_empty & next_is_system;
  assign advance_now = ~capture & queue_empty & ~next_is_system & advance;

  assign adder_a = capture ? local_ns : next_sync;
  assign adder_b = unfold_offset ? ~offset : advance_now ? {32'd0, sync_period} : offset;
  assign adder_sum = adder_a + adder_b + 64'(unfold_offset);

  // Load configuration on its own write
  clock_gate u_offset_gate (
    .clk         (ref_clk),
    .enable      (pop_offset | !ref_rst_n),
    .test_enable (test_mode),
    .gclk        (offset_clk)
  );

  clock_gate u_drift_gate (
    .clk         (ref_clk),
    .enable      (pop_drift | !ref_rst_n),
    .test_enable (test_mode),
    .gclk        (drift_clk)
  );

  clock_gate u_period_gate (
    .clk         (ref_clk),
    .enable      (pop_period | !ref_rst_n),
    .test_enable (test_mode),
    .gclk        (period_clk)
  );

  clock_gate u_control_gate (
    .clk         (ref_clk),
    .enable      (pop_control | !ref_rst_n),
    .test_enable (test_mode),
    .gclk        (control_clk)
  );

  always_ff @(posedge offset_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      offset <= 64'd0;
    end else begin
      offset <= queue_data;
    end
  end

  always_ff @(posedge drift_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      drift <= 32'd0;
    end else begin
      drift <= queue_data[31:0];
    end
  end

  always_ff @(posedge period_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      sync_period <= 32'd0;
    end else begin
      sync_period <= queue_data[31:0];
    end
  end

  always_ff @(posedge control_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      sync_enable <= 1'b0;
      pulse_width <= 8'd0;
    end else begin
      sync_enable <= queue_data[0];
      pulse_width <= queue_data[15:8];
    end
  end

  // Keep the next SYNC time
  clock_gate u_next_gate (
    .clk         (ref_clk),
    .enable      ((pop_start | fold_offset | unfold_offset | advance_now) | !ref_rst_n),
    .test_enable (test_mode),
    .gclk        (next_clk)
  );

  always_ff @(posedge next_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      next_sync <= 64'd0;
    end else if (pop_start) begin
      next_sync <= queue_data;
    end else begin
      next_sync <= adder_sum;
    end
  end

  // Compare in local time
  // The difference is taken as signed, so that a SYNC time up to 2^63 ns in
  // the past still counts as reached and catch-up pulses follow.
  assign sync_reached = $signed(local_ns - next_sync) >= 0;
  assign sync_hit = sync_enable & armed & ~next_is_system & ~advance & ~sync_out & sync_reached;

  // Run the event registers only around events
  assign event_enable = capture | tx_captured | rx_captured | trunk_captured | sync_hit | sync_out
                      | queue_pop | next_is_system | advance;

  clock_gate u_event_gate (
    .clk         (ref_clk),
    .enable      (event_enable | !ref_rst_n),
    .test_enable (test_mode),
    .gclk        (event_clk)
  );

  // Pulse SYNC and schedule the next one
  // A period of zero gives a single pulse; the next start write arms it again.
  always_ff @(posedge event_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      sync_out <= 1'b0;
      width_count <= 8'd0;
      next_is_system <= 1'b0;
      advance <= 1'b0;
      armed <= 1'b1;
      tx_captured <= 1'b0;
      rx_captured <= 1'b0;
      trunk_captured <= 1'b0;
    end else begin
      tx_captured <= tx_sof;
      rx_captured <= rx_sof;
      trunk_captured <= trunk_sof;

      if (sync_hit) begin
        sync_out <= 1'b1;
        width_count <= (pulse_width == 8'd0) ? 8'd0 : pulse_width - 8'd1;
      end else if (sync_out) begin
        if (width_count == 8'd0) begin
          sync_out <= 1'b0;
        end else begin
          width_count <= width_count - 8'd1;
        end
      end

      if (sync_hit) begin
        if (sync_period == 32'd0) begin
          armed <= 1'b0;
        end else begin
          advance <= 1'b1;
        end
      end else if (advance_now) begin
        advance <= 1'b0;
      end

      if (fold_offset) begin
        next_is_system <= 1'b1;
      end else if (unfold_offset) begin
        next_is_system <= 1'b0;
      end

      if (pop_start) begin
        next_is_system <= 1'b1;
        advance <= 1'b0;
        armed <= 1'b1;
      end
    end
  end

  // Report ref_clk activity that the core side must follow
  // An enabled SYNC keeps the core awake, since its pulse comes without
  // warning; a capture follows the port's carrier by the preamble. A reset of
  // this side wakes the core side too, so that the queue's core side sees it
  // and stops taking writes.
  assign ref_clock_request = !ref_rst_n | queue_read_request | sync_enable | sync_out | capture | tx_captured
                           | rx_captured | trunk_captured;

  // Capture system time at each start of frame
  clock_gate u_tx_capture_gate (
    .clk         (ref_clk),
    .enable      (tx_sof | !ref_rst_n),
    .test_enable (test_mode),
    .gclk        (tx_capture_clk)
  );

  clock_gate u_rx_capture_gate (
    .clk         (ref_clk),
    .enable      (rx_sof | !ref_rst_n),
    .test_enable (test_mode),
    .gclk        (rx_capture_clk)
  );

  clock_gate u_trunk_capture_gate (
    .clk         (ref_clk),
    .enable      (trunk_sof | !ref_rst_n),
    .test_enable (test_mode),
    .gclk        (trunk_capture_clk)
  );

  always_ff @(posedge tx_capture_clk) begin
    tx_capture <= adder_sum;
  end

  always_ff @(posedge rx_capture_clk) begin
    rx_capture <= adder_sum;
  end

  always_ff @(posedge trunk_capture_clk) begin
    trunk_capture <= adder_sum;
  end

  // core_clk side

  // Bring SYNC and capture strobes over
  // Each is high for at least one ref_clk cycle, longer than a core cycle.
  sync_2ff #(.WIDTH(4)) u_event_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     ({sync_out, trunk_captured, tx_captured, rx_captured}),
    .q     (seen)
  );

  assign sync_rise = seen[3] & ~seen_last[3];
  assign trunk_rise = seen[2] & ~seen_last[2];
  assign tx_rise = seen[1] & ~seen_last[1];
  assign rx_rise = seen[0] & ~seen_last[0];
  assign tx_publish = tx_fresh & ~frame_in_process;
  assign rx_publish = rx_fresh & ~frame_in_process;

  assign core_event_enable = (|(seen ^ seen_last)) | cycle_event | tx_publish | rx_publish;
  assign core_clock_request = queue_write_request | core_event_enable | snapshot_load;

  clock_gate u_core_event_gate (
    .clk         (core_clk),
    .enable      (core_event_enable | !core_rst_n),
    .test_enable (test_mode),
    .gclk        (core_event_clk)
  );

  // Raise cycle events and track fresh timestamps
  always_ff @(posedge core_event_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      seen_last <= 4'd0;
      cycle_event <= 1'b0;
      tx_fresh <= 1'b0;
      rx_fresh <= 1'b0;
    end else begin
      seen_last <= seen;
      cycle_event <= sync_rise;
      if (tx_rise) begin
        tx_fresh <= 1'b1;
      end else if (tx_publish) begin
        tx_fresh <= 1'b0;
      end
      if (rx_rise) begin
        rx_fresh <= 1'b1;
      end else if (rx_publish) begin
        rx_fresh <= 1'b0;
      end
    end
  end

  // Take captures over once their strobe has crossed
  clock_gate u_trunk_time_gate (
    .clk         (core_clk),
    .enable      (trunk_rise | !core_rst_n),
    .test_enable (test_mode),
    .gclk        (trunk_time_clk)
  );

  clock_gate u_tx_pending_gate (
    .clk         (core_clk),
    .enable      (tx_rise | !core_rst_n),
    .test_enable (test_mode),
    .gclk        (tx_pending_clk)
  );

  clock_gate u_rx_pending_gate (
    .clk         (core_clk),
    .enable      (rx_rise | !core_rst_n),
    .test_enable (test_mode),
    .gclk        (rx_pending_clk)
  );

  always_ff @(posedge trunk_time_clk) begin
    trunk_time <= trunk_capture;
  end

  always_ff @(posedge tx_pending_clk) begin
    tx_pending <= tx_capture;
  end

  always_ff @(posedge rx_pending_clk) begin
    rx_pending <= rx_capture;
  end

  // Publish timestamps between trunk frames
  clock_gate u_tx_visible_gate (
    .clk         (core_clk),
    .enable      (tx_publish | !core_rst_n),
    .test_enable (test_mode),
    .gclk        (tx_visible_clk)
  );

  clock_gate u_rx_visible_gate (
    .clk         (core_clk),
    .enable      (rx_publish | !core_rst_n),
    .test_enable (test_mode),
    .gclk        (rx_visible_clk)
  );

  always_ff @(posedge tx_visible_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tx_timestamp <= 64'd0;
    end else begin
      tx_timestamp <= tx_pending;
    end
  end

  always_ff @(posedge rx_visible_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rx_timestamp <= 64'd0;
    end else begin
      rx_timestamp <= rx_pending;
    end
  end

  // Snapshot the trunk start of frame per buffer
  clock_gate u_snapshot_0_gate (
    .clk         (core_clk),
    .enable      ((snapshot_load & ~snapshot_buffer) | !core_rst_n),
    .test_enable (test_mode),
    .gclk        (snapshot_0_clk)
  );

  clock_gate u_snapshot_1_gate (
    .clk         (core_clk),
    .enable      ((snapshot_load & snapshot_buffer) | !core_rst_n),
    .test_enable (test_mode),
    .gclk        (snapshot_1_clk)
  );

  always_ff @(posedge snapshot_0_clk) begin
    snapshot_0 <= trunk_time;
  end

  always_ff @(posedge snapshot_1_clk) begin
    snapshot_1 <= trunk_time;
  end

  assign system_time = read_buffer ? snapshot_1 : snapshot_0;

endmodule
