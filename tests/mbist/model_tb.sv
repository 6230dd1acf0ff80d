module model_tb;

  localparam int CYCLES = 20000;

  logic clock = 1'b0;
  always #5 clock = ~clock;

  int mismatches = 0;
  int compared = 0;

  // one pair of models for each size
  for (genvar size = 0; size < 3; size++) begin : pair
    localparam int BITS = size == 0 ? 6 : size == 1 ? 8 : 9;

    logic            men = 1'b0;
    logic            wen = 1'b0;
    logic            ren = 1'b0;
    logic [BITS-1:0] addr = '0;
    logic [63:0]     din = '0;
    logic [63:0]     bm = '0;
    logic            bist_en = 1'b0;
    logic            bist_men = 1'b0;
    logic            bist_wen = 1'b0;
    logic            bist_ren = 1'b0;
    logic [BITS-1:0] bist_addr = '0;
    logic [63:0]     bist_din = '0;
    logic [63:0]     bist_bm = '0;
    wire  [63:0]     kit_dout;
    wire  [63:0]     model_dout;

    SRAM_1P_behavioral_bm_bist #(
      .P_DATA_WIDTH (64),
      .P_ADDR_WIDTH (BITS)
    ) kit (
      .A_CLK       (clock),
      .A_MEN       (men),
      .A_WEN       (wen),
      .A_REN       (ren),
      .A_ADDR      (addr),
      .A_DIN       (din),
      .A_DLY       (1'b1),
      .A_DOUT      (kit_dout),
      .A_BM        (bm),
      .A_BIST_CLK  (clock),
      .A_BIST_EN   (bist_en),
      .A_BIST_MEN  (bist_men),
      .A_BIST_WEN  (bist_wen),
      .A_BIST_REN  (bist_ren),
      .A_BIST_ADDR (bist_addr),
      .A_BIST_DIN  (bist_din),
      .A_BIST_BM   (bist_bm)
    );

    if (size == 0) begin : depth64
      RM_IHPSG13_1P_64x64_c2_bm_bist model (
        .A_CLK (clock), .A_MEN (men), .A_WEN (wen), .A_REN (ren), .A_ADDR (addr), .A_DIN (din), .A_DLY (1'b1),
        .A_DOUT (model_dout), .A_BM (bm), .A_BIST_CLK (clock), .A_BIST_EN (bist_en), .A_BIST_MEN (bist_men),
        .A_BIST_WEN (bist_wen), .A_BIST_REN (bist_ren), .A_BIST_ADDR (bist_addr), .A_BIST_DIN (bist_din),
        .A_BIST_BM (bist_bm));
    end else if (size == 1) begin : depth256
      RM_IHPSG13_1P_256x64_c2_bm_bist model (
        .A_CLK (clock), .A_MEN (men), .A_WEN (wen), .A_REN (ren), .A_ADDR (addr), .A_DIN (din), .A_DLY (1'b1),
        .A_DOUT (model_dout), .A_BM (bm), .A_BIST_CLK (clock), .A_BIST_EN (bist_en), .A_BIST_MEN (bist_men),
        .A_BIST_WEN (bist_wen), .A_BIST_REN (bist_ren), .A_BIST_ADDR (bist_addr), .A_BIST_DIN (bist_din),
        .A_BIST_BM (bist_bm));
    end else begin : depth512
      RM_IHPSG13_1P_512x64_c2_bm_bist model (
        .A_CLK (clock), .A_MEN (men), .A_WEN (wen), .A_REN (ren), .A_ADDR (addr), .A_DIN (din), .A_DLY (1'b1),
        .A_DOUT (model_dout), .A_BM (bm), .A_BIST_CLK (clock), .A_BIST_EN (bist_en), .A_BIST_MEN (bist_men),
        .A_BIST_WEN (bist_wen), .A_BIST_REN (bist_ren), .A_BIST_ADDR (bist_addr), .A_BIST_DIN (bist_din),
        .A_BIST_BM (bist_bm));
    end

    // random traffic, changed at the falling edge
    // addresses stay in a window of eight words part of the time, so reads find written words
    always @(negedge clock) begin
      if (kit_dout !== model_dout) begin
        mismatches++;
        if (mismatches <= 10)
          $display("ERROR: %0d-bit model reads %h, the kit's %h at %0t", BITS, model_dout, kit_dout, $time);
      end
      compared++;
      if ($urandom_range(99) < 2)
        bist_en = ~bist_en;
      men = $urandom_range(99) < 80;
      wen = $urandom_range(99) < 40;
      ren = $urandom_range(99) < 60;
      addr = $urandom_range(99) < 70 ? BITS'($urandom_range(7)) : BITS'($urandom);
      din = {$urandom, $urandom};
      bm = $urandom_range(3) == 0 ? {$urandom, $urandom} : {64{1'b1}};
      bist_men = $urandom_range(99) < 80;
      bist_wen = $urandom_range(99) < 40;
      bist_ren = $urandom_range(99) < 60;
      bist_addr = $urandom_range(99) < 70 ? BITS'($urandom_range(7)) : BITS'($urandom);
      bist_din = {$urandom, $urandom};
      bist_bm = $urandom_range(3) == 0 ? {$urandom, $urandom} : {64{1'b1}};
    end
  end

  initial begin
    repeat (CYCLES) @(posedge clock);
    @(negedge clock);
    $display("FIGURE model_mismatches %0d", mismatches);
    $display("%0d reads compared", compared);
    if (mismatches != 0)
      $error("the fault models differ from the kit's model");
    $finish;
  end

endmodule
