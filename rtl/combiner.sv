module combiner #(
  parameter int NUM_CHANNELS = 5
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         port_rst_n,
  input  logic                         memory_rst_n,
  input  logic                         test_enable,

  input  logic                         estimate_valid,
  input  logic [3:0]                   estimate_cell,
  input  logic [7:0]                   estimate_symbol,
  input  logic                         estimate_last,
  input  logic                         estimate_new_sum,
  input  logic [63:0]                  estimate_h,
  input  logic [68*NUM_CHANNELS-69:0]  estimate_data,

  output logic                         sum_valid,
  output logic [3:0]                   sum_cell,
  output logic [1:0]                   sum_code,
  output logic [7:0]                   sum_symbol,
  output logic [31:0]                  sum_re,
  output logic [31:0]                  sum_im,

  input  logic [25:0]                  bist_drive,
  input  logic                         bist_invert,
  output logic                         bist_mismatch,
  output logic                         bist_fail
);

  localparam int CODES = NUM_CHANNELS - 1;
  localparam int LAST_STEP = 8 * CODES - 1;

  // step bits: code, antenna, re or im, first or second product of the pair
  logic       running;
  logic [4:0] step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      step <= '0;
    end else if (estimate_valid) begin
      running <= 1'b1;
      step <= '0;
    end else if (running) begin
      running <= (step != 5'(LAST_STEP));
      step <= step + 5'd1;
    end
  end

  // operand select
  logic [1:0]  step_code;
  logic        step_antenna;
  logic [1:0]  h_lane;
  logic        d_is_q;
  logic [2:0]  d_index;
  logic [15:0] h_select;
  logic [16:0] d_select;

  assign step_code = step[4:3];
  assign step_antenna = step[2];
  assign h_lane = {step_antenna, step[0]};
  assign d_is_q = step[1] ^ step[0];
  assign d_index = {step_code, step_antenna};
  assign h_select = estimate_h[48 - 16 * h_lane +: 16];
  assign d_select = d_is_q ? estimate_data[34 * d_index +: 17] : estimate_data[34 * d_index + 17 +: 17];

  logic [15:0] h_operand;
  logic [16:0] d_operand;

  always_ff @(posedge clk) begin
    h_operand <= h_select;
    d_operand <= d_select;
  end

  logic [32:0] product;

  pipelined_multiplier #(
    .A_WIDTH (16),
    .B_WIDTH (17),
    .SIGNED  (1'b1)
  ) u_multiplier (
    .clk     (clk),
    .a       (h_operand),
    .b       (d_operand),
    .product (product)
  );

  // step tags alongside the multiplier
  logic       operand_valid;
  logic       partial_valid;
  logic       product_valid;
  logic [4:0] operand_step;
  logic [4:0] partial_step;
  logic [4:0] product_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      operand_valid <= running;
      partial_valid <= operand_valid;
      product_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    operand_step <= step;
    partial_step <= operand_step;
    product_step <= partial_step;
  end

  // pair sum and shift
  logic signed [32:0] pair_first;
  logic signed [33:0] pair_sum;
  logic               first_clk;
  logic               term_clk;

  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (!product_step[0]),
    .test_enable (test_enable),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    pair_first <= product;
  end

  assign pair_sum = product_step[1] ? 34'(pair_first) - 34'($signed(product)) : 34'(pair_first) + 34'($signed(product));

  logic        term_valid;
  logic [25:0] term;
  logic [1:0]  term_code;
  logic        term_antenna;
  logic        term_is_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= product_valid & product_step[0];
    end
  end

  clock_gate u_term_gate (
    .clk         (clk),
    .enable      (product_step[0]),
    .test_enable (test_enable),
    .gated_clk   (term_clk)
  );

  always_ff @(posedge term_clk) begin
    term <= pair_sum[33:8];
    term_code <= product_step[4:3];
    term_antenna <= product_step[2];
    term_is_im <= product_step[1];
  end

  // accumulate onto the stored partial sum. the first pass of a window starts from zero, because a window that a
  // phase jump closed before its last pass leaves its sums in the memory
  logic [63:0] psum_read_data;
  logic [31:0] accumulator_re;
  logic [31:0] accumulator_im;
  logic [31:0] addend;
  logic [31:0] total;
  logic        code_done;
  logic        re_clk;
  logic        im_clk;

  always_comb begin
    case ({term_antenna, term_is_im})
      2'b00: addend = estimate_new_sum ? '0 : psum_read_data[63:32];
      2'b01: addend = estimate_new_sum ? '0 : psum_read_data[31:0];
      2'b10: addend = accumulator_re;
      default: addend = accumulator_im;
    endcase
  end

  assign total = addend + {{6{term[25]}}, term};
  assign code_done = term_valid & term_antenna & term_is_im;

  clock_gate u_re_gate (
    .clk         (clk),
    .enable      (term_valid & ~term_is_im),
    .test_enable (test_enable),
    .gated_clk   (re_clk)
  );

  clock_gate u_im_gate (
    .clk         (clk),
    .enable      (term_valid & term_is_im),
    .test_enable (test_enable),
    .gated_clk   (im_clk)
  );

  always_ff @(posedge re_clk) begin
    accumulator_re <= total;
  end

  always_ff @(posedge im_clk) begin
    accumulator_im <= total;
  end

  // partial sum requests: read ahead of each code, write after it. The memory is never cleared, since the first
  // pass of every window starts from zero
  logic        psum_enable;
  logic        psum_write;
  logic [5:0]  psum_address;
  logic [63:0] psum_write_data;
  logic        read_now;
  logic        request_load;
  logic        request_clk;

  assign read_now = running & (step[2:0] == 3'd2);
  assign request_load = read_now | code_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      psum_enable <= 1'b0;
      psum_write <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      psum_enable <= read_now | code_done;
      psum_write <= code_done;
      sum_valid <= code_done & estimate_last;
    end
  end

  // address and data load only for an access
  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_load),
    .test_enable (test_enable),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (read_now) begin
      psum_address <= {estimate_cell, step_code};
    end else begin
      psum_address <= {estimate_cell, term_code};
    end
    psum_write_data <= {accumulator_re, total};
  end

  sram_sp #(
    .WORDS (64)
  ) u_psum (
    .clk         (clk),
    .rst_n       (memory_rst_n),
    .port_rst_n  (port_rst_n),
    .test_enable (test_enable),
    .enable      (psum_enable),
    .write       (psum_write),
    .address     (psum_address),
    .write_data  (psum_write_data),
    .write_mask  ({64{1'b1}}),
    .read_data   (psum_read_data),
    .bist_drive    (bist_drive),
    .bist_invert   (bist_invert),
    .bist_mismatch (bist_mismatch),
    .bist_fail     (bist_fail)
  );

  assign sum_cell = estimate_cell;
  assign sum_symbol = estimate_symbol;
  assign sum_code = term_code;
  assign sum_re = accumulator_re;
  assign sum_im = accumulator_im;

  // a pass must end before the next estimate
  // the check also waits for the reset port, because its synchronizer can power up released and leave the flops at
  // their start values for two cycles
  request_gate_used: assert property (
    @(posedge clk) disable iff (!rst_n || !port_rst_n) $past(request_load && rst_n) |-> psum_enable
  ) else $error("partial sum request gate open in a cycle before no access");

  estimate_spacing: assert property (
    @(posedge clk) disable iff (!rst_n || !port_rst_n) !(estimate_valid & running)
  );

endmodule
