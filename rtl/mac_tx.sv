// Transmit MAC

module mac_tx (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  output logic       clock_request,

  input  logic       tx_valid,
  input  logic [7:0] tx_data,
  input  logic       tx_last,
  output logic       tx_ready,

  output logic       fifo_write,
  output logic [9:0] fifo_data,
  input  logic       fifo_full
);

  localparam logic [5:0] PADDED_LENGTH = 6'd60;

  typedef enum logic [2:0] {
    IDLE,
    PREAMBLE,
    DATA,
    PAD,
    FCS
  } state_t;

  logic        mac_clk;
  logic        mac_enable;
  state_t      state;
  logic [2:0]  step;
  logic [5:0]  length;
  logic [5:0]  length_next;
  logic [31:0] crc;
  logic        data_write;
  logic [7:0]  crc_byte;

  function automatic logic [31:0] crc_step(input logic [31:0] crc_in, input logic [7:0] data);
    logic [31:0] value;
    value = crc_in;
    for (int i = 0; i < 8; i++) begin
      value = value[0] ^ data[i] ? (value >> 1) ^ 32'hEDB88320 : value >> 1;
    end
    return value;
  endfunction

  // Run only while a frame is offered or under way
  assign mac_enable = tx_valid | (state != IDLE);
  assign clock_request = mac_enable;

  clock_gate u_mac_gate (
    .clk         (clk),
    .enable      (mac_enable | !rst_n),
    .test_enable (test_mode),
    .gclk        (mac_clk)
  );

  // Choose the byte for the FIFO
  assign tx_ready = (state == DATA) & ~fifo_full;
  assign data_write = tx_valid & tx_ready;
  assign crc_byte = data_write ? tx_data : 8'h00;
  assign length_next = (length == PADDED_LENGTH) ? length : length + 6'd1;

  always_comb begin
    fifo_write = 1'b0;
    fifo_data = 10'd0;
    case (state)
      PREAMBLE: begin
        fifo_write = ~fifo_full;
        fifo_data = {1'b0, step == 3'd0, step == 3'd7 ? 8'hD5 : 8'h55};
      end
      DATA: begin
        fifo_write = data_write;
        fifo_data = {2'b00, tx_data};
      end
      PAD: begin
        fifo_write = ~fifo_full;
      end
      FCS: begin
        fifo_write = ~fifo_full;
        fifo_data = {step == 3'd3, 1'b0, ~crc[7:0]};
      end
      default: begin
        fifo_write = 1'b0;
      end
    endcase
  end

  // Step through preamble, data, padding and FCS
  always_ff @(posedge mac_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= 3'd0;
      length <= 6'd0;
    end else begin
      case (state)
        IDLE: begin
          if (tx_valid) begin
            state <= PREAMBLE;
            step <= 3'd0;
          end
        end
        PREAMBLE: begin
          if (!fifo_full) begin
            step <= step + 3'd1;
            if (step == 3'd7) begin
              state <= DATA;
              length <= 6'd0;
            end
          end
        end
        DATA: begin
          if (data_write) begin
            length <= length_next;
            if (tx_last) begin
              state <= (length_next == PADDED_LENGTH) ? FCS : PAD;
              step <= 3'd0;
            end
          end
        end
        PAD: begin
          if (!fifo_full) begin
            length <= length_next;
            if (length_next == PADDED_LENGTH) begin
              state <= FCS;
            end
          end
        end
        FCS: begin
          if (!fifo_full) begin
            step <= step + 3'd1;
            if (step == 3'd3) begin
              state <= IDLE;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Accumulate the FCS, then shift it out a byte at a time
  always_ff @(posedge mac_clk) begin
    if (state == PREAMBLE) begin
      crc <= 32'hFFFFFFFF;
    end else if (data_write || (state == PAD && !fifo_full)) begin
      crc <= crc_step(crc, crc_byte);
    end else if (state == FCS && !fifo_full) begin
      crc <= {8'h00, crc[31:8]};
    end
  end

  // Write only into room
  assert property (@(posedge clk) disable iff (!rst_n)
    !(fifo_write && fifo_full));

endmodule
