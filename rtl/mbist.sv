// Memory clear and BIST

module mbist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  output logic         clock_request,
  input  logic         bist_request,

  // broadcast BIST access
  output logic         bist_en,
  output logic         bist_we,
  output logic         bist_re,
  output logic [8:0]   bist_addr,
  output logic [31:0]  bist_wdata,
  input  logic [319:0] bist_rdata,

  output logic         engines_hold,
  output logic         clear_done,
  output logic         bist_done,
  output logic         bist_fail
);

  typedef enum logic [2:0] {
    IDLE,
    HOLD,
    ENTER,
    RUN,
    DRAIN,
    EXIT,
    DONE
  } state_t;

  state_t      state;
  logic        march;
  logic        march_complete;
  logic [2:0]  wait_count;
  logic [2:0]  element;
  logic        second;
  logic [8:0]  address;
  logic        write_value;
  logic        gclk;

  logic        down;
  logic        last_address;
  logic        paired;
  logic        element_end;
  logic        op_we;
  logic        op_re;
  logic        op_value;
  logic [8:0]  next_address;
  logic        march_start;

  logic        check_a;
  logic        check_b;
  logic        expect_a;
  logic        expect_b;
  logic [9:0]  mismatch;

  assign clock_request = state != IDLE || bist_request;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_request | !rst_n),
    .test_enable (test_mode),
    .gclk        (gclk)
  );

  // Decode the March C- element
  // Elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0.
  assign down = element == 3'd3 || element == 3'd4;
  assign paired = element != 3'd0 && element != 3'd5;
  assign last_address = down ? address == 9'd0 : address == 9'd511;
  assign next_address = down ? address - 9'd1 : address + 9'd1;
  assign element_end = last_address && (second || !paired);

  // Start a March test from idle or straight after a clear
  assign march_start = bist_request && (state == IDLE || (state == EXIT && !march && wait_count == 3'd1));

  // Decode the access of this cycle
  always_comb begin
    op_we = 1'b0;
    op_re = 1'b0;
    op_value = 1'b0;
    if (state == RUN) begin
      if (!march) begin
        op_we = 1'b1;
      end else if (element == 3'd0) begin
        op_we = 1'b1;
      end else if (element == 3'd5) begin
        op_re = 1'b1;
      end else begin
        op_we = second;
        op_re = !second;
        op_value = (element == 3'd2 || element == 3'd4) ^ second;
      end
    end
  end

  // Sequence the clear and the March test
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state <= HOLD;
      march <= 1'b0;
      march_complete <= 1'b0;
      wait_count <= '0;
      element <= '0;
      second <= 1'b0;
      address <= '0;
      bist_en <= 1'b0;
      engines_hold <= 1'b1;
      clear_done <= 1'b0;
      bist_done <= 1'b0;
    end else begin
      wait_count <= wait_count + 3'd1;
      if (march_start) begin
        bist_done <= 1'b0;
      end
      case (state)
        IDLE: begin
          if (bist_request) begin
            state <= HOLD;
            march <= 1'b1;
            engines_hold <= 1'b1;
            clear_done <= 1'b0;
            wait_count <= '0;
          end
        end

        // Wait eight cycles so that the held engines have stopped accessing
        // before the macros change to their BIST pins.
        HOLD: begin
          if (wait_count == 3'd7) begin
            state <= ENTER;
            bist_en <= 1'b1;
          end
        end

        ENTER: begin
          state <= RUN;
          element <= '0;
          second <= 1'b0;
          address <= '0;
          march_complete <= 1'b0;
        end

        RUN: begin
          wait_count <= '0;
          if (march && !bist_request) begin
            state <= DRAIN;
          end else if (!march) begin
            address <= address + 9'd1;
            if (address == 9'd511) begin
              state <= DRAIN;
            end
          end else begin
            second <= paired && !second;
            if (second || !paired) begin
              if (!element_end || element == 3'd0 || element == 3'd1 || element == 3'd3) begin
                address <= next_address;
              end
            end
            if (element_end) begin
              element <= element + 3'd1;
              if (element == 3'd5) begin
                state <= DRAIN;
                march_complete <= 1'b1;
              end
            end
          end
        end

        // Let the last read reach its capture register before leaving BIST mode
        DRAIN: begin
          if (wait_count == 3'd1) begin
            state <= EXIT;
            bist_en <= 1'b0;
            wait_count <= '0;
          end
        end

        // Let the last compare settle
        EXIT: begin
          if (wait_count == 3'd1) begin
            wait_count <= '0;
            if (march) begin
              bist_done <= march_complete;
              state <= bist_request ? DONE : HOLD;
              march <= 1'b0;
            end else if (bist_request) begin
              state <= HOLD;
              march <= 1'b1;
            end else begin
              state <= IDLE;
              engines_hold <= 1'b0;
              clear_done <= 1'b1;
            end
          end
        end

        // Hold the result until the request ends, and recover from a stray
        // state code the same way.
        default: begin
          wait_count <= '0;
          if (!bist_request) begin
            state <= HOLD;
          end
        end
      endcase
    end
  end

  // Register the broadcast access
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      bist_we <= 1'b0;
      bist_re <= 1'b0;
      bist_addr <= '0;
      write_value <= 1'b0;
    end else begin
      bist_we <= op_we;
      bist_re <= op_re;
      bist_addr <= address;
      write_value <= op_value;
    end
  end

  // A read carries its expected value on the write data.
  assign bist_wdata = {32{write_value}};

  // Follow reads to their data, usable two cycles after the access
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      check_a <= 1'b0;
      check_b <= 1'b0;
      expect_a <= 1'b0;
      expect_b <= 1'b0;
    end else begin
      check_a <= bist_re;
      check_b <= check_a;
      expect_a <= write_value;
      expect_b <= expect_a;
    end
  end

  // Compare each memory with the expected solid word
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch <= '0;
    end else begin
      for (int m = 0; m < 10; m++) begin
        mismatch[m] <= check_b && bist_rdata[32*m +: 32] != {32{expect_b}};
      end
    end
  end

  // Collect the result
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (march_start) begin
      bist_fail <= 1'b0;
    end else begin
      bist_fail <= bist_fail || mismatch != '0;
    end
  end

  // Access the macros only in BIST mode, one operation at a time
  assert property (@(posedge clk) disable iff (!rst_n) !(bist_we || bist_re) || (bist_en && !(bist_we && bist_re)));

endmodule
