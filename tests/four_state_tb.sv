// Four-state reset bench

`timescale 1ns/1ps

module four_state_tb;

  localparam realtime REF_HALF = 10ns;
  localparam int RESET_CYCLES = 16;
  localparam int CLEAR_CYCLES = 600;
  localparam int CHECK_CYCLES = 2000;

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
  // Pull mdio up as the board does, so that only a driven unknown reads X
  tri1 mdio;

  godavari_chip dut (.*);

  // The core clock of the level under check, from +period_ns
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
      $fatal(1, "four_state: FAIL, no core clock period: give +period_ns=<ns>");
    end
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end
  always #(REF_HALF) ref_clk = ~ref_clk;

  // Gather the control outputs, with the mdio driver enable from its pad
  logic [27:0] outputs;
  assign outputs = {trunk_txd, trunk_tx_en,
                    branch0_txd, branch0_tx_en, branch1_txd, branch1_tx_en,
                    branch2_txd, branch2_tx_en, branch3_txd, branch3_tx_en,
                    mdc, mdio, dut.u_pad_mdio.c2p_en, sync, led_link, bist_done, bist_fail};

  string names[28] = '{"trunk_txd[1]", "trunk_txd[0]", "trunk_tx_en",
                       "branch0_txd[1]", "branch0_txd[0]", "branch0_tx_en",
                       "branch1_txd[1]", "branch1_txd[0]", "branch1_tx_en",
                       "branch2_txd[1]", "branch2_txd[0]", "branch2_tx_en",
                       "branch3_txd[1]", "branch3_txd[0]", "branch3_tx_en",
                       "mdc", "mdio", "mdio enable", "sync[3]", "sync[2]", "sync[1]", "sync[0]",
                       "led_link[3]", "led_link[2]", "led_link[1]", "led_link[0]", "bist_done", "bist_fail"};

  int unknowns = 0;
  bit checking = 0;
  bit [27:0] reported = '0;

  // Check every output at both clocks' edges from just after the reset's assertion
  task automatic check_outputs(string edge_name);
    for (int index = 0; index < 28; index++) begin
      if ($isunknown(outputs[27 - index])) begin
        unknowns++;
        if (!reported[index]) begin
          reported[index] = 1;
          $display("four_state: FAIL %s is %b at %0.1f ns, %s", names[index], outputs[27 - index], $realtime, edge_name);
        end
      end
    end
  endtask

  always @(posedge core_clk) if (checking) check_outputs("core_clk edge");
  always @(posedge ref_clk) if (checking) check_outputs("ref_clk edge");

  initial begin
    // Assert the reset by an edge, since a start at 0 gives no event to the asynchronous resets
    #2 reset_n = 0;
    $display("four_state: core_clk period %0.4f ns", period_ns);
    $display("four_state: reset for %0d core cycles with every input known", RESET_CYCLES);
    repeat (2) @(posedge core_clk);
    checking = 1;
    $display("four_state: checking outputs from %0.1f ns, in reset", $realtime);
    repeat (RESET_CYCLES - 2) @(posedge core_clk);
    #1 reset_n = 1;
    $display("four_state: reset released at %0.1f ns", $realtime);
    repeat (CLEAR_CYCLES) @(posedge core_clk);
    $display("four_state: memory clear over by %0.1f ns", $realtime);
    repeat (CHECK_CYCLES) @(posedge core_clk);
    if (unknowns != 0) begin
      $display("four_state: FAIL %0d unknown samples on %0d outputs", unknowns, $countones(reported));
      $error("unknown outputs after reset");
    end else begin
      $display("four_state: PASS, all 28 control outputs known from reset on and for %0d core cycles after its release",
               CLEAR_CYCLES + CHECK_CYCLES);
    end
    $finish;
  end

endmodule
