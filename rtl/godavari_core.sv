// Godavari-BRC core

module godavari_core (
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
  input  logic [7:0] branch_rxd,
  input  logic [3:0] branch_crs_dv,
  input  logic [3:0] branch_rx_er,
  output logic [7:0] branch_txd,
  output logic [3:0] branch_tx_en,
  output logic       mdc,
  output logic       mdio_out,
  output logic       mdio_oe,
  input  logic       mdio_in,
  output logic [3:0] sync,
  output logic [3:0] led_link,
  output logic       bist_done,
  output logic       bist_fail,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out
);

  // Window count, set from the first synthesis so that the chip comes nearest
  // its planned size
  localparam int WINDOWS = 16;

  // Clocks and resets
  logic       ref_clk_int;
  logic       core_gclk;
  logic       core_rst_n;
  logic       ref_rst_n;
  (* keep *) logic scan_enable;
  logic       scan_en_synced;
  logic       bist_request;
  logic       engines_hold;
  logic       engine_release;
  logic [4:0] port_release;
  logic       trunk_rst_n;
  logic [3:0] branch_rst_n;

  // Clock wake
  logic       core_active;
  logic       core_busy;
  logic       core_wake;
  logic       ref_active;
  logic       ref_busy;
  logic       ref_wake;
  logic       release_active;
  logic       trunk_port_active;
  logic [3:0] branch_port_active;
  logic       trunk_rx_write_active;
  logic       trunk_rx_read_active;
  logic       trunk_tx_write_active;
  logic       trunk_tx_read_active;
  logic [3:0] branch_rx_write_active;
  logic [3:0] branch_rx_read_active;
  logic [3:0] branch_tx_write_active;
  logic [3:0] branch_tx_read_active;
  logic       trunk_mac_rx_active;
  logic       trunk_mac_tx_active;
  logic [3:0] branch_mac_rx_active;
  logic [3:0] branch_mac_tx_active;
  logic       buffers_active;
  logic       engine_active;
  logic       window_active;
  logic [3:0] swap_active;
  logic [7:0] bank_active;
  logic [3:0] branch_engine_active;
  logic [3:0] dc_core_active;
  logic [3:0] dc_ref_active;
  logic       mbist_active;
  logic       reg_active;
  logic       mdio_active;

  // Trunk port and MACs
  logic        trunk_rx_fifo_write;
  logic [10:0] trunk_rx_fifo_wdata;
  logic        trunk_rx_fifo_read;
  logic [10:0] trunk_rx_fifo_rdata;
  logic        trunk_rx_fifo_empty;
  logic        trunk_tx_fifo_write;
  logic [9:0]  trunk_tx_fifo_wdata;
  logic        trunk_tx_fifo_full;
  logic        trunk_tx_fifo_read;
  logic [9:0]  trunk_tx_fifo_rdata;
  logic        trunk_tx_fifo_empty;
  logic [4:0]  trunk_tx_fifo_level;
  logic        trunk_rx_sof;
  logic        trunk_rx_valid;
  logic [7:0]  trunk_rx_data;
  logic        trunk_rx_first;
  logic        trunk_rx_last;
  logic        trunk_rx_good;
  logic [10:0] trunk_rx_length;
  logic        trunk_tx_valid;
  logic [7:0]  trunk_tx_data;
  logic        trunk_tx_last;
  logic        trunk_tx_ready;

  // Branch ports and MACs
  logic [3:0]       branch_rx_fifo_write;
  logic [3:0][10:0] branch_rx_fifo_wdata;
  logic [3:0]       branch_rx_fifo_read;
  logic [3:0][10:0] branch_rx_fifo_rdata;
  logic [3:0]       branch_rx_fifo_empty;
  logic [3:0]       branch_tx_fifo_write;
  logic [3:0][9:0]  branch_tx_fifo_wdata;
  logic [3:0]       branch_tx_fifo_full;
  logic [3:0]       branch_tx_fifo_read;
  logic [3:0][9:0]  branch_tx_fifo_rdata;
  logic [3:0]       branch_tx_fifo_empty;
  logic [3:0][4:0]  branch_tx_fifo_level;
  logic [3:0]       branch_rx_sof;
  logic [3:0]       branch_tx_sof;
  logic [3:0]       branch_rx_valid;
  logic [3:0][7:0]  branch_rx_data;
  logic [3:0]       branch_rx_first;
  logic [3:0]       branch_rx_last;
  logic [3:0]       branch_rx_good;
  logic [3:0][10:0] branch_rx_length;
  logic [3:0]       branch_tx_valid;
  logic [3:0][7:0]  branch_tx_data;
  logic [3:0]       branch_tx_last;
  logic [3:0]       branch_tx_ready;

  // Image banks
  logic [3:0]       trunk_bank_en;
  logic             trunk_bank_we;
  logic [8:0]       trunk_bank_addr;
  logic [31:0]      trunk_bank_wdata;
  logic [3:0]       trunk_bank_wmask;
  logic [3:0]       branch_bank_en;
  logic [3:0]       branch_bank_we;
  logic [3:0][8:0]  branch_bank_addr;
  logic [3:0][31:0] branch_bank_wdata;
  logic [3:0][3:0]  branch_bank_wmask;
  logic [7:0][31:0] bank_rdata;
  logic [3:0]       bank_select;
  logic [3:0]       swap_pending;
  logic [3:0]       swap_request;

  // Memory test
  logic        bist_en;
  logic        bist_we;
  logic        bist_re;
  logic [8:0]  bist_addr;
  logic [31:0] bist_wdata;
  logic [63:0] buffer_bist_rdata;
  logic        clear_done;

  // Trunk processing
  logic        frame_ready;
  logic [10:0] trunk_frame_length;
  logic        frame_take;
  logic        buffer_en;
  logic        buffer_we;
  logic [8:0]  buffer_addr;
  logic [31:0] buffer_wdata;
  logic [3:0]  buffer_wmask;
  logic [31:0] buffer_rdata;
  logic [29:0] logical_word;
  logic        lookup_valid;
  logic        window_hit;
  logic [1:0]  window_branch;
  logic [8:0]  window_bank_word;
  logic        window_direction;
  logic        frame_in_process;
  logic        frame_checked;
  logic        checked_buffer;
  logic        process_buffer;
  logic        rx_drop;
  logic        rx_error;
  logic        frame_processed;
  logic        frame_overrun;

  // Register access
  logic        reg_read;
  logic        reg_write;
  logic [11:2] reg_address;
  logic [31:0] reg_wdata;
  logic [3:0]  reg_wmask;
  logic [31:0] reg_rdata;
  logic        reg_write_accepted;
  logic        window_write;
  logic        window_read;
  logic [4:0]  window_index;
  logic [1:0]  window_field;
  logic [31:0] window_wdata;
  logic [3:0]  window_wmask;
  logic [31:0] window_rdata;
  logic [15:0] station_address;

  // Branch configuration and status
  logic [3:0]       cycle_enable;
  logic [3:0]       software_reset;
  logic [3:0][31:0] logical_address;
  logic [3:0][10:0] frame_length;
  logic [3:0][10:0] input_start;
  logic [3:0][10:0] input_length;
  logic [3:0][15:0] expected_wkc;
  logic [3:0][15:0] timeout;
  logic [3:0]       last_clean;
  logic [3:0]       cycle_active;
  logic [3:0][7:0]  cycle_number;
  logic [3:0][15:0] clean_count;
  logic [3:0][15:0] dirty_count;
  logic [3:0][15:0] timeout_count;

  // Distributed clocks
  logic [3:0]       dc_write_valid;
  logic [2:0]       dc_write_select;
  logic [63:0]      dc_write_data;
  logic [3:0]       dc_domain_ready;
  logic [3:0][63:0] dc_system_time;
  logic [3:0][63:0] dc_tx_timestamp;
  logic [3:0][63:0] dc_rx_timestamp;
  logic [3:0]       cycle_event;

  // MDIO
  logic        mdio_start;
  logic        mdio_write;
  logic [4:0]  mdio_phy_address;
  logic [4:0]  mdio_register_address;
  logic [15:0] mdio_write_data;
  logic        mdio_busy;
  logic [15:0] mdio_read_data;

  // Select the test clock for the ref_clk domain
  clock_mux u_ref_clock_mux (
    .clk0    (ref_clk),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (ref_clk_int)
  );

  // Synchronize the chip reset into each domain
  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (reset_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_ref_reset_sync (
    .clk       (ref_clk_int),
    .rst_n_in  (reset_n),
    .test_mode (test_mode),
    .rst_n_out (ref_rst_n)
  );

  // Decode the scan enable
  // Nothing in the RTL loads scan_enable. The scan insertion after placement
  // drives the scan flops from it, so synthesis must keep the net.
  assign scan_enable = scan_en & test_mode;

  // Synchronize the BIST request
  // Only scan_en passes the synchronizer, so that no gate sits in front of its
  // first stage; test_mode is static in every mode and is decoded after it.
  sync_2ff u_bist_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (scan_en),
    .q     (scan_en_synced)
  );

  assign bist_request = scan_en_synced & ~test_mode;

  // Collect the activity of each domain
  assign core_active = release_active | trunk_rx_read_active | trunk_tx_write_active | (|branch_rx_read_active)
                     | (|branch_tx_write_active) | trunk_mac_rx_active | trunk_mac_tx_active
                     | (|branch_mac_rx_active) | (|branch_mac_tx_active) | buffers_active | engine_active
                     | window_active | (|swap_active) | (|bank_active) | (|branch_engine_active)
                     | (|dc_core_active) | mbist_active | reg_active | mdio_active;

  assign ref_active = trunk_port_active | (|branch_port_active) | trunk_rx_write_active | trunk_tx_read_active
                    | (|branch_rx_write_active) | (|branch_tx_read_active) | (|dc_ref_active);

  // Register each domain's activity for the gate and the other domain
  // A unit's activity in one cycle opens the core gate for the next one, and
  // a state that no unit reports active cannot change without a wake from the
  // ref_clk side. core_busy also holds the gate open one cycle past each wake,
  // for the registers that the woken synchronizers load. ref_busy must not
  // take ref_wake in, or the two flags would hold each other up.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_busy <= 1'b1;
    end else begin
      core_busy <= core_active | core_wake | bist_request;
    end
  end

  always_ff @(posedge ref_clk_int or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      ref_busy <= 1'b1;
    end else begin
      ref_busy <= ref_active;
    end
  end

  // Bring each domain's activity over to the other
  sync_2ff u_core_wake_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (ref_busy),
    .q     (core_wake)
  );

  sync_2ff u_ref_wake_sync (
    .clk   (ref_clk_int),
    .rst_n (ref_rst_n),
    .d     (core_busy),
    .q     (ref_wake)
  );

  // Gate the core clock near its root
  // Only the reset and wake synchronizers and core_busy stay on the free
  // core_clk.
  clock_gate u_core_clock_gate (
    .clk         (core_clk),
    .enable      ((core_busy | core_wake | bist_request) | !core_rst_n),
    .test_enable (test_mode),
    .gclk        (core_gclk)
  );

  // Hold the engines and ports in reset
  assign release_active = (engine_release == engines_hold)
                        | (port_release != {~software_reset & {4{engine_release}}, engine_release});

  always_ff @(posedge core_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      engine_release <= 1'b0;
      port_release <= '0;
    end else begin
      engine_release <= ~engines_hold;
      port_release <= {~software_reset & {4{engine_release}}, engine_release};
    end
  end

  // Hand the port resets to the tester in scan
  test_mux u_trunk_reset_bypass (
    .in0    (port_release[0]),
    .in1    (core_rst_n),
    .select (test_mode),
    .out    (trunk_rst_n)
  );

  for (genvar k = 0; k < 4; k++) begin : g_branch_reset_bypass
    test_mux u_bypass (
      .in0    (port_release[k + 1]),
      .in1    (core_rst_n),
      .select (test_mode),
      .out    (branch_rst_n[k])
    );
  end

  // Leave the scan chains to the layout flow
  assign scan_out = '0;

  // Trunk port
  rmii_port u_trunk_port (
    .clk           (ref_clk_int),
    .rst_n         (ref_rst_n),
    .test_mode     (test_mode),
    .core_rst_n    (trunk_rst_n),
    .clock_request (trunk_port_active),
    .rxd           (trunk_rxd),
    .crs_dv        (trunk_crs_dv),
    .rx_er         (trunk_rx_er),
    .txd           (trunk_txd),
    .tx_en         (trunk_tx_en),
    .rx_fifo_write (trunk_rx_fifo_write),
    .rx_fifo_data  (trunk_rx_fifo_wdata),
    .tx_fifo_read  (trunk_tx_fifo_read),
    .tx_fifo_data  (trunk_tx_fifo_rdata),
    .tx_fifo_empty (trunk_tx_fifo_empty),
    .tx_fifo_level (trunk_tx_fifo_level),
    .rx_sof        (trunk_rx_sof),
    .tx_sof        ()
  );

  byte_fifo #(.WIDTH(11), .DEPTH(16)) u_trunk_rx_fifo (
    .test_mode           (test_mode),
    .write_clk           (ref_clk_int),
    .write_rst_n         (ref_rst_n),
    .write_wake          (ref_wake),
    .write_clock_request (trunk_rx_write_active),
    .write               (trunk_rx_fifo_write),
    .write_data          (trunk_rx_fifo_wdata),
    .full                (),
    .almost_full         (),
    .read_clk            (core_gclk),
    .read_rst_n          (trunk_rst_n),
    .read_wake           (core_wake),
    .read_clock_request  (trunk_rx_read_active),
    .read                (trunk_rx_fifo_read),
    .read_data           (trunk_rx_fifo_rdata),
    .empty               (trunk_rx_fifo_empty),
    .read_level          ()
  );

  byte_fifo #(.WIDTH(10), .DEPTH(16)) u_trunk_tx_fifo (
    .test_mode           (test_mode),
    .write_clk           (core_gclk),
    .write_rst_n         (trunk_rst_n),
    .write_wake          (core_wake),
    .write_clock_request (trunk_tx_write_active),
    .write               (trunk_tx_fifo_write),
    .write_data          (trunk_tx_fifo_wdata),
    .full                (trunk_tx_fifo_full),
    .almost_full         (),
    .read_clk            (ref_clk_int),
    .read_rst_n          (ref_rst_n),
    .read_wake           (ref_wake),
    .read_clock_request  (trunk_tx_read_active),
    .read                (trunk_tx_fifo_read),
    .read_data           (trunk_tx_fifo_rdata),
    .empty               (trunk_tx_fifo_empty),
    .read_level          (trunk_tx_fifo_level)
  );

  mac_rx u_trunk_mac_rx (
    .clk           (core_gclk),
    .rst_n         (trunk_rst_n),
    .test_mode     (test_mode),
    .clock_request (trunk_mac_rx_active),
    .fifo_read     (trunk_rx_fifo_read),
    .fifo_data     (trunk_rx_fifo_rdata),
    .fifo_empty    (trunk_rx_fifo_empty),
    .rx_valid      (trunk_rx_valid),
    .rx_data       (trunk_rx_data),
    .rx_first      (trunk_rx_first),
    .rx_last       (trunk_rx_last),
    .rx_good       (trunk_rx_good),
    .rx_length     (trunk_rx_length),
    .rx_error      ()
  );

  mac_tx u_trunk_mac_tx (
    .clk           (core_gclk),
    .rst_n         (trunk_rst_n),
    .test_mode     (test_mode),
    .clock_request (trunk_mac_tx_active),
    .tx_valid      (trunk_tx_valid),
    .tx_data       (trunk_tx_data),
    .tx_last       (trunk_tx_last),
    .tx_ready      (trunk_tx_ready),
    .fifo_write    (trunk_tx_fifo_write),
    .fifo_data     (trunk_tx_fifo_wdata),
    .fifo_full     (trunk_tx_fifo_full)
  );

  // Branch ports
  rmii_port u_branch_port_0 (
    .clk           (ref_clk_int),
    .rst_n         (ref_rst_n),
    .test_mode     (test_mode),
    .core_rst_n    (branch_rst_n[0]),
    .clock_request (branch_port_active[0]),
    .rxd           (branch_rxd[1:0]),
    .crs_dv        (branch_crs_dv[0]),
    .rx_er         (branch_rx_er[0]),
    .txd           (branch_txd[1:0]),
    .tx_en         (branch_tx_en[0]),
    .rx_fifo_write (branch_rx_fifo_write[0]),
    .rx_fifo_data  (branch_rx_fifo_wdata[0]),
    .tx_fifo_read  (branch_tx_fifo_read[0]),
    .tx_fifo_data  (branch_tx_fifo_rdata[0]),
    .tx_fifo_empty (branch_tx_fifo_empty[0]),
    .tx_fifo_level (branch_tx_fifo_level[0]),
    .rx_sof        (branch_rx_sof[0]),
    .tx_sof        (branch_tx_sof[0])
  );

  rmii_port u_branch_port_1 (
    .clk           (ref_clk_int),
    .rst_n         (ref_rst_n),
    .test_mode     (test_mode),
    .core_rst_n    (branch_rst_n[1]),
    .clock_request (branch_port_active[1]),
    .rxd           (branch_rxd[3:2]),
    .crs_dv        (branch_crs_dv[1]),
    .rx_er         (branch_rx_er[1]),
    .txd           (branch_txd[3:2]),
    .tx_en         (branch_tx_en[1]),
    .rx_fifo_write (branch_rx_fifo_write[1]),
    .rx_fifo_data  (branch_rx_fifo_wdata[1]),
    .tx_fifo_read  (branch_tx_fifo_read[1]),
    .tx_fifo_data  (branch_tx_fifo_rdata[1]),
    .tx_fifo_empty (branch_tx_fifo_empty[1]),
    .tx_fifo_level (branch_tx_fifo_level[1]),
    .rx_sof        (branch_rx_sof[1]),
    .tx_sof        (branch_tx_sof[1])
  );

  rmii_port u_branch_port_2 (
    .clk           (ref_clk_int),
    .rst_n         (ref_rst_n),
    .test_mode     (test_mode),
    .core_rst_n    (branch_rst_n[2]),
    .clock_request (branch_port_active[2]),
    .rxd           (branch_rxd[5:4]),
    .crs_dv        (branch_crs_dv[2]),
    .rx_er         (branch_rx_er[2]),
    .txd           (branch_txd[5:4]),
    .tx_en         (branch_tx_en[2]),
    .rx_fifo_write (branch_rx_fifo_write[2]),
    .rx_fifo_data  (branch_rx_fifo_wdata[2]),
    .tx_fifo_read  (branch_tx_fifo_read[2]),
    .tx_fifo_data  (branch_tx_fifo_rdata[2]),
    .tx_fifo_empty (branch_tx_fifo_empty[2]),
    .tx_fifo_level (branch_tx_fifo_level[2]),
    .rx_sof        (branch_rx_sof[2]),
    .tx_sof        (branch_tx_sof[2])
  );

  rmii_port u_branch_port_3 (
    .clk           (ref_clk_int),
    .rst_n         (ref_rst_n),
    .test_mode     (test_mode),
    .core_rst_n    (branch_rst_n[3]),
    .clock_request (branch_port_active[3]),
    .rxd           (branch_rxd[7:6]),
    .crs_dv        (branch_crs_dv[3]),
    .rx_er         (branch_rx_er[3]),
    .txd           (branch_txd[7:6]),
    .tx_en         (branch_tx_en[3]),
    .rx_fifo_write (branch_rx_fifo_write[3]),
    .rx_fifo_data  (branch_rx_fifo_wdata[3]),
    .tx_fifo_read  (branch_tx_fifo_read[3]),
    .tx_fifo_data  (branch_tx_fifo_rdata[3]),
    .tx_fifo_empty (branch_tx_fifo_empty[3]),
    .tx_fifo_level (branch_tx_fifo_level[3]),
    .rx_sof        (branch_rx_sof[3]),
    .tx_sof        (branch_tx_sof[3])
  );
  // Branch FIFOs
  byte_fifo #(.WIDTH(11), .DEPTH(16)) u_branch_rx_fifo_0 (
    .test_mode           (test_mode),
    .write_clk           (ref_clk_int),
    .write_rst_n         (ref_rst_n),
    .write_wake          (ref_wake),
    .write_clock_request (branch_rx_write_active[0]),
    .write               (branch_rx_fifo_write[0]),
    .write_data          (branch_rx_fifo_wdata[0]),
    .full                (),
    .almost_full         (),
    .read_clk            (core_gclk),
    .read_rst_n          (branch_rst_n[0]),
    .read_wake           (core_wake),
    .read_clock_request  (branch_rx_read_active[0]),
    .read                (branch_rx_fifo_read[0]),
    .read_data           (branch_rx_fifo_rdata[0]),
    .empty               (branch_rx_fifo_empty[0]),
    .read_level          ()
  );

  byte_fifo #(.WIDTH(10), .DEPTH(16)) u_branch_tx_fifo_0 (
    .test_mode           (test_mode),
    .write_clk           (core_gclk),
    .write_rst_n         (branch_rst_n[0]),
    .write_wake          (core_wake),
    .write_clock_request (branch_tx_write_active[0]),
    .write               (branch_tx_fifo_write[0]),
    .write_data          (branch_tx_fifo_wdata[0]),
    .full                (branch_tx_fifo_full[0]),
    .almost_full         (),
    .read_clk            (ref_clk_int),
    .read_rst_n          (ref_rst_n),
    .read_wake           (ref_wake),
    .read_clock_request  (branch_tx_read_active[0]),
    .read                (branch_tx_fifo_read[0]),
    .read_data           (branch_tx_fifo_rdata[0]),
    .empty               (branch_tx_fifo_empty[0]),
    .read_level          (branch_tx_fifo_level[0])
  );

  byte_fifo #(.WIDTH(11), .DEPTH(16)) u_branch_rx_fifo_1 (
    .test_mode           (test_mode),
    .write_clk           (ref_clk_int),
    .write_rst_n         (ref_rst_n),
    .write_wake          (ref_wake),
    .write_clock_request (branch_rx_write_active[1]),
    .write               (branch_rx_fifo_write[1]),
    .write_data          (branch_rx_fifo_wdata[1]),
    .full                (),
    .almost_full         (),
    .read_clk            (core_gclk),
    .read_rst_n          (branch_rst_n[1]),
    .read_wake           (core_wake),
    .read_clock_request  (branch_rx_read_active[1]),
    .read                (branch_rx_fifo_read[1]),
    .read_data           (branch_rx_fifo_rdata[1]),
    .empty               (branch_rx_fifo_empty[1]),
    .read_level          ()
  );

  byte_fifo #(.WIDTH(10), .DEPTH(16)) u_branch_tx_fifo_1 (
    .test_mode           (test_mode),
    .write_clk           (core_gclk),
    .write_rst_n         (branch_rst_n[1]),
    .write_wake          (core_wake),
    .write_clock_request (branch_tx_write_active[1]),
    .write               (branch_tx_fifo_write[1]),
    .write_data          (branch_tx_fifo_wdata[1]),
    .full                (branch_tx_fifo_full[1]),
    .almost_full         (),
    .read_clk            (ref_clk_int),
    .read_rst_n          (ref_rst_n),
    .read_wake           (ref_wake),
    .read_clock_request  (branch_tx_read_active[1]),
    .read                (branch_tx_fifo_read[1]),
    .read_data           (branch_tx_fifo_rdata[1]),
    .empty               (branch_tx_fifo_empty[1]),
    .read_level          (branch_tx_fifo_level[1])
  );

  byte_fifo #(.WIDTH(11), .DEPTH(16)) u_branch_rx_fifo_2 (
    .test_mode           (test_mode),
    .write_clk           (ref_clk_int),
    .write_rst_n         (ref_rst_n),
    .write_wake          (ref_wake),
    .write_clock_request (branch_rx_write_active[2]),
    .write               (branch_rx_fifo_write[2]),
    .write_data          (branch_rx_fifo_wdata[2]),
    .full                (),
    .almost_full         (),
    .read_clk            (core_gclk),
    .read_rst_n          (branch_rst_n[2]),
    .read_wake           (core_wake),
    .read_clock_request  (branch_rx_read_active[2]),
    .read                (branch_rx_fifo_read[2]),
    .read_data           (branch_rx_fifo_rdata[2]),
    .empty               (branch_rx_fifo_empty[2]),
    .read_level          ()
  );

  byte_fifo #(.WIDTH(10), .DEPTH(16)) u_branch_tx_fifo_2 (
    .test_mode           (test_mode),
    .write_clk           (core_gclk),
    .write_rst_n         (branch_rst_n[2]),
    .write_wake          (core_wake),
    .write_clock_request (branch_tx_write_active[2]),
    .write               (branch_tx_fifo_write[2]),
    .write_data          (branch_tx_fifo_wdata[2]),
    .full                (branch_tx_fifo_full[2]),
    .almost_full         (),
    .read_clk            (ref_clk_int),
    .read_rst_n          (ref_rst_n),
    .read_wake           (ref_wake),
    .read_clock_request  (branch_tx_read_active[2]),
    .read                (branch_tx_fifo_read[2]),
    .read_data           (branch_tx_fifo_rdata[2]),
    .empty               (branch_tx_fifo_empty[2]),
    .read_level          (branch_tx_fifo_level[2])
  );

  byte_fifo #(.WIDTH(11), .DEPTH(16)) u_branch_rx_fifo_3 (
    .test_mode           (test_mode),
    .write_clk           (ref_clk_int),
    .write_rst_n         (ref_rst_n),
    .write_wake          (ref_wake),
    .write_clock_request (branch_rx_write_active[3]),
    .write               (branch_rx_fifo_write[3]),
    .write_data          (branch_rx_fifo_wdata[3]),
    .full                (),
    .almost_full         (),
    .read_clk            (core_gclk),
    .read_rst_n          (branch_rst_n[3]),
    .read_wake           (core_wake),
    .read_clock_request  (branch_rx_read_active[3]),
    .read                (branch_rx_fifo_read[3]),
    .read_data           (branch_rx_fifo_rdata[3]),
    .empty               (branch_rx_fifo_empty[3]),
    .read_level          ()
  );

  byte_fifo #(.WIDTH(10), .DEPTH(16)) u_branch_tx_fifo_3 (
    .test_mode           (test_mode),
    .write_clk           (core_gclk),
    .write_rst_n         (branch_rst_n[3]),
    .write_wake          (core_wake),
    .write_clock_request (branch_tx_write_active[3]),
    .write               (branch_tx_fifo_write[3]),
    .write_data          (branch_tx_fifo_wdata[3]),
    .full                (branch_tx_fifo_full[3]),
    .almost_full         (),
    .read_clk            (ref_clk_int),
    .read_rst_n          (ref_rst_n),
    .read_wake           (ref_wake),
    .read_clock_request  (branch_tx_read_active[3]),
    .read                (branch_tx_fifo_read[3]),
    .read_data           (branch_tx_fifo_rdata[3]),
    .empty               (branch_tx_fifo_empty[3]),
    .read_level          (branch_tx_fifo_level[3])
  );
  // Branch MACs
  mac_rx u_branch_mac_rx_0 (
    .clk           (core_gclk),
    .rst_n         (branch_rst_n[0]),
    .test_mode     (test_mode),
    .clock_request (branch_mac_rx_active[0]),
    .fifo_read     (branch_rx_fifo_read[0]),
    .fifo_data     (branch_rx_fifo_rdata[0]),
    .fifo_empty    (branch_rx_fifo_empty[0]),
    .rx_valid      (branch_rx_valid[0]),
    .rx_data       (branch_rx_data[0]),
    .rx_first      (branch_rx_first[0]),
    .rx_last       (branch_rx_last[0]),
    .rx_good       (branch_rx_good[0]),
    .rx_length     (branch_rx_length[0]),
    .rx_error      ()
  );

  mac_tx u_branch_mac_tx_0 (
    .clk           (core_gclk),
    .rst_n         (branch_rst_n[0]),
    .test_mode     (test_mode),
    .clock_request (branch_mac_tx_active[0]),
    .tx_valid      (branch_tx_valid[0]),
    .tx_data       (branch_tx_data[0]),
    .tx_last       (branch_tx_last[0]),
    .tx_ready      (branch_tx_ready[0]),
    .fifo_write    (branch_tx_fifo_write[0]),
    .fifo_data     (branch_tx_fifo_wdata[0]),
    .fifo_full     (branch_tx_fifo_full[0])
  );

  mac_rx u_branch_mac_rx_1 (
    .clk           (core_gclk),
    .rst_n         (branch_rst_n[1]),
    .test_mode     (test_mode),
    .clock_request (branch_mac_rx_active[1]),
    .fifo_read     (branch_rx_fifo_read[1]),
    .fifo_data     (branch_rx_fifo_rdata[1]),
    .fifo_empty    (branch_rx_fifo_empty[1]),
    .rx_valid      (branch_rx_valid[1]),
    .rx_data       (branch_rx_data[1]),
    .rx_first      (branch_rx_first[1]),
    .rx_last       (branch_rx_last[1]),
    .rx_good       (branch_rx_good[1]),
    .rx_length     (branch_rx_length[1]),
    .rx_error      ()
  );

  mac_tx u_branch_mac_tx_1 (
    .clk           (core_gclk),
    .rst_n         (branch_rst_n[1]),
    .test_mode     (test_mode),
    .clock_request (branch_mac_tx_active[1]),
    .tx_valid      (branch_tx_valid[1]),
    .tx_data       (branch_tx_data[1]),
    .tx_last       (branch_tx_last[1]),
    .tx_ready      (branch_tx_ready[1]),
    .fifo_write    (branch_tx_fifo_write[1]),
    .fifo_data     (branch_tx_fifo_wdata[1]),
    .fifo_full     (branch_tx_fifo_full[1])
  );

  mac_rx u_branch_mac_rx_2 (
    .clk           (core_gclk),
    .rst_n         (branch_rst_n[2]),
    .test_mode     (test_mode),
    .clock_request (branch_mac_rx_active[2]),
    .fifo_read     (branch_rx_fifo_read[2]),
    .fifo_data     (branch_rx_fifo_rdata[2]),
    .fifo_empty    (branch_rx_fifo_empty[2]),
    .rx_valid      (branch_rx_valid[2]),
    .rx_data       (branch_rx_data[2]),
    .rx_first      (branch_rx_first[2]),
    .rx_last       (branch_rx_last[2]),
    .rx_good       (branch_rx_good[2]),
    .rx_length     (branch_rx_length[2]),
    .rx_error      ()
  );

  mac_tx u_branch_mac_tx_2 (
    .clk           (core_gclk),
    .rst_n         (branch_rst_n[2]),
    .test_mode     (test_mode),
    .clock_request (branch_mac_tx_active[2]),
    .tx_valid      (branch_tx_valid[2]),
    .tx_data       (branch_tx_data[2]),
    .tx_last       (branch_tx_last[2]),
    .tx_ready      (branch_tx_ready[2]),
    .fifo_write    (branch_tx_fifo_write[2]),
    .fifo_data     (branch_tx_fifo_wdata[2]),
    .fifo_full     (branch_tx_fifo_full[2])
  );

  mac_rx u_branch_mac_rx_3 (
    .clk           (core_gclk),
    .rst_n         (branch_rst_n[3]),
    .test_mode     (test_mode),
    .clock_request (branch_mac_rx_active[3]),
    .fifo_read     (branch_rx_fifo_read[3]),
    .fifo_data     (branch_rx_fifo_rdata[3]),
    .fifo_empty    (branch_rx_fifo_empty[3]),
    .rx_valid      (branch_rx_valid[3]),
    .rx_data       (branch_rx_data[3]),
    .rx_first      (branch_rx_first[3]),
    .rx_last       (branch_rx_last[3]),
    .rx_good       (branch_rx_good[3]),
    .rx_length     (branch_rx_length[3]),
    .rx_error      ()
  );

  mac_tx u_branch_mac_tx_3 (
    .clk           (core_gclk),
    .rst_n         (branch_rst_n[3]),
    .test_mode     (test_mode),
    .clock_request (branch_mac_tx_active[3]),
    .tx_valid      (branch_tx_valid[3]),
    .tx_data       (branch_tx_data[3]),
    .tx_last       (branch_tx_last[3]),
    .tx_ready      (branch_tx_ready[3]),
    .fifo_write    (branch_tx_fifo_write[3]),
    .fifo_data     (branch_tx_fifo_wdata[3]),
    .fifo_full     (branch_tx_fifo_full[3])
  );
  // Trunk frame buffers
  trunk_buffers u_trunk_buffers (
    .clk             (core_gclk),
    .rst_n           (trunk_rst_n),
    .test_mode       (test_mode),
    .clock_request   (buffers_active),
    .rx_valid        (trunk_rx_valid),
    .rx_data         (trunk_rx_data),
    .rx_first        (trunk_rx_first),
    .rx_last         (trunk_rx_last),
    .rx_good         (trunk_rx_good),
    .rx_length       (trunk_rx_length),
    .tx_valid        (trunk_tx_valid),
    .tx_data         (trunk_tx_data),
    .tx_last         (trunk_tx_last),
    .tx_ready        (trunk_tx_ready),
    .frame_ready     (frame_ready),
    .frame_buffer    (process_buffer),
    .frame_length    (trunk_frame_length),
    .frame_take      (frame_take),
    .frame_processed (frame_processed),
    .buffer_en       (buffer_en),
    .buffer_we       (buffer_we),
    .buffer_addr     (buffer_addr),
    .buffer_wdata    (buffer_wdata),
    .buffer_wmask    (buffer_wmask),
    .buffer_rdata    (buffer_rdata),
    .frame_checked   (frame_checked),
    .checked_buffer  (checked_buffer),
    .rx_error        (rx_error),
    .rx_drop         (rx_drop),
    .bist_en         (bist_en),
    .bist_we         (bist_we),
    .bist_re         (bist_re),
    .bist_addr       (bist_addr),
    .bist_wdata      (bist_wdata),
    .bist_rdata      (buffer_bist_rdata)
  );

  // Trunk datagram engine
  trunk_engine u_trunk_engine (
    .clk                (core_gclk),
    .rst_n              (trunk_rst_n),
    .test_mode          (test_mode),
    .clock_request      (engine_active),
    .frame_ready        (frame_ready),
    .frame_length       (trunk_frame_length),
    .frame_take         (frame_take),
    .frame_processed    (frame_processed),
    .frame_overrun      (frame_overrun),
    .frame_in_process   (frame_in_process),
    .buffer_en          (buffer_en),
    .buffer_we          (buffer_we),
    .buffer_addr        (buffer_addr),
    .buffer_wdata       (buffer_wdata),
    .buffer_wmask       (buffer_wmask),
    .buffer_rdata       (buffer_rdata),
    .station_address    (station_address),
    .reg_read           (reg_read),
    .reg_write          (reg_write),
    .reg_address        (reg_address),
    .reg_wdata          (reg_wdata),
    .reg_wmask          (reg_wmask),
    .reg_rdata          (reg_rdata),
    .reg_write_accepted (reg_write_accepted),
    .logical_word       (logical_word),
    .lookup_valid       (lookup_valid),
    .window_hit         (window_hit),
    .window_branch      (window_branch),
    .window_bank_word   (window_bank_word),
    .window_direction   (window_direction),
    .bank_en            (trunk_bank_en),
    .bank_we            (trunk_bank_we),
    .bank_addr          (trunk_bank_addr),
    .bank_wdata         (trunk_bank_wdata),
    .bank_wmask         (trunk_bank_wmask),
    .bank_rdata         (bank_rdata),
    .bank_select        (bank_select)
  );

  // Window table
  window_table #(.WINDOWS(WINDOWS)) u_window_table (
    .clk           (core_gclk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .clock_request (window_active),
    .logical_word  (logical_word),
    .lookup_valid  (lookup_valid),
    .hit           (window_hit),
    .branch        (window_branch),
    .bank_word     (window_bank_word),
    .direction     (window_direction),
    .window_write  (window_write),
    .window_read   (window_read),
    .window_index  (window_index),
    .window_field  (window_field),
    .window_wdata  (window_wdata),
    .window_wmask  (window_wmask),
    .window_rdata  (window_rdata)
  );

  // Bank swaps
  swap_ctrl u_swap_ctrl_0 (
    .clk           (core_gclk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .clock_request (swap_active[0]),
    .swap_request  (swap_request[0]),
    .trunk_busy    (frame_in_process),
    .bank_select   (bank_select[0]),
    .swap_pending  (swap_pending[0])
  );

  swap_ctrl u_swap_ctrl_1 (
    .clk           (core_gclk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .clock_request (swap_active[1]),
    .swap_request  (swap_request[1]),
    .trunk_busy    (frame_in_process),
    .bank_select   (bank_select[1]),
    .swap_pending  (swap_pending[1])
  );

  swap_ctrl u_swap_ctrl_2 (
    .clk           (core_gclk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .clock_request (swap_active[2]),
    .swap_request  (swap_request[2]),
    .trunk_busy    (frame_in_process),
    .bank_select   (bank_select[2]),
    .swap_pending  (swap_pending[2])
  );

  swap_ctrl u_swap_ctrl_3 (
    .clk           (core_gclk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .clock_request (swap_active[3]),
    .swap_request  (swap_request[3]),
    .trunk_busy    (frame_in_process),
    .bank_select   (bank_select[3]),
    .swap_pending  (swap_pending[3])
  );
  // Image banks
  bank_port #(.PARITY(1'b0)) u_bank_port_0 (
    .clk           (core_gclk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .clock_request (bank_active[0]),
    .bank_select   (bank_select[0]),
    .trunk_en      (trunk_bank_en[0]),
    .trunk_we      (trunk_bank_we),
    .trunk_addr    (trunk_bank_addr),
    .trunk_wdata   (trunk_bank_wdata),
    .trunk_wmask   (trunk_bank_wmask),
    .branch_en     (branch_bank_en[0]),
    .branch_we     (branch_bank_we[0]),
    .branch_addr   (branch_bank_addr[0]),
    .branch_wdata  (branch_bank_wdata[0]),
    .branch_wmask  (branch_bank_wmask[0]),
    .bist_en       (bist_en),
    .bist_we       (bist_we),
    .bist_re       (bist_re),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .rdata         (bank_rdata[0])
  );

  bank_port #(.PARITY(1'b1)) u_bank_port_1 (
    .clk           (core_gclk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .clock_request (bank_active[1]),
    .bank_select   (bank_select[0]),
    .trunk_en      (trunk_bank_en[0]),
    .trunk_we      (trunk_bank_we),
    .trunk_addr    (trunk_bank_addr),
    .trunk_wdata   (trunk_bank_wdata),
    .trunk_wmask   (trunk_bank_wmask),
    .branch_en     (branch_bank_en[0]),
    .branch_we     (branch_bank_we[0]),
    .branch_addr   (branch_bank_addr[0]),
    .branch_wdata  (branch_bank_wdata[0]),
    .branch_wmask  (branch_bank_wmask[0]),
    .bist_en       (bist_en),
    .bist_we       (bist_we),
    .bist_re       (bist_re),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .rdata         (bank_rdata[1])
  );

  bank_port #(.PARITY(1'b0)) u_bank_port_2 (
    .clk           (core_gclk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .clock_request (bank_active[2]),
    .bank_select   (bank_select[1]),
    .trunk_en      (trunk_bank_en[1]),
    .trunk_we      (trunk_bank_we),
    .trunk_addr    (trunk_bank_addr),
    .trunk_wdata   (trunk_bank_wdata),
    .trunk_wmask   (trunk_bank_wmask),
    .branch_en     (branch_bank_en[1]),
    .branch_we     (branch_bank_we[1]),
    .branch_addr   (branch_bank_addr[1]),
    .branch_wdata  (branch_bank_wdata[1]),
    .branch_wmask  (branch_bank_wmask[1]),
    .bist_en       (bist_en),
    .bist_we       (bist_we),
    .bist_re       (bist_re),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .rdata         (bank_rdata[2])
  );

  bank_port #(.PARITY(1'b1)) u_bank_port_3 (
    .clk           (core_gclk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .clock_request (bank_active[3]),
    .bank_select   (bank_select[1]),
    .trunk_en      (trunk_bank_en[1]),
    .trunk_we      (trunk_bank_we),
    .trunk_addr    (trunk_bank_addr),
    .trunk_wdata   (trunk_bank_wdata),
    .trunk_wmask   (trunk_bank_wmask),
    .branch_en     (branch_bank_en[1]),
    .branch_we     (branch_bank_we[1]),
    .branch_addr   (branch_bank_addr[1]),
    .branch_wdata  (branch_bank_wdata[1]),
    .branch_wmask  (branch_bank_wmask[1]),
    .bist_en       (bist_en),
    .bist_we       (bist_we),
    .bist_re       (bist_re),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .rdata         (bank_rdata[3])
  );

  bank_port #(.PARITY(1'b0)) u_bank_port_4 (
    .clk           (core_gclk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .clock_request (bank_active[4]),
    .bank_select   (bank_select[2]),
    .trunk_en      (trunk_bank_en[2]),
    .trunk_we      (trunk_bank_we),
    .trunk_addr    (trunk_bank_addr),
    .trunk_wdata   (trunk_bank_wdata),
    .trunk_wmask   (trunk_bank_wmask),
    .branch_en     (branch_bank_en[2]),
    .branch_we     (branch_bank_we[2]),
    .branch_addr   (branch_bank_addr[2]),
    .branch_wdata  (branch_bank_wdata[2]),
    .branch_wmask  (branch_bank_wmask[2]),
    .bist_en       (bist_en),
    .bist_we       (bist_we),
    .bist_re       (bist_re),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .rdata         (bank_rdata[4])
  );

  bank_port #(.PARITY(1'b1)) u_bank_port_5 (
    .clk           (core_gclk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .clock_request (bank_active[5]),
    .bank_select   (bank_select[2]),
    .trunk_en      (trunk_bank_en[2]),
    .trunk_we      (trunk_bank_we),
    .trunk_addr    (trunk_bank_addr),
    .trunk_wdata   (trunk_bank_wdata),
    .trunk_wmask   (trunk_bank_wmask),
    .branch_en     (branch_bank_en[2]),
    .branch_we     (branch_bank_we[2]),
    .branch_addr   (branch_bank_addr[2]),
    .branch_wdata  (branch_bank_wdata[2]),
    .branch_wmask  (branch_bank_wmask[2]),
    .bist_en       (bist_en),
    .bist_we       (bist_we),
    .bist_re       (bist_re),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .rdata         (bank_rdata[5])
  );

  bank_port #(.PARITY(1'b0)) u_bank_port_6 (
    .clk           (core_gclk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .clock_request (bank_active[6]),
    .bank_select   (bank_select[3]),
    .trunk_en      (trunk_bank_en[3]),
    .trunk_we      (trunk_bank_we),
    .trunk_addr    (trunk_bank_addr),
    .trunk_wdata   (trunk_bank_wdata),
    .trunk_wmask   (trunk_bank_wmask),
    .branch_en     (branch_bank_en[3]),
    .branch_we     (branch_bank_we[3]),
    .branch_addr   (branch_bank_addr[3]),
    .branch_wdata  (branch_bank_wdata[3]),
    .branch_wmask  (branch_bank_wmask[3]),
    .bist_en       (bist_en),
    .bist_we       (bist_we),
    .bist_re       (bist_re),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .rdata         (bank_rdata[6])
  );

  bank_port #(.PARITY(1'b1)) u_bank_port_7 (
    .clk           (core_gclk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .clock_request (bank_active[7]),
    .bank_select   (bank_select[3]),
    .trunk_en      (trunk_bank_en[3]),
    .trunk_we      (trunk_bank_we),
    .trunk_addr    (trunk_bank_addr),
    .trunk_wdata   (trunk_bank_wdata),
    .trunk_wmask   (trunk_bank_wmask),
    .branch_en     (branch_bank_en[3]),
    .branch_we     (branch_bank_we[3]),
    .branch_addr   (branch_bank_addr[3]),
    .branch_wdata  (branch_bank_wdata[3]),
    .branch_wmask  (branch_bank_wmask[3]),
    .bist_en       (bist_en),
    .bist_we       (bist_we),
    .bist_re       (bist_re),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .rdata         (bank_rdata[7])
  );
  // Branch engines
  branch_engine #(.BRANCH(2'd0)) u_branch_engine_0 (
    .clk             (core_gclk),
    .rst_n           (branch_rst_n[0]),
    .core_rst_n      (core_rst_n),
    .test_mode       (test_mode),
    .clock_request   (branch_engine_active[0]),
    .cycle_enable    (cycle_enable[0]),
    .logical_address (logical_address[0]),
    .frame_length    (frame_length[0]),
    .input_start     (input_start[0]),
    .input_length    (input_length[0]),
    .expected_wkc    (expected_wkc[0]),
    .timeout         (timeout[0]),
    .cycle_event     (cycle_event[0]),
    .bank_select     (bank_select[0]),
    .swap_pending    (swap_pending[0]),
    .swap_request    (swap_request[0]),
    .tx_valid        (branch_tx_valid[0]),
    .tx_data         (branch_tx_data[0]),
    .tx_last         (branch_tx_last[0]),
    .tx_ready        (branch_tx_ready[0]),
    .rx_valid        (branch_rx_valid[0]),
    .rx_data         (branch_rx_data[0]),
    .rx_first        (branch_rx_first[0]),
    .rx_last         (branch_rx_last[0]),
    .rx_good         (branch_rx_good[0]),
    .rx_length       (branch_rx_length[0]),
    .bank_en         (branch_bank_en[0]),
    .bank_we         (branch_bank_we[0]),
    .bank_addr       (branch_bank_addr[0]),
    .bank_wdata      (branch_bank_wdata[0]),
    .bank_wmask      (branch_bank_wmask[0]),
    .bank_rdata      ({bank_rdata[1], bank_rdata[0]}),
    .cycle_active    (cycle_active[0]),
    .last_clean      (last_clean[0]),
    .cycle_number    (cycle_number[0]),
    .clean_count     (clean_count[0]),
    .dirty_count     (dirty_count[0]),
    .timeout_count   (timeout_count[0]),
    .led_link        (led_link[0])
  );

  branch_engine #(.BRANCH(2'd1)) u_branch_engine_1 (
    .clk             (core_gclk),
    .rst_n           (branch_rst_n[1]),
    .core_rst_n      (core_rst_n),
    .test_mode       (test_mode),
    .clock_request   (branch_engine_active[1]),
    .cycle_enable    (cycle_enable[1]),
    .logical_address (logical_address[1]),
    .frame_length    (frame_length[1]),
    .input_start     (input_start[1]),
    .input_length    (input_length[1]),
    .expected_wkc    (expected_wkc[1]),
    .timeout         (timeout[1]),
    .cycle_event     (cycle_event[1]),
    .bank_select     (bank_select[1]),
    .swap_pending    (swap_pending[1]),
    .swap_request    (swap_request[1]),
    .tx_valid        (branch_tx_valid[1]),
    .tx_data         (branch_tx_data[1]),
    .tx_last         (branch_tx_last[1]),
    .tx_ready        (branch_tx_ready[1]),
    .rx_valid        (branch_rx_valid[1]),
    .rx_data         (branch_rx_data[1]),
    .rx_first        (branch_rx_first[1]),
    .rx_last         (branch_rx_last[1]),
    .rx_good         (branch_rx_good[1]),
    .rx_length       (branch_rx_length[1]),
    .bank_en         (branch_bank_en[1]),
    .bank_we         (branch_bank_we[1]),
    .bank_addr       (branch_bank_addr[1]),
    .bank_wdata      (branch_bank_wdata[1]),
    .bank_wmask      (branch_bank_wmask[1]),
    .bank_rdata      ({bank_rdata[3], bank_rdata[2]}),
    .cycle_active    (cycle_active[1]),
    .last_clean      (last_clean[1]),
    .cycle_number    (cycle_number[1]),
    .clean_count     (clean_count[1]),
    .dirty_count     (dirty_count[1]),
    .timeout_count   (timeout_count[1]),
    .led_link        (led_link[1])
  );

  branch_engine #(.BRANCH(2'd2)) u_branch_engine_2 (
    .clk             (core_gclk),
    .rst_n           (branch_rst_n[2]),
    .core_rst_n      (core_rst_n),
    .test_mode       (test_mode),
    .clock_request   (branch_engine_active[2]),
    .cycle_enable    (cycle_enable[2]),
    .logical_address (logical_address[2]),
    .frame_length    (frame_length[2]),
    .input_start     (input_start[2]),
    .input_length    (input_length[2]),
    .expected_wkc    (expected_wkc[2]),
    .timeout         (timeout[2]),
    .cycle_event     (cycle_event[2]),
    .bank_select     (bank_select[2]),
    .swap_pending    (swap_pending[2]),
    .swap_request    (swap_request[2]),
    .tx_valid        (branch_tx_valid[2]),
    .tx_data         (branch_tx_data[2]),
    .tx_last         (branch_tx_last[2]),
    .tx_ready        (branch_tx_ready[2]),
    .rx_valid        (branch_rx_valid[2]),
    .rx_data         (branch_rx_data[2]),
    .rx_first        (branch_rx_first[2]),
    .rx_last         (branch_rx_last[2]),
    .rx_good         (branch_rx_good[2]),
    .rx_length       (branch_rx_length[2]),
    .bank_en         (branch_bank_en[2]),
    .bank_we         (branch_bank_we[2]),
    .bank_addr       (branch_bank_addr[2]),
    .bank_wdata      (branch_bank_wdata[2]),
    .bank_wmask      (branch_bank_wmask[2]),
    .bank_rdata      ({bank_rdata[5], bank_rdata[4]}),
    .cycle_active    (cycle_active[2]),
    .last_clean      (last_clean[2]),
    .cycle_number    (cycle_number[2]),
    .clean_count     (clean_count[2]),
    .dirty_count     (dirty_count[2]),
    .timeout_count   (timeout_count[2]),
    .led_link        (led_link[2])
  );

  branch_engine #(.BRANCH(2'd3)) u_branch_engine_3 (
    .clk             (core_gclk),
    .rst_n           (branch_rst_n[3]),
    .core_rst_n      (core_rst_n),
    .test_mode       (test_mode),
    .clock_request   (branch_engine_active[3]),
    .cycle_enable    (cycle_enable[3]),
    .logical_address (logical_address[3]),
    .frame_length    (frame_length[3]),
    .input_start     (input_start[3]),
    .input_length    (input_length[3]),
    .expected_wkc    (expected_wkc[3]),
    .timeout         (timeout[3]),
    .cycle_event     (cycle_event[3]),
    .bank_select     (bank_select[3]),
    .swap_pending    (swap_pending[3]),
    .swap_request    (swap_request[3]),
    .tx_valid        (branch_tx_valid[3]),
    .tx_data         (branch_tx_data[3]),
    .tx_last         (branch_tx_last[3]),
    .tx_ready        (branch_tx_ready[3]),
    .rx_valid        (branch_rx_valid[3]),
    .rx_data         (branch_rx_data[3]),
    .rx_first        (branch_rx_first[3]),
    .rx_last         (branch_rx_last[3]),
    .rx_good         (branch_rx_good[3]),
    .rx_length       (branch_rx_length[3]),
    .bank_en         (branch_bank_en[3]),
    .bank_we         (branch_bank_we[3]),
    .bank_addr       (branch_bank_addr[3]),
    .bank_wdata      (branch_bank_wdata[3]),
    .bank_wmask      (branch_bank_wmask[3]),
    .bank_rdata      ({bank_rdata[7], bank_rdata[6]}),
    .cycle_active    (cycle_active[3]),
    .last_clean      (last_clean[3]),
    .cycle_number    (cycle_number[3]),
    .clean_count     (clean_count[3]),
    .dirty_count     (dirty_count[3]),
    .timeout_count   (timeout_count[3]),
    .led_link        (led_link[3])
  );
  // Distributed clocks
  dc_unit u_dc_unit_0 (
    .ref_clk            (ref_clk_int),
    .ref_rst_n          (ref_rst_n),
    .tx_sof             (branch_tx_sof[0]),
    .rx_sof             (branch_rx_sof[0]),
    .trunk_sof          (trunk_rx_sof),
    .sync_out           (sync[0]),
    .ref_wake           (ref_wake),
    .ref_clock_request  (dc_ref_active[0]),
    .core_clk           (core_gclk),
    .core_rst_n         (core_rst_n),
    .test_mode          (test_mode),
    .core_wake          (core_wake),
    .core_clock_request (dc_core_active[0]),
    .write_valid        (dc_write_valid[0]),
    .write_select       (dc_write_select),
    .write_data         (dc_write_data),
    .snapshot_load      (frame_checked),
    .snapshot_buffer    (checked_buffer),
    .read_buffer        (process_buffer),
    .frame_in_process   (frame_in_process),
    .system_time        (dc_system_time[0]),
    .tx_timestamp       (dc_tx_timestamp[0]),
    .rx_timestamp       (dc_rx_timestamp[0]),
    .domain_ready       (dc_domain_ready[0]),
    .cycle_event        (cycle_event[0])
  );

  dc_unit u_dc_unit_1 (
    .ref_clk            (ref_clk_int),
    .ref_rst_n          (ref_rst_n),
    .tx_sof             (branch_tx_sof[1]),
    .rx_sof             (branch_rx_sof[1]),
    .trunk_sof          (trunk_rx_sof),
    .sync_out           (sync[1]),
    .ref_wake           (ref_wake),
    .ref_clock_request  (dc_ref_active[1]),
    .core_clk           (core_gclk),
    .core_rst_n         (core_rst_n),
    .test_mode          (test_mode),
    .core_wake          (core_wake),
    .core_clock_request (dc_core_active[1]),
    .write_valid        (dc_write_valid[1]),
    .write_select       (dc_write_select),
    .write_data         (dc_write_data),
    .snapshot_load      (frame_checked),
    .snapshot_buffer    (checked_buffer),
    .read_buffer        (process_buffer),
    .frame_in_process   (frame_in_process),
    .system_time        (dc_system_time[1]),
    .tx_timestamp       (dc_tx_timestamp[1]),
    .rx_timestamp       (dc_rx_timestamp[1]),
    .domain_ready       (dc_domain_ready[1]),
    .cycle_event        (cycle_event[1])
  );

  dc_unit u_dc_unit_2 (
    .ref_clk            (ref_clk_int),
    .ref_rst_n          (ref_rst_n),
    .tx_sof             (branch_tx_sof[2]),
    .rx_sof             (branch_rx_sof[2]),
    .trunk_sof          (trunk_rx_sof),
    .sync_out           (sync[2]),
    .ref_wake           (ref_wake),
    .ref_clock_request  (dc_ref_active[2]),
    .core_clk           (core_gclk),
    .core_rst_n         (core_rst_n),
    .test_mode          (test_mode),
    .core_wake          (core_wake),
    .core_clock_request (dc_core_active[2]),
    .write_valid        (dc_write_valid[2]),
    .write_select       (dc_write_select),
    .write_data         (dc_write_data),
    .snapshot_load      (frame_checked),
    .snapshot_buffer    (checked_buffer),
    .read_buffer        (process_buffer),
    .frame_in_process   (frame_in_process),
    .system_time        (dc_system_time[2]),
    .tx_timestamp       (dc_tx_timestamp[2]),
    .rx_timestamp       (dc_rx_timestamp[2]),
    .domain_ready       (dc_domain_ready[2]),
    .cycle_event        (cycle_event[2])
  );

  dc_unit u_dc_unit_3 (
    .ref_clk            (ref_clk_int),
    .ref_rst_n          (ref_rst_n),
    .tx_sof             (branch_tx_sof[3]),
    .rx_sof             (branch_rx_sof[3]),
    .trunk_sof          (trunk_rx_sof),
    .sync_out           (sync[3]),
    .ref_wake           (ref_wake),
    .ref_clock_request  (dc_ref_active[3]),
    .core_clk           (core_gclk),
    .core_rst_n         (core_rst_n),
    .test_mode          (test_mode),
    .core_wake          (core_wake),
    .core_clock_request (dc_core_active[3]),
    .write_valid        (dc_write_valid[3]),
    .write_select       (dc_write_select),
    .write_data         (dc_write_data),
    .snapshot_load      (frame_checked),
    .snapshot_buffer    (checked_buffer),
    .read_buffer        (process_buffer),
    .frame_in_process   (frame_in_process),
    .system_time        (dc_system_time[3]),
    .tx_timestamp       (dc_tx_timestamp[3]),
    .rx_timestamp       (dc_rx_timestamp[3]),
    .domain_ready       (dc_domain_ready[3]),
    .cycle_event        (cycle_event[3])
  );
  // Memory clear and BIST
  mbist u_mbist (
    .clk           (core_gclk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .clock_request (mbist_active),
    .bist_request  (bist_request),
    .bist_en       (bist_en),
    .bist_we       (bist_we),
    .bist_re       (bist_re),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .bist_rdata    ({buffer_bist_rdata, bank_rdata}),
    .engines_hold  (engines_hold),
    .clear_done    (clear_done),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  // Register space
  reg_file #(.WINDOWS(WINDOWS)) u_reg_file (
    .clk                   (core_gclk),
    .rst_n                 (core_rst_n),
    .test_mode             (test_mode),
    .clock_request         (reg_active),
    .reg_read              (reg_read),
    .reg_write             (reg_write),
    .reg_address           (reg_address),
    .reg_wdata             (reg_wdata),
    .reg_wmask             (reg_wmask),
    .reg_rdata             (reg_rdata),
    .reg_write_accepted    (reg_write_accepted),
    .window_write          (window_write),
    .window_read           (window_read),
    .window_index          (window_index),
    .window_field          (window_field),
    .window_wdata          (window_wdata),
    .window_wmask          (window_wmask),
    .window_rdata          (window_rdata),
    .station_address       (station_address),
    .clear_done            (clear_done),
    .bist_done             (bist_done),
    .bist_fail             (bist_fail),
    .bank_select           (bank_select),
    .swap_pending          (swap_pending),
    .rx_drop               (rx_drop),
    .rx_error              (rx_error),
    .frame_processed       (frame_processed),
    .frame_overrun         (frame_overrun),
    .mdio_start            (mdio_start),
    .mdio_write            (mdio_write),
    .mdio_phy_address      (mdio_phy_address),
    .mdio_register_address (mdio_register_address),
    .mdio_write_data       (mdio_write_data),
    .mdio_busy             (mdio_busy),
    .mdio_read_data        (mdio_read_data),
    .cycle_enable          (cycle_enable),
    .software_reset        (software_reset),
    .logical_address       (logical_address),
    .frame_length          (frame_length),
    .input_start           (input_start),
    .input_length          (input_length),
    .expected_wkc          (expected_wkc),
    .timeout               (timeout),
    .last_clean            (last_clean),
    .cycle_active          (cycle_active),
    .cycle_number          (cycle_number),
    .clean_count           (clean_count),
    .dirty_count           (dirty_count),
    .timeout_count         (timeout_count),
    .dc_write_valid        (dc_write_valid),
    .dc_write_select       (dc_write_select),
    .dc_write_data         (dc_write_data),
    .dc_domain_ready       (dc_domain_ready),
    .dc_system_time        (dc_system_time),
    .dc_tx_timestamp       (dc_tx_timestamp),
    .dc_rx_timestamp       (dc_rx_timestamp)
  );

  // MDIO master
  mdio_master u_mdio_master (
    .clk              (core_gclk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .clock_request    (mdio_active),
    .start            (mdio_start),
    .write            (mdio_write),
    .phy_address      (mdio_phy_address),
    .register_address (mdio_register_address),
    .write_data       (mdio_write_data),
    .busy             (mdio_busy),
    .read_data        (mdio_read_data),
    .mdc              (mdc),
    .mdio_out         (mdio_out),
    .mdio_oe          (mdio_oe),
    .mdio_in          (mdio_in)
  );

endmodule
