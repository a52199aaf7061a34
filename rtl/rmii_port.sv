// RMII port

module rmii_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        core_rst_n,
  output logic        clock_request,

  input  logic [1:0]  rxd,
  input  logic        crs_dv,
  input  logic        rx_er,
  output logic [1:0]  txd,
  output logic        tx_en,

  output logic        rx_fifo_write,
  output logic [10:0] rx_fifo_data,

  output logic        tx_fifo_read,
  input  logic [9:0]  tx_fifo_data,
  input  logic        tx_fifo_empty,
  input  logic [4:0]  tx_fifo_level,

  output logic        rx_sof,
  output logic        tx_sof
);

  localparam logic [5:0] GAP_CYCLES = 6'd47;

  logic       port_clk;
  logic       port_enable;
  logic       core_ready;

  logic [1:0] rxd_pin;
  logic       crs_dv_pin;
  logic       rx_er_pin;

  logic       rx_busy;
  logic       rx_carrier_gap;
  logic       rx_frame_end;
  logic       rx_data_phase;
  logic       rx_keep;
  logic       rx_error_seen;
  logic [1:0] rx_count;
  logic [5:0] rx_shift;
  logic [7:0] rx_held_byte;
  logic       rx_held_valid;
  logic       rx_held_first;

  logic       tx_active;
  logic [1:0] tx_count;
  logic [5:0] tx_shift;
  logic       tx_end_byte;
  logic [5:0] tx_gap;
  logic       tx_head_start;
  logic       tx_head_end;
  logic       tx_begin;
  logic       tx_next_byte;
  logic       tx_drop_head;

  // Sample receive pins with nothing in front of the flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rxd_pin <= 2'b00;
      crs_dv_pin <= 1'b0;
      rx_er_pin <= 1'b0;
    end else begin
      rxd_pin <= rxd;
      crs_dv_pin <= crs_dv;
      rx_er_pin <= rx_er;
    end
  end

  // Bring the core-side reset over
  sync_2ff u_core_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_rst_n),
    .q     (core_ready)
  );

  // Run the port clock only around traffic
  assign port_enable = crs_dv_pin | rx_busy | rx_fifo_write | tx_active | (|tx_gap) | ~tx_fifo_empty;
  assign clock_request = port_enable;

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_enable | !rst_n),
    .test_enable (test_mode),
    .gclk        (port_clk)
  );

  // Mark the end of the start-of-frame delimiter
  assign rx_sof = crs_dv_pin & ~rx_data_phase & (rxd_pin == 2'b11);

  // End a frame where crs_dv stays low
  // A PHY whose carrier drops before its data is out toggles crs_dv low on
  // the first di-bit of each nibble while rxd still carries data. A low sample
  // there is taken as data; a second low sample, or one on the second di-bit
  // of a nibble, ends the frame.
  assign rx_frame_end = ~crs_dv_pin & (rx_carrier_gap | (rx_data_phase & rx_count[0]));

  // Receive di-bits into bytes
  // A byte is held until the next one completes or the frame ends, so that
  // the last byte of a frame can carry the end flag.
  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_busy <= 1'b0;
      rx_carrier_gap <= 1'b0;
      rx_data_phase <= 1'b0;
      rx_keep <= 1'b0;
      rx_error_seen <= 1'b0;
      rx_count <= 2'd0;
      rx_shift <= 6'd0;
      rx_held_byte <= 8'd0;
      rx_held_valid <= 1'b0;
      rx_held_first <= 1'b0;
      rx_fifo_write <= 1'b0;
      rx_fifo_data <= 11'd0;
    end else begin
      rx_fifo_write <= 1'b0;
      rx_carrier_gap <= rx_busy & ~crs_dv_pin;
      if (!rx_busy && !crs_dv_pin) begin
        rx_data_phase <= 1'b0;
        rx_held_valid <= 1'b0;
      end else if (rx_frame_end) begin
        if (rx_held_valid && rx_keep) begin
          rx_fifo_write <= 1'b1;
          rx_fifo_data <= {rx_error_seen, 1'b1, rx_held_first, rx_held_byte};
        end
        rx_busy <= 1'b0;
        rx_data_phase <= 1'b0;
        rx_held_valid <= 1'b0;
      end else begin
        rx_busy <= 1'b1;
        if (!rx_busy) begin
          rx_keep <= core_ready;
          rx_error_seen <= rx_er_pin;
        end else begin
          rx_error_seen <= rx_error_seen | rx_er_pin;
          if (!core_ready) begin
            rx_keep <= 1'b0;
          end
        end
        if (!rx_data_phase) begin
          if (rx_sof) begin
            rx_data_phase <= 1'b1;
            rx_count <= 2'd0;
          end
        end else begin
          rx_shift <= {rxd_pin, rx_shift[5:2]};
          rx_count <= rx_count + 2'd1;
          if (rx_count == 2'd3) begin
            if (rx_held_valid && rx_keep) begin
              rx_fifo_write <= 1'b1;
              rx_fifo_data <= {2'b00, rx_held_first, rx_held_byte};
            end
            rx_held_byte <= {rxd_pin, rx_shift};
            rx_held_first <= ~rx_held_valid;
            rx_held_valid <= 1'b1;
          end
        end
      end
    end
  end

  // Pick the transmit action from the FIFO head
  assign tx_head_start = tx_fifo_data[8];
  assign tx_head_end = tx_fifo_data[9];
  assign tx_begin = core_ready & ~tx_active & ~tx_fifo_empty & tx_head_start & (tx_gap == 6'd0)
                  & (tx_fifo_level >= 5'd8 | tx_head_end);
  assign tx_next_byte = core_ready & tx_active & (tx_count == 2'd0) & ~tx_end_byte & ~tx_fifo_empty;
  assign tx_drop_head = core_ready & ~tx_active & ~tx_fifo_empty & ~tx_head_start;
  assign tx_fifo_read = tx_begin | tx_next_byte | tx_drop_head;

  // Send bytes as di-bits, least significant pair first
  // An underrun ends tx_en at once; the rest of that frame is then dropped
  // from the FIFO head because it carries no start flag.
  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      txd <= 2'b00;
      tx_en <= 1'b0;
      tx_sof <= 1'b0;
      tx_active <= 1'b0;
      tx_count <= 2'd0;
      tx_shift <= 6'd0;
      tx_end_byte <= 1'b0;
      tx_gap <= 6'd0;
    end else begin
      tx_sof <= 1'b0;
      if (tx_gap != 6'd0) begin
        tx_gap <= tx_gap - 6'd1;
      end
      if (tx_begin || tx_next_byte) begin
        txd <= tx_fifo_data[1:0];
        tx_shift <= tx_fifo_data[7:2];
        tx_end_byte <= tx_head_end;
        tx_count <= 2'd1;
        tx_en <= 1'b1;
        tx_active <= 1'b1;
        tx_sof <= tx_begin;
      end else if (tx_active) begin
        if (!core_ready || tx_count == 2'd0) begin
          txd <= 2'b00;
          tx_en <= 1'b0;
          tx_active <= 1'b0;
          tx_gap <= GAP_CYCLES;
        end else begin
          txd <= tx_shift[1:0];
          tx_shift <= {2'b00, tx_shift[5:2]};
          tx_count <= tx_count + 2'd1;
        end
      end
    end
  end

  // Read only what the FIFO holds
  assert property (@(posedge clk) disable iff (!rst_n)
    !(tx_fifo_read && tx_fifo_empty));

endmodule
