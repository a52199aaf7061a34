// Dual-clock FIFO

module byte_fifo #(
  parameter int WIDTH = 11,
  parameter int DEPTH = 16,
  localparam int ABITS = $clog2(DEPTH)
) (
  input  logic             test_mode,

  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_wake,
  output logic             write_clock_request,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  output logic             full,
  output logic             almost_full,

  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_wake,
  output logic             read_clock_request,
  input  logic             read,
  output logic [WIDTH-1:0] read_data,
  output logic             empty,
  output logic [ABITS:0]   read_level
);

  // Each side raises its flush flag from its own reset until the other side
  // has echoed it back, so that a reset shorter than a cycle of the other
  // clock still empties both sides. A side holds its pointer at zero while
  // its own flush or the other side's flush is seen.

  logic             write_side_clk;
  logic             write_settling;
  logic             write_flush;
  logic             write_peer_flush;
  logic             write_peer_held;
  logic             write_echo;
  logic             write_echo_late;
  logic             write_hold;
  logic [ABITS:0]   write_binary;
  logic [ABITS:0]   write_gray;
  logic [ABITS:0]   write_binary_next;
  logic [ABITS:0]   write_read_gray;
  logic [ABITS:0]   write_level;
  logic             write_accept;

  logic             read_side_clk;
  logic             read_settling;
  logic             read_flush;
  logic             read_peer_flush;
  logic             read_peer_held;
  logic             read_echo;
  logic             read_echo_late;
  logic             read_hold;
  logic [ABITS:0]   read_binary;
  logic [ABITS:0]   read_gray;
  logic [ABITS:0]   read_binary_next;
  logic [ABITS:0]   read_write_gray;
  logic [ABITS:0]   read_write_binary;
  logic             read_accept;

  logic [WIDTH-1:0] memory [DEPTH];

  function automatic logic [ABITS:0] gray_to_binary(input logic [ABITS:0] gray);
    logic [ABITS:0] binary;
    binary[ABITS] = gray[ABITS];
    for (int i = ABITS - 1; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // Gate each side's control flops
  // A side requests its clock while it moves its pointer, while a flush
  // handshake it takes part in is open, and, on the write side, while entries
  // wait unread; a side in reset requests nothing. The other domain's requests
  // come back synchronized as the wake input, so that the synchronizers follow
  // every pointer and flag of the other side.
  assign write_settling = write_flush | write_echo | write_echo_late | (write_peer_held ^ write_peer_flush)
                        | (write_hold & (write_binary != '0));
  assign write_clock_request = write_rst_n & (write_accept | write_settling | (write_gray != write_read_gray));

  clock_gate u_write_side_gate (
    .clk         (write_clk),
    .enable      ((write_clock_request | write_wake) | !write_rst_n),
    .test_enable (test_mode),
    .gclk        (write_side_clk)
  );

  assign read_settling = read_flush | read_echo | read_echo_late | (read_peer_held ^ read_peer_flush)
                       | (read_hold & (read_binary != '0));
  assign read_clock_request = read_rst_n & (read_accept | read_settling | ~empty);

  clock_gate u_read_side_gate (
    .clk         (read_clk),
    .enable      ((read_clock_request | read_wake) | !read_rst_n),
    .test_enable (test_mode),
    .gclk        (read_side_clk)
  );

  // Cross flush flags and their echoes
  sync_2ff #(.WIDTH(2)) u_write_sync (
    .clk   (write_side_clk),
    .rst_n (write_rst_n),
    .d     ({read_flush, read_peer_held}),
    .q     ({write_peer_flush, write_echo})
  );

  sync_2ff #(.WIDTH(2)) u_read_sync (
    .clk   (read_side_clk),
    .rst_n (read_rst_n),
    .d     ({write_flush, write_peer_held}),
    .q     ({read_peer_flush, read_echo})
  );

  // Cross Gray pointers
  sync_2ff #(.WIDTH(ABITS + 1)) u_write_pointer_sync (
    .clk   (write_side_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (write_read_gray)
  );

  sync_2ff #(.WIDTH(ABITS + 1)) u_read_pointer_sync (
    .clk   (read_side_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (read_write_gray)
  );

  // Write side flush handshake
  // The echo is taken one cycle late, so that the other side's pointer, which
  // went to zero in the same cycle as its echo rose, has crossed too.
  always_ff @(posedge write_side_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_flush <= 1'b1;
      write_peer_held <= 1'b0;
      write_echo_late <= 1'b0;
    end else begin
      write_peer_held <= write_peer_flush;
      write_echo_late <= write_echo;
      if (write_echo_late) begin
        write_flush <= 1'b0;
      end
    end
  end

  assign write_hold = write_flush | write_peer_flush;
  assign full = write_hold | (write_gray == {~write_read_gray[ABITS:ABITS-1], write_read_gray[ABITS-2:0]});
  assign write_accept = write & ~full;

  // Flag the last free entry for writers that decide a cycle ahead
  assign write_level = write_binary - gray_to_binary(write_read_gray);
  assign almost_full = write_hold | (write_level >= (ABITS + 1)'(DEPTH - 1));
  assign write_binary_next = write_binary + 1'b1;

  // Advance write pointer
  always_ff @(posedge write_side_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_hold) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_accept) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // Store words, one clock gate per entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    clock_gate u_entry_gate (
      .clk         (write_side_clk),
      .enable      (write_accept && write_binary[ABITS-1:0] == ABITS'(entry)),
      .test_enable (test_mode),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= write_data;
    end

    assign memory[entry] = word;
  end

  // Read side flush handshake
  always_ff @(posedge read_side_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_flush <= 1'b1;
      read_peer_held <= 1'b0;
      read_echo_late <= 1'b0;
    end else begin
      read_peer_held <= read_peer_flush;
      read_echo_late <= read_echo;
      if (read_echo_late) begin
        read_flush <= 1'b0;
      end
    end
  end

  assign read_hold = read_flush | read_peer_flush;
  assign empty = read_hold | (read_gray == read_write_gray);
  assign read_accept = read & ~empty;
  assign read_binary_next = read_binary + 1'b1;
  assign read_data = memory[read_binary[ABITS-1:0]];

  // Advance read pointer
  always_ff @(posedge read_side_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_hold) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_accept) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // Count entries seen by the read side
  assign read_write_binary = gray_to_binary(read_write_gray);
  assign read_level = read_hold ? '0 : read_write_binary - read_binary;

  // Never write into a full FIFO outside a flush
  assert property (@(posedge write_clk) disable iff (!write_rst_n)
    !(write && !write_hold && full));

  // Never read from an empty FIFO outside a flush
  assert property (@(posedge read_clk) disable iff (!read_rst_n)
    !(read && !read_hold && empty));

endmodule
