// Behavioural stand-in for the input pad

module sg13g2_IOPadIn (
  input  wire  pad,
  output logic p2c
);

  assign p2c = pad;

endmodule
