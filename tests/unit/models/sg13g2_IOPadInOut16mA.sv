// Behavioural stand-in for the bidirectional pad

module sg13g2_IOPadInOut16mA (
  inout  wire  pad,
  input  logic c2p,
  input  logic c2p_en,
  output logic p2c
);

  assign pad = c2p_en ? c2p : 1'bz;
  assign p2c = pad;

endmodule
