module pipelined_multiplier #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 17,
  parameter bit SIGNED = 1'b1
) (
  input  logic                       clk,
  input  logic [A_WIDTH-1:0]         a,
  input  logic [B_WIDTH-1:0]         b,
  output logic [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int LOW_WIDTH = B_WIDTH / 2;
  localparam int HIGH_WIDTH = B_WIDTH - LOW_WIDTH;
  localparam int WIDTH = A_WIDTH + B_WIDTH;

  // two half products in the first stage, their sum in the second
  logic [A_WIDTH+LOW_WIDTH-1:0]  low_product;
  logic [A_WIDTH+HIGH_WIDTH-1:0] high_product;
  logic [WIDTH-1:0]              low_extended;
  logic [WIDTH-1:0]              high_shifted;

  if (SIGNED) begin : signed_operands
    logic signed [A_WIDTH+LOW_WIDTH-1:0]  low_full;
    logic signed [A_WIDTH+HIGH_WIDTH-1:0] high_full;

    assign low_full = $signed(a) * $signed({1'b0, b[LOW_WIDTH-1:0]});
    assign high_full = $signed(a) * $signed(b[B_WIDTH-1:LOW_WIDTH]);

    always_ff @(posedge clk) begin
      low_product <= low_full;
      high_product <= high_full;
    end

    assign low_extended = {{HIGH_WIDTH{low_product[A_WIDTH+LOW_WIDTH-1]}}, low_product};
  end else begin : unsigned_operands
    always_ff @(posedge clk) begin
      low_product <= a * b[LOW_WIDTH-1:0];
      high_product <= a * b[B_WIDTH-1:LOW_WIDTH];
    end

    assign low_extended = {{HIGH_WIDTH{1'b0}}, low_product};
  end

  assign high_shifted = {high_product, {LOW_WIDTH{1'b0}}};

  always_ff @(posedge clk) begin
    product <= high_shifted + low_extended;
  end

endmodule
