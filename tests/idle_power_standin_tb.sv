// Stand-in workload for the idle power script

`timescale 1ns/1ps

module idle_power_standin_tb;

  localparam realtime REF_HALF = 10ns;
  localparam int CLEAR_CYCLES = 600;
  localparam int WINDOW_CYCLES = 2000;

  real period_ns;
  logic core_clk = 0;
  logic ref_clk = 0;
  logic reset_n = 1;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [1:0] trunk_rxd = 0, branch0_rxd = 0, branch1_rxd = 0, branch2_rxd = 0, branch3_rxd = 0;
  logic trunk_crs_dv = 0, branch0_crs_dv = 0, branch1_crs_dv = 0, branch2_crs_dv = 0, branch3_crs_dv = 0;
  logic trunk_rx_er = 0, branch0_rx_er = 0, branch1_rx_er = 0, branch2_rx_er = 0, branch3_rx_er = 0;
  wire [1:0] trunk_txd, branch0_txd, branch1_txd, branch2_txd, branch3_txd;
  wire trunk_tx_en, branch0_tx_en, branch1_tx_en, branch2_tx_en, branch3_tx_en;
  wire [3:0] sync, led_link;
  wire mdc, bist_done, bist_fail;
  tri1 mdio;

  godavari_chip dut (.*);

  // The core clock of the level under check, from +period_ns
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
      $fatal(1, "stand-in: no core clock period: give +period_ns=<ns>");
    end
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end
  always #(REF_HALF) ref_clk = ~ref_clk;

  // Load the chip with the memory BIST and noise on every receive pin
  task automatic busy(int cycles);
    scan_en = 1;
    repeat (cycles) begin
      @(negedge ref_clk);
      {trunk_rxd, branch0_rxd, branch1_rxd, branch2_rxd, branch3_rxd} = $urandom;
    end
    scan_en = 0;
    {trunk_rxd, branch0_rxd, branch1_rxd, branch2_rxd, branch3_rxd} = '0;
  endtask

  initial begin
    realtime full_start, full_end, idle_start, idle_end;

    #2 reset_n = 0;
    $display("stand-in: core_clk period %0.4f ns", period_ns);
    repeat (16) @(posedge core_clk);
    reset_n = 1;
    repeat (CLEAR_CYCLES) @(posedge core_clk);

    full_start = $realtime;
    busy(WINDOW_CYCLES);
    full_end = $realtime;
    $display("stand-in: full-load window %0.1f to %0.1f ns", full_start, full_end);

    repeat (CLEAR_CYCLES) @(posedge core_clk);
    idle_start = $realtime;
    if ($test$plusargs("busy_idle")) begin
      busy(WINDOW_CYCLES);
    end else begin
      repeat (WINDOW_CYCLES) @(negedge ref_clk);
    end
    idle_end = $realtime;
    $display("stand-in: idle window %0.1f to %0.1f ns", idle_start, idle_end);

    $display("FIGURE full_start_ns %0d", longint'(full_start));
    $display("FIGURE full_end_ns %0d", longint'(full_end));
    $display("FIGURE idle_start_ns %0d", longint'(idle_start));
    $display("FIGURE idle_end_ns %0d", longint'(idle_end));
    $display("BENCH PASS");
    $finish;
  end

endmodule
