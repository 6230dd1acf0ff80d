module port_digest;

  localparam int BLOCK_SAMPLES = 1024;
  localparam longint unsigned FNV_OFFSET = 64'hCBF2_9CE4_8422_2325;
  localparam longint unsigned FNV_PRIME = 64'h0000_0100_0000_01B3;

  // every bit is taken as two planes, value and unknown, so that 0, 1, X and Z
  // give distinct bytes (Z is value 1 with unknown 1)
  function automatic longint unsigned fold(longint unsigned hash, logic [79:0] sample, int bytes);
    logic [79:0] value;
    logic [79:0] unknown;
    if (!$isunknown(sample)) begin
      value = sample;
      unknown = '0;
    end else begin
      for (int i = 0; i < 80; i++) begin
        value[i] = sample[i] === 1'b1 || sample[i] === 1'bz;
        unknown[i] = sample[i] === 1'bx || sample[i] === 1'bz;
      end
    end
    for (int i = 0; i < bytes; i++)
      hash = (hash ^ longint'(value[8 * i +: 8])) * FNV_PRIME;
    for (int i = 0; i < bytes; i++)
      hash = (hash ^ longint'(unknown[8 * i +: 8])) * FNV_PRIME;
    return hash;
  endfunction

  // the digests end where the run ended in release 1.7, so the memory test steps that follow are left out
  bit stopped = 1'b0;

  // core outputs at each falling edge of clk_core
  longint unsigned core_hash = FNV_OFFSET;
  int core_samples = 0;
  int core_block = 0;
  logic core_clock_last = 1'b0;

  always @(fdpch_tb.dut.clk_core) begin
    if (!stopped && core_clock_last === 1'b1 && fdpch_tb.dut.clk_core === 1'b0) begin
      core_hash = fold(core_hash, {6'b0, fdpch_tb.dut.s_axis_samp_tready, fdpch_tb.dut.m_axis_rec_tvalid,
                                   fdpch_tb.dut.m_axis_rec_tdata, fdpch_tb.dut.scan_out}, 10);
      core_samples++;
      if (core_samples == BLOCK_SAMPLES) begin
        $display("PORT_DIGEST core %0d %0d %016h", core_block, core_samples, core_hash);
        core_hash = FNV_OFFSET;
        core_samples = 0;
        core_block++;
      end
    end
    core_clock_last = fdpch_tb.dut.clk_core;
  end

  // APB outputs at each falling edge of pclk
  longint unsigned apb_hash = FNV_OFFSET;
  int apb_samples = 0;
  int apb_block = 0;
  logic apb_clock_last = 1'b0;

  always @(fdpch_tb.dut.pclk) begin
    if (!stopped && apb_clock_last === 1'b1 && fdpch_tb.dut.pclk === 1'b0) begin
      apb_hash = fold(apb_hash, {46'b0, fdpch_tb.dut.apb_pready, fdpch_tb.dut.apb_pslverr, fdpch_tb.dut.apb_prdata}, 5);
      apb_samples++;
      if (apb_samples == BLOCK_SAMPLES) begin
        $display("PORT_DIGEST apb %0d %0d %016h", apb_block, apb_samples, apb_hash);
        apb_hash = FNV_OFFSET;
        apb_samples = 0;
        apb_block++;
      end
    end
    apb_clock_last = fdpch_tb.dut.pclk;
  end

  // partial blocks at the end of the release 1.7 part
  task automatic flush();
    if (core_samples > 0)
      $display("PORT_DIGEST core %0d %0d %016h", core_block, core_samples, core_hash);
    if (apb_samples > 0)
      $display("PORT_DIGEST apb %0d %0d %016h", apb_block, apb_samples, apb_hash);
  endtask

  always @(fdpch_tb.base_run_done) begin
    if (fdpch_tb.base_run_done && !stopped) begin
      stopped = 1'b1;
      flush();
      $display("PORT_DIGEST_END %0.3f ns", $realtime);
    end
  end

  // a run without later steps finishes in the time step that marks the end
  final begin
    if (!stopped) begin
      flush();
      $display("PORT_DIGEST_END %0.3f ns", $realtime);
    end
  end

endmodule
