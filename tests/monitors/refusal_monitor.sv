module refusal_monitor (
  input logic clk,
  input logic rst_n,
  input logic valid,
  input logic ready
);

  int unsigned refused;
  int unsigned longest;
  longint unsigned total;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refused <= 0;
    end else if (valid & ~ready) begin
      refused <= refused + 1;
      total <= total + 1;
      if (refused + 1 > longest) begin
        longest <= refused + 1;
      end
    end else begin
      refused <= 0;
    end
  end

  initial begin
    longest = 0;
    total = 0;
  end

  final begin
    $display("FIGURE longest_refusal_cycles %0d", longest);
    $display("FIGURE refused_cycles_total %0d", total);
  end

endmodule

bind fdpch refusal_monitor u_refusal_monitor (
  .clk   (clk_core),
  .rst_n (rst_core_n),
  .valid (s_axis_samp_tvalid),
  .ready (s_axis_samp_tready)
);
