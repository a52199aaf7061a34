// Behavioural stand-in for the supply pad

module sg13g2_IOPadIOVss ();

endmodule
