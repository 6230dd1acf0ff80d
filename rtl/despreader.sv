module despreader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         pass_valid,
  input  logic         pass_ready,
  input  logic [3:0]   pass_cell,
  input  logic [2:0]   pass_path,
  input  logic [7:0]   pass_symbol,
  input  logic         pass_last,
  input  logic         pass_first,
  input  logic         pass_new_sum,
  input  logic         sample_valid,
  input  logic         sample_first,
  input  logic         sample_last,
  input  logic [71:0]  sample_plus,
  input  logic [71:0]  sample_minus,
  input  logic [3:0]   chip_swap,
  input  logic [19:0]  chip_negate_real,
  input  logic [19:0]  chip_negate_imag,
  output logic         result_valid,
  output logic [3:0]   result_cell,
  output logic [2:0]   result_path,
  output logic [7:0]   result_symbol,
  output logic         result_last,
  output logic         result_first,
  output logic         result_new_sum,
  output logic [339:0] result_data
);

  localparam int CHANNELS = 5;
  localparam int CORRELATORS = 2 * CHANNELS;
  localparam int TAG_BITS = 18;

  logic [TAG_BITS-1:0] pending_tag;
  logic [TAG_BITS-1:0] active_tag;
  logic [TAG_BITS-1:0] result_tag;

  logic [8:0]  real_source [4][2];
  logic [8:0]  imag_source [4][2];
  logic [16:0] real_term [CORRELATORS][4];
  logic [16:0] imag_term [CORRELATORS][4];
  logic [3:0]  real_negate [CORRELATORS];
  logic [3:0]  imag_negate [CORRELATORS];
  logic [16:0] real_sum [CORRELATORS];
  logic [16:0] imag_sum [CORRELATORS];
  logic [16:0] real_acc [CORRELATORS];
  logic [16:0] imag_acc [CORRELATORS];
  logic [16:0] real_base [CORRELATORS];
  logic [16:0] imag_base [CORRELATORS];

  logic        pending_clk;
  logic        active_clk;
  logic        acc_clk;
  logic        result_clk;
  logic        result_load;

  // pass tags
  // the next pass is taken while the last beats of this one are still on their way, so its tags wait
  // in pending_tag until its first beat arrives.
  // both gates open during reset, so that the reset reaches these flops even without a falling edge of rst_n
  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      ((pass_valid & pass_ready) | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (pending_clk)
  );

  clock_gate u_active_gate (
    .clk         (clk),
    .enable      ((sample_valid & sample_first) | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_tag <= '0;
    end else begin
      pending_tag <= {pass_cell, pass_path, pass_symbol, pass_last, pass_first, pass_new_sum};
    end
  end

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_tag <= '0;
    end else begin
      active_tag <= pending_tag;
    end
  end

  // descramble
  // with cI == cQ the real part takes I+Q and the imaginary part I-Q, otherwise the other way round.
  // each term enters as a 9-bit unsigned value with its sign bit inverted, which adds 256 to it. the 64
  // beats of a pass add 65,536 in all, and inverting bit 16 of the result takes that off again.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      for (int a = 0; a < 2; a++) begin
        real_source[j][a] = chip_swap[j] ? sample_minus[9 * (2 * j + a) +: 9] : sample_plus[9 * (2 * j + a) +: 9];
        imag_source[j][a] = chip_swap[j] ? sample_plus[9 * (2 * j + a) +: 9] : sample_minus[9 * (2 * j + a) +: 9];
      end
    end
    for (int ch = 0; ch < CHANNELS; ch++) begin
      for (int a = 0; a < 2; a++) begin
        real_negate[2 * ch + a] = chip_negate_real[4 * ch +: 4];
        imag_negate[2 * ch + a] = chip_negate_imag[4 * ch +: 4];
        for (int j = 0; j < 4; j++) begin
          real_term[2 * ch + a][j] = {8'd0, real_source[j][a] ^ {!real_negate[2 * ch + a][j], {8{real_negate[2 * ch + a][j]}}}};
          imag_term[2 * ch + a][j] = {8'd0, imag_source[j][a] ^ {!imag_negate[2 * ch + a][j], {8{imag_negate[2 * ch + a][j]}}}};
        end
      end
    end
  end

  // four-chip sum and accumulate
  // the ones of the negations ride in the free low bits of the carry-save rows.
  always_comb begin
    for (int k = 0; k < CORRELATORS; k++) begin
      real_base[k] = sample_first ? 17'd0 : real_acc[k];
      imag_base[k] = sample_first ? 17'd0 : imag_acc[k];
      real_sum[k] = carry_save_sum(real_base[k], real_term[k], real_negate[k]);
      imag_sum[k] = carry_save_sum(imag_base[k], imag_term[k], imag_negate[k]);
    end
  end

  // both gates open during reset, so that the reset reaches these flops even without a falling edge of rst_n
  clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (sample_valid | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (acc_clk)
  );

  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < CORRELATORS; k++) begin
        real_acc[k] <= '0;
        imag_acc[k] <= '0;
      end
    end else begin
      for (int k = 0; k < CORRELATORS; k++) begin
        real_acc[k] <= real_sum[k];
        imag_acc[k] <= imag_sum[k];
      end
    end
  end

  // results after the 64th beat
  assign result_load = sample_valid && sample_last;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_tag <= '0;
      result_data <= '0;
    end else begin
      result_tag <= active_tag;
      for (int k = 0; k < CORRELATORS; k++) begin
        result_data[34 * k +: 34] <= {!real_sum[k][16], real_sum[k][15:0], !imag_sum[k][16], imag_sum[k][15:0]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= result_load;
    end
  end

  assign {result_cell, result_path, result_symbol, result_last, result_first, result_new_sum} = result_tag;

  function automatic logic [16:0] carry_save_sum(
    input logic [16:0] base,
    input logic [16:0] term [4],
    input logic [3:0]  negate
  );
    logic [16:0] sum_1;
    logic [16:0] carry_1;
    logic [16:0] sum_2;
    logic [16:0] carry_2;
    logic [16:0] sum_3;
    logic [16:0] carry_3;
    sum_1 = base ^ term[0] ^ term[1];
    carry_1 = {(base[15:0] & term[0][15:0]) | (base[15:0] & term[1][15:0]) | (term[0][15:0] & term[1][15:0]), negate[0]};
    sum_2 = sum_1 ^ term[2] ^ term[3];
    carry_2 = {(sum_1[15:0] & term[2][15:0]) | (sum_1[15:0] & term[3][15:0]) | (term[2][15:0] & term[3][15:0]), negate[1]};
    sum_3 = sum_2 ^ carry_1 ^ carry_2;
    carry_3 = {(sum_2[15:0] & carry_1[15:0]) | (sum_2[15:0] & carry_2[15:0]) | (carry_1[15:0] & carry_2[15:0]), negate[2]};
    return sum_3 + carry_3 + {16'd0, negate[3]};
  endfunction

endmodule
