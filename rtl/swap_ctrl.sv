// Bank swap control

module swap_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic clock_request,
  input  logic swap_request,
  input  logic trunk_busy,
  output logic bank_select,
  output logic swap_pending
);

  logic swap_wanted;
  logic gclk;

  assign swap_wanted = swap_request | swap_pending;
  assign clock_request = swap_wanted;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (swap_wanted | !rst_n),
    .test_enable (test_mode),
    .gclk        (gclk)
  );

  // Swap once no trunk frame is in process
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      bank_select <= 1'b0;
      swap_pending <= 1'b0;
    end else if (!trunk_busy) begin
      bank_select <= bank_select ^ swap_wanted;
      swap_pending <= 1'b0;
    end else begin
      swap_pending <= swap_wanted;
    end
  end

  // Never request while a swap is pending
  assert property (@(posedge clk) disable iff (!rst_n) !swap_request || !swap_pending);

endmodule
