// Swap control bench

module swap_ctrl_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic swap_request = 1'b0;
  logic trunk_busy = 1'b0;
  logic bank_select;
  logic swap_pending;
  logic clock_request;

  logic model_select;
  logic model_pending;
  int   passed = 0;
  int   failed = 0;

  swap_ctrl dut (.*);

  always #4 clk = ~clk;

  task automatic step();
    @(posedge clk);
    #1;
  endtask

  task automatic check(input string what, input logic got, input logic want);
    if (got === want) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: got %b, want %b", what, got, want);
    end
  endtask

  // Apply one cycle of inputs and follow the model
  task automatic cycle(input logic request, input logic busy);
    swap_request = request;
    trunk_busy = busy;
    step();
    if ((request || model_pending) && !busy) begin
      model_select = !model_select;
      model_pending = 1'b0;
    end else if (request) begin
      model_pending = 1'b1;
    end
    check("bank_select", bank_select, model_select);
    check("swap_pending", swap_pending, model_pending);
  endtask

  initial begin
    #1;
    rst_n = 1'b0;
    model_select = 1'b0;
    model_pending = 1'b0;
    step();
    check("reset select", bank_select, 1'b0);
    check("reset pending", swap_pending, 1'b0);
    rst_n = 1'b1;

    // swap at once while the trunk is idle
    $display("swap while idle");
    cycle(1'b1, 1'b0);
    cycle(1'b0, 1'b0);
    check("toggled", bank_select, 1'b1);

    // wait for the trunk frame to end
    $display("swap behind a trunk frame");
    cycle(1'b1, 1'b1);
    check("pending", swap_pending, 1'b1);
    repeat (5) cycle(1'b0, 1'b1);
    check("still old bank", bank_select, 1'b1);
    cycle(1'b0, 1'b0);
    check("swapped after frame", bank_select, 1'b0);

    // random requests, never while pending
    $display("random");
    for (int i = 0; i < 2000; i++) begin
      cycle(!model_pending && ($urandom % 8 == 0), $urandom % 3 == 0);
    end

    // scan mode leaves the function alone
    test_mode = 1'b1;
    repeat (4) cycle(1'b0, 1'b0);
    cycle(1'b1, 1'b0);
    test_mode = 1'b0;

    // reset clears both
    cycle(1'b1, 1'b1);
    rst_n = 1'b0;
    #1;
    model_select = 1'b0;
    model_pending = 1'b0;
    check("reset select", bank_select, 1'b0);
    check("reset pending", swap_pending, 1'b0);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
