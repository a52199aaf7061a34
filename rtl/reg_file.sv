// Register file

module reg_file #(
  parameter int WINDOWS = 24
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  output logic             clock_request,

  // register access
  input  logic             reg_read,
  input  logic             reg_write,
  input  logic [11:2]      reg_address,
  input  logic [31:0]      reg_wdata,
  input  logic [3:0]       reg_wmask,
  output logic [31:0]      reg_rdata,
  output logic             reg_write_accepted,

  // window table
  output logic             window_write,
  output logic             window_read,
  output logic [4:0]       window_index,
  output logic [1:0]       window_field,
  output logic [31:0]      window_wdata,
  output logic [3:0]       window_wmask,
  input  logic [31:0]      window_rdata,

  // chip
  output logic [15:0]      station_address,
  input  logic             clear_done,
  input  logic             bist_done,
  input  logic             bist_fail,
  input  logic [3:0]       bank_select,
  input  logic [3:0]       swap_pending,
  input  logic             rx_drop,
  input  logic             rx_error,
  input  logic             frame_processed,
  input  logic             frame_overrun,

  // mdio
  output logic             mdio_start,
  output logic             mdio_write,
  output logic [4:0]       mdio_phy_address,
  output logic [4:0]       mdio_register_address,
  output logic [15:0]      mdio_write_data,
  input  logic             mdio_busy,
  input  logic [15:0]      mdio_read_data,

  // branches
  output logic [3:0]       cycle_enable,
  output logic [3:0]       software_reset,
  output logic [3:0][31:0] logical_address,
  output logic [3:0][10:0] frame_length,
  output logic [3:0][10:0] input_start,
  output logic [3:0][10:0] input_length,
  output logic [3:0][15:0] expected_wkc,
  output logic [3:0][15:0] timeout,
  input  logic [3:0]       last_clean,
  input  logic [3:0]       cycle_active,
  input  logic [3:0][7:0]  cycle_number,
  input  logic [3:0][15:0] clean_count,
  input  logic [3:0][15:0] dirty_count,
  input  logic [3:0][15:0] timeout_count,

  // distributed clocks
  output logic [3:0]       dc_write_valid,
  output logic [2:0]       dc_write_select,
  output logic [63:0]      dc_write_data,
  input  logic [3:0]       dc_domain_ready,
  input  logic [3:0][63:0] dc_system_time,
  input  logic [3:0][63:0] dc_tx_timestamp,
  input  logic [3:0][63:0] dc_rx_timestamp
);

  localparam logic [31:0] CHIP_ID = 32'h4744_0001;
  localparam logic [15:0] TIMEOUT_RESET = 16'h0100;

  localparam logic [2:0] SELECT_OFFSET = 3'd0;
  localparam logic [2:0] SELECT_DRIFT = 3'd1;
  localparam logic [2:0] SELECT_SYNC_START = 3'd2;
  localparam logic [2:0] SELECT_SYNC_PERIOD = 3'd3;
  localparam logic [2:0] SELECT_SYNC_CONTROL = 3'd4;

  // Merge the written bytes
  function automatic logic [31:0] merge_bytes(input logic [31:0] old_value,
                                              input logic [31:0] new_value,
                                              input logic [3:0] mask);
    for (int i = 0; i < 4; i++) begin
      merge_bytes[8*i +: 8] = mask[i] ? new_value[8*i +: 8] : old_value[8*i +: 8];
    end
  endfunction

  // Decode the regions
  logic       chip_region;
  logic       window_region;
  logic       branch_region;
  logic       dc_region;
  logic [1:0] unit;
  logic [4:0] offset;
  logic [5:0] window_number;
  logic       any_byte;

  assign unit = reg_address[8:7];
  assign offset = reg_address[6:2];
  assign window_number = reg_address[9:4] - 6'd16;
  assign any_byte = |reg_wmask;
  assign chip_region = reg_address[11:6] == 6'd0;
  assign window_region = reg_address[11:10] == 2'b00 && window_number < 6'(WINDOWS) && reg_address[3:2] != 2'd3;
  assign branch_region = reg_address[11:9] == 3'b010;
  assign dc_region = reg_address[11:9] == 3'b100;

  // Decode the writable registers
  logic       write_station;
  logic       write_mdio_control;
  logic       write_mdio_data;
  logic [3:0] write_branch;
  logic [3:0] write_dc;
  logic       branch_writable;
  logic       dc_writable;
  logic       chip_writable;

  assign write_station = reg_write && chip_region && offset[3:0] == 4'd1;
  assign write_mdio_control = reg_write && chip_region && offset[3:0] == 4'd8;
  assign write_mdio_data = reg_write && chip_region && offset[3:0] == 4'd9;
  assign chip_writable = chip_region && (offset[3:0] == 4'd1 || offset[3:0] == 4'd8 || offset[3:0] == 4'd9);
  assign branch_writable = branch_region && offset <= 5'd5;
  assign dc_writable = dc_region && (offset == 5'd2 || offset == 5'd3 || offset == 5'd4 || offset == 5'd6 ||
                                     offset == 5'd7 || offset == 5'd8 || offset == 5'd9);

  for (genvar k = 0; k < 4; k++) begin : g_write_decode
    assign write_branch[k] = reg_write && branch_region && unit == 2'(k);
    assign write_dc[k] = reg_write && dc_region && unit == 2'(k) && dc_domain_ready[k];
  end

  // Accept writes that land in a writable register
  assign reg_write_accepted = reg_write && any_byte && (chip_writable || window_region || branch_writable ||
                                                        (dc_writable && dc_domain_ready[unit]));

  // Forward window table accesses
  assign window_write = reg_write && window_region;
  assign window_read = reg_read && window_region;
  assign window_index = window_number[4:0];
  assign window_field = reg_address[3:2];
  assign window_wdata = reg_wdata;
  assign window_wmask = reg_wmask;

  // Gate the register clocks
  // The access clock runs one cycle past a DC post or an MDIO start, so that
  // the pulse falls again.
  logic       access_clk;
  logic       chip_clk;
  logic       counter_clk;
  logic [3:0] branch_clk;
  logic [3:0] dc_clk;
  logic       post_pending;
  logic       count_event;

  assign count_event = rx_drop || rx_error || frame_processed || frame_overrun;
  assign clock_request = reg_read || reg_write || post_pending || count_event;

  clock_gate u_access_clock_gate (
    .clk         (clk),
    .enable      ((reg_read || reg_write || post_pending) | !rst_n),
    .test_enable (test_mode),
    .gclk        (access_clk)
  );

  clock_gate u_chip_clock_gate (
    .clk         (clk),
    .enable      ((reg_write && chip_region) | !rst_n),
    .test_enable (test_mode),
    .gclk        (chip_clk)
  );

  clock_gate u_counter_clock_gate (
    .clk         (clk),
    .enable      (count_event | !rst_n),
    .test_enable (test_mode),
    .gclk        (counter_clk)
  );

  for (genvar k = 0; k < 4; k++) begin : g_unit_clock_gate
    clock_gate u_branch_clock_gate (
      .clk         (clk),
      .enable      ((write_branch[k]) | !rst_n),
      .test_enable (test_mode),
      .gclk        (branch_clk[k])
    );

    clock_gate u_dc_clock_gate (
      .clk         (clk),
      .enable      ((write_dc[k]) | !rst_n),
      .test_enable (test_mode),
      .gclk        (dc_clk[k])
    );
  end

  // Chip registers
  logic [10:0] mdio_control;
  logic [15:0] station_next;
  logic [10:0] mdio_control_next;
  logic [15:0] mdio_data_next;

  assign station_next = 16'(merge_bytes({16'd0, station_address}, reg_wdata, reg_wmask));
  assign mdio_control_next = 11'(merge_bytes({21'd0, mdio_control}, reg_wdata, reg_wmask));
  assign mdio_data_next = 16'(merge_bytes({16'd0, mdio_write_data}, reg_wdata, reg_wmask));

  always_ff @(posedge chip_clk or negedge rst_n) begin
    if (!rst_n) begin
      station_address <= '0;
      mdio_control <= '0;
      mdio_write_data <= '0;
    end else begin
      if (write_station) begin
        station_address <= station_next;
      end
      if (write_mdio_control) begin
        mdio_control <= mdio_control_next;
      end
      if (write_mdio_data) begin
        mdio_write_data <= mdio_data_next;
      end
    end
  end

  assign mdio_phy_address = mdio_control[4:0];
  assign mdio_register_address = mdio_control[9:5];
  assign mdio_write = mdio_control[10];

  // Start the MDIO master on a write of START
  logic mdio_start_request;

  assign mdio_start_request = write_mdio_control && reg_wmask[3] && reg_wdata[31] && !mdio_busy && !mdio_start;

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      mdio_start <= 1'b0;
    end else begin
      mdio_start <= mdio_start_request;
    end
  end

  // Count trunk events
  logic [15:0] rx_frames;
  logic [15:0] rx_errors;
  logic [15:0] rx_drops;
  logic [15:0] overruns;

  always_ff @(posedge counter_clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_frames <= '0;
      rx_errors <= '0;
      rx_drops <= '0;
      overruns <= '0;
    end else begin
      if (frame_processed) begin
        rx_frames <= rx_frames + 16'd1;
      end
      if (rx_error) begin
        rx_errors <= rx_errors + 16'd1;
      end
      if (rx_drop) begin
        rx_drops <= rx_drops + 16'd1;
      end
      if (frame_overrun) begin
        overruns <= overruns + 16'd1;
      end
    end
  end

  // Branch registers
  for (genvar k = 0; k < 4; k++) begin : g_branch
    logic        enable_q;
    logic        reset_q;
    logic [31:0] address_q;
    logic [10:0] length_q;
    logic [10:0] start_q;
    logic [10:0] input_length_q;
    logic [15:0] wkc_q;
    logic [15:0] timeout_q;
    logic [10:0] start_next;
    logic [10:0] input_length_next;

    assign start_next = 11'(merge_bytes({21'd0, start_q}, reg_wdata, reg_wmask));
    assign input_length_next = 11'(merge_bytes({5'd0, input_length_q, 16'd0}, reg_wdata, reg_wmask) >> 16);

    always_ff @(posedge branch_clk[k] or negedge rst_n) begin
      if (!rst_n) begin
        enable_q <= 1'b0;
        reset_q <= 1'b0;
        address_q <= '0;
        length_q <= '0;
        start_q <= '0;
        input_length_q <= '0;
        wkc_q <= '0;
        timeout_q <= TIMEOUT_RESET;
      end else begin
        if (write_branch[k] && offset == 5'd0 && reg_wmask[0]) begin
          enable_q <= reg_wdata[0];
          reset_q <= reg_wdata[1];
        end
        if (write_branch[k] && offset == 5'd1) begin
          address_q <= merge_bytes(address_q, reg_wdata, reg_wmask);
        end
        if (write_branch[k] && offset == 5'd2) begin
          length_q <= 11'(merge_bytes({21'd0, length_q}, reg_wdata, reg_wmask));
        end
        if (write_branch[k] && offset == 5'd3) begin
          start_q <= start_next;
          input_length_q <= input_length_next;
        end
        if (write_branch[k] && offset == 5'd4) begin
          wkc_q <= 16'(merge_bytes({16'd0, wkc_q}, reg_wdata, reg_wmask));
        end
        if (write_branch[k] && offset == 5'd5) begin
          timeout_q <= 16'(merge_bytes({16'd0, timeout_q}, reg_wdata, reg_wmask));
        end
      end
    end

    assign cycle_enable[k] = enable_q;
    assign software_reset[k] = reset_q;
    assign logical_address[k] = address_q;
    assign frame_length[k] = length_q;
    assign input_start[k] = start_q;
    assign input_length[k] = input_length_q;
    assign expected_wkc[k] = wkc_q;
    assign timeout[k] = timeout_q;
  end

  // Stage the DC registers byte by byte
  logic [3:0][63:0] dc_offset;
  logic [3:0][31:0] dc_drift;
  logic [3:0][63:0] dc_sync_start;
  logic [3:0][31:0] dc_sync_period;
  logic [3:0]       dc_sync_enable;
  logic [3:0][7:0]  dc_pulse_width;

  for (genvar k = 0; k < 4; k++) begin : g_dc_stage
    logic [63:0] offset_q;
    logic [31:0] drift_q;
    logic [63:0] sync_start_q;
    logic [31:0] sync_period_q;
    logic        sync_enable_q;
    logic [7:0]  pulse_width_q;

    always_ff @(posedge dc_clk[k] or negedge rst_n) begin
      if (!rst_n) begin
        offset_q <= '0;
        drift_q <= '0;
        sync_start_q <= '0;
        sync_period_q <= '0;
        sync_enable_q <= 1'b0;
        pulse_width_q <= '0;
      end else begin
        if (write_dc[k] && offset == 5'd2) begin
          offset_q[31:0] <= merge_bytes(offset_q[31:0], reg_wdata, reg_wmask);
        end
        if (write_dc[k] && offset == 5'd3) begin
          offset_q[63:32] <= merge_bytes(offset_q[63:32], reg_wdata, reg_wmask);
        end
        if (write_dc[k] && offset == 5'd4) begin
          drift_q <= merge_bytes(drift_q, reg_wdata, reg_wmask);
        end
        if (write_dc[k] && offset == 5'd6) begin
          sync_start_q[31:0] <= merge_bytes(sync_start_q[31:0], reg_wdata, reg_wmask);
        end
        if (write_dc[k] && offset == 5'd7) begin
          sync_start_q[63:32] <= merge_bytes(sync_start_q[63:32], reg_wdata, reg_wmask);
        end
        if (write_dc[k] && offset == 5'd8) begin
          sync_period_q <= merge_bytes(sync_period_q, reg_wdata, reg_wmask);
        end
        if (write_dc[k] && offset == 5'd9 && reg_wmask[0]) begin
          sync_enable_q <= reg_wdata[0];
        end
        if (write_dc[k] && offset == 5'd9 && reg_wmask[1]) begin
          pulse_width_q <= reg_wdata[15:8];
        end
      end
    end

    assign dc_offset[k] = offset_q;
    assign dc_drift[k] = drift_q;
    assign dc_sync_start[k] = sync_start_q;
    assign dc_sync_period[k] = sync_period_q;
    assign dc_sync_enable[k] = sync_enable_q;
    assign dc_pulse_width[k] = pulse_width_q;
  end

  // Post a DC register when its top byte is written
  logic       post_request;
  logic [2:0] post_select;
  logic [1:0] post_unit;

  always_comb begin
    post_request = reg_wmask[3];
    post_select = SELECT_OFFSET;
    case (offset)
      5'd3: post_select = SELECT_OFFSET;
      5'd4: post_select = SELECT_DRIFT;
      5'd7: post_select = SELECT_SYNC_START;
      5'd8: post_select = SELECT_SYNC_PERIOD;
      5'd9: post_select = SELECT_SYNC_CONTROL;
      default: post_request = 1'b0;
    endcase
  end

  assign post_pending = mdio_start || |dc_write_valid;

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      dc_write_valid <= '0;
      dc_write_select <= SELECT_OFFSET;
      post_unit <= '0;
    end else begin
      dc_write_valid <= write_dc & {4{post_request}};
      if (|write_dc && post_request) begin
        dc_write_select <= post_select;
        post_unit <= unit;
      end
    end
  end

  // Drive the posted value from the staged registers
  always_comb begin
    case (dc_write_select)
      SELECT_OFFSET: dc_write_data = dc_offset[post_unit];
      SELECT_DRIFT: dc_write_data = {32'd0, dc_drift[post_unit]};
      SELECT_SYNC_START: dc_write_data = dc_sync_start[post_unit];
      SELECT_SYNC_PERIOD: dc_write_data = {32'd0, dc_sync_period[post_unit]};
      default: dc_write_data = {48'd0, dc_pulse_width[post_unit], 7'd0, dc_sync_enable[post_unit]};
    endcase
  end

  // Select the chip word
  logic [31:0] chip_word;

  always_comb begin
    case (offset[3:0])
      4'd0: chip_word = CHIP_ID;
      4'd1: chip_word = {16'd0, station_address};
      4'd2: chip_word = {16'd0, swap_pending, bank_select, 5'd0, bist_fail, bist_done, clear_done};
      4'd3: chip_word = 32'(WINDOWS);
      4'd4: chip_word = {16'd0, rx_frames};
      4'd5: chip_word = {16'd0, rx_errors};
      4'd6: chip_word = {16'd0, rx_drops};
      4'd7: chip_word = {16'd0, overruns};
      4'd8: chip_word = {mdio_busy || mdio_start, 20'd0, mdio_control};
      4'd9: chip_word = {16'd0, mdio_write_data};
      4'd10: chip_word = {16'd0, mdio_read_data};
      default: chip_word = '0;
    endcase
  end

  // Select the branch and DC words
  logic [3:0][31:0] branch_word;
  logic [3:0][31:0] dc_word;

  for (genvar k = 0; k < 4; k++) begin : g_unit_word
    always_comb begin
      case (offset)
        5'd0: branch_word[k] = {30'd0, software_reset[k], cycle_enable[k]};
        5'd1: branch_word[k] = logical_address[k];
        5'd2: branch_word[k] = {21'd0, frame_length[k]};
        5'd3: branch_word[k] = {5'd0, input_length[k], 5'd0, input_start[k]};
        5'd4: branch_word[k] = {16'd0, expected_wkc[k]};
        5'd5: branch_word[k] = {16'd0, timeout[k]};
        5'd6: branch_word[k] = {16'd0, cycle_number[k], 4'd0, cycle_active[k], last_clean[k], swap_pending[k], bank_select[k]};
        5'd7: branch_word[k] = {16'd0, clean_count[k]};
        5'd8: branch_word[k] = {16'd0, dirty_count[k]};
        5'd9: branch_word[k] = {16'd0, timeout_count[k]};
        default: branch_word[k] = '0;
      endcase
    end

    always_comb begin
      case (offset)
        5'd0: dc_word[k] = dc_system_time[k][31:0];
        5'd1: dc_word[k] = dc_system_time[k][63:32];
        5'd2: dc_word[k] = dc_offset[k][31:0];
        5'd3: dc_word[k] = dc_offset[k][63:32];
        5'd4: dc_word[k] = dc_drift[k];
        5'd6: dc_word[k] = dc_sync_start[k][31:0];
        5'd7: dc_word[k] = dc_sync_start[k][63:32];
        5'd8: dc_word[k] = dc_sync_period[k];
        5'd9: dc_word[k] = {16'd0, dc_pulse_width[k], 7'd0, dc_sync_enable[k]};
        5'd10: dc_word[k] = dc_tx_timestamp[k][31:0];
        5'd11: dc_word[k] = dc_tx_timestamp[k][63:32];
        5'd12: dc_word[k] = dc_rx_timestamp[k][31:0];
        5'd13: dc_word[k] = dc_rx_timestamp[k][63:32];
        default: dc_word[k] = '0;
      endcase
    end
  end

  // Select the word read
  logic [31:0] read_word;

  always_comb begin
    read_word = '0;
    if (chip_region) begin
      read_word = chip_word;
    end
    if (window_region) begin
      read_word = window_rdata;
    end
    if (branch_region) begin
      read_word = branch_word[unit];
    end
    if (dc_region) begin
      read_word = dc_word[unit];
    end
  end

  always_ff @(posedge access_clk) begin
    if (reg_read) begin
      reg_rdata <= read_word;
    end
  end

  // Checks
  a_post_one_unit: assert property (@(posedge clk) (dc_write_valid & (dc_write_valid - 4'd1)) == 4'd0);

endmodule
