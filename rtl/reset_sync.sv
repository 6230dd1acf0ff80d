module reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out
);

  logic first;
  logic second;

  // both edges of the reset pass through the two stages, so the flops have no reset of their own
  always_ff @(posedge clk) begin
    first <= reset_n_in;
    second <= first;
  end

  assign reset_n_out = test_mode ? reset_n_in : second;

endmodule
