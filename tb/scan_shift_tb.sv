`timescale 1ns/1ps

// product under test
`ifndef DUT_TOP
`define DUT_TOP fdpch
`endif

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA_BITS = 256;
  localparam real SHIFT_PERIOD = 40.0;

  logic clk_core = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  wire [63:0] m_axis_rec_tdata;
  wire [31:0] apb_prdata;
  wire s_axis_samp_tready;
  wire m_axis_rec_tvalid;
  wire apb_pready;
  wire apb_pslverr;

  always #(SHIFT_PERIOD / 2.0) clk_core = ~clk_core;

  // shift mode: both resets released, functional inputs held low
  `DUT_TOP dut (
    .clk_core           (clk_core),
    .rst_core_n         (1'b1),
    .s_axis_samp_tdata  (64'd0),
    .s_axis_samp_tvalid (1'b0),
    .s_axis_samp_tready (s_axis_samp_tready),
    .frame_strobe       (1'b0),
    .m_axis_rec_tdata   (m_axis_rec_tdata),
    .m_axis_rec_tvalid  (m_axis_rec_tvalid),
    .m_axis_rec_tready  (1'b0),
    .pclk               (1'b0),
    .presetn            (1'b1),
    .apb_paddr          (14'd0),
    .apb_psel           (1'b0),
    .apb_penable        (1'b0),
    .apb_pwrite         (1'b0),
    .apb_pwdata         (32'd0),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .scan_en            (1'b1),
    .test_mode          (1'b1),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  int length [CHAINS];
  bit inverted [CHAINS];
  int longest = 0;
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int first_error [CHAINS];
  bit pattern [CHAINS][];

  initial begin
    int unsigned state;
    int value;
    int source;

    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", i), length[i]) || length[i] < 1)
        $fatal(1, "no length for chain %0d", i);
      value = 0;
      void'($value$plusargs($sformatf("chain_inverted_%0d=%%d", i), value));
      inverted[i] = value != 0;
      if (length[i] > longest)
        longest = length[i];
    end

    // a different pseudo-random stream per chain
    for (int i = 0; i < CHAINS; i++) begin
      pattern[i] = new[longest + EXTRA_BITS];
      state = 32'h9e37_79b9 * (i + 1);
      for (int t = 0; t < longest + EXTRA_BITS; t++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[i][t] = state[0];
      end
      mismatches[i] = 0;
      unknowns[i] = 0;
      first_error[i] = -1;
    end

    // after rising edge t the last flop of chain i holds the bit driven before edge t - length + 1
    @(negedge clk_core);
    for (int t = 0; t < longest + EXTRA_BITS; t++) begin
      for (int i = 0; i < CHAINS; i++)
        scan_in[i] = pattern[i][t];
      @(posedge clk_core);
      @(negedge clk_core);
      for (int i = 0; i < CHAINS; i++) begin
        source = t - length[i] + 1;
        if (source < 0)
          continue;
        if ($isunknown(scan_out[i])) begin
          unknowns[i]++;
          if (first_error[i] < 0)
            first_error[i] = t;
        end else if (scan_out[i] !== (pattern[i][source] ^ inverted[i])) begin
          mismatches[i]++;
          if (first_error[i] < 0)
            first_error[i] = t;
        end
      end
    end
    report();
  end

  task automatic report();
    int failing = 0;
    for (int i = 0; i < CHAINS; i++) begin
      int bits = longest + EXTRA_BITS - length[i] + 1;
      $display("chain %0d: length %0d, %0d bits compared, %0d wrong, %0d unknown%s", i, length[i], bits,
               mismatches[i], unknowns[i],
               first_error[i] >= 0 ? $sformatf(", first at shift %0d", first_error[i]) : "");
      if (mismatches[i] > 0 || unknowns[i] > 0)
        failing++;
    end
    $display("FIGURE scan_chains_failing %0d", failing);
    if (failing > 0)
      $error("%0d of %0d chains did not shift the pattern through", failing, CHAINS);
    $finish;
  endtask

endmodule
