// Trunk frame buffers

module trunk_buffers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  output logic        clock_request,

  // receive stream
  input  logic        rx_valid,
  input  logic [7:0]  rx_data,
  input  logic        rx_first,
  input  logic        rx_last,
  input  logic        rx_good,
  input  logic [10:0] rx_length,

  // transmit stream
  output logic        tx_valid,
  output logic [7:0]  tx_data,
  output logic        tx_last,
  input  logic        tx_ready,

  // engine
  output logic        frame_ready,
  output logic        frame_buffer,
  output logic [10:0] frame_length,
  input  logic        frame_take,
  input  logic        frame_processed,
  input  logic        buffer_en,
  input  logic        buffer_we,
  input  logic [8:0]  buffer_addr,
  input  logic [31:0] buffer_wdata,
  input  logic [3:0]  buffer_wmask,
  output logic [31:0] buffer_rdata,

  // status
  output logic        frame_checked,
  output logic        checked_buffer,
  output logic        rx_error,
  output logic        rx_drop,

  // BIST
  input  logic        bist_en,
  input  logic        bist_we,
  input  logic        bist_re,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_wdata,
  output logic [63:0] bist_rdata
);

  typedef enum logic [2:0] {
    EMPTY   = 3'd0,
    FILL    = 3'd1,
    CHECKED = 3'd2,
    PROCESS = 3'd3,
    READY   = 3'd4,
    SEND    = 3'd5
  } owner_t;

  owner_t      owner [2];
  logic [10:0] length [2];
  logic [1:0]  ethercat;
  logic        check_order;
  logic        send_order;

  logic        gclk;
  logic        activity;
  logic        access_tail;

  // receiver
  logic        rx_active;
  logic        rx_buffer;
  logic        rx_closing;
  logic [10:0] rx_count;
  logic [31:0] rx_word;
  logic        rx_ethercat;
  logic        pending_valid;
  logic [8:0]  pending_addr;
  logic [31:0] pending_data;

  // transmitter
  logic        tx_active;
  logic        tx_buffer;
  logic [8:0]  tx_read_addr;
  logic [8:0]  tx_last_word;
  logic [10:0] tx_remaining;
  logic [1:0]  tx_lane;
  logic [2:0]  read_pipe;
  logic [31:0] tx_fifo [2];
  logic        tx_head;
  logic [1:0]  tx_count;

  // SRAM side
  logic [1:0]  local_en;
  logic [1:0]  local_we;
  logic [8:0]  local_addr [2];
  logic [31:0] local_wdata;
  logic [1:0]  sram_en;
  logic [31:0] capture [2];

  // Gate the clock
  // Pulses and the capture after the last access need one more edge, so
  // they keep the clock running.
  assign activity = rx_valid || rx_active || rx_closing || pending_valid || owner[0] != EMPTY ||
                    owner[1] != EMPTY || tx_active || bist_en || access_tail || frame_checked ||
                    rx_error || rx_drop;
  assign clock_request = activity;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (activity | !rst_n),
    .test_enable (test_mode),
    .gclk        (gclk)
  );

  // Decode ownership
  logic [1:0] is_checked;
  logic [1:0] is_ready;
  logic [1:0] is_free;
  logic       processing;
  logic       process_buffer;
  logic       candidate;
  logic       candidate_valid;
  logic       candidate_blocked;
  logic       take_now;
  logic       bypass_now;
  logic       ready_buffer;
  logic       ready_valid;

  for (genvar b = 0; b < 2; b++) begin : g_decode
    assign is_checked[b] = owner[b] == CHECKED;
    assign is_ready[b] = owner[b] == READY;
    assign is_free[b] = owner[b] == EMPTY;
  end

  assign processing = owner[0] == PROCESS || owner[1] == PROCESS;
  assign process_buffer = owner[1] == PROCESS;
  assign candidate = (is_checked[0] && is_checked[1]) ? check_order : is_checked[1];
  assign candidate_valid = |is_checked;

  // The engine may not take a buffer that the transmitter is still reading,
  // because the port then belongs to the engine alone.
  assign candidate_blocked = tx_active && tx_buffer == candidate && tx_read_addr <= tx_last_word;

  assign frame_ready = !processing && candidate_valid && ethercat[candidate] && !candidate_blocked;
  assign frame_buffer = processing ? process_buffer : candidate;
  assign frame_length = length[frame_buffer];
  assign take_now = frame_ready && frame_take;
  assign bypass_now = !processing && candidate_valid && !ethercat[candidate];

  assign ready_buffer = (is_ready[0] && is_ready[1]) ? send_order : is_ready[1];
  assign ready_valid = |is_ready;

  // Receive byte placement
  logic [10:0] rx_index;
  logic [1:0]  rx_lane;
  logic [8:0]  rx_word_index;
  logic [31:0] rx_word_next;
  logic        rx_accept;
  logic        rx_start;
  logic        rx_start_buffer;
  logic        rx_complete_word;
  logic        rx_overtake;

  assign rx_start = rx_valid && rx_first;
  assign rx_start_buffer = rx_active ? rx_buffer : (is_free[0] && is_free[1]) ? (tx_active && !tx_buffer) : is_free[1];
  assign rx_accept = rx_valid && (rx_first ? (rx_active || |is_free) : rx_active);
  assign rx_index = rx_first ? 11'd0 : rx_count;
  assign rx_lane = rx_index[1:0];
  assign rx_word_index = rx_index[10:2];
  assign rx_complete_word = rx_accept && (rx_lane == 2'd3 || rx_last);

  always_comb begin
    rx_word_next = rx_word;
    case (rx_lane)
      2'd0: rx_word_next[7:0] = rx_data;
      2'd1: rx_word_next[15:8] = rx_data;
      2'd2: rx_word_next[23:16] = rx_data;
      default: rx_word_next[31:24] = rx_data;
    endcase
  end

  // Arbitrate the local port of each buffer
  // Receive writes go first and wait while the transmitter has not yet read
  // the word they would overwrite.
  logic       guard_block;
  logic       rx_request;
  logic       tx_request;
  logic [1:0] rx_grant;
  logic [1:0] tx_grant;
  logic [1:0] tx_inflight;

  assign tx_inflight = 2'(read_pipe[0]) + 2'(read_pipe[1]) + 2'(read_pipe[2]);
  assign guard_block = tx_active && tx_buffer == rx_buffer && tx_read_addr <= tx_last_word && tx_read_addr <= pending_addr;
  assign rx_request = pending_valid && !guard_block;

  // Drop a frame that catches up with the transmitter
  // A frame received into a buffer that the transmitter still reads waits
  // for each read, and a second word completed behind a held one would be
  // lost, so the frame is given up and its buffer goes back to the receiver.
  assign rx_overtake = rx_complete_word && pending_valid && guard_block;
  assign tx_request = tx_active && tx_read_addr <= tx_last_word && 3'(tx_count) + 3'(tx_inflight) < 3'd2;

  for (genvar b = 0; b < 2; b++) begin : g_grant
    assign rx_grant[b] = rx_request && rx_buffer == 1'(b);
    assign tx_grant[b] = tx_request && tx_buffer == 1'(b) && !rx_grant[b];
  end

  // Transmit handshake
  logic tx_take;
  logic tx_fire;
  logic tx_pop;
  logic tx_push;

  assign tx_take = !tx_active && ready_valid;
  assign tx_valid = tx_active && tx_count != 2'd0;
  assign tx_data = tx_fifo[tx_head][8*tx_lane +: 8];
  assign tx_last = tx_remaining == 11'd1;
  assign tx_fire = tx_valid && tx_ready;
  assign tx_pop = tx_fire && (tx_lane == 2'd3 || tx_last);
  assign tx_push = read_pipe[2];

  // Ownership
  for (genvar b = 0; b < 2; b++) begin : g_owner
    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        owner[b] <= EMPTY;
      end else begin
        case (owner[b])
          EMPTY: begin
            // A frame that ends on its first byte is never good and takes no buffer
            if (rx_start && !rx_last && !rx_active && |is_free && rx_start_buffer == 1'(b)) begin
              owner[b] <= FILL;
            end
          end
          FILL: begin
            if (rx_overtake && rx_buffer == 1'(b)) begin
              owner[b] <= EMPTY;
            end else if (rx_valid && rx_last && rx_active && rx_buffer == 1'(b) && !rx_good) begin
              owner[b] <= EMPTY;
            end else if (rx_closing && !pending_valid && rx_buffer == 1'(b)) begin
              owner[b] <= CHECKED;
            end
          end
          CHECKED: begin
            if (candidate == 1'(b) && (take_now || bypass_now)) begin
              owner[b] <= bypass_now ? READY : PROCESS;
            end
          end
          PROCESS: begin
            if (frame_processed) begin
              owner[b] <= READY;
            end
          end
          READY: begin
            if (tx_take && ready_buffer == 1'(b)) begin
              owner[b] <= SEND;
            end
          end
          SEND: begin
            if (tx_grant[b] && tx_read_addr == 9'd1) begin
              owner[b] <= EMPTY;
            end
          end
          default: owner[b] <= EMPTY;
        endcase
      end
    end
  end

  // Frame order and length
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      check_order <= 1'b0;
      send_order <= 1'b0;
      ethercat <= '0;
      length[0] <= '0;
      length[1] <= '0;
    end else begin
      if (rx_closing && !pending_valid) begin
        check_order <= is_checked[!rx_buffer] ? !rx_buffer : rx_buffer;
      end
      if (frame_processed || bypass_now) begin
        send_order <= is_ready[!frame_buffer] ? !frame_buffer : frame_buffer;
      end
      if (rx_valid && rx_last && rx_active) begin
        ethercat[rx_buffer] <= rx_ethercat;
        length[rx_buffer] <= rx_length;
      end
    end
  end

  // Receiver
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      rx_active <= 1'b0;
      rx_buffer <= 1'b0;
      rx_closing <= 1'b0;
      rx_count <= '0;
      rx_ethercat <= 1'b0;
      pending_valid <= 1'b0;
      pending_addr <= '0;
      frame_checked <= 1'b0;
      checked_buffer <= 1'b0;
      rx_error <= 1'b0;
      rx_drop <= 1'b0;
    end else begin
      frame_checked <= 1'b0;
      rx_error <= 1'b0;
      rx_drop <= (rx_start && !rx_active && !(|is_free)) || rx_overtake;

      // Start or drop a frame
      if (rx_start && (rx_active || |is_free)) begin
        rx_active <= 1'b1;
        rx_buffer <= rx_start_buffer;
        rx_ethercat <= 1'b0;
      end

      // Count bytes and check the frame type
      if (rx_accept) begin
        rx_count <= rx_index + 11'd1;
        if (rx_index == 11'd12) begin
          rx_ethercat <= rx_data == 8'h88;
        end
        if (rx_index == 11'd13 && rx_data != 8'hA4) begin
          rx_ethercat <= 1'b0;
        end
        if (rx_index == 11'd15 && rx_data[7:4] != 4'h1) begin
          rx_ethercat <= 1'b0;
        end
      end

      // Queue completed words
      if (rx_grant != 2'b00) begin
        pending_valid <= 1'b0;
      end
      if (rx_complete_word) begin
        pending_valid <= 1'b1;
        pending_addr <= rx_word_index;
      end

      // Close the frame at the FCS check
      if (rx_accept && rx_last) begin
        rx_active <= 1'b0;
        if (rx_good) begin
          rx_closing <= 1'b1;
        end else begin
          rx_error <= 1'b1;
          pending_valid <= 1'b0;
        end
      end
      if (rx_closing && !pending_valid) begin
        rx_closing <= 1'b0;
        frame_checked <= 1'b1;
        checked_buffer <= rx_buffer;
      end

      // Give up a frame that caught up
      if (rx_overtake) begin
        rx_active <= 1'b0;
        rx_closing <= 1'b0;
        rx_error <= 1'b0;
        pending_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (rx_accept) begin
      rx_word <= rx_word_next;
    end
    if (rx_complete_word) begin
      pending_data <= rx_word_next;
    end
  end

  // Transmitter
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      tx_active <= 1'b0;
      tx_buffer <= 1'b0;
      tx_read_addr <= '0;
      tx_last_word <= '0;
      tx_remaining <= '0;
      tx_lane <= '0;
      read_pipe <= '0;
      tx_head <= 1'b0;
      tx_count <= '0;
    end else begin
      read_pipe <= {read_pipe[1:0], |tx_grant};

      if (tx_take) begin
        tx_active <= 1'b1;
        tx_buffer <= ready_buffer;
        tx_read_addr <= '0;
        tx_last_word <= 9'((length[ready_buffer] - 11'd5) >> 2);
        tx_remaining <= length[ready_buffer] - 11'd4;
        tx_lane <= '0;
      end

      if (|tx_grant) begin
        tx_read_addr <= tx_read_addr + 9'd1;
      end

      if (tx_fire) begin
        tx_lane <= tx_lane + 2'd1;
        tx_remaining <= tx_remaining - 11'd1;
        if (tx_last) begin
          tx_active <= 1'b0;
          tx_lane <= '0;
        end
      end

      if (tx_pop) begin
        tx_head <= !tx_head;
      end
      tx_count <= tx_count + 2'(tx_push) - 2'(tx_pop);
    end
  end

  always_ff @(posedge gclk) begin
    if (tx_push) begin
      tx_fifo[tx_head ^ tx_count[0]] <= capture[tx_buffer];
    end
  end

  // Register local accesses
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      local_en <= '0;
      local_we <= '0;
      access_tail <= 1'b0;
    end else begin
      local_en <= rx_grant | tx_grant;
      local_we <= rx_grant;
      access_tail <= |sram_en || bist_en;
    end
  end

  always_ff @(posedge gclk) begin
    for (int b = 0; b < 2; b++) begin
      if (rx_grant[b] || tx_grant[b]) begin
        local_addr[b] <= rx_grant[b] ? pending_addr : tx_read_addr;
      end
    end
    if (|rx_grant) begin
      local_wdata <= pending_data;
    end
  end

  // Frame buffer SRAMs
  // The engine owns a buffer whole while it processes it, so the owner
  // decode is the only mux in front of the macro pins.
  logic [1:0]  engine_owns;
  logic [1:0]  port_we;
  logic [8:0]  port_addr [2];
  logic [31:0] port_wdata [2];
  logic [3:0]  port_wmask [2];
  logic [31:0] sram_rdata [2];

  for (genvar b = 0; b < 2; b++) begin : g_port
    assign engine_owns[b] = owner[b] == PROCESS;
    assign sram_en[b] = engine_owns[b] ? buffer_en : local_en[b];
    assign port_we[b] = engine_owns[b] ? buffer_we : local_we[b];
    assign port_addr[b] = engine_owns[b] ? buffer_addr : local_addr[b];
    assign port_wdata[b] = engine_owns[b] ? buffer_wdata : local_wdata;
    assign port_wmask[b] = engine_owns[b] ? buffer_wmask : 4'hF;
  end

  sram_512x32 u_sram_0 (
    .clk        (gclk),
    .en         (sram_en[0]),
    .we         (port_we[0]),
    .addr       (port_addr[0]),
    .wdata      (port_wdata[0]),
    .wmask      (port_wmask[0]),
    .rdata      (sram_rdata[0]),
    .bist_en    (bist_en),
    .bist_we    (bist_we),
    .bist_re    (bist_re),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  sram_512x32 u_sram_1 (
    .clk        (gclk),
    .en         (sram_en[1]),
    .we         (port_we[1]),
    .addr       (port_addr[1]),
    .wdata      (port_wdata[1]),
    .wmask      (port_wmask[1]),
    .rdata      (sram_rdata[1]),
    .bist_en    (bist_en),
    .bist_we    (bist_we),
    .bist_re    (bist_re),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  // Capture read data beside each macro
  always_ff @(posedge gclk) begin
    capture[0] <= sram_rdata[0];
    capture[1] <= sram_rdata[1];
  end

  assign buffer_rdata = capture[process_buffer];
  assign bist_rdata = {capture[1], capture[0]};

  // Protocol checks
  assert property (@(posedge clk) disable iff (!rst_n) !rx_overtake || (tx_active && tx_buffer == rx_buffer));
  assert property (@(posedge clk) disable iff (!rst_n) !(tx_push && tx_count == 2'd2));
  assert property (@(posedge clk) disable iff (!rst_n) !(buffer_en && !processing));

endmodule
