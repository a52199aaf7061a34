// MDIO master

module mdio_master (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  output logic        clock_request,

  input  logic        start,
  input  logic        write,
  input  logic [4:0]  phy_address,
  input  logic [4:0]  register_address,
  input  logic [15:0] write_data,
  output logic        busy,
  output logic [15:0] read_data,

  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  input  logic        mdio_in
);

  localparam logic [5:0] MDC_FALL = 6'd24;
  localparam logic [5:0] MDC_LAST = 6'd47;
  localparam logic [6:0] PREAMBLE_BITS = 7'd32;
  localparam logic [6:0] TURNAROUND_BIT = 7'd46;
  localparam logic [6:0] DATA_BIT = 7'd48;
  localparam logic [6:0] LAST_PERIOD = 7'd64;

  logic        mdio_clk;
  logic        mdio_enable;
  logic [5:0]  phase;
  logic [6:0]  period;
  logic        is_write;
  logic [31:0] frame_shift;
  logic        drive_edge;
  logic        sample_edge;
  logic        drive_bit;

  // Run only during a transaction
  assign mdio_enable = busy | start;
  assign clock_request = mdio_enable;

  clock_gate u_mdio_gate (
    .clk         (clk),
    .enable      (mdio_enable | !rst_n),
    .test_enable (test_mode),
    .gclk        (mdio_clk)
  );

  // Mark where mdio changes and where it is sampled
  // Bit k is driven as mdc falls in period k and taken by the PHY at the next
  // rise. Period 0 only leads in with mdio released, and the extra fall of
  // period 64 ends the transaction.
  assign drive_edge = busy & (phase == MDC_FALL - 6'd1);
  assign sample_edge = busy & ~is_write & (phase == MDC_LAST - 6'd1)
                     & (period >= DATA_BIT) & (period < LAST_PERIOD);
  assign drive_bit = is_write | (period < TURNAROUND_BIT);

  // Count core cycles and mdc periods
  always_ff @(posedge mdio_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      phase <= 6'd0;
      period <= 7'd0;
      mdc <= 1'b0;
      is_write <= 1'b0;
    end else if (!busy) begin
      if (start) begin
        busy <= 1'b1;
        phase <= 6'd0;
        period <= 7'd0;
        mdc <= 1'b1;
        is_write <= write;
      end
    end else if (phase == MDC_LAST) begin
      phase <= 6'd0;
      period <= period + 7'd1;
      mdc <= 1'b1;
    end else begin
      phase <= phase + 6'd1;
      if (drive_edge) begin
        mdc <= 1'b0;
        if (period == LAST_PERIOD) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // Drive the frame, then shift read data in behind it
  always_ff @(posedge mdio_clk or negedge rst_n) begin
    if (!rst_n) begin
      mdio_out <= 1'b0;
      mdio_oe <= 1'b0;
      frame_shift <= 32'd0;
      read_data <= 16'd0;
    end else if (!busy) begin
      if (start) begin
        frame_shift <= {2'b01, write ? 2'b01 : 2'b10, phy_address, register_address, 2'b10,
                        write ? write_data : 16'h0000};
      end
    end else if (drive_edge) begin
      if (period == LAST_PERIOD) begin
        mdio_oe <= 1'b0;
        if (!is_write) begin
          read_data <= frame_shift[15:0];
        end
      end else if (drive_bit) begin
        mdio_oe <= 1'b1;
        if (period < PREAMBLE_BITS) begin
          mdio_out <= 1'b1;
        end else begin
          mdio_out <= frame_shift[31];
          frame_shift <= {frame_shift[30:0], 1'b0};
        end
      end else begin
        mdio_oe <= 1'b0;
      end
    end else if (sample_edge) begin
      frame_shift <= {frame_shift[30:0], mdio_in};
    end
  end

  // Change mdio only as mdc falls
  assert property (@(posedge clk) disable iff (!rst_n)
    ($changed(mdio_out) || $changed(mdio_oe)) |-> $fell(mdc));

  // Sample mdio only in the last cycle before mdc rises
  assert property (@(posedge clk) disable iff (!rst_n)
    $past(sample_edge, 2) |-> $rose(mdc));

endmodule
