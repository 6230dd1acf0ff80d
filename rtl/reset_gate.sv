module reset_gate (
  input  logic reset_n_in,
  input  logic hold_n,
  input  logic test_mode,
  output logic reset_n_out
);

  // the hold is ignored in test mode, so that scan shift and capture see the reset port alone
  assign reset_n_out = reset_n_in & (hold_n | test_mode);

endmodule
