// Wrapper unit test: synchronizer, reset synchronizer, clock gate and clock mux

`timescale 1ns/1ps

module sync_2ff_tb;

  logic       clk = 1'b0;
  logic       other_clk = 1'b0;
  logic       rst_n = 1'b1;
  logic [2:0] d = 3'd0;
  logic [2:0] q;
  logic       rst_n_in = 1'b1;
  logic       test_mode = 1'b0;
  logic       rst_n_out;
  logic       enable = 1'b0;
  logic       test_enable = 1'b0;
  logic       gclk;
  logic       select = 1'b0;
  logic       clk_out;
  int         gated_edges = 0;

  // Assert reset with an edge, so that four-state simulation sees it
  initial #0.1 rst_n = 1'b0;
  initial #0.1 rst_n_in = 1'b0;

  int passed = 0;
  int failed = 0;

  always #5 clk = ~clk;
  always #7 other_clk = ~other_clk;

  sync_2ff #(.WIDTH(3)) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (d),
    .q     (q)
  );

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n_in),
    .test_mode (test_mode),
    .rst_n_out (rst_n_out)
  );

  clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gclk        (gclk)
  );

  clock_mux u_mux (
    .clk0    (clk),
    .clk1    (other_clk),
    .select  (select),
    .clk_out (clk_out)
  );

  always @(posedge gclk) begin
    gated_edges++;
  end

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL: %s", what);
    end
  endtask

  initial begin
    $display("sync_2ff_tb: start");

    $display("sync_2ff_tb: synchronizer");
    repeat (2) @(negedge clk);
    check(q == 3'd0, "reset to zero");
    rst_n = 1'b1;
    d = 3'b101;
    @(negedge clk);
    check(q == 3'd0, "not through after one edge");
    @(negedge clk);
    check(q == 3'b101, "through after two edges");
    d = 3'b010;
    repeat (2) @(negedge clk);
    check(q == 3'b010, "bits independent");
    #2 rst_n = 1'b0;
    #1 check(q == 3'd0, "asynchronous reset");

    $display("sync_2ff_tb: reset synchronizer");
    @(negedge clk);
    check(!rst_n_out, "held in reset");
    rst_n_in = 1'b1;
    @(negedge clk);
    check(!rst_n_out, "still held after one edge");
    @(negedge clk);
    check(rst_n_out, "released after two edges");
    #2 rst_n_in = 1'b0;
    #1 check(!rst_n_out, "asserted at once");
    test_mode = 1'b1;
    #1 rst_n_in = 1'b1;
    #1 check(rst_n_out, "passes straight through in test mode");
    rst_n_in = 1'b0;
    #1 check(!rst_n_out, "tester asserts reset in test mode");
    test_mode = 1'b0;

    $display("sync_2ff_tb: clock gate");
    @(negedge clk);
    gated_edges = 0;
    repeat (5) @(negedge clk);
    check(gated_edges == 0, "stopped while disabled");
    enable = 1'b1;
    repeat (5) @(negedge clk);
    check(gated_edges == 5, "runs while enabled");
    enable = 1'b0;
    test_enable = 1'b1;
    repeat (5) @(negedge clk);
    check(gated_edges == 10, "runs with the test enable");
    test_enable = 1'b0;
    @(posedge clk);
    #1 enable = 1'b1;
    #1 check(gclk == 1'b0, "no glitch when enabled while the clock is high");

    $display("sync_2ff_tb: clock mux");
    select = 1'b0;
    repeat (10) begin
      @(clk or other_clk);
      #0.1;
      check(clk_out == clk, "clk0 when select is 0");
    end
    select = 1'b1;
    repeat (10) begin
      @(clk or other_clk);
      #0.1;
      check(clk_out == other_clk, "clk1 when select is 1");
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
