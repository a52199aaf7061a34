// Trunk datagram engine

module trunk_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  output logic         clock_request,

  // frame hand-over
  input  logic         frame_ready,
  input  logic [10:0]  frame_length,
  output logic         frame_take,
  output logic         frame_processed,
  output logic         frame_overrun,
  output logic         frame_in_process,

  // frame buffer
  output logic         buffer_en,
  output logic         buffer_we,
  output logic [8:0]   buffer_addr,
  output logic [31:0]  buffer_wdata,
  output logic [3:0]   buffer_wmask,
  input  logic [31:0]  buffer_rdata,

  // register file
  input  logic [15:0]  station_address,
  output logic         reg_read,
  output logic         reg_write,
  output logic [11:2]  reg_address,
  output logic [31:0]  reg_wdata,
  output logic [3:0]   reg_wmask,
  input  logic [31:0]  reg_rdata,
  input  logic         reg_write_accepted,

  // window table
  output logic [29:0]  logical_word,
  output logic         lookup_valid,
  input  logic         window_hit,
  input  logic [1:0]   window_branch,
  input  logic [8:0]   window_bank_word,
  input  logic         window_direction,

  // image banks
  output logic [3:0]   bank_en,
  output logic         bank_we,
  output logic [8:0]   bank_addr,
  output logic [31:0]  bank_wdata,
  output logic [3:0]   bank_wmask,
  input  logic [255:0] bank_rdata,
  input  logic [3:0]   bank_select
);

  typedef enum logic [2:0] {
    IDLE   = 3'd0,
    HEADER = 3'd1,
    STEP   = 3'd2,
    WKC_LO = 3'd3,
    WKC_HI = 3'd4,
    DRAIN  = 3'd5
  } state_t;

  typedef enum logic [1:0] {
    KIND_DATA  = 2'd0,
    KIND_FLUSH = 2'd1,
    KIND_WKC   = 2'd2,
    KIND_HIGH  = 2'd3
  } kind_t;

  // One target word (or working counter word) on its way through the pipeline
  typedef struct packed {
    logic        valid;
    kind_t       kind;
    logic        first;
    logic [3:0]  mask;
    logic [31:0] payload;
    logic [8:0]  word;
    logic [1:0]  rotate;
    logic [9:0]  register_word;
    logic        in_range;
    logic        is_register;
    logic        is_logical;
    logic        read;
    logic        write;
    logic        merge;
    logic        read_write;
    logic        read_hit;
    logic        write_hit;
    logic [1:0]  branch;
    logic [1:0]  increment;
  } step_t;

  localparam int CACHE_WORDS = 8;

  state_t      state;
  logic        gclk;
  logic        overrun_seen;

  // frame
  logic [10:0] length;
  logic [8:0]  last_word;
  logic [10:0] start;
  logic [9:0]  read_pointer;
  logic [1:0]  shadow;

  // decoded datagram
  logic        dg_register;
  logic        dg_logical;
  logic        dg_read;
  logic        dg_write;
  logic        dg_merge;
  logic        dg_read_write;
  logic        dg_need_data;
  logic        dg_more;
  logic        dg_first;
  logic [1:0]  dg_start_lane;
  logic [1:0]  dg_end_lane;
  logic [1:0]  dg_rotate;
  logic [29:0] dg_target;
  logic [9:0]  dg_frame_word;
  logic [8:0]  dg_steps;
  logic        dg_flush;
  logic [10:0] dg_counter;
  logic [10:0] dg_next;

  // cache of frame words
  logic [31:0] cache_data [CACHE_WORDS];
  logic [8:0]  cache_tag [CACHE_WORDS];
  logic [CACHE_WORDS-1:0] cache_valid;
  logic [2:0]  return_valid;
  logic [8:0]  return_addr [3];

  // pipeline
  step_t       s1;
  step_t       s2;
  step_t       s3;
  step_t       s4;
  step_t       s5;
  step_t       s6;
  logic [31:0] register_data;
  logic        count_read;
  logic        count_write;
  logic [31:0] carry_data;
  logic [3:0]  carry_mask;
  logic [7:0]  wkc_high;
  logic        wkc_high_valid;

  // write buffer
  logic        hold_valid;
  logic [8:0]  hold_word;
  logic [31:0] hold_data;
  logic [3:0]  hold_mask;

  // Gate the clock
  assign clock_request = frame_ready || state != IDLE || frame_processed || buffer_en;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_request | !rst_n),
    .test_enable (test_mode),
    .gclk        (gclk)
  );

  // Read the cache at four consecutive words
  logic [9:0]  base_word;
  logic [3:0]  word_present;
  logic [31:0] word_data [4];

  always_comb begin
    case (state)
      STEP:    base_word = dg_frame_word;
      WKC_LO:  base_word = 10'(dg_counter >> 2);
      WKC_HI:  base_word = 10'(dg_counter >> 2);
      default: base_word = 10'(start >> 2);
    endcase
  end

  for (genvar i = 0; i < 4; i++) begin : g_cache_read
    logic [9:0] address;
    logic [2:0] slot;

    assign address = base_word + 10'(i);
    assign slot = address[2:0];
    assign word_present[i] = cache_valid[slot] && cache_tag[slot] == address[8:0] && !address[9];
    assign word_data[i] = cache_data[slot];
  end

  // Extract the header
  logic [127:0] header_window;
  logic [79:0]  header;
  logic [7:0]   command;
  logic [15:0]  station;
  logic [31:0]  address;
  logic [10:0]  data_length;
  logic         more;
  logic         header_present;

  assign header_window = {word_data[3], word_data[2], word_data[1], word_data[0]};
  assign header = header_window[8*start[1:0] +: 80];
  assign command = header[7:0];
  assign station = header[31:16];
  assign address = header[47:16];
  assign data_length = header[58:48];
  assign more = header[63];
  assign header_present = word_present[0] && word_present[1] && word_present[2] && (start[1:0] != 2'd3 || word_present[3]);

  // Decode the command
  logic        is_configured;
  logic        is_broadcast;
  logic        is_logical;
  logic        does_read;
  logic        does_write;
  logic        does_merge;
  logic        does_read_write;
  logic        reaches;
  logic        active;
  logic [31:0] target;
  logic [1:0]  start_lane;
  logic [1:0]  end_lane;
  logic [11:0] frame_end;
  logic        header_fits;
  logic        datagram_fits;
  logic [10:0] counter_byte;
  logic [10:0] next_byte;
  logic [10:0] first_byte;
  logic [10:0] step_count;
  logic        header_wait;

  assign is_configured = command == 8'd4 || command == 8'd5 || command == 8'd6;
  assign is_broadcast = command == 8'd7 || command == 8'd8 || command == 8'd9;
  assign is_logical = command == 8'd10 || command == 8'd11 || command == 8'd12;
  assign does_read = command == 8'd4 || command == 8'd6 || command == 8'd7 || command == 8'd9 ||
                     command == 8'd10 || command == 8'd12;
  assign does_write = command == 8'd5 || command == 8'd6 || command == 8'd8 || command == 8'd9 ||
                      command == 8'd11 || command == 8'd12;
  assign does_merge = command == 8'd7 || command == 8'd9;
  assign does_read_write = command == 8'd6 || command == 8'd9 || command == 8'd12;
  assign reaches = is_broadcast || is_logical || (is_configured && station == station_address);
  assign active = reaches && data_length != 11'd0;

  assign target = is_logical ? address : {16'd0, address[31:16]};
  assign start_lane = target[1:0];
  assign end_lane = start_lane + data_length[1:0] - 2'd1;
  assign frame_end = {1'b0, length};
  assign header_fits = 12'(start) + 12'd16 <= frame_end;
  assign datagram_fits = 12'(start) + 12'd16 + 12'(data_length) <= frame_end;
  assign counter_byte = start + 11'd10 + data_length;
  assign next_byte = start + 11'd12 + data_length;
  assign first_byte = start + 11'd10 - 11'(start_lane);
  assign step_count = (11'(start_lane) + data_length + 11'd3) >> 2;

  // A configured-address datagram compares ADP only after the register
  // write of an earlier datagram has reached STATION_ADDRESS.
  assign header_wait = !header_present || (is_configured && shadow != 2'd0);

  // Issue a step
  logic [63:0] step_window;
  logic [31:0] step_data;
  logic [3:0]  step_mask;
  logic        step_last;
  logic        step_present;
  logic        step_issue;
  logic        wkc_present;
  logic [15:0] wkc_value;

  assign step_last = dg_steps == 9'd1;
  assign step_window = {word_data[1], word_data[0]};
  assign step_data = step_window[8*dg_rotate +: 32];

  always_comb begin
    step_mask = 4'hF;
    if (dg_first) begin
      step_mask = step_mask & (4'hF << dg_start_lane);
    end
    if (step_last) begin
      step_mask = step_mask & (4'hF >> (2'd3 - dg_end_lane));
    end
  end

  assign step_present = !dg_need_data || dg_steps == 9'd0 || (word_present[0] && (dg_rotate == 2'd0 || word_present[1]));
  assign step_issue = state == STEP && step_present && !(dg_logical && dg_first && shadow > 2'd1);

  assign wkc_present = word_present[0] && (dg_counter[1:0] != 2'd3 || word_present[1]);
  assign wkc_value = dg_counter[1:0] == 2'd3 ? {word_data[1][7:0], word_data[0][31:24]} :
                     16'(word_data[0] >> (8 * dg_counter[1:0]));

  // Track the oldest word still needed and read ahead of it
  logic [9:0] needed_word;
  logic       write_issue;
  logic       read_issue;
  logic       pipeline_empty;

  always_comb begin
    case (state)
      STEP:    needed_word = dg_need_data ? dg_frame_word : 10'(dg_counter >> 2);
      WKC_LO:  needed_word = 10'(dg_counter >> 2);
      WKC_HI:  needed_word = 10'(dg_counter >> 2);
      default: needed_word = 10'(start >> 2);
    endcase
  end

  assign read_issue = (state == HEADER || state == STEP || state == WKC_LO || state == WKC_HI) &&
                      read_pointer <= 10'(last_word) && read_pointer < needed_word + 10'(CACHE_WORDS) &&
                      !write_issue;

  assign pipeline_empty = !s1.valid && !s2.valid && !s3.valid && !s4.valid && !s5.valid && !s6.valid &&
                          !hold_valid && return_valid == 3'b000;

  assign frame_take = state == IDLE && frame_ready;

  // Sequence datagrams
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      length <= '0;
      last_word <= '0;
      start <= '0;
      read_pointer <= '0;
      shadow <= '0;
      overrun_seen <= 1'b0;
      frame_in_process <= 1'b0;
      frame_processed <= 1'b0;
      frame_overrun <= 1'b0;
      dg_register <= 1'b0;
      dg_logical <= 1'b0;
      dg_read <= 1'b0;
      dg_write <= 1'b0;
      dg_merge <= 1'b0;
      dg_read_write <= 1'b0;
      dg_need_data <= 1'b0;
      dg_more <= 1'b0;
      dg_first <= 1'b0;
      dg_start_lane <= '0;
      dg_end_lane <= '0;
      dg_rotate <= '0;
      dg_target <= '0;
      dg_frame_word <= '0;
      dg_steps <= '0;
      dg_flush <= 1'b0;
      dg_counter <= '0;
      dg_next <= '0;
    end else begin
      frame_processed <= 1'b0;
      frame_overrun <= 1'b0;

      if (shadow != 2'd0) begin
        shadow <= shadow - 2'd1;
      end
      if (step_issue && dg_register && dg_write && dg_steps != 9'd0) begin
        shadow <= 2'd3;
      end

      if (read_issue) begin
        read_pointer <= read_pointer + 10'd1;
      end

      case (state)
        IDLE: begin
          if (frame_ready) begin
            state <= HEADER;
            length <= frame_length;
            last_word <= 9'((frame_length - 11'd1) >> 2);
            start <= 11'd16;
            read_pointer <= 10'd4;
            overrun_seen <= 1'b0;
            frame_in_process <= 1'b1;
          end
        end

        HEADER: begin
          if (!header_fits) begin
            overrun_seen <= 1'b1;
            state <= DRAIN;
          end else if (!header_wait) begin
            dg_register <= is_configured || is_broadcast;
            dg_logical <= is_logical;
            dg_read <= does_read;
            dg_write <= does_write;
            dg_merge <= does_merge;
            dg_read_write <= does_read_write;
            dg_need_data <= does_write || does_merge;
            dg_more <= more;
            dg_first <= 1'b1;
            dg_start_lane <= start_lane;
            dg_end_lane <= end_lane;
            dg_rotate <= first_byte[1:0];
            dg_target <= target[31:2];
            dg_frame_word <= 10'(first_byte >> 2);
            dg_steps <= step_count[8:0];
            dg_flush <= does_read && {1'b0, first_byte[1:0]} + {1'b0, end_lane} >= 3'd4;
            dg_counter <= counter_byte;
            dg_next <= next_byte;

            // Skip words that the datagram will not read
            if (!datagram_fits) begin
              overrun_seen <= 1'b1;
              state <= DRAIN;
            end else if (active) begin
              state <= STEP;
              if (!(does_write || does_merge) && read_pointer < 10'(counter_byte >> 2)) begin
                read_pointer <= 10'(counter_byte >> 2);
              end
            end else begin
              if (read_pointer < 10'(next_byte >> 2)) begin
                read_pointer <= 10'(next_byte >> 2);
              end
              if (more) begin
                start <= next_byte;
              end else begin
                state <= DRAIN;
              end
            end
          end
        end

        STEP: begin
          if (step_issue) begin
            dg_first <= 1'b0;
            dg_target <= dg_target + 30'd1;
            dg_frame_word <= dg_frame_word + 10'd1;
            if (dg_steps != 9'd0) begin
              dg_steps <= dg_steps - 9'd1;
            end
            if ((step_last && !dg_flush) || dg_steps == 9'd0) begin
              state <= WKC_LO;
            end
          end
        end

        WKC_LO: begin
          if (wkc_present) begin
            state <= dg_counter[1:0] == 2'd3 ? WKC_HI : dg_more ? HEADER : DRAIN;
            if (dg_counter[1:0] != 2'd3 && dg_more) begin
              start <= dg_next;
            end
          end
        end

        WKC_HI: begin
          state <= dg_more ? HEADER : DRAIN;
          if (dg_more) begin
            start <= dg_next;
          end
        end

        DRAIN: begin
          if (pipeline_empty) begin
            state <= IDLE;
            frame_in_process <= 1'b0;
            frame_processed <= 1'b1;
            frame_overrun <= overrun_seen;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // Fill the cache from the frame buffer
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      cache_valid <= '0;
      return_valid <= '0;
    end else begin
      return_valid <= {return_valid[1:0], read_issue};
      if (frame_take) begin
        cache_valid <= '0;
      end else if (return_valid[2]) begin
        cache_valid[return_addr[2][2:0]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    return_addr[0] <= read_pointer[8:0];
    return_addr[1] <= return_addr[0];
    return_addr[2] <= return_addr[1];
    if (return_valid[2]) begin
      cache_data[return_addr[2][2:0]] <= buffer_rdata;
      cache_tag[return_addr[2][2:0]] <= return_addr[2];
    end
  end

  // Stage 1: target word and lookup address
  step_t s1_next;

  always_comb begin
    s1_next = '0;
    if (step_issue) begin
      s1_next.valid = 1'b1;
      s1_next.kind = dg_steps == 9'd0 ? KIND_FLUSH : KIND_DATA;
      s1_next.first = dg_first;
      s1_next.mask = dg_steps == 9'd0 ? 4'h0 : step_mask;
      s1_next.payload = step_data;
      s1_next.word = dg_frame_word[8:0];
      s1_next.rotate = dg_rotate;
      s1_next.register_word = dg_target[9:0];
      s1_next.in_range = dg_target[29:10] == 20'd0;
    end else if ((state == WKC_LO && wkc_present) || state == WKC_HI) begin
      s1_next.valid = 1'b1;
      s1_next.kind = state == WKC_HI ? KIND_HIGH : KIND_WKC;
      s1_next.payload = {16'd0, wkc_value};
      s1_next.word = state == WKC_HI ? 9'(dg_counter[10:2] + 9'd1) : dg_counter[10:2];
      s1_next.rotate = dg_counter[1:0];
    end
    s1_next.is_register = dg_register;
    s1_next.is_logical = dg_logical;
    s1_next.read = dg_read;
    s1_next.write = dg_write;
    s1_next.merge = dg_merge;
    s1_next.read_write = dg_read_write;
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      s1 <= '0;
      lookup_valid <= 1'b0;
    end else begin
      s1 <= s1_next;
      lookup_valid <= s1_next.valid && s1_next.kind == KIND_DATA && dg_logical;
    end
  end

  always_ff @(posedge gclk) begin
    if (step_issue && dg_logical) begin
      logical_word <= dg_target;
    end
  end

  // Stage 2: translation result, build the bank and register access
  step_t s3_next;
  logic  input_hit;
  logic  output_hit;
  logic  data_step;

  assign input_hit = window_hit && window_direction;
  assign output_hit = window_hit && !window_direction;
  assign data_step = s2.valid && s2.kind == KIND_DATA;

  always_comb begin
    s3_next = s2;
    s3_next.branch = window_branch;
    s3_next.read_hit = data_step && s2.read && (s2.is_register || (s2.is_logical && input_hit));
    s3_next.write_hit = data_step && s2.write && s2.is_logical && output_hit;
    if (s2.kind == KIND_DATA) begin
      s3_next.mask = s3_next.read_hit ? s2.mask : 4'h0;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      s2 <= '0;
      s3 <= '0;
      bank_en <= '0;
      bank_we <= 1'b0;
      reg_read <= 1'b0;
      reg_write <= 1'b0;
    end else begin
      s2 <= s1;
      s3 <= s3_next;
      for (int b = 0; b < 4; b++) begin
        bank_en[b] <= data_step && s2.is_logical && window_branch == 2'(b) &&
                      ((s2.read && input_hit) || (s2.write && output_hit));
      end
      bank_we <= s2.write && output_hit;
      reg_read <= data_step && s2.is_register && s2.read && s2.in_range;
      reg_write <= data_step && s2.is_register && s2.write && s2.in_range;
    end
  end

  // Hold access fields while idle to save toggles
  always_ff @(posedge gclk) begin
    if (data_step && s2.is_logical && window_hit) begin
      bank_addr <= window_bank_word;
      bank_wdata <= s2.payload;
      bank_wmask <= s2.mask;
    end
    if (data_step && s2.is_register) begin
      reg_address <= s2.register_word;
      reg_wdata <= s2.payload;
      reg_wmask <= s2.mask;
    end
  end

  // Stage 3: access presented, count the working counter
  step_t s4_next;

  always_comb begin
    s4_next = s3;
    s4_next.increment = '0;
    if (s3.valid && s3.kind == KIND_WKC) begin
      s4_next.increment = 2'(count_read) + (count_write ? (s3.read_write ? 2'd2 : 2'd1) : 2'd0);
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      s4 <= '0;
      count_read <= 1'b0;
      count_write <= 1'b0;
    end else begin
      s4 <= s4_next;
      if (s3.valid && s3.kind == KIND_WKC) begin
        count_read <= 1'b0;
        count_write <= 1'b0;
      end else if (s3.valid && s3.kind == KIND_DATA) begin
        count_read <= count_read || s3.read_hit;
        count_write <= count_write || s3.write_hit || (reg_write && reg_write_accepted);
      end
    end
  end

  // Stage 4: register read data
  always_ff @(posedge gclk) begin
    if (s4.valid && s4.is_register) begin
      register_data <= s4.in_range ? reg_rdata : 32'd0;
    end
  end

  // Stage 5: select the shadow bank of the branch
  step_t       s6_next;
  logic [2:0]  shadow_bank;
  logic [31:0] bank_word_data;

  assign shadow_bank = {s5.branch, !bank_select[s5.branch]};
  assign bank_word_data = bank_rdata[32*shadow_bank +: 32];

  always_comb begin
    s6_next = s5;
    if (s5.kind == KIND_DATA) begin
      if (s5.is_register) begin
        s6_next.payload = register_data | (s5.merge ? s5.payload : 32'd0);
      end else begin
        s6_next.payload = bank_word_data;
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      s5 <= '0;
      s6 <= '0;
    end else begin
      s5 <= s4;
      s6 <= s6_next;
    end
  end

  // Stage 6: rotate into frame lanes and merge the carry
  logic [31:0] rotated_data;
  logic [3:0]  rotated_mask;
  logic [3:0]  low_lanes;
  logic [31:0] low_bits;
  logic        put_valid;
  logic [8:0]  put_word;
  logic [31:0] put_data;
  logic [3:0]  put_mask;
  logic [15:0] wkc_sum;

  assign rotated_data = 32'({s6.payload, s6.payload} >> (32 - 8 * s6.rotate));
  assign rotated_mask = 4'({s6.mask, s6.mask} >> (4 - s6.rotate));
  assign low_lanes = 4'((5'd1 << s6.rotate) - 5'd1);
  assign low_bits = {{8{low_lanes[3]}}, {8{low_lanes[2]}}, {8{low_lanes[1]}}, {8{low_lanes[0]}}};
  assign wkc_sum = s6.payload[15:0] + 16'(s6.increment);

  always_comb begin
    put_word = s6.word;
    put_data = '0;
    put_mask = '0;
    case (s6.kind)
      KIND_DATA, KIND_FLUSH: begin
        put_data = (rotated_data & ~low_bits) | (carry_data & low_bits);
        put_mask = (rotated_mask & ~low_lanes) | (s6.first ? 4'h0 : carry_mask & low_lanes);
        if (s6.kind == KIND_FLUSH) begin
          put_mask = s6.first ? 4'h0 : carry_mask & low_lanes;
        end
      end
      KIND_WKC: begin
        put_data = 32'({16'd0, wkc_sum} << (8 * s6.rotate));
        put_mask = s6.increment == 2'd0 ? 4'h0 : s6.rotate == 2'd3 ? 4'h8 : 4'(4'h3 << s6.rotate);
      end
      default: begin
        put_data = {24'd0, wkc_high};
        put_mask = {3'd0, wkc_high_valid};
      end
    endcase
    put_valid = s6.valid && put_mask != 4'h0;
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      carry_mask <= '0;
      wkc_high_valid <= 1'b0;
    end else begin
      if (s6.valid && s6.kind == KIND_DATA) begin
        carry_mask <= rotated_mask;
      end
      if (s6.valid && s6.kind == KIND_WKC) begin
        wkc_high_valid <= s6.increment != 2'd0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (s6.valid && s6.kind == KIND_DATA) begin
      carry_data <= rotated_data;
    end
    if (s6.valid && s6.kind == KIND_WKC) begin
      wkc_high <= wkc_sum[15:8];
    end
  end

  // Combine writes to one frame word and give them the port first
  logic [31:0] put_bits;
  logic        merge_put;

  assign put_bits = {{8{put_mask[3]}}, {8{put_mask[2]}}, {8{put_mask[1]}}, {8{put_mask[0]}}};
  assign merge_put = put_valid && hold_valid && hold_word == put_word;
  assign write_issue = hold_valid && ((put_valid && !merge_put) || (state == DRAIN && !s1.valid && !s2.valid &&
                       !s3.valid && !s4.valid && !s5.valid && !s6.valid));

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      buffer_en <= 1'b0;
      buffer_we <= 1'b0;
    end else begin
      if (put_valid) begin
        hold_valid <= 1'b1;
      end else if (write_issue) begin
        hold_valid <= 1'b0;
      end
      buffer_en <= write_issue || read_issue;
      buffer_we <= write_issue;
    end
  end

  always_ff @(posedge gclk) begin
    if (merge_put) begin
      hold_data <= (hold_data & ~put_bits) | (put_data & put_bits);
      hold_mask <= hold_mask | put_mask;
    end else if (put_valid) begin
      hold_word <= put_word;
      hold_data <= put_data;
      hold_mask <= put_mask;
    end
    if (write_issue) begin
      buffer_addr <= hold_word;
      buffer_wdata <= hold_data;
      buffer_wmask <= hold_mask;
    end else if (read_issue) begin
      buffer_addr <= read_pointer[8:0];
    end
  end

  // Protocol checks
  assert property (@(posedge clk) disable iff (!rst_n) !(frame_take && state != IDLE));
  assert property (@(posedge clk) disable iff (!rst_n) !((bank_en != 4'd0 || reg_read || reg_write) && !frame_in_process));
  assert property (@(posedge clk) disable iff (!rst_n) (bank_en & (bank_en - 4'd1)) == 4'd0);

endmodule
