// Behavioural stand-in for the output pad

module sg13g2_IOPadOut16mA (
  output wire  pad,
  input  logic c2p
);

  assign pad = c2p;

endmodule
