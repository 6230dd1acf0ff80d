module pass_age_monitor (
  input logic        clk,
  input logic        rst_n,
  input logic        take,
  input logic [11:0] written_count,
  input logic [11:0] best_stamp
);

  int unsigned passes;
  int unsigned oldest;
  logic [11:0] age;

  initial begin
    passes = 0;
    oldest = 0;
  end

  // chips written at the input between a pass's ready chip and its take
  always @(posedge clk) begin
    if (rst_n && take) begin
      age = written_count - best_stamp;
      passes++;
      if (age > oldest) begin
        oldest = age;
      end
    end
  end

  final begin
    $display("FIGURE passes_taken %0d", passes);
    $display("FIGURE pass_start_age_chips_longest %0d", oldest);
  end

endmodule

bind pass_scheduler pass_age_monitor u_pass_age_monitor (
  .clk           (clk),
  .rst_n         (rst_n),
  .take          (take),
  .written_count (written_count),
  .best_stamp    (best_stamp)
);
