// Godavari-BRC chip top

module godavari_chip (
  input  logic       core_clk,
  input  logic       ref_clk,
  input  logic       reset_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [1:0] trunk_rxd,
  input  logic       trunk_crs_dv,
  input  logic       trunk_rx_er,
  output logic [1:0] trunk_txd,
  output logic       trunk_tx_en,
  input  logic [1:0] branch0_rxd,
  input  logic       branch0_crs_dv,
  input  logic       branch0_rx_er,
  output logic [1:0] branch0_txd,
  output logic       branch0_tx_en,
  input  logic [1:0] branch1_rxd,
  input  logic       branch1_crs_dv,
  input  logic       branch1_rx_er,
  output logic [1:0] branch1_txd,
  output logic       branch1_tx_en,
  input  logic [1:0] branch2_rxd,
  input  logic       branch2_crs_dv,
  input  logic       branch2_rx_er,
  output logic [1:0] branch2_txd,
  output logic       branch2_tx_en,
  input  logic [1:0] branch3_rxd,
  input  logic       branch3_crs_dv,
  input  logic       branch3_rx_er,
  output logic [1:0] branch3_txd,
  output logic       branch3_tx_en,
  output logic       mdc,
  inout  wire        mdio,
  output logic [3:0] sync,
  output logic [3:0] led_link,
  output logic       bist_done,
  output logic       bist_fail
);

  logic       core_clk_in;
  logic       ref_clk_in;
  logic       reset_n_in;
  logic       test_mode_in;
  logic       scan_en_in;
  logic [1:0] trunk_rxd_in;
  logic       trunk_crs_dv_in;
  logic       trunk_rx_er_in;
  logic [1:0] trunk_txd_out;
  logic       trunk_tx_en_out;
  logic [7:0] branch_rxd_in;
  logic [3:0] branch_crs_dv_in;
  logic [3:0] branch_rx_er_in;
  logic [7:0] branch_txd_core;
  logic [7:0] branch_txd_out;
  logic [3:0] branch_tx_en_out;
  logic       mdc_out;
  logic       mdio_out;
  logic       mdio_oe;
  logic       mdio_in;
  logic [3:0] sync_out;
  logic [3:0] led_link_out;
  logic       bist_done_out;
  logic       bist_fail_out;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  // north signal pads
  sg13g2_IOPadIn       u_pad_trunk_rxd_0    (.pad(trunk_rxd[0]),  .p2c(trunk_rxd_in[0]));
  sg13g2_IOPadIn       u_pad_trunk_rxd_1    (.pad(trunk_rxd[1]),  .p2c(trunk_rxd_in[1]));
  sg13g2_IOPadIn       u_pad_trunk_crs_dv   (.pad(trunk_crs_dv),  .p2c(trunk_crs_dv_in));
  sg13g2_IOPadIn       u_pad_trunk_rx_er    (.pad(trunk_rx_er),   .p2c(trunk_rx_er_in));
  sg13g2_IOPadOut16mA  u_pad_trunk_txd_0    (.pad(trunk_txd[0]),  .c2p(trunk_txd_out[0]));
  sg13g2_IOPadOut16mA  u_pad_trunk_txd_1    (.pad(trunk_txd[1]),  .c2p(trunk_txd_out[1]));
  sg13g2_IOPadOut16mA  u_pad_trunk_tx_en    (.pad(trunk_tx_en),   .c2p(trunk_tx_en_out));
  sg13g2_IOPadOut16mA  u_pad_mdc            (.pad(mdc),           .c2p(mdc_out));
  sg13g2_IOPadInOut16mA u_pad_mdio          (.pad(mdio),          .c2p(mdio_out), .c2p_en(mdio_oe), .p2c(mdio_in));
  sg13g2_IOPadIn       u_pad_ref_clk        (.pad(ref_clk),       .p2c(ref_clk_in));
  sg13g2_IOPadIn       u_pad_core_clk       (.pad(core_clk),      .p2c(core_clk_in));
  sg13g2_IOPadIn       u_pad_reset_n        (.pad(reset_n),       .p2c(reset_n_in));

  // north supply pads
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_n0   ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_n1   ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_n0   ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n0 ();

  // east signal pads, branches 0 and 1
  sg13g2_IOPadIn       u_pad_branch0_rxd_0  (.pad(branch0_rxd[0]), .p2c(branch_rxd_in[0]));
  sg13g2_IOPadIn       u_pad_branch0_rxd_1  (.pad(branch0_rxd[1]), .p2c(branch_rxd_in[1]));
  sg13g2_IOPadIn       u_pad_branch0_crs_dv (.pad(branch0_crs_dv), .p2c(branch_crs_dv_in[0]));
  sg13g2_IOPadIn       u_pad_branch0_rx_er  (.pad(branch0_rx_er),  .p2c(branch_rx_er_in[0]));
  sg13g2_IOPadOut16mA  u_pad_branch0_txd_0  (.pad(branch0_txd[0]), .c2p(branch_txd_out[0]));
  sg13g2_IOPadOut16mA  u_pad_branch0_txd_1  (.pad(branch0_txd[1]), .c2p(branch_txd_out[1]));
  sg13g2_IOPadOut16mA  u_pad_branch0_tx_en  (.pad(branch0_tx_en),  .c2p(branch_tx_en_out[0]));
  sg13g2_IOPadIn       u_pad_branch1_rxd_0  (.pad(branch1_rxd[0]), .p2c(branch_rxd_in[2]));
  sg13g2_IOPadIn       u_pad_branch1_rxd_1  (.pad(branch1_rxd[1]), .p2c(branch_rxd_in[3]));
  sg13g2_IOPadIn       u_pad_branch1_crs_dv (.pad(branch1_crs_dv), .p2c(branch_crs_dv_in[1]));
  sg13g2_IOPadIn       u_pad_branch1_rx_er  (.pad(branch1_rx_er),  .p2c(branch_rx_er_in[1]));
  sg13g2_IOPadOut16mA  u_pad_branch1_txd_0  (.pad(branch1_txd[0]), .c2p(branch_txd_out[2]));
  sg13g2_IOPadOut16mA  u_pad_branch1_txd_1  (.pad(branch1_txd[1]), .c2p(branch_txd_out[3]));
  sg13g2_IOPadOut16mA  u_pad_branch1_tx_en  (.pad(branch1_tx_en),  .c2p(branch_tx_en_out[1]));

  // east supply pads
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_e0   ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_e0   ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e0 ();

  // west signal pads, branches 2 and 3, shared with the scan chains
  sg13g2_IOPadIn       u_pad_branch2_rxd_0  (.pad(branch2_rxd[0]), .p2c(branch_rxd_in[4]));
  sg13g2_IOPadIn       u_pad_branch2_rxd_1  (.pad(branch2_rxd[1]), .p2c(branch_rxd_in[5]));
  sg13g2_IOPadIn       u_pad_branch2_crs_dv (.pad(branch2_crs_dv), .p2c(branch_crs_dv_in[2]));
  sg13g2_IOPadIn       u_pad_branch2_rx_er  (.pad(branch2_rx_er),  .p2c(branch_rx_er_in[2]));
  sg13g2_IOPadOut16mA  u_pad_branch2_txd_0  (.pad(branch2_txd[0]), .c2p(branch_txd_out[4]));
  sg13g2_IOPadOut16mA  u_pad_branch2_txd_1  (.pad(branch2_txd[1]), .c2p(branch_txd_out[5]));
  sg13g2_IOPadOut16mA  u_pad_branch2_tx_en  (.pad(branch2_tx_en),  .c2p(branch_tx_en_out[2]));
  sg13g2_IOPadIn       u_pad_branch3_rxd_0  (.pad(branch3_rxd[0]), .p2c(branch_rxd_in[6]));
  sg13g2_IOPadIn       u_pad_branch3_rxd_1  (.pad(branch3_rxd[1]), .p2c(branch_rxd_in[7]));
  sg13g2_IOPadIn       u_pad_branch3_crs_dv (.pad(branch3_crs_dv), .p2c(branch_crs_dv_in[3]));
  sg13g2_IOPadIn       u_pad_branch3_rx_er  (.pad(branch3_rx_er),  .p2c(branch_rx_er_in[3]));
  sg13g2_IOPadOut16mA  u_pad_branch3_txd_0  (.pad(branch3_txd[0]), .c2p(branch_txd_out[6]));
  sg13g2_IOPadOut16mA  u_pad_branch3_txd_1  (.pad(branch3_txd[1]), .c2p(branch_txd_out[7]));
  sg13g2_IOPadOut16mA  u_pad_branch3_tx_en  (.pad(branch3_tx_en),  .c2p(branch_tx_en_out[3]));

  // west supply pads
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_w0   ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_w0   ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w0 ();

  // south signal pads
  sg13g2_IOPadOut16mA  u_pad_sync_0         (.pad(sync[0]),       .c2p(sync_out[0]));
  sg13g2_IOPadOut16mA  u_pad_sync_1         (.pad(sync[1]),       .c2p(sync_out[1]));
  sg13g2_IOPadOut16mA  u_pad_sync_2         (.pad(sync[2]),       .c2p(sync_out[2]));
  sg13g2_IOPadOut16mA  u_pad_sync_3         (.pad(sync[3]),       .c2p(sync_out[3]));
  sg13g2_IOPadOut16mA  u_pad_led_link_0     (.pad(led_link[0]),   .c2p(led_link_out[0]));
  sg13g2_IOPadOut16mA  u_pad_led_link_1     (.pad(led_link[1]),   .c2p(led_link_out[1]));
  sg13g2_IOPadOut16mA  u_pad_led_link_2     (.pad(led_link[2]),   .c2p(led_link_out[2]));
  sg13g2_IOPadOut16mA  u_pad_led_link_3     (.pad(led_link[3]),   .c2p(led_link_out[3]));
  sg13g2_IOPadIn       u_pad_test_mode      (.pad(test_mode),     .p2c(test_mode_in));
  sg13g2_IOPadIn       u_pad_scan_en        (.pad(scan_en),       .p2c(scan_en_in));
  sg13g2_IOPadOut16mA  u_pad_bist_done      (.pad(bist_done),     .c2p(bist_done_out));
  sg13g2_IOPadOut16mA  u_pad_bist_fail      (.pad(bist_fail),     .c2p(bist_fail_out));

  // south supply pads
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_s0   ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_s0   ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_s1   ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s1 ();

  // scan chain pins on the branch 2 and 3 pads
  assign scan_in[0] = branch_rxd_in[4];
  assign scan_in[1] = branch_rxd_in[5];
  assign scan_in[2] = branch_rxd_in[6];
  assign scan_in[3] = branch_rxd_in[7];

  assign branch_txd_out[3:0] = branch_txd_core[3:0];

  // Keep the scan output muxes as cells, because the scan stitching after
  // placement reconnects their scan input, which the RTL ties low.
  test_mux u_scan_out_mux_0 (.in0(branch_txd_core[4]), .in1(scan_out[0]), .select(test_mode_in), .out(branch_txd_out[4]));
  test_mux u_scan_out_mux_1 (.in0(branch_txd_core[5]), .in1(scan_out[1]), .select(test_mode_in), .out(branch_txd_out[5]));
  test_mux u_scan_out_mux_2 (.in0(branch_txd_core[6]), .in1(scan_out[2]), .select(test_mode_in), .out(branch_txd_out[6]));
  test_mux u_scan_out_mux_3 (.in0(branch_txd_core[7]), .in1(scan_out[3]), .select(test_mode_in), .out(branch_txd_out[7]));

  godavari_core u_core (
    .core_clk      (core_clk_in),
    .ref_clk       (ref_clk_in),
    .reset_n       (reset_n_in),
    .test_mode     (test_mode_in),
    .scan_en       (scan_en_in),
    .trunk_rxd     (trunk_rxd_in),
    .trunk_crs_dv  (trunk_crs_dv_in),
    .trunk_rx_er   (trunk_rx_er_in),
    .trunk_txd     (trunk_txd_out),
    .trunk_tx_en   (trunk_tx_en_out),
    .branch_rxd    (branch_rxd_in),
    .branch_crs_dv (branch_crs_dv_in),
    .branch_rx_er  (branch_rx_er_in),
    .branch_txd    (branch_txd_core),
    .branch_tx_en  (branch_tx_en_out),
    .mdc           (mdc_out),
    .mdio_out      (mdio_out),
    .mdio_oe       (mdio_oe),
    .mdio_in       (mdio_in),
    .sync          (sync_out),
    .led_link      (led_link_out),
    .bist_done     (bist_done_out),
    .bist_fail     (bist_fail_out),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

endmodule
