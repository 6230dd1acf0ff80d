module sram_sp #(
  parameter int WORDS = 256
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     port_rst_n,
  input  logic                     test_enable,
  input  logic                     enable,
  input  logic                     write,
  input  logic [$clog2(WORDS)-1:0] address,
  input  logic [63:0]              write_data,
  input  logic [63:0]              write_mask,
  output logic [63:0]              read_data
);

  logic        macro_write;
  logic        macro_read;
  logic        read_taken;
  logic        pin_load;
  logic        pin_clk;
  logic [63:0] macro_read_data;

  assign macro_write = enable & write;
  assign macro_read = enable & ~write;

  // pin register, clocked only after a read
  // the macro holds A_DOUT until its next read, so the register holds the same value as one clocked in every
  // cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_taken <= 1'b0;
    end else begin
      read_taken <= macro_read;
    end
  end

  assign pin_load = read_taken;

  clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (pin_load),
    .test_enable (test_enable),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    read_data <= macro_read_data;
  end

  // the check also waits for the reset port, because its synchronizer can power up released
  pin_gate_after_read: assert property (
    @(posedge clk) disable iff (!rst_n || !port_rst_n) pin_load |-> $past(enable && !write)
  ) else $error("pin register gate open in a cycle that follows no read");

  case (WORDS)
    64: begin : memory
      RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (macro_write),
        .A_REN       (macro_read),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_read_data),
        .A_BM        (write_mask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR ('0),
        .A_BIST_DIN  ('0),
        .A_BIST_BM   ('0)
      );
    end
    256: begin : memory
      RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (macro_write),
        .A_REN       (macro_read),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_read_data),
        .A_BM        (write_mask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR ('0),
        .A_BIST_DIN  ('0),
        .A_BIST_BM   ('0)
      );
    end
    512: begin : memory
      RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (macro_write),
        .A_REN       (macro_read),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_read_data),
        .A_BM        (write_mask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR ('0),
        .A_BIST_DIN  ('0),
        .A_BIST_BM   ('0)
      );
    end
  endcase

endmodule
