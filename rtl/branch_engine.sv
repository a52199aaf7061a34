// Branch cycle engine

module branch_engine #(
  parameter logic [1:0] BRANCH = 2'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        test_mode,
  output logic        clock_request,

  // configuration
  input  logic        cycle_enable,
  input  logic [31:0] logical_address,
  input  logic [10:0] frame_length,
  input  logic [10:0] input_start,
  input  logic [10:0] input_length,
  input  logic [15:0] expected_wkc,
  input  logic [15:0] timeout,

  // cycle and swap
  input  logic        cycle_event,
  input  logic        bank_select,
  input  logic        swap_pending,
  output logic        swap_request,

  // frame to mac_tx
  output logic        tx_valid,
  output logic [7:0]  tx_data,
  output logic        tx_last,
  input  logic        tx_ready,

  // frame from mac_rx
  input  logic        rx_valid,
  input  logic [7:0]  rx_data,
  input  logic        rx_first,
  input  logic        rx_last,
  input  logic        rx_good,
  input  logic [10:0] rx_length,

  // working bank access
  output logic        bank_en,
  output logic        bank_we,
  output logic [8:0]  bank_addr,
  output logic [31:0] bank_wdata,
  output logic [3:0]  bank_wmask,
  input  logic [63:0] bank_rdata,

  // status
  output logic        cycle_active,
  output logic        last_clean,
  output logic [7:0]  cycle_number,
  output logic [15:0] clean_count,
  output logic [15:0] dirty_count,
  output logic [15:0] timeout_count,
  output logic        led_link
);

  typedef enum logic [1:0] {
    TX_OFF,
    TX_HEADER,
    TX_DATA,
    TX_CHECK
  } tx_phase_t;

  logic        gclk;
  logic        ready;
  logic        start;
  logic        finish;
  logic        clean;
  logic        awaiting;
  logic        expired;
  logic [22:0] timer;
  logic        numbered;

  // transmit
  tx_phase_t   tx_phase;
  logic [10:0] tx_count;
  logic        tx_sent;
  logic        tx_load;
  logic        tx_byte_ready;
  logic [7:0]  tx_next;
  logic [7:0]  header_byte;
  logic [7:0]  data_byte;
  logic        data_end;
  logic [10:0] length;
  logic [31:0] address;
  logic [10:0] header_length;
  logic [9:0]  words_total;

  // data words
  logic [9:0]  read_count;
  logic        read_issue;
  logic        read_busy;
  logic        read_wait;
  logic        read_arrive;
  logic [31:0] word;
  logic        word_valid;
  logic        word_pop;
  logic [7:0]  write_byte;

  // receive
  logic        rx_taking;
  logic        rx_header_ok;
  logic        rx_identified;
  logic        rx_in_data;
  logic [4:0]  rx_position;
  logic [10:0] rx_index;
  logic        rx_in_area;
  logic        rx_write;
  logic        wkc_high_next;
  logic [15:0] wkc;
  logic [10:0] sent_length;
  logic        return_done;
  logic        return_clean;
  logic        return_match;

  // Report activity only out of reset, so that a branch held in software
  // reset lets the core clock stop
  assign clock_request = rst_n & (cycle_active | cycle_event | swap_request | !ready);

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      ((cycle_active | cycle_event | swap_request | !ready) | !rst_n),
    .test_enable (test_mode),
    .gclk        (gclk)
  );

  // Start a cycle at an event once the last one has ended and swapped
  assign start = ready && !cycle_active && cycle_event && cycle_enable && !swap_pending && !swap_request;

  // Await the return until it ends or the time runs out
  assign expired = timer == '0;
  assign awaiting = cycle_active && !return_done && !expired;

  // End the cycle once sent and decided, with no bank access in flight
  assign finish = cycle_active && tx_sent && !awaiting && !bank_en;
  assign clean = return_done && return_clean;

  // Track the cycle
  // The ready flag holds off starts until one clock after reset, so that the
  // status, which a software reset leaves alone, never counts a start that
  // the held engine did not make.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
      cycle_active <= 1'b0;
    end else begin
      ready <= 1'b1;
      if (start) begin
        cycle_active <= 1'b1;
      end else if (finish) begin
        cycle_active <= 1'b0;
      end
    end
  end

  // Request the swap of a clean cycle
  // The request stays out of the software reset, because the cycle-end check
  // has already counted the cycle when a reset follows in the next cycle.
  always_ff @(posedge gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      swap_request <= 1'b0;
    end else begin
      swap_request <= finish && clean;
    end
  end

  // Count down the return time from the start of transmission
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      timer <= '0;
    end else if (start) begin
      timer <= {timeout, 7'd0};
    end else if (!expired) begin
      timer <= timer - 23'd1;
    end
  end

  // Hold the frame length and address for the whole cycle
  always_ff @(posedge gclk) begin
    if (start) begin
      length <= frame_length;
      address <= logical_address;
    end
  end

  // Size the frame
  assign header_length = length + 11'd12;
  assign words_total = 10'((12'(length) + 12'd3) >> 2);
  assign sent_length = length < 11'd32 ? 11'd64 : length + 11'd32;

  // Build the header byte
  always_comb begin
    case (tx_count[4:0])
      5'd0, 5'd1, 5'd2, 5'd3, 5'd4, 5'd5: header_byte = 8'hFF;
      5'd6: header_byte = 8'h02;
      5'd11: header_byte = {6'd0, BRANCH};
      5'd12: header_byte = 8'h88;
      5'd13: header_byte = 8'hA4;
      5'd14: header_byte = header_length[7:0];
      5'd15: header_byte = {5'b00010, header_length[10:8]};
      5'd16: header_byte = 8'h0C;
      5'd17: header_byte = cycle_number;
      5'd18: header_byte = address[7:0];
      5'd19: header_byte = address[15:8];
      5'd20: header_byte = address[23:16];
      5'd21: header_byte = address[31:24];
      5'd22: header_byte = length[7:0];
      5'd23: header_byte = {5'd0, length[10:8]};
      default: header_byte = 8'h00;
    endcase
  end

  // Pick the data byte from the word
  assign data_byte = word[8*tx_count[1:0] +: 8];
  assign data_end = tx_count == length - 11'd1;

  // Choose the byte of the phase
  always_comb begin
    case (tx_phase)
      TX_HEADER: tx_next = header_byte;
      TX_DATA: tx_next = data_byte;
      default: tx_next = 8'h00;
    endcase
  end

  // Offer the next byte whenever the output register is free
  assign tx_byte_ready = tx_phase != TX_OFF && (tx_phase != TX_DATA || word_valid);
  assign tx_load = tx_byte_ready && (!tx_valid || tx_ready);
  assign word_pop = tx_load && tx_phase == TX_DATA && (tx_count[1:0] == 2'd3 || data_end);

  // Hold the offered byte until it is taken
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
      tx_last <= 1'b0;
    end else if (tx_load) begin
      tx_valid <= 1'b1;
      tx_last <= tx_phase == TX_CHECK && tx_count[0];
    end else if (tx_ready) begin
      tx_valid <= 1'b0;
      tx_last <= 1'b0;
    end
  end

  // Load the offered byte
  always_ff @(posedge gclk) begin
    if (tx_load) begin
      tx_data <= tx_next;
    end
  end

  // Step through header, data and working counter
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      tx_phase <= TX_OFF;
      tx_count <= '0;
      tx_sent <= 1'b0;
    end else if (start) begin
      tx_phase <= TX_HEADER;
      tx_count <= '0;
      tx_sent <= 1'b0;
    end else begin
      if (tx_valid && tx_ready && tx_last) begin
        tx_sent <= 1'b1;
      end
      if (tx_load) begin
        tx_count <= tx_count + 11'd1;
        case (tx_phase)
          TX_HEADER: begin
            if (tx_count[4:0] == 5'd25) begin
              tx_phase <= length == '0 ? TX_CHECK : TX_DATA;
              tx_count <= '0;
            end
          end
          TX_DATA: begin
            if (data_end) begin
              tx_phase <= TX_CHECK;
              tx_count <= '0;
            end
          end
          default: begin
            if (tx_count[0]) begin
              tx_phase <= TX_OFF;
            end
          end
        endcase
      end
    end
  end

  // Read each data word once the last one is used up
  // One word at a time is enough: a read takes three cycles to arrive and the
  // engine still runs at about four times the line rate.
  assign read_issue = tx_phase != TX_OFF && read_count != words_total && !word_valid && !read_busy && !rx_write;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      read_count <= '0;
      read_busy <= 1'b0;
      read_wait <= 1'b0;
      read_arrive <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      read_wait <= bank_en && !bank_we;
      read_arrive <= read_wait;
      if (start) begin
        read_count <= '0;
        word_valid <= 1'b0;
      end else if (read_issue) begin
        read_count <= read_count + 10'd1;
      end
      if (read_issue) begin
        read_busy <= 1'b1;
      end else if (read_arrive) begin
        read_busy <= 1'b0;
      end
      if (read_arrive) begin
        word_valid <= 1'b1;
      end else if (word_pop) begin
        word_valid <= 1'b0;
      end
    end
  end

  // Take the word from the working bank's capture register
  always_ff @(posedge gclk) begin
    if (read_arrive) begin
      word <= bank_select ? bank_rdata[63:32] : bank_rdata[31:0];
    end
  end

  // Follow the received frame
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      rx_taking <= 1'b0;
      rx_header_ok <= 1'b0;
      rx_identified <= 1'b0;
      rx_in_data <= 1'b0;
      rx_position <= '0;
      rx_index <= '0;
      wkc_high_next <= 1'b0;
    end else if (!awaiting) begin
      rx_taking <= 1'b0;
    end else if (rx_valid) begin
      if (rx_first) begin
        rx_taking <= !rx_last;
        rx_header_ok <= 1'b1;
        rx_identified <= 1'b0;
        rx_in_data <= 1'b0;
        rx_position <= 5'd1;
        rx_index <= '0;
        wkc_high_next <= 1'b0;
      end else if (rx_last) begin
        rx_taking <= 1'b0;
      end else if (!rx_in_data) begin
        rx_position <= rx_position + 5'd1;
        case (rx_position)
          5'd12: rx_header_ok <= rx_header_ok && rx_data == 8'h88;
          5'd13: rx_header_ok <= rx_header_ok && rx_data == 8'hA4;
          5'd16: rx_header_ok <= rx_header_ok && rx_data == 8'h0C;
          5'd17: begin
            rx_header_ok <= rx_header_ok && rx_data == cycle_number;
            rx_identified <= 1'b1;
          end
          5'd25: rx_in_data <= 1'b1;
          default: ;
        endcase
      end else begin
        rx_index <= rx_index + 11'd1;
        wkc_high_next <= rx_index == length;
      end
    end
  end

  // Capture the working counter
  always_ff @(posedge gclk) begin
    if (rx_valid && rx_in_data && rx_index == length) begin
      wkc[7:0] <= rx_data;
    end
    if (rx_valid && rx_in_data && wkc_high_next) begin
      wkc[15:8] <= rx_data;
    end
  end

  // Write input bytes into the working bank as they arrive
  assign rx_in_area = rx_index >= input_start && 12'(rx_index) < 12'(input_start) + 12'(input_length) && rx_index < length;
  assign rx_write = awaiting && rx_valid && !rx_first && rx_taking && rx_in_data && rx_header_ok && rx_in_area;

  // Register the bank access, input writes first
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      bank_en <= 1'b0;
      bank_we <= 1'b0;
    end else begin
      bank_en <= rx_write || read_issue;
      bank_we <= rx_write;
    end
  end

  // Load its address and data
  always_ff @(posedge gclk) begin
    if (rx_write) begin
      bank_addr <= rx_index[10:2];
      write_byte <= rx_data;
      bank_wmask <= 4'b0001 << rx_index[1:0];
    end else if (read_issue) begin
      bank_addr <= read_count[8:0];
      bank_wmask <= '0;
    end
  end

  // Repeat the byte on every lane
  assign bank_wdata = {4{write_byte}};

  // Judge the returning frame at its end
  assign return_match = awaiting && rx_valid && rx_last && !rx_first && rx_taking && rx_identified && rx_header_ok;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      return_done <= 1'b0;
      return_clean <= 1'b0;
    end else if (start) begin
      return_done <= 1'b0;
      return_clean <= 1'b0;
    end else if (return_match) begin
      return_done <= 1'b1;
      return_clean <= rx_good && rx_length == sent_length && wkc == expected_wkc;
    end
  end

  // Keep status across software resets
  always_ff @(posedge gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      numbered <= 1'b0;
      cycle_number <= '0;
      last_clean <= 1'b0;
      clean_count <= '0;
      dirty_count <= '0;
      timeout_count <= '0;
    end else begin
      if (start) begin
        numbered <= 1'b1;
        cycle_number <= cycle_number + 8'(numbered);
      end
      if (finish) begin
        last_clean <= clean;
        if (clean) begin
          clean_count <= clean_count + 16'd1;
        end else begin
          dirty_count <= dirty_count + 16'd1;
        end
        if (!return_done) begin
          timeout_count <= timeout_count + 16'd1;
        end
      end
    end
  end

  // Drive the link LED
  assign led_link = last_clean;

  // Take every bank write before the swap request
  assert property (@(posedge clk) disable iff (!rst_n) !swap_request || !(bank_en || cycle_active));

  // Write the bank only during a cycle
  assert property (@(posedge clk) disable iff (!rst_n) !(bank_en && bank_we) || cycle_active);

  // Offer frame bytes only during a cycle
  assert property (@(posedge clk) disable iff (!rst_n) !tx_valid || cycle_active);

endmodule
