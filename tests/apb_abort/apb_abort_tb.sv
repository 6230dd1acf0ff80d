`timescale 1ns/1ps

`ifndef DUT_TOP
`define DUT_TOP fdpch
`endif
`ifndef NUM_CHANNELS
`define NUM_CHANNELS 3
`endif

module apb_abort_tb;

  localparam real APB_PERIOD = 20.0;
  localparam real APB_PHASE = 3.17;
  localparam real RESET_NS = 200.0;
  localparam real DRIVE_SKEW = 1.0;
  localparam real RESET_FRACTION = 0.37;
  localparam real WATCHDOG_NS = 2.0e6;
  localparam int SETTLE_PCLK = 12;
  localparam int CHIP_CYCLES = 30;
  localparam int BURST_CHIPS = 12;
  localparam int READ_DELAY_CYCLES = 30;
  localparam int OFFSET_FIRST_NS = 100;
  localparam int OFFSET_LAST_NS = 500;
  localparam int OFFSET_STEP_NS = 100;
  localparam int MAX_APB_WAITS = 400;
  localparam int MAX_BEAT_WAIT = 1000;
  localparam int DRAIN_LIMIT = 3000;
  localparam int READY_LIMIT = 1000;
  localparam int ERRORS_SHOWN = 20;
  localparam int NUM_CHANNELS = `NUM_CHANNELS;
  localparam int NUM_USERS = 120 * (NUM_CHANNELS - 1);
  localparam int PATHS_USED = 2;
  localparam logic [31:0] CODES_MASK = 32'((64'd1 << (8 * (NUM_CHANNELS - 1))) - 1);
  localparam logic [31:0] TIMING_LAST = 32'd38399;
  localparam logic [31:0] XSTATE_MASK = 32'h0003_FFFF;
  localparam logic [13:0] ADDR_FILTER = 14'h0008;
  localparam logic [13:0] ADDR_CELL_BASE = 14'h0400;
  localparam logic [13:0] ADDR_USER_BASE = 14'h2000;
  localparam int REG_TIMING = 0;
  localparam int REG_XSTATE = 1;
  localparam int REG_CODES = 2;

  // clocks
  real core_period = 8.68;
  logic clk_core = 1'b0;
  logic pclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #(APB_PHASE);
    forever #(APB_PERIOD / 2.0) pclk = ~pclk;
  end

  // design
  logic rst_core_n = 1'b0;
  logic presetn = 1'b0;
  logic [63:0] s_axis_samp_tdata = '0;
  logic s_axis_samp_tvalid = 1'b0;
  logic [13:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  wire s_axis_samp_tready;
  wire [63:0] m_axis_rec_tdata;
  wire m_axis_rec_tvalid;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [7:0] scan_out;

  `DUT_TOP dut (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .s_axis_samp_tdata  (s_axis_samp_tdata),
    .s_axis_samp_tvalid (s_axis_samp_tvalid),
    .s_axis_samp_tready (s_axis_samp_tready),
    .frame_strobe       (1'b0),
    .m_axis_rec_tdata   (m_axis_rec_tdata),
    .m_axis_rec_tvalid  (m_axis_rec_tvalid),
    .m_axis_rec_tready  (1'b1),
    .pclk               (pclk),
    .presetn            (presetn),
    .apb_paddr          (apb_paddr),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .scan_in            (8'h00),
    .scan_out           (scan_out)
  );

  // results
  int mismatches = 0;
  int shown = 0;

  function automatic void mismatch(input string text);
    mismatches++;
    if (shown < ERRORS_SHOWN)
      $display("ERROR: %s", text);
    shown++;
  endfunction

  // sample source
  // a chip falls due every 30 cycles and due chips are offered back to back, so a source held back for 12 chips
  // then offers them on consecutive cycles and the average rate stays one chip in 30 cycles
  int core_edges = 0;
  bit source_on = 1'b0;
  bit holding = 1'b0;
  int due = 0;
  int cadence = 0;
  int beats = 0;
  int beat_wait = 0;
  int longest_beat_wait = 0;
  int unknown_ready = 0;
  bit beat_wait_reported = 1'b0;

  initial begin
    bit accepted;
    forever begin
      @(posedge clk_core);
      core_edges++;
      accepted = s_axis_samp_tvalid && s_axis_samp_tready === 1'b1;
      if (s_axis_samp_tvalid && $isunknown(s_axis_samp_tready))
        unknown_ready++;
      if (s_axis_samp_tvalid && !accepted) begin
        beat_wait++;
        if (beat_wait > longest_beat_wait)
          longest_beat_wait = beat_wait;
        if (beat_wait > MAX_BEAT_WAIT && !beat_wait_reported) begin
          mismatch($sformatf("a beat has waited %0d cycles at s_axis_samp", beat_wait));
          beat_wait_reported = 1'b1;
        end
      end else begin
        beat_wait = 0;
      end
      if (source_on) begin
        cadence++;
        if (cadence == CHIP_CYCLES) begin
          cadence = 0;
          due++;
        end
      end
      #(DRIVE_SKEW);
      if (accepted) begin
        beats++;
        due--;
      end
      if (accepted || !s_axis_samp_tvalid) begin
        if (!holding && due > 0) begin
          s_axis_samp_tvalid = 1'b1;
          s_axis_samp_tdata = {$urandom, $urandom};
        end else begin
          s_axis_samp_tvalid = 1'b0;
        end
      end
    end
  end

  initial begin
    #(WATCHDOG_NS);
    $display("BENCH FAIL");
    $fatal(1, "watchdog: the run took more than %0.0f ns", WATCHDOG_NS);
  end

  // apb master
  // the master drops its transfer at the first pclk edge that finds presetn low, as a master in reset does
  bit ready_seen = 1'b0;

  task automatic apb_transfer(input bit write, input logic [13:0] address, input logic [31:0] wdata,
                              output bit done, output logic [31:0] rdata, output logic error, output int waited);
    int waits;
    int first_edge;
    @(posedge pclk);
    #(DRIVE_SKEW);
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = wdata;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    first_edge = core_edges;
    ready_seen = 1'b0;
    done = 1'b0;
    rdata = '0;
    error = 1'b0;

    @(posedge pclk);
    if (presetn === 1'b1) begin
      #(DRIVE_SKEW);
      apb_penable = 1'b1;
      waits = 0;
      forever begin
        @(posedge pclk);
        if (presetn !== 1'b1)
          break;
        if (apb_pready === 1'b1) begin
          ready_seen = 1'b1;
          done = 1'b1;
          rdata = apb_prdata;
          error = apb_pslverr;
          break;
        end
        waits++;
        if (waits >= MAX_APB_WAITS)
          break;
      end
    end
    waited = core_edges - first_edge;

    #(DRIVE_SKEW);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic write_ok(input logic [13:0] address, input logic [31:0] value, input string what);
    bit done;
    logic [31:0] rdata;
    logic error;
    int waited;
    apb_transfer(1'b1, address, value, done, rdata, error, waited);
    if (!done)
      mismatch($sformatf("write of %s got no apb_pready within %0d pclk cycles", what, MAX_APB_WAITS));
    else if (error !== 1'b0)
      mismatch($sformatf("write of %08h to %s ended with pslverr %b", value, what, error));
  endtask

  task automatic read_expect(input logic [13:0] address, input logic [31:0] expected, input string what);
    bit done;
    logic [31:0] rdata;
    logic error;
    int waited;
    apb_transfer(1'b0, address, '0, done, rdata, error, waited);
    if (!done)
      mismatch($sformatf("read of %s got no apb_pready within %0d pclk cycles", what, MAX_APB_WAITS));
    else if (error !== 1'b0)
      mismatch($sformatf("read of %s ended with pslverr %b", what, error));
    else if (rdata !== expected)
      mismatch($sformatf("%s reads %08h, expected %08h", what, rdata, expected));
  endtask

  // configuration
  int cells [$] = '{2, 7, 9};
  logic [31:0] cell_value [12][3];
  int path_number [12][PATHS_USED];
  logic [31:0] path_value [12][PATHS_USED];
  logic [31:0] filter_value = '0;

  function automatic logic [13:0] cell_address(input int cell_number, input int register);
    return ADDR_CELL_BASE + 14'(64 * cell_number + 4 * register);
  endfunction

  function automatic logic [13:0] path_address(input int cell_number, input int path);
    return ADDR_CELL_BASE + 14'(64 * cell_number + 32 + 4 * path);
  endfunction

  function automatic string register_name(input int cell_number, input int register);
    string names [3] = '{"CELL_TIMING", "CELL_XSTATE", "CELL_CODES"};
    return $sformatf("%s[%0d]", names[register], cell_number);
  endfunction

  // a legal value that differs from the reset value 0 and from avoid
  function automatic logic [31:0] random_value(input int register, input logic [31:0] avoid);
    logic [31:0] value;
    do begin
      if (register == REG_TIMING)
        value = $urandom_range(1, TIMING_LAST);
      else if (register == REG_XSTATE)
        value = $urandom & XSTATE_MASK;
      else
        value = $urandom & CODES_MASK;
    end while (value == 0 || value == avoid);
    return value;
  endfunction

  task automatic choose_configuration();
    filter_value = {12'd0, 4'($urandom), 4'd0, 4'($urandom), 4'd0, 4'($urandom)};
    foreach (cells[i]) begin
      for (int register = 0; register < 3; register++)
        cell_value[cells[i]][register] = random_value(register, '0);
      path_number[cells[i]][0] = 0;
      path_number[cells[i]][1] = $urandom_range(1, 7);
      for (int k = 0; k < PATHS_USED; k++)
        path_value[cells[i]][k] = 32'h8000_0000 | 32'($urandom_range(0, 511));
    end
  endtask

  task automatic configure();
    write_ok(ADDR_FILTER, filter_value, "FILTER");
    foreach (cells[i]) begin
      for (int register = 0; register < 3; register++)
        write_ok(cell_address(cells[i], register), cell_value[cells[i]][register],
                 register_name(cells[i], register));
      for (int k = 0; k < PATHS_USED; k++)
        write_ok(path_address(cells[i], path_number[cells[i]][k]), path_value[cells[i]][k],
                 $sformatf("PATH[%0d][%0d]", cells[i], path_number[cells[i]][k]));
    end
  endtask

  task automatic enable_users();
    for (int user = 0; user < NUM_USERS; user++)
      write_ok(ADDR_USER_BASE + 14'(16 * user), 32'h8000_0000 | 32'($urandom_range(0, 4095)),
               $sformatf("USER_CTRL[%0d]", user));
  endtask

  // backlog gone and chips taken again
  task automatic drain(input string what);
    int cycles;
    int beats_before;
    cycles = 0;
    beats_before = beats;
    while (due > 1 && cycles < DRAIN_LIMIT) begin
      @(posedge clk_core);
      cycles++;
    end
    if (due > 1)
      mismatch($sformatf("%s: %0d chips still due %0d cycles after the round", what, due, DRAIN_LIMIT));
    while (beats == beats_before && cycles < DRAIN_LIMIT) begin
      @(posedge clk_core);
      cycles++;
    end
    if (beats == beats_before)
      mismatch($sformatf("%s: no beat accepted in %0d cycles", what, DRAIN_LIMIT));
  endtask

  // rounds
  int cut_rounds = 0;
  int cut_waiting = 0;
  int control_rounds = 0;
  int control_wait_least = -1;
  int control_wait_most = 0;
  int read_path = 0;

  // with offset_ns below 0 the round is a control without a reset
  task automatic write_round(input int cell_number, input int register, input int offset_ns);
    logic [13:0] address;
    logic [31:0] value;
    logic [31:0] expected;
    bit cut;
    bit waiting;
    bit done;
    logic [31:0] rdata;
    logic error;
    int waited;
    int path;
    string name;
    string what;

    cut = offset_ns >= 0;
    address = cell_address(cell_number, register);
    value = random_value(register, cell_value[cell_number][register]);
    name = register_name(cell_number, register);
    what = cut ? $sformatf("%s after an APB reset %0d ns into its write", name, offset_ns)
               : $sformatf("%s after its held write", name);

    // configuration writes go in while the source holds its chips back, so they find the write queue empty
    holding = 1'b1;
    configure();
    while (due < BURST_CHIPS || s_axis_samp_tvalid)
      @(posedge clk_core);

    holding = 1'b0;
    fork
      apb_transfer(1'b1, address, value, done, rdata, error, waited);
      if (cut) begin
        @(posedge pclk);
        #(DRIVE_SKEW + real'(offset_ns) + RESET_FRACTION);
        waiting = !ready_seen && apb_pready !== 1'b1;
        presetn = 1'b0;
        #(RESET_NS);
        presetn = 1'b1;
        repeat (READ_DELAY_CYCLES)
          @(posedge clk_core);
      end
    join

    path = path_number[cell_number][read_path];
    if (cut) begin
      cut_rounds++;
      cut_waiting += waiting;
      read_expect(address, '0, what);
      for (int other = 0; other < 3; other++)
        if (other != register)
          read_expect(cell_address(cell_number, other), '0,
                      $sformatf("%s, %s", what, register_name(cell_number, other)));
      read_expect(path_address(cell_number, path), '0, $sformatf("%s, PATH[%0d][%0d]", what, cell_number, path));
    end else begin
      control_rounds++;
      if (!done) begin
        mismatch($sformatf("held write of %s got no apb_pready within %0d pclk cycles", name, MAX_APB_WAITS));
      end else if (error !== 1'b0) begin
        mismatch($sformatf("held write of %s ended with pslverr %b", name, error));
      end else begin
        if (control_wait_least < 0 || waited < control_wait_least)
          control_wait_least = waited;
        if (waited > control_wait_most)
          control_wait_most = waited;
      end
      expected = (register == REG_CODES) ? value & CODES_MASK : value;
      read_expect(address, expected, what);
      for (int other = 0; other < 3; other++)
        if (other != register)
          read_expect(cell_address(cell_number, other), cell_value[cell_number][other],
                      $sformatf("%s, %s", what, register_name(cell_number, other)));
      read_expect(path_address(cell_number, path), path_value[cell_number][read_path],
                  $sformatf("%s, PATH[%0d][%0d]", what, cell_number, path));
    end
    read_path = (read_path + 1) % PATHS_USED;

    drain(what);
  endtask

  initial begin
    int ready_wait;

    // power-on, both resets
    #(RESET_NS + 0.13);
    rst_core_n = 1'b1;
    presetn = 1'b1;
    ready_wait = 0;
    @(posedge clk_core);
    while (s_axis_samp_tready !== 1'b1 && ready_wait < READY_LIMIT) begin
      @(posedge clk_core);
      ready_wait++;
    end
    if (s_axis_samp_tready !== 1'b1)
      mismatch("s_axis_samp_tready stayed low after the power-on reset");
    repeat (SETTLE_PCLK)
      @(posedge pclk);

    // users, cells and traffic
    enable_users();
    choose_configuration();
    configure();
    source_on = 1'b1;
    repeat (4 * CHIP_CYCLES)
      @(posedge clk_core);

    // each held write once without a reset, then cut at each offset
    foreach (cells[i])
      for (int register = 0; register < 3; register++)
        write_round(cells[i], register, -1);
    for (int offset_ns = OFFSET_FIRST_NS; offset_ns <= OFFSET_LAST_NS; offset_ns += OFFSET_STEP_NS)
      foreach (cells[i])
        for (int register = 0; register < 3; register++)
          write_round(cells[i], register, offset_ns);

    // a cut write only tests the abort when it was still waiting at the reset
    if (4 * cut_waiting < 3 * cut_rounds)
      mismatch($sformatf("only %0d of %0d cut writes were still waiting when presetn fell", cut_waiting,
                         cut_rounds));
    if (unknown_ready > 0)
      mismatch($sformatf("s_axis_samp_tready unknown at %0d edges with a beat offered", unknown_ready));

    $display("APB_ABORT: %0d writes cut by an APB reset, %0d of them still waiting, %0d held writes without a reset",
             cut_rounds, cut_waiting, control_rounds);
    $display("APB_ABORT: held writes waited %0d to %0d clk_core cycles, %0d beats, longest beat wait %0d cycles",
             control_wait_least, control_wait_most, beats, longest_beat_wait);
    $display("FIGURE abort_cut_waiting %0d", cut_waiting);
    $display("FIGURE abort_mismatches %0d", mismatches);
    if (mismatches > 0) begin
      $display("BENCH FAIL");
      $fatal(1, "%0d mismatches after held register writes", mismatches);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
