// Image bank port

module bank_port #(
  parameter bit PARITY = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  output logic        clock_request,
  input  logic        bank_select,

  // trunk access
  input  logic        trunk_en,
  input  logic        trunk_we,
  input  logic [8:0]  trunk_addr,
  input  logic [31:0] trunk_wdata,
  input  logic [3:0]  trunk_wmask,

  // branch access
  input  logic        branch_en,
  input  logic        branch_we,
  input  logic [8:0]  branch_addr,
  input  logic [31:0] branch_wdata,
  input  logic [3:0]  branch_wmask,

  // BIST access
  input  logic        bist_en,
  input  logic        bist_we,
  input  logic        bist_re,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_wdata,

  output logic [31:0] rdata
);

  logic        working;
  logic        sram_en;
  logic        sram_we;
  logic [8:0]  sram_addr;
  logic [31:0] sram_wdata;
  logic [3:0]  sram_wmask;
  logic [31:0] sram_rdata;
  logic        read_last;
  logic        gclk;

  // Select the owner
  // The trunk access arrives late from across the die, so this mux is the
  // only logic allowed between it and the macro pins.
  assign working = bank_select == PARITY;
  assign sram_en = working ? branch_en : trunk_en;
  assign sram_we = working ? branch_we : trunk_we;
  assign sram_addr = working ? branch_addr : trunk_addr;
  assign sram_wdata = working ? branch_wdata : trunk_wdata;
  assign sram_wmask = working ? branch_wmask : trunk_wmask;

  // Gate the clock
  // The clock runs for an access and for the capture in the cycle after a
  // read. BIST keeps it running from entry to exit.
  assign clock_request = sram_en | read_last | bist_en;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_request | !rst_n),
    .test_enable (test_mode),
    .gclk        (gclk)
  );

  // Bank memory
  sram_512x32 u_sram (
    .clk        (gclk),
    .en         (sram_en),
    .we         (sram_we),
    .addr       (sram_addr),
    .wdata      (sram_wdata),
    .wmask      (sram_wmask),
    .rdata      (sram_rdata),
    .bist_en    (bist_en),
    .bist_we    (bist_we),
    .bist_re    (bist_re),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  // Track reads
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      read_last <= 1'b0;
    end else begin
      read_last <= sram_en & ~sram_we;
    end
  end

  // Capture read data
  // The macro output settles late in the cycle, so nothing sits between it
  // and this register.
  always_ff @(posedge gclk) begin
    rdata <= sram_rdata;
  end

  // Keep engine accesses out of BIST mode
  assert property (@(posedge clk) disable iff (!rst_n) !bist_en || !sram_en);

  // Keep the cycles around a BIST mode change quiet
  assert property (@(posedge clk) disable iff (!rst_n)
    bist_en == $past(bist_en) || !(sram_en || bist_we || bist_re || $past(sram_en) || $past(bist_we) || $past(bist_re)));

endmodule
