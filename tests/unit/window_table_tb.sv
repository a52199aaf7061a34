// Window table testbench

`timescale 1ns/1ps

module window_table_tb;

  localparam int WINDOWS = 24;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [29:0] logical_word = '0;
  logic        lookup_valid = 1'b0;
  logic        hit;
  logic [1:0]  branch;
  logic [8:0]  bank_word;
  logic        direction;
  logic        window_write = 1'b0;
  logic        window_read = 1'b0;
  logic [4:0]  window_index = '0;
  logic [1:0]  window_field = '0;
  logic [31:0] window_wdata = '0;
  logic [3:0]  window_wmask = '0;
  logic [31:0] window_rdata;

  always #4.2553 clk = ~clk;

  window_table #(.WINDOWS(WINDOWS)) u_table (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .logical_word (logical_word),
    .lookup_valid (lookup_valid),
    .hit          (hit),
    .branch       (branch),
    .bank_word    (bank_word),
    .direction    (direction),
    .window_write (window_write),
    .window_read  (window_read),
    .window_index (window_index),
    .window_field (window_field),
    .window_wdata (window_wdata),
    .window_wmask (window_wmask),
    .window_rdata (window_rdata)
  );

  // Model of the registers
  logic [29:0] model_start [WINDOWS];
  logic [29:0] model_end [WINDOWS];
  logic [31:0] model_map [WINDOWS];

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  task automatic write_field(input int index, input int field, input logic [31:0] value, input logic [3:0] mask);
    logic [31:0] bits = {{8{mask[3]}}, {8{mask[2]}}, {8{mask[1]}}, {8{mask[0]}}};
    @(negedge clk);
    window_write = 1'b1;
    window_index = 5'(index);
    window_field = 2'(field);
    window_wdata = value;
    window_wmask = mask;
    @(negedge clk);
    window_write = 1'b0;
    if (index < WINDOWS) begin
      case (field)
        0: model_start[index] = 30'(({2'b00, model_start[index]} & ~bits) | (value & bits));
        1: model_end[index] = 30'(({2'b00, model_end[index]} & ~bits) | (value & bits));
        2: model_map[index] = ((model_map[index] & ~bits) | (value & bits)) & 32'h8103_01FF;
        default: ;
      endcase
    end
  endtask

  task automatic check_read(input int index, input int field);
    logic [31:0] expected;
    @(negedge clk);
    window_read = 1'b1;
    window_index = 5'(index);
    window_field = 2'(field);
    #1;
    case (field)
      0: expected = {2'b00, model_start[index]};
      1: expected = {2'b00, model_end[index]};
      2: expected = model_map[index];
      default: expected = 32'd0;
    endcase
    check(window_rdata === expected, $sformatf("window %0d field %0d reads %08h, expected %08h", index, field,
                                               window_rdata, expected));
    window_read = 1'b0;
    #1;
    check(window_rdata === 32'd0, "read-back is zero without window_read");
  endtask

  task automatic check_lookup(input logic [29:0] word);
    bit          expected_hit = 1'b0;
    logic [1:0]  expected_branch = '0;
    logic [8:0]  expected_bank_word = '0;
    bit          expected_direction = 1'b0;
    for (int n = 0; n < WINDOWS; n++) begin
      if (model_map[n][31] && word >= model_start[n] && word <= model_end[n]) begin
        expected_hit = 1'b1;
        expected_branch = model_map[n][17:16];
        expected_bank_word = 9'(word[8:0] + model_map[n][8:0]);
        expected_direction = model_map[n][24];
        break;
      end
    end
    @(negedge clk);
    logical_word = word;
    lookup_valid = 1'b1;
    @(negedge clk);
    lookup_valid = 1'b0;
    logical_word = 30'($urandom);
    if (expected_hit) begin
      check(hit && branch == expected_branch && bank_word == expected_bank_word && direction == expected_direction,
            $sformatf("word %08h gives %0d %0d %03h %0d, expected 1 %0d %03h %0d", word, hit, branch, bank_word,
                      direction, expected_branch, expected_bank_word, expected_direction));
    end else begin
      check(!hit, $sformatf("word %08h hits, expected a miss", word));
    end
  endtask

  initial begin
    logic [29:0] word;

    for (int n = 0; n < WINDOWS; n++) begin
      model_start[n] = '0;
      model_end[n] = '0;
      model_map[n] = '0;
    end
    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    $display("test: reset values and misses");
    for (int n = 0; n < WINDOWS; n++) begin
      for (int f = 0; f < 3; f++) check_read(n, f);
    end
    check_lookup(30'd0);
    check_lookup(30'h3FFF_FFFF);

    $display("test: byte writes and read-back");
    for (int n = 0; n < WINDOWS; n++) begin
      for (int f = 0; f < 3; f++) begin
        write_field(n, f, $urandom, 4'($urandom));
        check_read(n, f);
      end
    end
    write_field(WINDOWS, 0, 32'hFFFF_FFFF, 4'hF);
    write_field(3, 3, 32'hFFFF_FFFF, 4'hF);
    for (int n = 0; n < WINDOWS; n++) begin
      for (int f = 0; f < 3; f++) check_read(n, f);
    end

    $display("test: priority, edges and offsets");
    for (int n = 0; n < WINDOWS; n++) begin
      logic [29:0] first = 30'(n * 64);
      write_field(n, 0, {2'b00, first}, 4'hF);
      write_field(n, 1, {2'b00, first + 30'(n % 7 == 0 ? 100 : 40)}, 4'hF);
      write_field(n, 2, (n % 5 == 4 ? 32'h0 : 32'h8000_0000) | 32'($urandom & 32'h0103_01FF), 4'hF);
    end
    write_field(WINDOWS - 1, 0, 32'h3FFF_FF00, 4'hF);
    write_field(WINDOWS - 1, 1, 32'h3FFF_FFFF, 4'hF);
    write_field(WINDOWS - 1, 2, 32'h8000_01FF, 4'hF);
    for (int n = 0; n < WINDOWS; n++) begin
      check_lookup(model_start[n]);
      check_lookup(model_end[n]);
      check_lookup(model_end[n] + 30'd1);
      check_lookup(model_start[n] - 30'd1);
    end
    for (int i = 0; i < 400; i++) begin
      word = $urandom_range(0, 64 * WINDOWS + 100);
      check_lookup(word);
    end
    check_lookup(30'h3FFF_FFFF);

    $display("test: result holds without a lookup");
    check_lookup(30'd5);
    begin
      logic       saved_hit;
      logic [8:0] saved_word;
      saved_hit = hit;
      saved_word = bank_word;
      repeat (3) @(negedge clk);
      check(hit == saved_hit && bank_word == saved_word, $sformatf("result holds while lookup_valid is low (%0d %03h, then %0d %03h)",
            saved_hit, saved_word, hit, bank_word));
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #10ms;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
