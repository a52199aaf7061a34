// Logical window table

module window_table #(
  parameter int WINDOWS = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  output logic        clock_request,

  input  logic [29:0] logical_word,
  input  logic        lookup_valid,
  output logic        hit,
  output logic [1:0]  branch,
  output logic [8:0]  bank_word,
  output logic        direction,

  input  logic        window_write,
  input  logic        window_read,
  input  logic [4:0]  window_index,
  input  logic [1:0]  window_field,
  input  logic [31:0] window_wdata,
  input  logic [3:0]  window_wmask,
  output logic [31:0] window_rdata
);

  localparam logic [1:0] FIELD_START = 2'd0;
  localparam logic [1:0] FIELD_END = 2'd1;
  localparam logic [1:0] FIELD_MAP = 2'd2;

  logic        table_clk;
  logic        result_clk;

  logic [29:0] start_word [WINDOWS];
  logic [29:0] end_word [WINDOWS];
  logic [8:0]  offset [WINDOWS];
  logic [1:0]  window_branch [WINDOWS];
  logic [WINDOWS-1:0] window_direction;
  logic [WINDOWS-1:0] window_enable;

  // Gate the table clock on writes and the result clock on lookups
  assign clock_request = window_write | lookup_valid;

  clock_gate u_table_clock_gate (
    .clk         (clk),
    .enable      (window_write | !rst_n),
    .test_enable (test_mode),
    .gclk        (table_clk)
  );

  clock_gate u_result_clock_gate (
    .clk         (clk),
    .enable      (lookup_valid | !rst_n),
    .test_enable (test_mode),
    .gclk        (result_clk)
  );

  // Window registers, written byte by byte
  for (genvar n = 0; n < WINDOWS; n++) begin : g_window
    logic       selected;
    logic [3:0] start_byte;
    logic [3:0] end_byte;
    logic [3:0] map_byte;

    assign selected = window_write && window_index == 5'(n);
    assign start_byte = {4{selected && window_field == FIELD_START}} & window_wmask;
    assign end_byte = {4{selected && window_field == FIELD_END}} & window_wmask;
    assign map_byte = {4{selected && window_field == FIELD_MAP}} & window_wmask;

    always_ff @(posedge table_clk or negedge rst_n) begin
      if (!rst_n) begin
        start_word[n] <= '0;
        end_word[n] <= '0;
        offset[n] <= '0;
        window_branch[n] <= '0;
        window_direction[n] <= 1'b0;
        window_enable[n] <= 1'b0;
      end else begin
        for (int i = 0; i < 3; i++) begin
          if (start_byte[i]) start_word[n][8*i +: 8] <= window_wdata[8*i +: 8];
          if (end_byte[i]) end_word[n][8*i +: 8] <= window_wdata[8*i +: 8];
        end
        if (start_byte[3]) start_word[n][29:24] <= window_wdata[29:24];
        if (end_byte[3]) end_word[n][29:24] <= window_wdata[29:24];
        if (map_byte[0]) offset[n][7:0] <= window_wdata[7:0];
        if (map_byte[1]) offset[n][8] <= window_wdata[8];
        if (map_byte[2]) window_branch[n] <= window_wdata[17:16];
        if (map_byte[3]) begin
          window_direction[n] <= window_wdata[24];
          window_enable[n] <= window_wdata[31];
        end
      end
    end
  end

  // Match every window and precompute its bank word
  logic [WINDOWS-1:0] match;
  logic [WINDOWS-1:0] first;
  logic [8:0]         word_sum [WINDOWS];

  for (genvar n = 0; n < WINDOWS; n++) begin : g_match
    assign match[n] = window_enable[n] && logical_word >= start_word[n] && logical_word <= end_word[n];
    assign word_sum[n] = logical_word[8:0] + offset[n];
  end

  // Keep the lowest-numbered match
  for (genvar n = 0; n < WINDOWS; n++) begin : g_first
    if (n == 0) begin : g_lowest
      assign first[n] = match[n];
    end else begin : g_higher
      assign first[n] = match[n] && !(|match[n-1:0]);
    end
  end

  logic [1:0] branch_next;
  logic [8:0] bank_word_next;
  logic       direction_next;

  always_comb begin
    branch_next = '0;
    bank_word_next = '0;
    direction_next = 1'b0;
    for (int n = 0; n < WINDOWS; n++) begin
      branch_next = branch_next | ({2{first[n]}} & window_branch[n]);
      bank_word_next = bank_word_next | ({9{first[n]}} & word_sum[n]);
      direction_next = direction_next | (first[n] & window_direction[n]);
    end
  end

  // Register the translation
  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      hit <= 1'b0;
      branch <= '0;
      bank_word <= '0;
      direction <= 1'b0;
    end else begin
      hit <= |match;
      branch <= branch_next;
      bank_word <= bank_word_next;
      direction <= direction_next;
    end
  end

  // Read back for the register file
  always_comb begin
    window_rdata = '0;
    for (int n = 0; n < WINDOWS; n++) begin
      if (window_read && window_index == 5'(n)) begin
        window_rdata = window_rdata |
                       ({32{window_field == FIELD_START}} & {2'b00, start_word[n]}) |
                       ({32{window_field == FIELD_END}} & {2'b00, end_word[n]}) |
                       ({32{window_field == FIELD_MAP}} & {window_enable[n], 6'd0, window_direction[n], 6'd0,
                                                           window_branch[n], 7'd0, offset[n]});
      end
    end
  end

endmodule
