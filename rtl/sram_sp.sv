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
  output logic [63:0]              read_data,

  input  logic [25:0]              bist_drive,
  input  logic                     bist_invert,
  output logic                     bist_mismatch,
  output logic                     bist_fail
);

  localparam int ADDRESS_BITS = $clog2(WORDS);

  logic        macro_write;
  logic        macro_read;
  logic        read_taken;
  logic        pin_load;
  logic        pin_clk;
  logic [63:0] macro_read_data;

  assign macro_write = enable & write;
  assign macro_read = enable & ~write;

  // self-test broadcast
  logic                    bist_enable;
  logic                    bist_access;
  logic                    bist_write;
  logic [8:0]              bist_address;
  logic                    bist_lower_even;
  logic                    bist_lower_odd;
  logic                    bist_upper_even;
  logic                    bist_upper_odd;
  logic                    bist_mask_low;
  logic                    bist_mask_high;
  logic [2:0]              bist_check;
  logic [3:0]              bist_expected;
  logic                    bist_clear;

  assign bist_enable = bist_drive[0];
  assign bist_access = bist_drive[1];
  assign bist_write = bist_drive[2];
  assign bist_address = bist_drive[11:3];
  assign bist_lower_even = bist_drive[12];
  assign bist_lower_odd = bist_drive[13];
  assign bist_mask_low = bist_drive[14];
  assign bist_mask_high = bist_drive[15];
  assign bist_check = bist_drive[18:16];
  assign bist_upper_even = bist_drive[19];
  assign bist_upper_odd = bist_drive[20];
  assign bist_expected = bist_drive[24:21];
  assign bist_clear = bist_drive[25];

  // a macro takes part while the common address is below its depth
  logic        bist_in_depth;
  logic        bist_compare;
  logic        bist_macro_access;
  logic        bist_read;
  logic        bist_macro_write;
  logic [63:0] bist_macro_data;
  logic [63:0] bist_macro_mask;

  assign bist_in_depth = WORDS >= 512 || (bist_address >> ADDRESS_BITS) == '0;
  assign bist_compare = WORDS >= 512 ? bist_check[0] : WORDS >= 256 ? bist_check[1] : bist_check[2];
  assign bist_macro_access = bist_access & bist_in_depth;
  assign bist_read = bist_macro_access & ~bist_write;

  // every BIST enable is low while idle, because the kit charges the BIST clock pin unless all three are
  assign bist_macro_write = bist_macro_access & bist_write;

  for (genvar i = 0; i < 64; i += 2) begin : bist_pattern
    assign bist_macro_data[i] = i < 32 ? bist_lower_even : bist_upper_even;
    assign bist_macro_data[i + 1] = i < 32 ? bist_lower_odd : bist_upper_odd;
    assign bist_macro_mask[i] = i < 32 ? bist_mask_low : bist_mask_high;
    assign bist_macro_mask[i + 1] = i < 32 ? bist_mask_low : bist_mask_high;
  end

  // pin register, clocked only after a read of either port
  // the macro holds A_DOUT until its next read, so the register holds the same value as one clocked in every
  // cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_taken <= 1'b0;
    end else begin
      read_taken <= macro_read | bist_read;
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
    @(posedge clk) disable iff (!rst_n || !port_rst_n) pin_load |-> $past((enable && !write) || bist_read)
  ) else $error("pin register gate open in a cycle that follows no read");

  // compare by four groups: even and odd bits of each half, each against its expected bit
  logic [3:0] group_miss;

  for (genvar g = 0; g < 4; g++) begin : compare
    logic [15:0] bits;
    logic        expected;

    for (genvar i = 0; i < 16; i++) begin : pick
      assign bits[i] = read_data[32 * (g / 2) + 2 * i + g % 2];
    end

    assign expected = bist_expected[g] ^ bist_invert;
    assign group_miss[g] = expected ? ~&bits : |bits;
  end

  assign bist_mismatch = bist_compare & |group_miss;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (bist_mismatch) begin
      bist_fail <= 1'b1;
    end
  end

  // the macro's pin mux switches only between idle cycles
  bist_switch_idle: assert property (
    @(posedge clk) disable iff (!rst_n || !port_rst_n)
      (bist_enable != $past(bist_enable)) |-> !$past(enable || bist_access) && !(enable || bist_access)
  ) else $error("BIST enable switched next to an access");

  functional_idle_in_bist: assert property (
    @(posedge clk) disable iff (!rst_n || !port_rst_n) bist_enable |-> !enable
  ) else $error("functional access while the macro is on its BIST pins");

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
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_enable),
        .A_BIST_MEN  (bist_macro_access),
        .A_BIST_WEN  (bist_macro_write),
        .A_BIST_REN  (bist_read),
        .A_BIST_ADDR (bist_address[ADDRESS_BITS-1:0]),
        .A_BIST_DIN  (bist_macro_data),
        .A_BIST_BM   (bist_macro_mask)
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
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_enable),
        .A_BIST_MEN  (bist_macro_access),
        .A_BIST_WEN  (bist_macro_write),
        .A_BIST_REN  (bist_read),
        .A_BIST_ADDR (bist_address[ADDRESS_BITS-1:0]),
        .A_BIST_DIN  (bist_macro_data),
        .A_BIST_BM   (bist_macro_mask)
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
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_enable),
        .A_BIST_MEN  (bist_macro_access),
        .A_BIST_WEN  (bist_macro_write),
        .A_BIST_REN  (bist_read),
        .A_BIST_ADDR (bist_address[ADDRESS_BITS-1:0]),
        .A_BIST_DIN  (bist_macro_data),
        .A_BIST_BM   (bist_macro_mask)
      );
    end
  endcase

endmodule
