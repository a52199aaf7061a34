// Receive MAC

module mac_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  output logic        clock_request,

  output logic        fifo_read,
  input  logic [10:0] fifo_data,
  input  logic        fifo_empty,

  output logic        rx_valid,
  output logic [7:0]  rx_data,
  output logic        rx_first,
  output logic        rx_last,
  output logic        rx_good,
  output logic [10:0] rx_length,
  output logic        rx_error
);

  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;
  localparam logic [10:0] LENGTH_MIN = 11'd64;
  localparam logic [10:0] LENGTH_MAX = 11'd1518;

  logic        mac_clk;
  logic        mac_enable;

  logic        entry_valid;
  logic [7:0]  entry_byte;
  logic        entry_start;
  logic        entry_end;
  logic        entry_error;

  logic        in_frame;
  logic        frame_byte;
  logic [31:0] crc;
  logic [10:0] count;
  logic        check_valid;
  logic [7:0]  check_byte;
  logic        check_first;
  logic        check_last;
  logic        check_error;
  logic        frame_good;

  function automatic logic [31:0] crc_step(input logic [31:0] crc_in, input logic [7:0] data);
    logic [31:0] value;
    value = crc_in;
    for (int i = 0; i < 8; i++) begin
      value = value[0] ^ data[i] ? (value >> 1) ^ 32'hEDB88320 : value >> 1;
    end
    return value;
  endfunction

  // Run only while bytes are in flight
  assign mac_enable = ~fifo_empty | entry_valid | check_valid | rx_valid;
  assign clock_request = mac_enable;

  clock_gate u_mac_gate (
    .clk         (clk),
    .enable      (mac_enable | !rst_n),
    .test_enable (test_mode),
    .gclk        (mac_clk)
  );

  // Take every FIFO entry at once
  assign fifo_read = ~fifo_empty;

  always_ff @(posedge mac_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= fifo_read;
    end
  end

  always_ff @(posedge mac_clk) begin
    if (fifo_read) begin
      {entry_error, entry_end, entry_start, entry_byte} <= fifo_data;
    end
  end

  // Check FCS and count bytes
  // Entries before the first start flag after a reset are the tail of a frame
  // cut by that reset and are dropped.
  assign frame_byte = entry_valid & (entry_start | in_frame);

  always_ff @(posedge mac_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      check_valid <= 1'b0;
    end else begin
      check_valid <= frame_byte;
      if (frame_byte) begin
        in_frame <= ~entry_end;
      end
    end
  end

  always_ff @(posedge mac_clk) begin
    if (frame_byte) begin
      crc <= crc_step(entry_start ? 32'hFFFFFFFF : crc, entry_byte);
      if (entry_start) begin
        count <= 11'd1;
      end else if (count != 11'h7FF) begin
        count <= count + 11'd1;
      end
      check_byte <= entry_byte;
      check_first <= entry_start;
      check_last <= entry_end;
      check_error <= entry_error;
    end
  end

  // Judge the frame at its last byte
  assign frame_good = (crc == CRC_RESIDUE) & (count >= LENGTH_MIN) & (count <= LENGTH_MAX) & ~check_error;

  always_ff @(posedge mac_clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_valid <= 1'b0;
      rx_first <= 1'b0;
      rx_last <= 1'b0;
      rx_good <= 1'b0;
      rx_error <= 1'b0;
      rx_data <= 8'd0;
      rx_length <= 11'd0;
    end else begin
      rx_valid <= check_valid;
      rx_first <= check_valid & check_first;
      rx_last <= check_valid & check_last;
      rx_good <= check_valid & check_last & frame_good;
      rx_error <= check_valid & check_last & ~frame_good;
      if (check_valid) begin
        rx_data <= check_byte;
        rx_length <= count;
      end
    end
  end

  // Mark status only with the last byte
  assert property (@(posedge clk) disable iff (!rst_n)
    !((rx_good || rx_error) && !rx_last));

endmodule
