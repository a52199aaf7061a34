// Trunk path testbench

`timescale 1ns/1ps

module trunk_engine_tb;

  localparam int WINDOWS = 24;
  localparam int BUDGET = 775;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.2553 clk = ~clk;

  // Receive stream
  logic        rx_valid = 1'b0;
  logic [7:0]  rx_data = '0;
  logic        rx_first = 1'b0;
  logic        rx_last = 1'b0;
  logic        rx_good = 1'b0;
  logic [10:0] rx_length = '0;

  // Transmit stream
  logic        tx_valid;
  logic [7:0]  tx_data;
  logic        tx_last;
  logic        tx_ready;

  // Hand-over and buffer port
  logic        frame_ready;
  logic        frame_buffer;
  logic [10:0] frame_length;
  logic        frame_take;
  logic        frame_processed;
  logic        frame_overrun;
  logic        frame_in_process;
  logic        buffer_en;
  logic        buffer_we;
  logic [8:0]  buffer_addr;
  logic [31:0] buffer_wdata;
  logic [3:0]  buffer_wmask;
  logic [31:0] buffer_rdata;
  logic        frame_checked;
  logic        checked_buffer;
  logic        rx_error;
  logic        rx_drop;
  logic [63:0] bist_rdata;
  logic        bist_en = 1'b0;
  logic        bist_we = 1'b0;
  logic        bist_re = 1'b0;
  logic [8:0]  bist_addr = '0;
  logic [31:0] bist_wdata = '0;

  // Register file and window table
  logic [15:0] station_address;
  logic        reg_read;
  logic        reg_write;
  logic [11:2] reg_address;
  logic [31:0] reg_wdata;
  logic [3:0]  reg_wmask;
  logic [31:0] reg_rdata;
  logic        reg_write_accepted;
  logic [29:0] logical_word;
  logic        lookup_valid;
  logic        window_hit;
  logic [1:0]  window_branch;
  logic [8:0]  window_bank_word;
  logic        window_direction;
  logic        window_write;
  logic        window_read;
  logic [4:0]  window_index;
  logic [1:0]  window_field;
  logic [31:0] window_rdata;

  // Image banks
  logic [3:0]   bank_en;
  logic         bank_we;
  logic [8:0]   bank_addr;
  logic [31:0]  bank_wdata;
  logic [3:0]   bank_wmask;
  logic [255:0] bank_rdata;
  logic [3:0]   bank_select = 4'b0000;

  trunk_buffers u_buffers (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .rx_valid        (rx_valid),
    .rx_data         (rx_data),
    .rx_first        (rx_first),
    .rx_last         (rx_last),
    .rx_good         (rx_good),
    .rx_length       (rx_length),
    .tx_valid        (tx_valid),
    .tx_data         (tx_data),
    .tx_last         (tx_last),
    .tx_ready        (tx_ready),
    .frame_ready     (frame_ready),
    .frame_buffer    (frame_buffer),
    .frame_length    (frame_length),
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
    .bist_rdata      (bist_rdata)
  );

  trunk_engine u_engine (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (1'b0),
    .frame_ready        (frame_ready),
    .frame_length       (frame_length),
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
    .bank_en            (bank_en),
    .bank_we            (bank_we),
    .bank_addr          (bank_addr),
    .bank_wdata         (bank_wdata),
    .bank_wmask         (bank_wmask),
    .bank_rdata         (bank_rdata),
    .bank_select        (bank_select)
  );

  window_table #(.WINDOWS(WINDOWS)) u_table (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .logical_word (logical_word),
    .lookup_valid (lookup_valid),
    .hit          (window_hit),
    .branch       (window_branch),
    .bank_word    (window_bank_word),
    .direction    (window_direction),
    .window_write (window_write),
    .window_read  (window_read),
    .window_index (window_index),
    .window_field (window_field),
    .window_wdata (reg_wdata),
    .window_wmask (reg_wmask),
    .window_rdata (window_rdata)
  );

  // ---------------------------------------------------------------
  // Register map shared by the bench register file and the model
  // ---------------------------------------------------------------

  function automatic bit is_window_word(int word);
    int index;
    if (word < 64 || word >= 128) begin
      return 1'b0;
    end
    index = (word - 64) >> 2;
    return index < WINDOWS && (word & 3) != 3;
  endfunction

  function automatic bit is_scratch_word(int word);
    return word >= 256 && word < 320;
  endfunction

  function automatic bit is_writable_word(int word);
    return word == 1 || is_window_word(word) || is_scratch_word(word);
  endfunction

  function automatic logic [31:0] byte_bits(logic [3:0] mask);
    return {{8{mask[3]}}, {8{mask[2]}}, {8{mask[1]}}, {8{mask[0]}}};
  endfunction

  // Bench register file
  logic [31:0] dut_regs [1024];

  assign station_address = dut_regs[1][15:0];
  assign window_write = reg_write && is_window_word(int'(reg_address));
  assign window_read = reg_read && is_window_word(int'(reg_address));
  assign window_index = 5'((int'(reg_address) - 64) >> 2);
  assign window_field = reg_address[3:2];
  assign reg_write_accepted = reg_write && reg_wmask != 4'h0 && is_writable_word(int'(reg_address));

  always_ff @(posedge clk) begin
    if (reg_read) begin
      if (reg_address == 10'd0) begin
        reg_rdata <= 32'h4744_0001;
      end else if (is_window_word(int'(reg_address))) begin
        reg_rdata <= window_rdata;
      end else if (reg_address == 10'd1 || is_scratch_word(int'(reg_address))) begin
        reg_rdata <= dut_regs[reg_address];
      end else begin
        reg_rdata <= 32'd0;
      end
    end
    if (reg_write && (reg_address == 10'd1 || is_scratch_word(int'(reg_address)))) begin
      dut_regs[reg_address] <= (dut_regs[reg_address] & ~byte_bits(reg_wmask)) | (reg_wdata & byte_bits(reg_wmask));
    end
  end

  // Bench image banks
  logic [31:0] dut_bank [8][512];
  logic [31:0] bank_output [8];
  logic [31:0] bank_capture [8];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (bank_en[k]) begin
        automatic int b = 2 * k + (bank_select[k] ? 0 : 1);
        if (bank_we) begin
          dut_bank[b][bank_addr] <= (dut_bank[b][bank_addr] & ~byte_bits(bank_wmask)) | (bank_wdata & byte_bits(bank_wmask));
        end else begin
          bank_output[b] <= dut_bank[b][bank_addr];
        end
      end
    end
    bank_capture <= bank_output;
  end

  for (genvar b = 0; b < 8; b++) begin : g_bank_data
    assign bank_rdata[32*b +: 32] = bank_capture[b];
  end

  // ---------------------------------------------------------------
  // Reference model
  // ---------------------------------------------------------------

  logic [31:0] model_regs [1024];
  logic [29:0] model_start [WINDOWS];
  logic [29:0] model_end [WINDOWS];
  logic [31:0] model_map [WINDOWS];
  logic [7:0]  model_bank [8][512][4];

  function automatic logic [7:0] model_reg_read(int byte_address);
    int word = byte_address >> 2;
    int lane = byte_address & 3;
    logic [31:0] value;
    if (byte_address >= 4096) begin
      return 8'd0;
    end
    if (word == 0) begin
      value = 32'h4744_0001;
    end else if (is_window_word(word)) begin
      int index = (word - 64) >> 2;
      case (word & 3)
        0: value = {2'b00, model_start[index]};
        1: value = {2'b00, model_end[index]};
        default: value = model_map[index];
      endcase
    end else if (word == 1 || is_scratch_word(word)) begin
      value = model_regs[word];
    end else begin
      value = 32'd0;
    end
    return value[8*lane +: 8];
  endfunction

  function automatic bit model_reg_write(int byte_address, logic [7:0] value);
    int word = byte_address >> 2;
    int lane = byte_address & 3;
    logic [31:0] old_value;
    if (byte_address >= 4096 || !is_writable_word(word)) begin
      return 1'b0;
    end
    if (is_window_word(word)) begin
      int index = (word - 64) >> 2;
      case (word & 3)
        0: begin
          old_value = {2'b00, model_start[index]};
          old_value[8*lane +: 8] = value;
          model_start[index] = old_value[29:0];
        end
        1: begin
          old_value = {2'b00, model_end[index]};
          old_value[8*lane +: 8] = value;
          model_end[index] = old_value[29:0];
        end
        default: begin
          old_value = model_map[index];
          old_value[8*lane +: 8] = value;
          model_map[index] = old_value & 32'h8103_01FF;
        end
      endcase
    end else begin
      model_regs[word][8*lane +: 8] = value;
    end
    return 1'b1;
  endfunction

  function automatic bit model_lookup(logic [29:0] word, output int bank, output int bank_word, output bit input_area);
    for (int n = 0; n < WINDOWS; n++) begin
      if (model_map[n][31] && word >= model_start[n] && word <= model_end[n]) begin
        int branch = model_map[n][17:16];
        bank = 2 * branch + (bank_select[branch] ? 0 : 1);
        bank_word = int'((word[8:0] + model_map[n][8:0]) & 9'h1FF);
        input_area = model_map[n][24];
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Process one frame as the specification describes
  function automatic void model_process(ref logic [7:0] frame [$], output bit overrun);
    int n = frame.size();
    int p = 16;
    overrun = 1'b0;
    if (!(frame[12] == 8'h88 && frame[13] == 8'hA4 && frame[15][7:4] == 4'h1)) begin
      return;
    end
    forever begin
      logic [7:0]  command;
      logic [15:0] station;
      logic [15:0] offset;
      logic [31:0] address;
      int          data_length;
      bit          more;
      bit          is_register;
      bit          is_logical;
      bit          does_read;
      bit          does_write;
      bit          does_merge;
      bit          read_write;
      bit          read_counted;
      bit          write_counted;
      logic [15:0] wkc;
      int          increment;

      if (p + 16 > n) begin
        overrun = 1'b1;
        return;
      end
      command = frame[p];
      station = {frame[p+3], frame[p+2]};
      offset = {frame[p+5], frame[p+4]};
      address = {frame[p+5], frame[p+4], frame[p+3], frame[p+2]};
      data_length = int'({frame[p+7][2:0], frame[p+6]});
      more = frame[p+7][7];
      if (p + 16 + data_length > n) begin
        overrun = 1'b1;
        return;
      end
      is_register = (command >= 4 && command <= 6 && station == model_regs[1][15:0]) || (command >= 7 && command <= 9);
      is_logical = command >= 10 && command <= 12;
      does_read = command inside {8'd4, 8'd6, 8'd7, 8'd9, 8'd10, 8'd12};
      does_write = command inside {8'd5, 8'd6, 8'd8, 8'd9, 8'd11, 8'd12};
      does_merge = command inside {8'd7, 8'd9};
      read_write = command inside {8'd6, 8'd9, 8'd12};
      read_counted = 1'b0;
      write_counted = 1'b0;
      if (data_length > 0 && is_register) begin
        read_counted = does_read;
        for (int i = 0; i < data_length; i++) begin
          int          register_byte = int'(offset) + i;
          logic [7:0]  arrived = frame[p+10+i];
          logic [7:0]  value;
          if (does_read) begin
            value = model_reg_read(register_byte);
            frame[p+10+i] = does_merge ? (arrived | value) : value;
          end
          if (does_write) begin
            if (model_reg_write(register_byte, arrived)) begin
              write_counted = 1'b1;
            end
          end
        end
      end else if (data_length > 0 && is_logical) begin
        for (int i = 0; i < data_length; i++) begin
          logic [31:0] logical_byte = address + 32'(i);
          int          bank;
          int          bank_word;
          bit          input_area;
          if (model_lookup(logical_byte[31:2], bank, bank_word, input_area)) begin
            if (input_area && does_read) begin
              frame[p+10+i] = model_bank[bank][bank_word][logical_byte[1:0]];
              read_counted = 1'b1;
            end
            if (!input_area && does_write) begin
              model_bank[bank][bank_word][logical_byte[1:0]] = frame[p+10+i];
              write_counted = 1'b1;
            end
          end
        end
      end
      increment = (read_counted ? 1 : 0) + (write_counted ? (read_write ? 2 : 1) : 0);
      wkc = {frame[p+11+data_length], frame[p+10+data_length]} + 16'(increment);
      frame[p+10+data_length] = wkc[7:0];
      frame[p+11+data_length] = wkc[15:8];
      if (!more) begin
        return;
      end
      p = p + 12 + data_length;
    end
  endfunction

  // ---------------------------------------------------------------
  // Frames
  // ---------------------------------------------------------------

  typedef logic [7:0] frame_t [$];

  int passed = 0;
  int failed = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Expected frames in the order they were kept
  frame_t      expected_frames [$];
  bit          expected_ready [$];
  frame_t      kept_frames [$];
  int          kept_overruns [$];
  int          expected_processed = 0;
  int          expected_overruns = 0;
  int          seen_processed = 0;
  int          seen_overruns = 0;
  int          expected_errors = 0;
  int          seen_errors = 0;
  int          expected_drops = 0;
  int          seen_drops = 0;
  int          worst_latency = 0;
  int          latency_of_last = 0;
  int          transmitted = 0;
  bit          measure = 1'b0;
  int          measure_start = 0;

  function automatic frame_t new_frame();
    frame_t frame;
    for (int i = 0; i < 6; i++) frame.push_back(8'hFF);
    for (int i = 0; i < 6; i++) frame.push_back(8'(8'h10 + i));
    frame.push_back(8'h88);
    frame.push_back(8'hA4);
    frame.push_back(8'h00);
    frame.push_back(8'h10);
    return frame;
  endfunction

  function automatic void add_datagram(ref frame_t frame, input logic [7:0] command, input logic [31:0] address,
                                       input int data_length, input bit more, ref logic [7:0] data [$],
                                       input logic [15:0] wkc);
    logic [15:0] length_field = 16'(data_length) | (more ? 16'h8000 : 16'h0000);
    frame.push_back(command);
    frame.push_back(8'($urandom));
    for (int i = 0; i < 4; i++) frame.push_back(address[8*i +: 8]);
    frame.push_back(length_field[7:0]);
    frame.push_back(length_field[15:8]);
    frame.push_back(8'($urandom));
    frame.push_back(8'($urandom));
    for (int i = 0; i < data_length; i++) frame.push_back(i < data.size() ? data[i] : 8'($urandom));
    frame.push_back(wkc[7:0]);
    frame.push_back(wkc[15:8]);
  endfunction

  function automatic void close_frame(ref frame_t frame);
    int datagram_bytes = frame.size() - 16;
    frame[14] = 8'(datagram_bytes);
    frame[15] = 8'h10 | 8'(datagram_bytes >> 8 & 7);
    while (frame.size() < 60) frame.push_back(8'h00);
    for (int i = 0; i < 4; i++) frame.push_back(8'($urandom));
  endfunction

  // Drive one frame on the receive stream
  task automatic send_frame(input frame_t frame, input bit good, input int spacing);
    bit dropped = 1'b0;
    for (int i = 0; i < frame.size(); i++) begin
      @(negedge clk);
      rx_valid = 1'b1;
      rx_data = frame[i];
      rx_first = i == 0;
      rx_last = i == frame.size() - 1;
      rx_good = good;
      rx_length = 11'(frame.size());
      if (i == frame.size() - 1 && measure) begin
        measure_start = cycle + 1;
      end
      @(negedge clk);
      rx_valid = 1'b0;
      rx_first = 1'b0;
      rx_last = 1'b0;
      if (i == 0 && rx_drop) begin
        dropped = 1'b1;
      end
      if (i == frame.size() - 1) begin
        if (dropped) begin
          expected_drops++;
        end else if (!good) begin
          expected_errors++;
        end else begin
          kept_frames.push_back(frame);
        end
      end
      repeat (spacing) @(negedge clk);
    end
  endtask

  // Process kept frames in the model when the engine takes them
  always @(posedge clk) begin
    if (rst_n && frame_take) begin
      model_take();
    end
    if (rst_n && frame_processed) begin
      seen_processed++;
      if (frame_overrun) seen_overruns++;
    end
    if (rst_n && rx_error) seen_errors++;
    if (rst_n && rx_drop) seen_drops++;
  end

  int taken = 0;

  // Frames bypass the engine when they are not EtherCAT, so the model
  // handles every kept frame up to and including the taken one.
  task automatic model_take();
    for (int i = taken; i < kept_frames.size(); i++) begin
      frame_t frame = kept_frames[i];
      bit overrun;
      bit ethercat = frame[12] == 8'h88 && frame[13] == 8'hA4 && frame[15][7:4] == 4'h1;
      model_process(frame, overrun);
      expected_frames.push_back(frame);
      taken = i + 1;
      if (ethercat) begin
        expected_processed++;
        if (overrun) expected_overruns++;
        break;
      end
    end
  endtask

  // Collect transmitted frames and compare
  frame_t tx_frame;
  bit     tx_started = 1'b0;

  always @(posedge clk) begin
    if (rst_n && tx_valid && !tx_started) begin
      tx_started = 1'b1;
      if (measure) begin
        latency_of_last = cycle - measure_start;
        if (latency_of_last > worst_latency) worst_latency = latency_of_last;
      end
    end
    if (rst_n && tx_valid && tx_ready) begin
      tx_frame.push_back(tx_data);
      if (tx_last) begin
        check_transmitted();
        tx_frame.delete();
        tx_started = 1'b0;
      end
    end
  end

  task automatic check_transmitted();
    frame_t expected;
    bit     same;
    // Non-EtherCAT frames reach the transmitter without a take
    if (expected_frames.size() <= transmitted) begin
      for (int i = taken; i < kept_frames.size(); i++) begin
        frame_t frame = kept_frames[i];
        bit ethercat = frame[12] == 8'h88 && frame[13] == 8'hA4 && frame[15][7:4] == 4'h1;
        if (ethercat) break;
        expected_frames.push_back(frame);
        taken = i + 1;
        if (expected_frames.size() > transmitted) break;
      end
    end
    if (expected_frames.size() <= transmitted) begin
      $display("FAIL frame %0d transmitted with no frame expected", transmitted);
      failed++;
      transmitted++;
      return;
    end
    expected = expected_frames[transmitted];
    same = tx_frame.size() == expected.size() - 4;
    for (int i = 0; same && i < tx_frame.size(); i++) begin
      if (tx_frame[i] !== expected[i]) begin
        $display("FAIL frame %0d byte %0d is %02h, expected %02h", transmitted, i, tx_frame[i], expected[i]);
        same = 1'b0;
        break;
      end
    end
    if (tx_frame.size() != expected.size() - 4) begin
      $display("FAIL frame %0d has %0d bytes, expected %0d", transmitted, tx_frame.size(), expected.size() - 4);
    end
    if (same) passed++; else failed++;
    transmitted++;
  endtask

  // Transmit pacing
  int tx_spacing = 0;
  int tx_wait = 0;

  always @(posedge clk) begin
    if (tx_valid && tx_ready) begin
      tx_wait <= tx_spacing;
    end else if (tx_wait != 0) begin
      tx_wait <= tx_wait - 1;
    end
  end

  assign tx_ready = tx_wait == 0;

  // ---------------------------------------------------------------
  // Helpers for the tests
  // ---------------------------------------------------------------

  task automatic wait_idle();
    int timeout = 0;
    while ((transmitted < kept_frames.size() || frame_in_process || tx_valid) && timeout < 200000) begin
      @(posedge clk);
      timeout++;
    end
    repeat (20) @(posedge clk);
    if (timeout >= 200000) begin
      $display("FAIL timeout waiting for the trunk path to go idle");
      failed++;
    end
  endtask

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // Write one window through a broadcast write datagram
  function automatic void add_window(ref frame_t frame, input int index, input logic [29:0] first_word,
                                     input logic [29:0] last_word, input int offset, input int branch,
                                     input bit input_area, input bit enable, input bit more);
    logic [7:0]  data [$];
    logic [31:0] map = 32'(offset & 511) | (32'(branch) << 16) | (input_area ? 32'h0100_0000 : 0) |
                       (enable ? 32'h8000_0000 : 0);
    for (int i = 0; i < 4; i++) data.push_back(8'({2'b00, first_word} >> (8 * i)));
    for (int i = 0; i < 4; i++) data.push_back(8'({2'b00, last_word} >> (8 * i)));
    for (int i = 0; i < 4; i++) data.push_back(8'(map >> (8 * i)));
    add_datagram(frame, 8'd8, {16'(16'h100 + 16 * index), 16'h0000}, 12, more, data, 16'h0000);
  endfunction

  function automatic logic [15:0] station();
    return dut_regs[1][15:0];
  endfunction

  int port_reads = 0;
  int port_writes = 0;
  int bank_accesses = 0;

  always @(posedge clk) begin
    if (frame_take) begin
      port_reads <= 0;
      port_writes <= 0;
      bank_accesses <= 0;
    end else begin
      if (buffer_en && !buffer_we) port_reads <= port_reads + 1;
      if (buffer_en && buffer_we) port_writes <= port_writes + 1;
      if (bank_en != 4'd0) bank_accesses <= bank_accesses + 1;
    end
  end

  task automatic send_and_measure(input frame_t frame, input string name);
    wait_idle();
    measure = 1'b1;
    send_frame(frame, 1'b1, 1);
    wait_idle();
    measure = 1'b0;
    $display("FIGURE %s %0d (%0d bytes, %0d buffer reads, %0d buffer writes, %0d bank accesses)", name, latency_of_last,
             frame.size(), port_reads, port_writes, bank_accesses);
    check(latency_of_last <= BUDGET, $sformatf("%s took %0d cycles", name, latency_of_last));
  endtask

  // Random datagram mix
  function automatic frame_t random_frame(input int datagrams, input int max_length, input bit allow_overrun);
    frame_t frame = new_frame();
    for (int d = 0; d < datagrams; d++) begin
      logic [7:0]  data [$];
      logic [7:0]  command;
      logic [31:0] address;
      int          data_length = $urandom_range(0, max_length);
      int          pick = $urandom_range(0, 15);
      command = pick < 13 ? 8'(pick) : 8'($urandom_range(13, 255));
      case ($urandom_range(0, 3))
        0: address = {16'(16'h400 + $urandom_range(0, 255) - 8), 16'(dut_regs[1][15:0])};
        1: address = {16'($urandom_range(0, 4200)), 16'($urandom_range(0, 2) == 0 ? 16'($urandom) : dut_regs[1][15:0])};
        default: address = 32'($urandom_range(32'h1000 - 64, 32'h1000 + 2200));
      endcase
      if (command == 8'd5 || command == 8'd6 || command == 8'd8 || command == 8'd9) begin
        // Keep register writes away from the window table most of the time
        if ($urandom_range(0, 9) != 0) address[31:16] = 16'(16'h400 + $urandom_range(0, 200));
      end
      if (frame.size() + 12 + data_length > 1514) break;
      add_datagram(frame, command, address, data_length, d != datagrams - 1 || (allow_overrun && $urandom_range(0, 3) == 0),
                   data, 16'($urandom));
    end
    if (allow_overrun && $urandom_range(0, 3) == 0) begin
      // Claim more data than the frame holds
      int cut = $urandom_range(16, frame.size() - 1);
      if (cut < frame.size() - 12) frame[cut + 6] = 8'($urandom);
    end
    close_frame(frame);
    return frame;
  endfunction

  // ---------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------

  initial begin
    frame_t frame;
    logic [7:0] data [$];
    int spacing;

    for (int w = 0; w < 1024; w++) begin
      dut_regs[w] = 32'($urandom);
      model_regs[w] = dut_regs[w];
    end
    dut_regs[1] = 32'h0000_1234;
    model_regs[1] = 32'h0000_1234;
    for (int n = 0; n < WINDOWS; n++) begin
      model_start[n] = '0;
      model_end[n] = '0;
      model_map[n] = '0;
    end
    for (int b = 0; b < 8; b++) begin
      for (int w = 0; w < 512; w++) begin
        dut_bank[b][w] = 32'($urandom);
        for (int l = 0; l < 4; l++) model_bank[b][w][l] = dut_bank[b][w][8*l +: 8];
      end
    end

    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (5) @(posedge clk);

    // BIST reaches both buffers and reads back from the capture registers
    $display("test: BIST access");
    @(negedge clk);
    bist_en = 1'b1;
    for (int a = 0; a < 8; a++) begin
      @(negedge clk);
      bist_we = 1'b1;
      bist_addr = 9'(a * 37);
      bist_wdata = 32'hA5C3_0000 | 32'(a);
    end
    @(negedge clk);
    bist_we = 1'b0;
    for (int a = 0; a < 8; a++) begin
      @(negedge clk);
      bist_re = 1'b1;
      bist_addr = 9'(a * 37);
      if (a >= 2) begin
        check(bist_rdata === {2{32'hA5C3_0000 | 32'(a - 2)}}, $sformatf("BIST read %0d gives %016h", a - 2, bist_rdata));
      end
    end
    @(negedge clk);
    bist_re = 1'b0;
    check(bist_rdata === {2{32'hA5C3_0006}}, "BIST read 6");
    @(negedge clk);
    check(bist_rdata === {2{32'hA5C3_0007}}, "BIST read 7");
    bist_en = 1'b0;
    repeat (3) @(negedge clk);

    // Non-EtherCAT frame passes unchanged
    $display("test: non-EtherCAT frame");
    frame = new_frame();
    frame[13] = 8'h00;
    repeat (60) frame.push_back(8'($urandom));
    send_frame(frame, 1'b1, 2);
    wait_idle();
    check(transmitted == 1, "non-EtherCAT frame returned");

    // Windows: logical 0x1000.. maps over all four branches in both directions
    $display("test: window set-up");
    frame = new_frame();
    add_window(frame, 0, 30'h400, 30'h47F, 0, 0, 1'b1, 1'b1, 1'b1);
    add_window(frame, 1, 30'h480, 30'h4FF, 100, 1, 1'b0, 1'b1, 1'b1);
    add_window(frame, 2, 30'h500, 30'h57F, 200, 2, 1'b1, 1'b1, 1'b1);
    add_window(frame, 3, 30'h580, 30'h5FF, 511, 3, 1'b0, 1'b1, 1'b1);
    add_window(frame, 4, 30'h400, 30'h7FF, 0, 3, 1'b0, 1'b1, 1'b1);
    add_window(frame, 5, 30'h1_0000, 30'h1_0200, 7, 1, 1'b1, 1'b1, 1'b1);
    add_window(frame, 6, 30'h3FFF_FFF0, 30'h3FFF_FFFF, 3, 2, 1'b1, 1'b1, 1'b0);
    close_frame(frame);
    send_frame(frame, 1'b1, 1);
    wait_idle();

    // Directed register datagrams
    $display("test: register datagrams");
    frame = new_frame();
    data = {};
    add_datagram(frame, 8'd4, {16'h0000, 16'h1234}, 4, 1'b1, data, 16'h0007);
    data = {8'h11, 8'h22, 8'h33, 8'h44, 8'h55, 8'h66};
    add_datagram(frame, 8'd5, {16'h0402, 16'h1234}, 6, 1'b1, data, 16'hFFFF);
    add_datagram(frame, 8'd4, {16'h0401, 16'h1234}, 7, 1'b1, data, 16'h0000);
    add_datagram(frame, 8'd7, {16'h0000, 16'h9999}, 5, 1'b1, data, 16'h0100);
    add_datagram(frame, 8'd6, {16'h0403, 16'h4321}, 3, 1'b1, data, 16'h0000);
    add_datagram(frame, 8'd9, {16'h0FFE, 16'h0000}, 5, 1'b1, data, 16'h0000);
    data = {8'h21, 8'h43};
    add_datagram(frame, 8'd5, {16'h0004, 16'h1234}, 2, 1'b1, data, 16'h0000);
    add_datagram(frame, 8'd4, {16'h0000, 16'h4321}, 2, 1'b1, data, 16'h0000);
    add_datagram(frame, 8'd4, {16'h0000, 16'h1234}, 2, 1'b0, data, 16'h0000);
    close_frame(frame);
    send_frame(frame, 1'b1, 1);
    wait_idle();

    // Directed logical datagrams at every alignment
    $display("test: logical datagrams");
    for (int align = 0; align < 4; align++) begin
      frame = new_frame();
      data = {};
      for (int i = 0; i < 40; i++) data.push_back(8'($urandom));
      add_datagram(frame, 8'd11, 32'h1200 + 32'(align), 37, 1'b1, data, 16'h0000);
      add_datagram(frame, 8'd10, 32'h1200 + 32'(align) + 1, 33, 1'b1, data, 16'h0005);
      add_datagram(frame, 8'd12, 32'h11F0 + 32'(align), 40, 1'b1, data, 16'h0000);
      add_datagram(frame, 8'd10, 32'h11F0 + 32'(align), 40, 1'b1, data, 16'h0000);
      add_datagram(frame, 8'd12, 32'h13F8 + 32'(align), 1, 1'b1, data, 16'h0000);
      add_datagram(frame, 8'd10, 32'hFFFF_FFFE - 32'(align), 9, 1'b1, data, 16'h0000);
      add_datagram(frame, 8'd12, 32'h0FFE + 32'(align), 3, 1'b0, data, 16'h0000);
      close_frame(frame);
      send_frame(frame, 1'b1, 1);
    end
    wait_idle();

    // Window change inside a frame takes effect for the next datagram
    $display("test: window change inside a frame");
    frame = new_frame();
    data = {};
    add_datagram(frame, 8'd10, 32'h8000, 8, 1'b1, data, 16'h0000);
    add_window(frame, 7, 30'h2000, 30'h2003, 50, 0, 1'b1, 1'b1, 1'b1);
    add_datagram(frame, 8'd10, 32'h8000, 8, 1'b1, data, 16'h0000);
    data = {8'h01, 8'h02};
    add_datagram(frame, 8'd5, {16'h0004, 16'h1234}, 2, 1'b1, data, 16'h0000);
    add_datagram(frame, 8'd4, {16'h0000, 16'h0201}, 2, 1'b0, data, 16'h0000);
    close_frame(frame);
    send_frame(frame, 1'b1, 1);
    wait_idle();

    // Write then read one bank word in consecutive datagrams
    $display("test: read after write");
    frame = new_frame();
    data = {8'hA1, 8'hA2, 8'hA3, 8'hA4};
    add_datagram(frame, 8'd11, 32'h1200, 4, 1'b1, data, 16'h0000);
    add_window(frame, 8, 30'h3000, 30'h3000, 230, 1, 1'b1, 1'b1, 1'b1);
    add_datagram(frame, 8'd11, 32'h1201, 2, 1'b1, data, 16'h0000);
    add_datagram(frame, 8'd10, 32'hC000, 4, 1'b0, data, 16'h0000);
    close_frame(frame);
    send_frame(frame, 1'b1, 1);
    wait_idle();

    // Bad frames are dropped and counted
    $display("test: bad frame");
    frame = random_frame(5, 20, 1'b0);
    send_frame(frame, 1'b0, 1);
    wait_idle();

    // Overruns
    $display("test: overruns");
    frame = new_frame();
    data = {};
    add_datagram(frame, 8'd4, {16'h0000, 16'h1234}, 4, 1'b1, data, 16'h0000);
    add_datagram(frame, 8'd4, {16'h0000, 16'h1234}, 40, 1'b0, data, 16'h0000);
    close_frame(frame);
    frame[16 + 16 + 6] = 8'hF0;
    send_frame(frame, 1'b1, 1);
    frame = new_frame();
    add_datagram(frame, 8'd4, {16'h0000, 16'h1234}, 4, 1'b1, data, 16'h0000);
    close_frame(frame);
    send_frame(frame, 1'b1, 1);
    wait_idle();

    // Random frames, swapping banks between frames
    $display("test: random frames");
    for (int f = 0; f < 150; f++) begin
      frame = random_frame($urandom_range(1, 30), $urandom_range(0, 3) == 0 ? 200 : 12, 1'b1);
      if ($urandom_range(0, 7) == 0) frame[13] = 8'h00;
      // Keep the transmitter at least as fast as the receiver, as on the wire
      spacing = $urandom_range(0, 2);
      tx_spacing = $urandom_range(0, spacing + 1);
      send_frame(frame, $urandom_range(0, 15) != 0, spacing);
      if ($urandom_range(0, 3) == 0) begin
        wait_idle();
        @(negedge clk);
        if (!frame_in_process) bank_select = 4'($urandom);
      end
    end
    wait_idle();
    tx_spacing = 0;

    // Ping-pong under load: a slow transmitter and frames at line rate
    $display("test: overload");
    tx_spacing = 8;
    for (int f = 0; f < 12; f++) begin
      frame = random_frame(f == 0 ? 60 : 3, f == 0 ? 20 : 8, 1'b0);
      send_frame(frame, 1'b1, 8);
      repeat (200) @(negedge clk);
    end
    wait_idle();
    check(seen_drops > 0, "overload dropped a frame");
    tx_spacing = 0;

    // Worst frames for the processing time
    $display("test: worst frames");
    frame = new_frame();
    add_window(frame, 0, 30'h400, 30'h47F, 0, 0, 1'b1, 1'b1, 1'b1);
    add_window(frame, 1, 30'h480, 30'h4FF, 100, 1, 1'b0, 1'b1, 1'b1);
    add_window(frame, 2, 30'h500, 30'h57F, 200, 2, 1'b1, 1'b1, 1'b1);
    add_window(frame, 3, 30'h580, 30'h5FF, 511, 3, 1'b0, 1'b1, 1'b1);
    add_window(frame, 4, 30'h400, 30'h7FF, 0, 3, 1'b0, 1'b1, 1'b1);
    add_window(frame, 5, 30'h1_0000, 30'h1_0200, 7, 1, 1'b1, 1'b1, 1'b1);
    add_window(frame, 6, 30'h3FFF_FFF0, 30'h3FFF_FFFF, 3, 2, 1'b1, 1'b1, 1'b1);
    for (int n = 7; n < WINDOWS; n++) add_window(frame, n, 30'h0, 30'h0, 0, 0, 1'b0, 1'b0, n != WINDOWS - 1);
    close_frame(frame);
    send_frame(frame, 1'b1, 1);
    frame = new_frame();
    for (int d = 0; d < 115; d++) begin
      logic [7:0]  command;
      logic [31:0] address;
      command = 8'(d % 5 == 0 ? 4 : d % 5 == 1 ? 6 : d % 5 == 2 ? 10 : d % 5 == 3 ? 12 : 7);
      address = command >= 10 ? 32'h1000 + 32'(d * 3) : {16'(16'h400 + d), station()};
      data = {};
      add_datagram(frame, command, address, 1, d != 114, data, 16'(d));
    end
    close_frame(frame);
    send_and_measure(frame, "one_byte_datagrams");

    frame = new_frame();
    for (int d = 0; d < 115; d++) begin
      data = {};
      add_datagram(frame, 8'd6, {16'(16'h400 + d), station()}, 1, d != 114, data, 16'(d));
    end
    close_frame(frame);
    send_and_measure(frame, "one_byte_fprw");

    frame = new_frame();
    for (int d = 0; d < 115; d++) begin
      data = {};
      add_datagram(frame, 8'd12, 32'h1000 + 32'(d * 5), 1, d != 114, data, 16'(d));
    end
    close_frame(frame);
    send_and_measure(frame, "one_byte_lrw");

    frame = new_frame();
    for (int d = 0; d < 124; d++) begin
      data = {};
      add_datagram(frame, 8'(d % 13), {16'h0400, 16'h1234}, 0, d != 123, data, 16'(d));
    end
    close_frame(frame);
    send_and_measure(frame, "empty_datagrams");

    for (int align = 0; align < 4; align++) begin
      frame = new_frame();
      data = {};
      add_datagram(frame, 8'd10, 32'h4_0000 + 32'(align), 1486, 1'b0, data, 16'h0010);
      close_frame(frame);
      send_and_measure(frame, $sformatf("lrd_1486_align%0d", align));
    end

    frame = new_frame();
    data = {};
    add_datagram(frame, 8'd11, 32'h1801, 1486, 1'b0, data, 16'h0010);
    close_frame(frame);
    send_and_measure(frame, "lwr_1486");

    frame = new_frame();
    data = {};
    add_datagram(frame, 8'd12, 32'h4_0001, 1486, 1'b0, data, 16'h0010);
    close_frame(frame);
    send_and_measure(frame, "lrw_1486");

    frame = new_frame();
    for (int d = 0; d < 74; d++) begin
      data = {};
      add_datagram(frame, 8'd8, {16'h0408, 16'h0000}, 8, d != 73, data, 16'(d));
    end
    close_frame(frame);
    send_and_measure(frame, "bwr_8_byte_writes");

    frame = new_frame();
    for (int d = 0; d < 74; d++) begin
      data = {};
      add_datagram(frame, 8'd5, {16'h0408, station()}, 8, d != 73, data, 16'(d));
    end
    close_frame(frame);
    send_and_measure(frame, "fpwr_8_byte_writes");

    frame = new_frame();
    for (int d = 0; d < 115; d++) begin
      data = {};
      add_datagram(frame, 8'd5, {16'(16'h400 + d), station()}, 1, d != 114, data, 16'(d));
    end
    close_frame(frame);
    send_and_measure(frame, "one_byte_fpwr");

    $display("FIGURE trunk_process_cycles %0d", worst_latency);

    // Final state
    wait_idle();
    check(seen_processed == expected_processed, $sformatf("processed %0d, expected %0d", seen_processed, expected_processed));
    check(seen_overruns == expected_overruns, $sformatf("overruns %0d, expected %0d", seen_overruns, expected_overruns));
    check(seen_errors == expected_errors, $sformatf("errors %0d, expected %0d", seen_errors, expected_errors));
    check(seen_drops == expected_drops, $sformatf("drops %0d, expected %0d", seen_drops, expected_drops));
    check(transmitted == kept_frames.size(), $sformatf("transmitted %0d, kept %0d", transmitted, kept_frames.size()));
    begin
      int bank_errors = 0;
      for (int b = 0; b < 8; b++) begin
        for (int w = 0; w < 512; w++) begin
          for (int l = 0; l < 4; l++) begin
            if (dut_bank[b][w][8*l +: 8] !== model_bank[b][w][l]) bank_errors++;
          end
        end
      end
      check(bank_errors == 0, $sformatf("%0d bank bytes differ", bank_errors));
    end
    begin
      int register_errors = 0;
      for (int w = 0; w < 1024; w++) begin
        if ((w == 1 || is_scratch_word(w)) && dut_regs[w] !== model_regs[w]) register_errors++;
      end
      check(register_errors == 0, $sformatf("%0d registers differ", register_errors));
    end
    $display("%0d frames returned, %0d processed, %0d overruns, %0d errors, %0d drops",
             transmitted, seen_processed, seen_overruns, seen_errors, seen_drops);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Trace engine accesses on request
  bit trace = 1'b0;
  initial trace = $test$plusargs("trace");
  always @(posedge clk) begin
    if (trace && buffer_en) $display("%0d buffer %s %0d %08h %h", cycle, buffer_we ? "write" : "read ", buffer_addr, buffer_wdata, buffer_wmask);
    if (trace && (reg_read || reg_write)) $display("%0d reg %0d %0d %03h %08h %h rdata %08h", cycle, reg_read, reg_write, reg_address, reg_wdata, reg_wmask, reg_rdata);
    if (trace && frame_take) $display("%0d take", cycle);
    if (trace && frame_processed) $display("%0d processed", cycle);
  end

  // Watchdog
  initial begin
    #100ms;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
