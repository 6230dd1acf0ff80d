`timescale 1ns/1ps

// product under test
`ifndef DUT_TOP
`define DUT_TOP fdpch
`endif
`ifndef NUM_CHANNELS
`define NUM_CHANNELS 3
`endif

module fdpch_tb;

  localparam int MAX_CHIPS = 1 << 18;
  localparam int MAX_CONTROL = 1 << 14;
  localparam int MAX_RECORDS = 1 << 16;
  localparam longint CHIP_CYCLES = 30;
  localparam longint SYMBOL_CYCLES = 7680;
  localparam int LATENCY_MARGIN_CHIPS = 700;
  localparam int SCAN_CYCLES = 24;
  localparam int SETTLE_PCLK = 8;
  localparam real PCLK_PERIOD = 20.0;
  localparam real PCLK_PHASE = 3.17;
  localparam longint PCLK_PERIOD_PS = longint'(PCLK_PERIOD * 1000.0);
  localparam longint PCLK_RISE_PS = longint'((PCLK_PHASE + PCLK_PERIOD / 2.0) * 1000.0);
  localparam longint EDGE_WINDOW_PS = 500;
  localparam real RESET_NS = 200.0;
  localparam real LONG_RESET_NS = 1000.0;

  // inputs change this long after the clock edge, because Verilator lets a
  // resumed process's nonblocking write reach flops on the same edge
  localparam real DRIVE_SKEW = 1.0;

  localparam logic [13:0] ADDR_ID = 14'h0000;
  localparam logic [13:0] ADDR_PARAMS = 14'h0004;
  localparam logic [13:0] ADDR_FILTER = 14'h0008;
  localparam logic [13:0] ADDR_DROPPED = 14'h000C;
  localparam logic [13:0] ADDR_PASSES = 14'h0010;
  localparam logic [13:0] ADDR_INPUT_WAIT = 14'h0014;
  localparam logic [13:0] ADDR_MBIST_CTRL = 14'h0020;
  localparam logic [13:0] ADDR_MBIST_STATUS = 14'h0024;
  localparam logic [13:0] ADDR_MBIST_FAIL = 14'h0028;
  localparam logic [13:0] ADDR_CELL_BASE = 14'h0400;
  localparam logic [13:0] ADDR_EST_BASE = 14'h1800;
  localparam logic [13:0] ADDR_USER_BASE = 14'h2000;
  localparam logic [31:0] ID_VALUE = 32'h46445043;
  localparam int NUM_CHANNELS = `NUM_CHANNELS;
  localparam int NUM_USERS = 12 * (NUM_CHANNELS - 1) * 10;
  localparam int REVISION = 1;
  localparam logic [31:0] PARAMS_VALUE = 32'(REVISION * 16 + NUM_CHANNELS);

  // the sweep register is CELL_CODES[11], which takes any value
  localparam logic [13:0] ADDR_SWEEP = 14'h06C8;
  localparam logic [31:0] SWEEP_MASK = 32'((64'd1 << (8 * (NUM_CHANNELS - 1))) - 1);

  localparam logic [7:0] KIND_WRITE = 8'h01;
  localparam logic [7:0] KIND_READ = 8'h02;
  localparam logic [7:0] KIND_CORE_RESET = 8'h03;
  localparam logic [7:0] KIND_APB_RESET = 8'h04;
  localparam logic [7:0] KIND_HOLD = 8'h05;
  localparam logic [7:0] KIND_RELEASE = 8'h06;
  localparam logic [7:0] KIND_IDLE = 8'h07;
  localparam logic [7:0] KIND_OFFER = 8'h08;
  localparam logic [7:0] KIND_BOTH_RESETS = 8'h09;
  localparam logic [7:0] KIND_CUT_READ = 8'h0A;
  localparam logic [7:0] KIND_MBIST_START = 8'h0B;
  localparam logic [7:0] KIND_MBIST_WAIT = 8'h0C;

  // memory self-test. the sample input stays refused from the start to the release of the held units, which is
  // the 12,288 operation cycles, the switch of the macros to their BIST pins and back, and the reset release
  localparam int NUM_MACROS = 7;
  localparam longint MBIST_OPERATIONS = 12288;
  localparam longint MBIST_HOLD_CYCLES = 12293;
  localparam longint MBIST_WAIT_LIMIT = 40000;

  // input wait monitor sizes, and the saturation value of INPUT_WAIT
  localparam int WAIT_RUNS = 1 << 16;
  localparam int WAIT_CLEARS = 1 << 12;
  localparam longint WAIT_LIMIT = 65535;

  // clocks
  real period_ns = 8.68;
  logic clk_core = 1'b0;
  logic pclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #(PCLK_PHASE);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // design under test
  logic rst_core_n = 1'b0;
  logic presetn = 1'b0;
  logic [63:0] s_axis_samp_tdata = '0;
  logic s_axis_samp_tvalid = 1'b0;
  logic s_axis_samp_tready;
  logic frame_strobe = 1'b0;
  logic [63:0] m_axis_rec_tdata;
  logic m_axis_rec_tvalid;
  logic m_axis_rec_tready = 1'b0;
  logic [13:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [7:0] scan_out;

  `DUT_TOP dut (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .s_axis_samp_tdata  (s_axis_samp_tdata),
    .s_axis_samp_tvalid (s_axis_samp_tvalid),
    .s_axis_samp_tready (s_axis_samp_tready),
    .frame_strobe       (frame_strobe),
    .m_axis_rec_tdata   (m_axis_rec_tdata),
    .m_axis_rec_tvalid  (m_axis_rec_tvalid),
    .m_axis_rec_tready  (m_axis_rec_tready),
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

  // run options
  string test_name = "workload";
  string case_name = "";
  string cases_root = NUM_CHANNELS == 5 ? "tests/cases/five_channels/" : "tests/cases/";
  int unsigned seed = 1;
  int stalls = 0;
  int sink_gap = 0;

  // case data
  logic [31:0] params [0:15];
  logic [64:0] chips [0:MAX_CHIPS-1];
  logic [95:0] control [0:MAX_CONTROL-1];
  logic [63:0] expected [0:MAX_RECORDS-1];
  logic [63:0] expected_info [0:MAX_RECORDS-1];
  int chip_count = 0;
  int control_count = 0;
  int record_count = 0;
  int certain_count = 0;
  longint idle_total = 0;

  int key_head [0:(1 << 17)-1];
  int key_next [0:MAX_RECORDS-1];
  bit matched [0:MAX_RECORDS-1];
  longint accept_cycle [0:MAX_CHIPS-1];

  // bench state
  longint cycle = 0;
  bit failed = 1'b0;
  bit checks_on = 1'b0;
  bit loose = 1'b0;
  bit latency_eligible = 1'b1;
  bit had_reset = 1'b0;
  bit had_hold = 1'b0;
  bit long_waits = 1'b0;
  bit traffic_done = 1'b0;
  bit passes_running = 1'b0;
  bit background_on = 1'b0;
  bit background_running = 1'b0;
  bit sink_hold = 1'b0;
  bit base_run_done = 1'b0;
  int matched_count = 0;
  bit served [0:511];
  int users_served = 0;
  int certain_matched = 0;
  int certain_cursor = 0;
  int received_total = 0;
  int max_latency_chips = -1;
  int passes_figure = -1;
  longint first_accept = -1;
  longint last_accept = -1;
  longint last_pause_end = 0;
  longint next_offer = 0;
  longint burst_start = 0;
  int burst_left = 0;
  bit aligned = 1'b0;
  int bus_beat = 0;
  bit bus_timed = 1'b0;
  int accepted_in_apb_reset = 0;
  int unsigned random_state = 32'h1234_5678;
  real watchdog_ns = 0.0;
  real last_setup_ns = 0.0;
  real last_done_ns = 0.0;

  // register shadow for the cell and path registers
  logic [31:0] cell_shadow [0:255];
  logic [31:0] filter_shadow = '0;

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL: %s (at %0.3f ns, run %s)", message, $realtime, test_name);
    end
    $finish;
  endtask

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_next() % limit);
  endfunction

  function automatic string record_text(input logic [63:0] r);
    return $sformatf("%016h (user %0d symbol %0d tpc %0d up %0d start %0d A %0d N %0d low %0h)",
                     r, r[63:55], r[54:47], r[46], r[45], r[44], r[43:28], r[27:4], r[3:0]);
  endfunction

  function automatic bit listed_cell_register(input logic [13:0] address);
    logic [5:0] offset;
    if (address < ADDR_CELL_BASE || address >= ADDR_CELL_BASE + 14'h0300)
      return 1'b0;
    offset = address[5:0];
    return offset == 6'h00 || offset == 6'h04 || offset == 6'h08 || offset >= 6'h20;
  endfunction

  // cycle count
  always @(posedge clk_core)
    cycle <= cycle + 1;

  // watchdog
  initial begin
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    fail($sformatf("watchdog expired after %0.0f ns", watchdog_ns));
  end

  // record sink
  int sink_wait = 0;
  logic sink_ready = 1'b0;

  always @(posedge clk_core) begin
    sink_ready = m_axis_rec_tready;
    if (sink_hold) begin
      sink_ready = 1'b0;
    end else if (sink_gap > 0) begin
      if (m_axis_rec_tready && m_axis_rec_tvalid === 1'b1) begin
        sink_ready = 1'b0;
        sink_wait = sink_gap - 2;
      end else if (sink_wait > 0) begin
        sink_wait = sink_wait - 1;
      end else begin
        sink_ready = 1'b1;
      end
    end else begin
      sink_ready = 1'b1;
    end
    if (sink_ready !== m_axis_rec_tready) begin
      #(DRIVE_SKEW);
      m_axis_rec_tready = sink_ready;
    end
  end

  // record checks
  task automatic receive_record(input logic [63:0] record);
    int index;
    int first_open;
    int chosen;
    int beat;
    int latency;
    logic [16:0] key;

    if ($isunknown(record))
      fail($sformatf("record carries X: %h", record));
    received_total++;
    if (record[63:55] >= NUM_USERS || record[54:47] >= 150 || record[3:0] != 4'h0)
      fail($sformatf("record with fields out of range: %s", record_text(record)));
    if (loose)
      return;

    key = record[63:47];
    index = key_head[key];
    first_open = -1;
    chosen = -1;
    while (index >= 0) begin
      if (!matched[index]) begin
        if (first_open < 0)
          first_open = index;
        if (expected[index] == record) begin
          chosen = index;
          break;
        end
      end
      index = key_next[index];
    end
    if (first_open < 0)
      fail($sformatf("record with no open expected record of its key: got %s", record_text(record)));
    if (chosen < 0)
      fail($sformatf("record %0d mismatch: expected %s, got %s",
                     first_open, record_text(expected[first_open]), record_text(record)));

    matched[chosen] = 1'b1;
    matched_count++;
    if (!served[record[63:55]]) begin
      served[record[63:55]] = 1'b1;
      users_served++;
    end
    if (!expected_info[chosen][0]) begin
      if (chosen != certain_cursor)
        fail($sformatf("record %0d arrived before record %0d: got %s, still waiting for %s",
                       chosen, certain_cursor, record_text(record), record_text(expected[certain_cursor])));
      certain_matched++;
      certain_cursor++;
      while (certain_cursor < record_count && (matched[certain_cursor] || expected_info[certain_cursor][0]))
        certain_cursor++;
    end

    beat = int'(expected_info[chosen][63:32]);
    if (beat < chip_count && accept_cycle[beat] >= 0) begin
      latency = int'((cycle - accept_cycle[beat] + CHIP_CYCLES - 1) / CHIP_CYCLES);
      if (latency > max_latency_chips)
        max_latency_chips = latency;
    end
  endtask

  // input wait monitor
  // every run of refused edges that INPUT_WAIT can count is kept, and every clear with the first and last edge at
  // which it can act, so that a read can be checked against the bounds over its whole transfer
  longint core_edge = 0;
  longint wait_first [0:WAIT_RUNS-1];
  longint wait_last [0:WAIT_RUNS-1];
  int wait_runs = 0;
  bit wait_open = 1'b0;
  longint clear_early [0:WAIT_CLEARS-1];
  longint clear_late [0:WAIT_CLEARS-1];
  bit clear_sure [0:WAIT_CLEARS-1];
  int clear_count = 0;
  int offer_refusals = 0;
  longint transfer_setup_edge = 0;
  longint transfer_done_edge = 0;
  longint last_wait_low = 0;
  longint last_wait_high = 0;
  int wait_reads = 0;
  int wait_exact_reads = 0;
  longint wait_read_most = 0;

  function automatic void add_clear(input longint early, input longint late, input bit sure);
    int slot;
    slot = clear_count % WAIT_CLEARS;
    clear_early[slot] = early;
    clear_late[slot] = late;
    clear_sure[slot] = sure;
    clear_count++;
  endfunction

  // longest part of one run that lies within the edges from_edge to to_edge
  task automatic longest_between(input longint from_edge, input longint to_edge, output longint longest);
    longint first;
    longint last;
    int index;
    longest = 0;
    index = wait_runs - 1;
    while (index >= 0 && wait_last[index % WAIT_RUNS] >= from_edge) begin
      if (index < wait_runs - WAIT_RUNS)
        fail($sformatf("input wait monitor holds too few runs to bound a read from edge %0d", from_edge));
      first = wait_first[index % WAIT_RUNS] > from_edge ? wait_first[index % WAIT_RUNS] : from_edge;
      last = wait_last[index % WAIT_RUNS] < to_edge ? wait_last[index % WAIT_RUNS] : to_edge;
      if (last - first + 1 > longest)
        longest = last - first + 1;
      index--;
    end
    if (longest > WAIT_LIMIT)
      longest = WAIT_LIMIT;
  endtask

  // the answer comes after setup_edge and no later than done_edge, and counts refused edges up to two before it.
  // the low bound starts at the latest clear that may act before done_edge, the high bound at the earliest edge of
  // the last clear that surely acted before the transfer
  task automatic wait_bounds(input longint setup_edge, input longint done_edge, output longint low,
                             output longint high);
    longint latest;
    longint certain;
    int slot;
    bit found;
    latest = 0;
    certain = 0;
    found = 1'b0;
    for (int i = clear_count > WAIT_CLEARS ? clear_count - WAIT_CLEARS : 0; i < clear_count; i++) begin
      slot = i % WAIT_CLEARS;
      if (clear_early[slot] <= done_edge) begin
        if ((clear_late[slot] < done_edge ? clear_late[slot] : done_edge) > latest)
          latest = clear_late[slot] < done_edge ? clear_late[slot] : done_edge;
      end
      if (clear_sure[slot] && clear_late[slot] <= setup_edge) begin
        found = 1'b1;
        if (clear_early[slot] > certain)
          certain = clear_early[slot];
      end
    end
    if (!found)
      fail($sformatf("input wait monitor has no clear before the read at edge %0d", setup_edge));
    longest_between(latest, setup_edge - 1, low);
    longest_between(certain, done_edge - 2, high);
  endtask

  task automatic input_wait_access(input logic write, input logic [31:0] rdata, input logic error,
                                   input logic aborted);
    longint low;
    longint high;

    // a write that ends with pslverr has no effect, but one that the APB reset cut off may have cleared
    if (write) begin
      if (aborted)
        add_clear(transfer_setup_edge, transfer_done_edge + 16, 1'b0);
      else if (!error)
        add_clear(transfer_setup_edge, transfer_done_edge, 1'b1);
      return;
    end
    if (error)
      return;

    // a read clears at its answer, and one that the APB reset cut off may have cleared
    if (aborted) begin
      add_clear(transfer_setup_edge, transfer_done_edge + 16, 1'b0);
      return;
    end

    wait_bounds(transfer_setup_edge, transfer_done_edge, low, high);
    last_wait_low = low;
    last_wait_high = high;
    wait_reads++;
    if (low == high)
      wait_exact_reads++;
    if (longint'(rdata) > wait_read_most)
      wait_read_most = longint'(rdata);
    if (rdata[31:16] !== 16'd0 || rdata[15:0] < low || rdata[15:0] > high)
      fail($sformatf("INPUT_WAIT reads %0d (%h), the input waited between %0d and %0d cycles over the transfer",
                     rdata[15:0], rdata, low, high));
    add_clear(transfer_setup_edge, transfer_done_edge, 1'b1);
  endtask

  // drop monitor
  // every read of DROPPED clears it, so the reads since the last clearing write add up to the records dropped.
  // a read that the APB reset cut off may have cleared the count without answering
  longint dropped_sum = 0;
  int dropped_reads = 0;
  bit dropped_written = 1'b0;
  bit dropped_lost = 1'b0;

  task automatic dropped_access(input logic write, input logic [31:0] rdata, input logic error,
                                input logic aborted);
    if (write) begin
      if (!error || aborted)
        dropped_written = 1'b1;
      return;
    end
    if (aborted) begin
      dropped_lost = 1'b1;
      return;
    end
    if (error)
      return;
    dropped_sum += longint'(rdata);
    dropped_reads++;
  endtask

  // stream monitors
  logic [63:0] rec_data_held = '0;
  logic rec_stalled = 1'b0;
  logic [63:0] samp_data_held = '0;
  logic samp_stalled = 1'b0;
  int core_low_edges = 0;
  int core_high_edges = 0;
  int refused_edges = 0;
  logic ready_last = 1'b0;
  longint ready_fall_cycle = -1;
  longint ready_rise_cycle = -1;

  always @(posedge clk_core) begin
    core_edge++;
    if (!rst_core_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_high_edges++;
      core_low_edges = 0;
    end

    // refused edges, counted from the third edge after a core reset
    if (!rst_core_n && core_low_edges == 1)
      add_clear(core_edge, core_edge + 3, 1'b1);
    if (s_axis_samp_tvalid && s_axis_samp_tready === 1'b0)
      offer_refusals++;
    else
      offer_refusals = 0;
    if (rst_core_n && core_high_edges >= 3 && s_axis_samp_tvalid && s_axis_samp_tready === 1'b0) begin
      if (!wait_open) begin
        wait_first[wait_runs % WAIT_RUNS] = core_edge;
        wait_runs++;
      end
      wait_last[(wait_runs - 1) % WAIT_RUNS] = core_edge;
      wait_open = 1'b1;
    end else begin
      wait_open = 1'b0;
    end

    if (checks_on && !failed) begin
      if ($isunknown(s_axis_samp_tready))
        fail("s_axis_samp_tready is unknown");
      if ($isunknown(m_axis_rec_tvalid))
        fail("m_axis_rec_tvalid is unknown");
      if (core_low_edges >= 4 && s_axis_samp_tready)
        fail("s_axis_samp_tready high during core reset");
      if (core_low_edges >= 4 && m_axis_rec_tvalid)
        fail("m_axis_rec_tvalid high during core reset");
      if (core_high_edges == 4 && !s_axis_samp_tready)
        fail("s_axis_samp_tready not high three cycles after the core reset release");

      if (rst_core_n && rec_stalled && (m_axis_rec_tvalid !== 1'b1 || m_axis_rec_tdata !== rec_data_held))
        fail($sformatf("m_axis_rec changed before its handshake: held %h, now valid %b data %h",
                       rec_data_held, m_axis_rec_tvalid, m_axis_rec_tdata));
      if (s_axis_samp_tvalid && samp_stalled && s_axis_samp_tdata !== samp_data_held)
        fail("s_axis_samp_tdata changed before its handshake");
      if (samp_stalled && !s_axis_samp_tvalid)
        fail("s_axis_samp_tvalid dropped before its handshake");

      // a full write queue frees an entry after every chip scan and its write
      if (rst_core_n && core_high_edges > 4 && s_axis_samp_tvalid && s_axis_samp_tready === 1'b0)
        refused_edges++;
      else
        refused_edges = 0;
      if (refused_edges > SCAN_CYCLES + 1 && !long_waits)
        fail($sformatf("beat %0d refused for %0d cycles at a full write queue", bus_beat, refused_edges));

      if (m_axis_rec_tvalid && m_axis_rec_tready)
        receive_record(m_axis_rec_tdata);
      if (s_axis_samp_tvalid && s_axis_samp_tready && !presetn)
        accepted_in_apb_reset++;
    end

    if (s_axis_samp_tvalid && s_axis_samp_tready === 1'b1) begin
      if (bus_timed) begin
        accept_cycle[bus_beat] = cycle;
        if (first_accept < 0)
          first_accept = cycle;
        if (last_accept >= 0 && cycle - last_accept > 2 * CHIP_CYCLES)
          last_pause_end = cycle;
        last_accept = cycle;
      end
    end

    if (rst_core_n && ready_last === 1'b1 && s_axis_samp_tready === 1'b0)
      ready_fall_cycle = cycle;
    if (rst_core_n && ready_last === 1'b0 && s_axis_samp_tready === 1'b1)
      ready_rise_cycle = cycle;
    ready_last = s_axis_samp_tready;

    rec_stalled = rst_core_n && m_axis_rec_tvalid === 1'b1 && !m_axis_rec_tready;
    rec_data_held = m_axis_rec_tdata;
    samp_stalled = s_axis_samp_tvalid && s_axis_samp_tready !== 1'b1;
    samp_data_held = s_axis_samp_tdata;
  end

  // apb monitor
  int apb_low_edges = 0;

  always @(posedge pclk) begin
    if (!presetn)
      apb_low_edges++;
    else
      apb_low_edges = 0;

    if (checks_on && !failed && apb_psel && apb_penable) begin
      if ($isunknown(apb_pready))
        fail("apb_pready is unknown in an access phase");
      if (apb_pready === 1'b1 && $isunknown(apb_pslverr))
        fail("apb_pslverr is unknown at the end of a transfer");
      if (apb_pready === 1'b1 && !apb_pwrite && $isunknown(apb_prdata))
        fail($sformatf("apb_prdata is unknown at the end of a read of %h", apb_paddr));
      if (apb_low_edges >= 4 && apb_pready)
        fail("apb_pready high during APB reset");
    end
  end

  // apb outputs move only on a rising pclk edge
  always @(apb_prdata or apb_pready or apb_pslverr) begin
    real now_ns;
    longint since_rise;

    // the time goes through a real variable, because Verilator casts $realtime in an expression to whole nanoseconds
    now_ns = $realtime;
    since_rise = (longint'(now_ns * 1000.0) - PCLK_RISE_PS) % PCLK_PERIOD_PS;
    if (checks_on && !failed && since_rise > EDGE_WINDOW_PS)
      fail($sformatf("APB outputs changed %0.3f ns after a rising pclk edge (pready %b pslverr %b prdata %h)",
                     real'(since_rise) / 1000.0, apb_pready, apb_pslverr, apb_prdata));
  end

  // apb master, taken in turn
  int apb_ticket = 0;
  int apb_serving = 0;

  task automatic apb_lock();
    int ticket;
    ticket = apb_ticket;
    apb_ticket++;
    while (ticket != apb_serving)
      @(posedge pclk);
  endtask

  task automatic apb_unlock();
    apb_serving++;
  endtask

  // the transfer is given up when presetn has been low for four pclk edges
  task automatic apb_transfer(input logic write, input logic [13:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error, output logic aborted,
                              input bit immediate = 1'b0);
    int waits;
    int low_edges;

    if (immediate) begin
      low_edges = 0;
    end else begin
      @(posedge pclk);
      low_edges = presetn ? 0 : 1;
      #(DRIVE_SKEW);
    end
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = wdata;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    last_setup_ns = $realtime;
    transfer_setup_edge = core_edge;

    @(posedge pclk);
    if (!presetn)
      low_edges++;
    else
      low_edges = 0;
    #(DRIVE_SKEW);
    apb_penable = 1'b1;

    waits = 0;
    aborted = 1'b0;
    rdata = '0;
    error = 1'b0;
    forever begin
      @(posedge pclk);
      if (!presetn)
        low_edges++;
      else
        low_edges = 0;
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        break;
      end
      if (low_edges >= 4) begin
        aborted = 1'b1;
        break;
      end
      waits++;
      if (waits > 2000)
        fail($sformatf("apb_pready never came for %s of %h", access_name(write), address));
    end
    last_done_ns = $realtime;
    transfer_done_edge = core_edge;
    if (address[13:2] == ADDR_INPUT_WAIT[13:2])
      input_wait_access(write, rdata, error, aborted);
    if (address[13:2] == ADDR_DROPPED[13:2])
      dropped_access(write, rdata, error, aborted);
    #(DRIVE_SKEW);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // with held set the caller already owns the bus, and with chained the setup phase follows the last transfer at once
  task automatic bus_access(input logic write, input logic [13:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error, input bit held = 1'b0,
                            input bit chained = 1'b0);
    logic aborted;
    if (!held)
      apb_lock();
    apb_transfer(write, address, wdata, rdata, error, aborted, chained);
    if (!held)
      apb_unlock();
    if (aborted)
      fail($sformatf("%s of %h aborted outside a reset", access_name(write), address));
  endtask

  task automatic apb_write(input logic [13:0] address, input logic [31:0] wdata, output logic error);
    logic [31:0] rdata;
    bus_access(1'b1, address, wdata, rdata, error);
  endtask

  task automatic apb_read(input logic [13:0] address, output logic [31:0] rdata, output logic error);
    bus_access(1'b0, address, '0, rdata, error);
  endtask

  task automatic write_ok(input logic [13:0] address, input logic [31:0] wdata);
    logic error;
    apb_write(address, wdata, error);
    if (error)
      fail($sformatf("write of %h to %h ended with pslverr", wdata, address));
  endtask

  task automatic read_ok(input logic [13:0] address, output logic [31:0] rdata);
    logic error;
    apb_read(address, rdata, error);
    if (error)
      fail($sformatf("read of %h ended with pslverr", address));
  endtask

  task automatic expect_register(input logic [13:0] address, input logic [31:0] value, input string what);
    logic [31:0] rdata;
    read_ok(address, rdata);
    if (rdata !== value)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, rdata, value));
  endtask

  task automatic wait_pclk(input int count);
    repeat (count)
      @(posedge pclk);
  endtask

  task automatic wait_cycles(input longint count);
    for (longint i = 0; i < count; i++)
      @(posedge clk_core);
  endtask

  // resets
  task automatic pulse_core_reset(input real length_ns);
    #(0.41);
    rst_core_n = 1'b0;
    #(length_ns);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_apb_reset(input real length_ns);
    #(0.53);
    presetn = 1'b0;
    #(length_ns);
    presetn = 1'b1;
  endtask

  task automatic wait_core_ready();
    int waited;
    waited = 0;
    @(posedge clk_core);
    while (s_axis_samp_tready !== 1'b1) begin
      @(posedge clk_core);
      waited++;
      if (waited > 1000)
        fail("s_axis_samp_tready stayed low after reset");
    end
  endtask

  task automatic power_on();
    rst_core_n = 1'b0;
    presetn = 1'b0;
    #(RESET_NS + 0.13);
    rst_core_n = 1'b1;
    presetn = 1'b1;
    wait_core_ready();
    wait_pclk(SETTLE_PCLK);
    checks_on = 1'b1;
  endtask

  // register shadow
  task automatic shadow_write(input logic [13:0] address, input logic [31:0] value);
    if (address == ADDR_FILTER)
      filter_shadow = value;
    else if (listed_cell_register(address))
      cell_shadow[8'((address - ADDR_CELL_BASE) >> 2)] = value;
  endtask

  task automatic shadow_clear();
    filter_shadow = '0;
    for (int i = 0; i < 256; i++)
      cell_shadow[i] = '0;
  endtask

  // case loading
  task automatic load_case(input string name);
    string folder;
    logic [16:0] key;

    folder = {cases_root, name, "/"};
    for (int i = 0; i < 16; i++)
      params[i] = '0;
    $readmemh({folder, "params.hex"}, params);
    if ($isunknown(params[0]) || $isunknown(params[1]) || $isunknown(params[2]))
      fail($sformatf("cannot read %sparams.hex", folder));
    chip_count = int'(params[0]);
    control_count = int'(params[1]);
    record_count = int'(params[2]);
    if (chip_count == 0)
      fail($sformatf("no case data in %s", folder));
    if (chip_count <= 0 || chip_count > MAX_CHIPS || control_count > MAX_CONTROL || record_count > MAX_RECORDS)
      fail($sformatf("case %s is out of the bench's size: %0d chips, %0d control entries, %0d records",
                     name, chip_count, control_count, record_count));

    $readmemh({folder, "chips.hex"}, chips, 0, chip_count - 1);
    if (control_count > 0)
      $readmemh({folder, "control.hex"}, control, 0, control_count - 1);
    if (record_count > 0) begin
      $readmemh({folder, "expected.hex"}, expected, 0, record_count - 1);
      $readmemh({folder, "expected_info.hex"}, expected_info, 0, record_count - 1);
    end
    if ($isunknown(chips[chip_count - 1]))
      fail($sformatf("%schips.hex holds fewer than %0d beats", folder, chip_count));
    if (control_count > 0 && $isunknown(control[control_count - 1]))
      fail($sformatf("%scontrol.hex holds fewer than %0d entries", folder, control_count));
    if (record_count > 0 && ($isunknown(expected[record_count - 1]) || $isunknown(expected_info[record_count - 1])))
      fail($sformatf("%sexpected files hold fewer than %0d records", folder, record_count));

    for (int i = 0; i < (1 << 17); i++)
      key_head[i] = -1;
    certain_count = 0;
    for (int i = record_count - 1; i >= 0; i--) begin
      key = expected[i][63:47];
      key_next[i] = key_head[key];
      key_head[key] = i;
      if (!expected_info[i][0])
        certain_count++;
    end

    for (int i = 0; i < control_count; i++) begin
      if (control[i][63:56] == KIND_CORE_RESET || control[i][63:56] == KIND_APB_RESET ||
          control[i][63:56] == KIND_BOTH_RESETS || control[i][63:56] == KIND_CUT_READ)
        had_reset = 1'b1;
      if (control[i][63:56] == KIND_HOLD)
        had_hold = 1'b1;
      if (control[i][63:56] == KIND_IDLE)
        idle_total += longint'(control[i][31:0]);
      if (i > 0 && control[i][95:64] < control[i - 1][95:64])
        fail($sformatf("control entry %0d is out of chip order", i));
    end
  endtask

  task automatic reset_matching();
    for (int i = 0; i < record_count; i++)
      matched[i] = 1'b0;
    for (int i = 0; i < 512; i++)
      served[i] = 1'b0;
    users_served = 0;
    for (int i = 0; i < chip_count; i++)
      accept_cycle[i] = -1;
    matched_count = 0;
    certain_matched = 0;
    certain_cursor = 0;
    while (certain_cursor < record_count && expected_info[certain_cursor][0])
      certain_cursor++;
  endtask

  // a read cut short by a reset that falls offset_ns after the pclk edge at which the setup phase starts
  int cut_outcomes [0:2] = '{0, 0, 0};

  task automatic cut_read(input logic [13:0] address, input bit core, input real offset_ns, input string where);
    logic [31:0] rdata;
    logic error;
    logic aborted;
    apb_lock();
    fork
      apb_transfer(1'b0, address, '0, rdata, error, aborted);
      begin
        @(posedge pclk);
        #(offset_ns + 0.37);
        if (core)
          pulse_core_reset(RESET_NS);
        else
          pulse_apb_reset(RESET_NS);
      end
    join
    if (core)
      wait_core_ready();
    wait_pclk(SETTLE_PCLK);
    apb_unlock();
    if (!core)
      shadow_clear();
    if (core && aborted)
      fail($sformatf("%s: read of %h given up in a core reset", where, address));
    if (error && rdata !== '0)
      fail($sformatf("%s: cut read of %h ended with pslverr and data %h", where, address, rdata));
    cut_outcomes[aborted ? 2 : error ? 1 : 0]++;
  endtask

  // control entries
  function automatic bit bus_entry(input int index);
    return control[index][63:56] == KIND_WRITE || control[index][63:56] == KIND_READ;
  endfunction

  task automatic do_control(input int index, input bit checked, input bit held = 1'b0, input bit chained = 1'b0);
    logic [7:0] kind;
    logic expect_error;
    logic either;
    logic exact;
    logic at_release;
    logic open_value;
    logic [13:0] address;
    logic [31:0] value;
    logic [31:0] rdata;
    logic error;
    string where;

    kind = control[index][63:56];
    expect_error = control[index][48];
    either = control[index][49];
    exact = control[index][50];
    at_release = control[index][51];
    open_value = control[index][52];
    address = control[index][45:32];
    value = control[index][31:0];
    where = $sformatf("control entry %0d (chip %0d)", index, control[index][95:64]);
    aligned = 1'b0;

    case (kind)
      KIND_WRITE: begin
        bus_access(1'b1, address, value, rdata, error, held, chained);
        if (checked && !either && error !== expect_error)
          fail($sformatf("%s: write of %h to %h ended with pslverr %b, expected %b",
                         where, value, address, error, expect_error));
        if (!error)
          shadow_write(address, value);
      end
      KIND_READ: begin
        bus_access(1'b0, address, '0, rdata, error, held, chained);
        if (checked && !either && error !== expect_error)
          fail($sformatf("%s: read of %h ended with pslverr %b, expected %b", where, address, error, expect_error));
        if (address[13:2] == ADDR_INPUT_WAIT[13:2]) begin
          // the monitor has checked the value, and the data field holds the least value that the case needs
          if (checked && !error && exact && last_wait_low != last_wait_high)
            fail($sformatf("%s: INPUT_WAIT can read %0d to %0d here, but the case needs one value",
                           where, last_wait_low, last_wait_high));
          if (checked && !error && rdata < value)
            fail($sformatf("%s: INPUT_WAIT reads %0d, the case needs at least %0d", where, rdata, value));
        end else if (checked && !error && !open_value && rdata !== value) begin
          fail($sformatf("%s: read of %h returned %h, expected %h", where, address, rdata, value));
        end
        if (checked && error && rdata !== '0)
          fail($sformatf("%s: read of %h ended with pslverr and data %h, expected 0", where, address, rdata));
      end
      KIND_CORE_RESET: begin
        apb_lock();
        pulse_core_reset(RESET_NS);
        if (!at_release)
          wait_core_ready();
        apb_unlock();
      end
      KIND_APB_RESET: begin
        apb_lock();
        pulse_apb_reset(RESET_NS);
        apb_unlock();
        shadow_clear();
      end
      KIND_BOTH_RESETS: begin
        apb_lock();
        fork
          pulse_core_reset(RESET_NS);
          pulse_apb_reset(RESET_NS);
        join
        if (!at_release)
          wait_core_ready();
        apb_unlock();
        shadow_clear();
      end
      KIND_CUT_READ: begin
        cut_read(address, value[31], real'(value[30:0]) / 1000.0, where);
      end
      KIND_OFFER: begin
        offer_early(int'(control[index][95:64]), int'(value), where);
      end
      KIND_MBIST_START:
        mbist_start(value[6:0], where);
      KIND_MBIST_WAIT:
        mbist_finish(exact, where);
      KIND_HOLD:
        sink_hold = 1'b1;
      KIND_RELEASE:
        sink_hold = 1'b0;
      KIND_IDLE:
        wait_cycles(longint'(value));
      default:
        fail($sformatf("%s: unknown kind %h", where, kind));
    endcase
  endtask

  // sample driver
  task automatic drive_beat(input int index, input bit timed);
    int waited;
    bit accepted;
    s_axis_samp_tdata = chips[index][63:0];
    s_axis_samp_tvalid = 1'b1;
    frame_strobe = chips[index][64];
    bus_beat = index;
    bus_timed = timed;
    waited = 0;
    do begin
      @(posedge clk_core);
      accepted = s_axis_samp_tready === 1'b1;
      #(DRIVE_SKEW);
      frame_strobe = 1'b0;
      if (rst_core_n)
        waited++;
      if (waited > 20000)
        fail($sformatf("beat %0d not accepted for 20000 cycles", index));
    end while (!accepted);
    s_axis_samp_tvalid = 1'b0;
    aligned = 1'b1;
  endtask

  // a beat offered ahead of its slot, so that the entries after it meet its wait
  int offered_beat = -1;
  bit offer_running = 1'b0;

  task automatic offer_early(input int index, input int refusals, input string where);
    if (offered_beat >= 0)
      fail($sformatf("%s: beat %0d is still offered", where, offered_beat));
    if (index >= chip_count)
      fail($sformatf("%s: no beat %0d to offer", where, index));
    @(posedge clk_core);
    #(DRIVE_SKEW);
    offered_beat = index;
    offer_running = 1'b1;
    fork
      begin
        drive_beat(index, 1'b1);
        offer_running = 1'b0;
      end
    join_none
    wait (!offer_running || offer_refusals >= refusals);
    if (offer_refusals < refusals)
      fail($sformatf("%s: beat %0d was taken before it was refused for %0d cycles", where, index, refusals));
  endtask

  // with stalls, beats come in bursts of 1 to 12, each after an idle time of its own length
  task automatic send_beat(input int index);
    longint offer;
    bit after_control;
    if (offered_beat == index) begin
      wait (!offer_running);
      offered_beat = -1;
      next_offer += CHIP_CYCLES;
      return;
    end
    after_control = !aligned;
    if (!aligned) begin
      @(posedge clk_core);
      #(DRIVE_SKEW);
    end
    if (next_offer < cycle && (stalls == 0 || after_control))
      next_offer = cycle;
    offer = next_offer;
    if (stalls != 0) begin
      if (burst_left == 0) begin
        burst_left = 1 + random_below(12);
        burst_start = next_offer + CHIP_CYCLES * (longint'(burst_left) - 1);
      end
      offer = burst_start;
      burst_left--;
    end
    next_offer += CHIP_CYCLES;
    if (cycle < offer)
      #(real'(offer - cycle) * period_ns);
    drive_beat(index, 1'b1);
  endtask

  // passes per symbol
  longint pass_event [0:1023];

  task automatic poll_passes(input longint end_cycle, inout logic [31:0] previous, inout int events);
    longint issue;
    logic [31:0] value;
    while (cycle < end_cycle && !traffic_done) begin
      issue = cycle;
      read_ok(ADDR_PASSES, value);
      if (value != previous && events >= 0 && events < 1024) begin
        pass_event[events] = (issue + cycle) / 2;
        events++;
      end
      previous = value;
    end
  endtask

  task automatic measure_passes();
    longint started;
    longint sample_at;
    longint gap;
    longint best_gap;
    longint phase;
    logic [31:0] value;
    logic [31:0] previous;
    int events;
    bit have_previous;
    bit flowing;
    int count;

    wait (first_accept >= 0);
    while (cycle < first_accept + 2 * SYMBOL_CYCLES && !traffic_done)
      @(posedge clk_core);

    // first finished pass, then one symbol to settle
    read_ok(ADDR_PASSES, previous);
    value = previous;
    while (value == previous && !traffic_done)
      read_ok(ADDR_PASSES, value);
    previous = value;
    started = cycle;
    events = -1;
    poll_passes(started + SYMBOL_CYCLES, previous, events);

    // quietest point of the next symbol
    events = 0;
    poll_passes(started + 2 * SYMBOL_CYCLES, previous, events);
    phase = started;
    if (events > 0) begin
      best_gap = pass_event[0] + SYMBOL_CYCLES - pass_event[events - 1];
      phase = pass_event[events - 1] + best_gap / 2;
      for (int i = 1; i < events; i++) begin
        gap = pass_event[i] - pass_event[i - 1];
        if (gap > best_gap) begin
          best_gap = gap;
          phase = pass_event[i - 1] + gap / 2;
        end
      end
    end

    // one read a symbol at that point, counted only while the input flows
    sample_at = started + 2 * SYMBOL_CYCLES;
    sample_at += ((phase - sample_at) % SYMBOL_CYCLES + SYMBOL_CYCLES) % SYMBOL_CYCLES;
    have_previous = 1'b0;
    forever begin
      while (cycle < sample_at && !traffic_done)
        @(posedge clk_core);
      if (traffic_done)
        break;
      flowing = cycle - last_accept <= 2 * CHIP_CYCLES;
      read_ok(ADDR_PASSES, value);
      if (traffic_done)
        break;
      if (have_previous && flowing && last_pause_end + SYMBOL_CYCLES <= sample_at - SYMBOL_CYCLES) begin
        count = int'(value - previous);
        if (passes_figure < 0 || count < passes_figure)
          passes_figure = count;
      end
      previous = value;
      have_previous = 1'b1;
      sample_at += SYMBOL_CYCLES;
    end
    passes_running = 1'b0;
  endtask

  // whole case
  task automatic run_case(input bit measure);
    int entry;
    reset_matching();
    loose = 1'b0;
    traffic_done = 1'b0;
    first_accept = -1;
    next_offer = 0;
    burst_left = 0;
    aligned = 1'b0;
    if (measure) begin
      passes_running = 1'b1;
      fork
        measure_passes();
      join_none
    end

    entry = 0;
    for (int n = 0; n < chip_count; n++) begin
      while (entry < control_count && control[entry][95:64] == n) begin
        if (bus_entry(entry)) begin
          apb_lock();
          do_control(entry, 1'b1, 1'b1);
          while (entry + 1 < control_count && control[entry + 1][95:64] == n && bus_entry(entry + 1)) begin
            entry++;
            do_control(entry, 1'b1, 1'b1, 1'b1);
          end
          apb_unlock();
        end else begin
          do_control(entry, 1'b1);
        end
        entry++;
      end
      send_beat(n);
    end
    traffic_done = 1'b1;
    while (entry < control_count) begin
      do_control(entry, 1'b1);
      entry++;
    end
    wait (!passes_running);
    wait_records();
  endtask

  task automatic wait_records();
    longint deadline;
    longint beat_time;
    int beat;
    logic [31:0] dropped;
    logic [31:0] dropped_again;
    logic [31:0] filter_value;
    longint missing;

    // certain records
    deadline = cycle;
    for (int i = 0; i < record_count; i++) begin
      if (!matched[i]) begin
        beat = int'(expected_info[i][63:32]);
        beat_time = (beat < chip_count && accept_cycle[beat] >= 0) ? accept_cycle[beat] : last_accept;
        if (beat_time + LATENCY_MARGIN_CHIPS * CHIP_CYCLES > deadline)
          deadline = beat_time + LATENCY_MARGIN_CHIPS * CHIP_CYCLES;
      end
    end
    while (matched_count < record_count && cycle < deadline) begin
      if (certain_matched == certain_count && sink_hold)
        break;
      wait_cycles(64);
    end
    if (certain_matched < certain_count)
      fail($sformatf("%0d of %0d certain records missing, first: record %0d %s",
                     certain_count - certain_matched, certain_count, certain_cursor,
                     record_text(expected[certain_cursor])));

    // dropped records
    // every read clears DROPPED, so the last read and all reads before it add up to the records missing. a FILTER
    // write first meets the held count, which it must leave alone
    if (!had_reset) begin
      if (had_hold) begin
        read_ok(ADDR_FILTER, filter_value);
        write_ok(ADDR_FILTER, filter_value);
      end
      read_ok(ADDR_DROPPED, dropped);
      missing = record_count - matched_count;
      if (had_hold && !dropped_written && !dropped_lost && dropped_sum != missing)
        fail($sformatf("%0d reads of DROPPED add up to %0d, the last %0d, but %0d records are missing",
                       dropped_reads, dropped_sum, dropped, missing));
      if (had_hold && dropped_sum > missing)
        fail($sformatf("%0d reads of DROPPED add up to %0d, but only %0d records are missing",
                       dropped_reads, dropped_sum, missing));
      if (!had_hold && sink_gap == 0 && dropped_sum != 0)
        fail($sformatf("%0d reads of DROPPED add up to %0d without back-pressure", dropped_reads, dropped_sum));
      if (had_hold) begin
        read_ok(ADDR_DROPPED, dropped_again);
        if (dropped_again != 0)
          fail($sformatf("DROPPED reads %0d right after a read of %0d, which clears it", dropped_again, dropped));
        write_ok(ADDR_DROPPED, 32'hFFFF_FFFF);
        read_ok(ADDR_DROPPED, dropped_again);
        if (dropped_again != 0)
          fail($sformatf("DROPPED reads %0d after its clearing write", dropped_again));
      end
      $display("DROPPED: %0d reads add up to %0d, %0d records missing", dropped_reads, dropped_sum, missing);
    end
    if (cut_outcomes[0] + cut_outcomes[1] + cut_outcomes[2] > 0)
      $display("cut reads: %0d normal, %0d pslverr, %0d given up", cut_outcomes[0], cut_outcomes[1],
               cut_outcomes[2]);
    $display("case %s: %0d beats, %0d control entries, %0d of %0d records received (%0d certain)",
             case_name, chip_count, control_count, matched_count, record_count, certain_count);
  endtask

  // background traffic for the reset runs, records checked for form only
  task automatic background_traffic();
    int index;
    longint offer;
    background_running = 1'b1;
    index = 0;
    @(posedge clk_core);
    #(DRIVE_SKEW);
    offer = cycle;
    while (background_on) begin
      if (cycle < offer)
        #(real'(offer - cycle) * period_ns);
      drive_beat(index, 1'b0);
      index = (index + 1) % chip_count;
      offer += CHIP_CYCLES;
      if (offer < cycle)
        offer = cycle;
    end
    background_running = 1'b0;
  endtask

  // reset in each cycle of a transfer
  logic [31:0] sweep_value = '0;
  int first_outcomes [0:2] = '{0, 0, 0};
  int second_outcomes [0:1] = '{0, 0};
  real release_ns = 0.0;

  function automatic string domain_name(input bit core);
    if (core)
      return "core";
    return "APB";
  endfunction

  function automatic string access_name(input bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  function automatic bit allowed(input logic [31:0] value, input bit allow_old, input logic [31:0] old_value,
                                 input bit allow_new, input logic [31:0] new_value);
    return (allow_old && value === old_value) || (allow_new && value === new_value);
  endfunction

  task automatic sweep_point(input bit core, input bit first_write, input bit second_write, input real offset_ns);
    logic [31:0] old_value;
    logic [31:0] first_value;
    logic [31:0] second_value;
    logic [31:0] rdata1;
    logic [31:0] rdata2;
    logic [31:0] rdata3;
    logic [31:0] passes;
    logic error1;
    logic error2;
    logic error3;
    logic error4;
    logic aborted1;
    logic aborted2;
    logic aborted3;
    logic aborted4;
    bit allow_old;
    bit allow_new;
    string where;

    old_value = sweep_value;
    first_value = random_next() & SWEEP_MASK;
    second_value = random_next() & SWEEP_MASK;
    where = {domain_name(core), $sformatf(" reset %0.2f ns into a ", offset_ns), access_name(first_write),
             ", then a ", access_name(second_write)};

    apb_lock();
    fork
      apb_transfer(first_write, ADDR_SWEEP, first_value, rdata1, error1, aborted1);
      begin
        @(posedge pclk);
        #(offset_ns + 0.37);
        if (core)
          pulse_core_reset(RESET_NS);
        else
          pulse_apb_reset(RESET_NS);
        release_ns = $realtime;
      end
    join
    if (last_done_ns > release_ns)
      fail($sformatf("%s: transfer still open at the release", where));
    apb_transfer(second_write, ADDR_SWEEP, second_value, rdata2, error2, aborted2, 1'b1);
    wait_pclk(SETTLE_PCLK);
    apb_transfer(1'b0, ADDR_SWEEP, '0, rdata3, error3, aborted3);
    passes = '0;
    if (core)
      apb_transfer(1'b0, ADDR_PASSES, '0, passes, error4, aborted4);
    apb_unlock();

    if (core && aborted1)
      fail($sformatf("%s: transfer aborted", where));
    if (aborted2 || aborted3 || error3)
      fail($sformatf("%s: access after the release did not complete, or settled read ended with pslverr", where));

    // first access
    if (!first_write && !aborted1 && !error1 && rdata1 !== old_value)
      fail($sformatf("%s: read returned %h, register held %h", where, rdata1, old_value));
    if (!first_write && error1 && rdata1 !== '0)
      fail($sformatf("%s: read ended with pslverr and data %h", where, rdata1));

    // contents before the second access
    if (!core) begin
      allow_old = 1'b1;
      allow_new = 1'b0;
      old_value = '0;
    end else if (!first_write) begin
      allow_old = 1'b1;
      allow_new = 1'b0;
    end else begin
      allow_old = error1;
      allow_new = 1'b1;
    end

    // second access, in the first pclk cycle after the release
    if (second_write) begin
      if (!error2) begin
        allow_old = 1'b1;
        allow_new = 1'b0;
        old_value = second_value;
      end
    end else if (error2) begin
      if (rdata2 !== '0)
        fail($sformatf("%s: read after the release ended with pslverr and data %h", where, rdata2));
    end else begin
      if (!allowed(rdata2, allow_old, old_value, allow_new, first_value))
        fail($sformatf("%s: read after the release returned %h, register held %h or %h", where, rdata2,
                       old_value, first_value));
      allow_old = 1'b1;
      allow_new = 1'b0;
      old_value = rdata2;
    end

    if (!allowed(rdata3, allow_old, old_value, allow_new, first_value))
      fail($sformatf("%s: register reads %h, expected %h%s", where, rdata3, allow_old ? old_value : first_value,
                     allow_old && allow_new ? $sformatf(" or %h", first_value) : ""));
    if (core && passes !== '0)
      fail($sformatf("%s: PASSES reads %0d soon after a core reset", where, passes));

    sweep_value = rdata3;
    if (core)
      shadow_write(ADDR_SWEEP, rdata3);
    first_outcomes[aborted1 ? 2 : error1 ? 1 : 0]++;
    second_outcomes[error2 ? 1 : 0]++;
  endtask

  task automatic reset_sweep(input bit core);
    real duration;
    int steps;

    // length of an undisturbed write
    sweep_value = random_next() & SWEEP_MASK;
    write_ok(ADDR_SWEEP, sweep_value);
    shadow_write(ADDR_SWEEP, sweep_value);
    duration = last_done_ns - last_setup_ns;
    steps = int'(duration / period_ns) + 3;
    $display("%s reset sweep: transfer of %0.1f ns, %0d points each way", domain_name(core), duration, steps);

    for (int i = 0; i < steps; i++) begin
      sweep_point(core, 1'b1, i % 2 == 0, i * period_ns);
      wait_pclk(random_below(3));
    end
    for (int i = 0; i < steps; i++) begin
      sweep_point(core, 1'b0, i % 2 == 1, i * period_ns);
      wait_pclk(random_below(3));
    end
    $display("cut accesses: %0d normal, %0d pslverr, %0d given up; accesses at the release: %0d normal, %0d pslverr",
             first_outcomes[0], first_outcomes[1], first_outcomes[2], second_outcomes[0], second_outcomes[1]);
  endtask

  // long resets with accesses inside
  task automatic long_core_reset();
    logic [31:0] rdata;
    logic error;
    logic aborted;
    real started;
    apb_lock();
    fork
      pulse_core_reset(LONG_RESET_NS);
      begin
        wait_pclk(5);
        started = $realtime;
        apb_transfer(1'b1, ADDR_SWEEP, ~sweep_value, rdata, error, aborted);
        if (!error || aborted || last_done_ns - started > 5 * PCLK_PERIOD)
          fail("write during core reset did not end at once with pslverr");
        started = $realtime;
        apb_transfer(1'b0, ADDR_ID, '0, rdata, error, aborted);
        if (!error || aborted || rdata !== '0 || last_done_ns - started > 5 * PCLK_PERIOD)
          fail($sformatf("read during core reset did not end at once with pslverr and 0 (data %h)", rdata));
      end
    join
    wait_core_ready();
    wait_pclk(SETTLE_PCLK);
    apb_unlock();
    expect_register(ADDR_SWEEP, sweep_value, "write during core reset");
  endtask

  task automatic long_apb_reset();
    int accepted_before;
    apb_lock();
    accepted_before = accepted_in_apb_reset;
    fork
      pulse_apb_reset(LONG_RESET_NS);
      begin
        wait_pclk(6);
        #(DRIVE_SKEW);
        apb_paddr = ADDR_ID;
        apb_pwrite = 1'b0;
        apb_psel = 1'b1;
        @(posedge pclk);
        #(DRIVE_SKEW);
        apb_penable = 1'b1;
        wait_pclk(6);
        #(DRIVE_SKEW);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
      end
    join
    wait_pclk(SETTLE_PCLK);
    apb_unlock();
    if (accepted_in_apb_reset == accepted_before)
      fail("no sample accepted during APB reset");
    shadow_clear();
    sweep_value = '0;
  endtask

  task automatic check_registers(input string what);
    expect_register(ADDR_ID, ID_VALUE, what);
    expect_register(ADDR_PARAMS, PARAMS_VALUE, what);
    expect_register(ADDR_FILTER, filter_shadow, what);
    for (int i = 0; i < 192; i++)
      if (listed_cell_register(ADDR_CELL_BASE + 14'(i * 4)))
        expect_register(ADDR_CELL_BASE + 14'(i * 4), cell_shadow[i], what);
  endtask

  task automatic replay_configuration();
    for (int i = 0; i < control_count; i++)
      if (control[i][63:56] == KIND_WRITE)
        do_control(i, 1'b0);
  endtask

  task automatic run_reset_test(input bit core);
    logic [31:0] passes_before;
    logic [31:0] passes_after;

    run_case(1'b0);

    loose = 1'b1;
    background_on = 1'b1;
    fork
      background_traffic();
    join_none
    wait_cycles(100 * CHIP_CYCLES);

    reset_sweep(core);
    if (core)
      long_core_reset();
    else
      long_apb_reset();
    check_registers({"after ", domain_name(core), " resets"});

    // traffic resumes
    if (!core)
      replay_configuration();
    read_ok(ADDR_PASSES, passes_before);
    wait_cycles(3 * SYMBOL_CYCLES);
    read_ok(ADDR_PASSES, passes_after);
    if (passes_after == passes_before)
      fail($sformatf("no pass finished in three symbols after the %s resets", domain_name(core)));
    background_on = 1'b0;
    wait (!background_running);
    $display("%s reset run: %0d records seen, PASSES %0d to %0d after the resets",
             domain_name(core), received_total, passes_before, passes_after);
  endtask

  // memory self-test
  logic [6:0] mbist_invert = '0;
  longint mbist_issue_cycle = 0;
  longint mbist_hold_cycles = 0;
  int mbist_tests = 0;

  function automatic logic [31:0] mbist_capture(input logic [6:0] invert);
    // the first mismatch is element 1 at word 0, where every macro of the test reads together
    for (int m = 0; m < NUM_MACROS; m++)
      if (invert[m])
        return {1'b1, 12'd0, 3'(m), 4'd1, 3'd0, 9'd0};
    return '0;
  endfunction

  task automatic expect_refused(input logic write, input logic [13:0] address, input string where);
    logic [31:0] rdata;
    logic error;
    bus_access(write, address, 32'h5A5A_A5A5, rdata, error);
    if (!error || rdata !== '0)
      fail($sformatf("%s: %s of %h ended with pslverr %b and data %h, expected pslverr and 0", where,
                     access_name(write), address, error, rdata));
  endtask

  task automatic mbist_start(input logic [6:0] invert, input string where);
    logic [31:0] status;
    logic [31:0] capture;
    mbist_issue_cycle = cycle;
    write_ok(ADDR_MBIST_CTRL, {17'd0, invert, 8'h01});
    mbist_invert = invert;
    mbist_tests++;

    // the start clears done, the fail flags and the capture, long before the first read of the test
    read_ok(ADDR_MBIST_STATUS, status);
    read_ok(ADDR_MBIST_FAIL, capture);
    if (status !== 32'h1 || capture !== '0)
      fail($sformatf("%s: after a start MBIST_STATUS reads %h and MBIST_FAIL %h, expected 1 and 0", where, status,
                     capture));
    if (ready_fall_cycle < mbist_issue_cycle)
      fail($sformatf("%s: s_axis_samp_tready stayed high after a start", where));
  endtask

  // polls until the first fail flag is set, which every inverted macro reaches in element 1
  task automatic mbist_first_fail(input string where);
    logic [31:0] status;
    logic [31:0] capture;
    longint started;
    started = cycle;
    status = '0;
    while (status[8:2] == '0) begin
      read_ok(ADDR_MBIST_STATUS, status);
      if (cycle - started > MBIST_WAIT_LIMIT)
        fail($sformatf("%s: no fail flag set in %0d cycles", where, MBIST_WAIT_LIMIT));
    end
    if (status !== {23'd0, mbist_invert, 2'b01})
      fail($sformatf("%s: MBIST_STATUS reads %h at the first fail, expected %h", where, status,
                     {23'd0, mbist_invert, 2'b01}));
    read_ok(ADDR_MBIST_FAIL, capture);
    if (capture !== mbist_capture(mbist_invert))
      fail($sformatf("%s: MBIST_FAIL reads %h, expected %h", where, capture, mbist_capture(mbist_invert)));
  endtask

  task automatic mbist_finish(input bit timed, input string where);
    logic [31:0] status;
    logic [31:0] expected_status;
    logic [31:0] capture;
    logic [31:0] control;
    longint started;
    started = cycle;
    status = 32'h1;
    while (status[1] == 1'b0) begin
      read_ok(ADDR_MBIST_STATUS, status);
      if (status[0] == status[1] || (status[8:2] & ~mbist_invert) != '0)
        fail($sformatf("%s: MBIST_STATUS reads %h while the test of invert %h runs", where, status, mbist_invert));
      if (cycle - started > MBIST_WAIT_LIMIT)
        fail($sformatf("%s: the test is not done after %0d cycles", where, MBIST_WAIT_LIMIT));
    end
    expected_status = {23'd0, mbist_invert, 2'b10};
    if (status !== expected_status)
      fail($sformatf("%s: MBIST_STATUS reads %h at the end, expected %h", where, status, expected_status));
    read_ok(ADDR_MBIST_FAIL, capture);
    if (capture !== mbist_capture(mbist_invert))
      fail($sformatf("%s: MBIST_FAIL reads %h after the test, expected %h", where, capture,
                     mbist_capture(mbist_invert)));
    read_ok(ADDR_MBIST_CTRL, control);
    if (control !== {17'd0, mbist_invert, 8'h00})
      fail($sformatf("%s: MBIST_CTRL reads %h after the test, expected %h", where, control,
                     {17'd0, mbist_invert, 8'h00}));

    // the held units are released with done, so the input is taken again within a few cycles
    started = cycle;
    while (ready_rise_cycle < ready_fall_cycle) begin
      @(posedge clk_core);
      if (cycle - started > 8)
        fail($sformatf("%s: s_axis_samp_tready still low 8 cycles after done was read", where));
    end
    mbist_hold_cycles = ready_rise_cycle - ready_fall_cycle;
    $display("memory test %0d (invert %h): input refused for %0d cycles", mbist_tests, mbist_invert,
             mbist_hold_cycles);
    if (mbist_hold_cycles < MBIST_OPERATIONS)
      fail($sformatf("%s: the test held the input for %0d cycles, fewer than its %0d operations", where,
                     mbist_hold_cycles, MBIST_OPERATIONS));
    if (timed && mbist_hold_cycles != MBIST_HOLD_CYCLES)
      fail($sformatf("%s: the test held the input for %0d cycles, expected %0d", where, mbist_hold_cycles,
                     MBIST_HOLD_CYCLES));
  endtask

  task automatic mbist_expect_idle(input logic [6:0] invert, input string where);
    expect_register(ADDR_MBIST_CTRL, {17'd0, invert, 8'h00}, where);
    expect_register(ADDR_MBIST_STATUS, '0, where);
    expect_register(ADDR_MBIST_FAIL, '0, where);
  endtask

  // a core reset ends the test at once and clears every field
  task automatic mbist_abort(input string where);
    apb_lock();
    pulse_core_reset(RESET_NS);
    wait_core_ready();
    wait_pclk(SETTLE_PCLK);
    apb_unlock();
    mbist_expect_idle('0, where);
  endtask

  // while a test runs the memory words are refused and every other register answers
  task automatic mbist_busy_accesses(input string where);
    logic [13:0] address;
    logic [31:0] value;
    logic [13:0] words [0:5];
    words = '{ADDR_CELL_BASE + 14'h0264, 14'h1800 + 14'h0050, 14'h1804 + 14'h0278,
              14'h2000 + 14'h0050, 14'h2004 + 14'h0050, 14'h2008 + 14'h0050};
    foreach (words[i]) begin
      expect_refused(1'b0, words[i], where);
      expect_refused(1'b1, words[i], where);
    end

    expect_register(ADDR_ID, ID_VALUE, where);
    expect_register(ADDR_PARAMS, PARAMS_VALUE, where);
    expect_register(ADDR_MBIST_CTRL, {17'd0, mbist_invert, 8'h01}, where);
    address = ADDR_CELL_BASE + 14'h0080;
    value = 32'h0000_5A5A;
    write_ok(address, value);
    shadow_write(address, value);
    expect_register(address, value, where);
    write_ok(ADDR_FILTER, 32'h0003_0402);
    shadow_write(ADDR_FILTER, 32'h0003_0402);
    expect_register(ADDR_FILTER, 32'h0003_0402, where);
    read_ok(ADDR_PASSES, value);
    expect_register(ADDR_PASSES, value, where);
    expect_refused(1'b1, ADDR_MBIST_STATUS, where);
    expect_refused(1'b1, ADDR_MBIST_FAIL, where);
  endtask

  // registers, every macro's fail path and capture, a clean test, and accesses while a test runs
  task automatic mbist_register_steps();
    logic [6:0] several [0:1];
    int edge_paths [0:1] = '{0, 95};
    int edge_users [0:1] = '{0, NUM_USERS - 1};

    // reset values and refused accesses
    mbist_expect_idle('0, "memory test reset values");
    expect_refused(1'b1, ADDR_MBIST_STATUS, "write of MBIST_STATUS");
    expect_refused(1'b1, ADDR_MBIST_FAIL, "write of MBIST_FAIL");
    expect_refused(1'b0, 14'h0018, "read of 0x0018");
    expect_refused(1'b1, 14'h001C, "write of 0x001C");
    expect_refused(1'b0, 14'h002C, "read of 0x002C");
    mbist_expect_idle('0, "memory test registers after refused writes");

    // the invert field alone, with every other bit ignored
    write_ok(ADDR_MBIST_CTRL, 32'hFFFF_FFFE);
    mbist_expect_idle(7'h7F, "MBIST_CTRL written with start clear");
    write_ok(ADDR_MBIST_CTRL, 32'h0000_2A00);
    mbist_expect_idle(7'h2A, "MBIST_CTRL written with start clear");

    // each macro's fail flag alone, ended by a core reset
    for (int m = 0; m < NUM_MACROS - 1; m++) begin
      mbist_start(7'(1 << m), $sformatf("test of macro %0d inverted", m));
      mbist_first_fail($sformatf("test of macro %0d inverted", m));
      mbist_abort($sformatf("core reset in the test of macro %0d inverted", m));
    end

    // several macros at once capture the lowest
    several = '{7'h7F, 7'h60};
    foreach (several[i]) begin
      mbist_start(several[i], $sformatf("test of macros %h inverted", several[i]));
      mbist_first_fail($sformatf("test of macros %h inverted", several[i]));
      mbist_abort($sformatf("core reset in the test of macros %h inverted", several[i]));
    end

    // the last macro's test runs to the end, and a start and an invert write while it runs change nothing
    mbist_start(7'h40, "test of macro 6 inverted");
    write_ok(ADDR_MBIST_CTRL, 32'h0000_7F01);
    write_ok(ADDR_MBIST_CTRL, 32'h0000_1500);
    expect_register(ADDR_MBIST_CTRL, 32'h0000_4001, "start and invert write while a test runs");
    mbist_busy_accesses("access while the test of macro 6 runs");
    mbist_first_fail("test of macro 6 inverted");
    mbist_finish(1'b1, "test of macro 6 inverted");

    // a clean test after it clears the flags at its start
    write_ok(ADDR_MBIST_CTRL, 32'h0000_0000);
    mbist_start('0, "clean test");
    mbist_finish(1'b1, "clean test");

    // the path flops are clear, and the path write during the test left them so
    expect_register(ADDR_CELL_BASE + 14'h0264, '0, "PATH after a test");
    for (int c = 0; c < 12; c++)
      for (int p = 0; p < 8; p++)
        expect_register(ADDR_CELL_BASE + 14'(c * 64 + 32 + p * 4), '0, "PATH after a test");

    // every word holds 0x5555_5555_5555_5555 after a completed test, so each field reads its even bits set
    foreach (edge_paths[i]) begin
      expect_register(ADDR_EST_BASE + 14'(8 * edge_paths[i]), 32'h5555_5555, "EST_HI after a test");
      expect_register(ADDR_EST_BASE + 14'(8 * edge_paths[i] + 4), 32'h5555_5555, "EST_LO after a test");
    end
    foreach (edge_users[i]) begin
      expect_register(ADDR_USER_BASE + 14'(16 * edge_users[i]), 32'h4000_0555, "USER_CTRL after a test");
      expect_register(ADDR_USER_BASE + 14'(16 * edge_users[i] + 4), 32'h0000_5555, "USER_AMP after a test");
      expect_register(ADDR_USER_BASE + 14'(16 * edge_users[i] + 8), 32'h0055_5555, "USER_NOISE after a test");
    end

    // each cell register write reaches its own cell alone, in both orders
    for (int round = 0; round < 2; round++) begin
      for (int k = 0; k < 12; k++) begin
        int c;
        c = round == 0 ? 11 - k : k;
        write_ok(ADDR_CELL_BASE + 14'(64 * c), 32'(1000 * c + 17 + round));
        write_ok(ADDR_CELL_BASE + 14'(64 * c + 4), 32'(18'h2_0000 | (18'h111 * c) | round));
        write_ok(ADDR_CELL_BASE + 14'(64 * c + 8), 32'((16'h0101 * c) ^ round));
      end
      for (int c = 0; c < 12; c++) begin
        expect_register(ADDR_CELL_BASE + 14'(64 * c), 32'(1000 * c + 17 + round), "CELL_TIMING after writes of every cell");
        expect_register(ADDR_CELL_BASE + 14'(64 * c + 4), 32'(18'h2_0000 | (18'h111 * c) | round),
                        "CELL_XSTATE after writes of every cell");
        expect_register(ADDR_CELL_BASE + 14'(64 * c + 8), 32'((16'h0101 * c) ^ round), "CELL_CODES after writes of every cell");
      end
    end
  endtask

  // a start in the first pclk cycle after a reset, which either ends with pslverr and no effect or starts a test
  task automatic mbist_start_at_release(input bit core, input logic [6:0] invert_before, output logic error);
    logic [31:0] rdata;
    logic aborted;
    string where;
    where = {"start in the first cycle after the ", domain_name(core), " reset"};
    apb_lock();
    if (core)
      pulse_core_reset(RESET_NS);
    else
      pulse_apb_reset(RESET_NS);
    mbist_issue_cycle = cycle;
    apb_transfer(1'b1, ADDR_MBIST_CTRL, 32'h0000_0001, rdata, error, aborted, 1'b1);
    if (core)
      wait_core_ready();
    wait_pclk(SETTLE_PCLK);
    apb_unlock();
    if (!core)
      shadow_clear();
    if (aborted)
      fail($sformatf("%s: the write was given up", where));
    $display("%s: %s", where, error ? "pslverr" : "started");
    if (error) begin
      // the core reset clears the invert field, the APB reset leaves the register block alone
      expect_register(ADDR_MBIST_CTRL, core ? 32'h0 : {17'd0, invert_before, 8'h00}, where);
      expect_register(ADDR_MBIST_STATUS, core ? 32'h0 : 32'h2, where);
    end else begin
      mbist_invert = '0;
      mbist_tests++;
      if (ready_fall_cycle < mbist_issue_cycle)
        fail($sformatf("%s: s_axis_samp_tready stayed high after a start", where));
      mbist_finish(1'b1, where);
    end
  endtask

  // an APB reset in the middle of a test leaves it running
  task automatic mbist_apb_reset_steps();
    logic error;
    mbist_start('0, "test across an APB reset");
    wait_cycles(3000);
    apb_lock();
    pulse_apb_reset(RESET_NS);
    wait_pclk(SETTLE_PCLK);
    apb_unlock();
    shadow_clear();
    expect_register(ADDR_MBIST_STATUS, 32'h1, "test across an APB reset");
    mbist_finish(1'b1, "test across an APB reset");

    write_ok(ADDR_MBIST_CTRL, 32'h0000_2A00);
    mbist_start_at_release(1'b0, 7'h2A, error);
  endtask

  // a start right after a core reset, then queued records, traffic after a test and a test ended by a core reset
  task automatic mbist_core_reset_steps();
    logic error;
    write_ok(ADDR_MBIST_CTRL, 32'h0000_1500);
    mbist_start_at_release(1'b1, 7'h15, error);
    power_on();
    shadow_clear();
    case_name = "mbist_traffic";
    load_case(case_name);
    run_case(1'b0);
  endtask

  // a cell moved by one chip has two boundaries in a row, and only the first may give it a new slot
  task automatic timing_held_steps();
    power_on();
    shadow_clear();
    case_name = "timing_held";
    load_case(case_name);
    run_case(1'b0);
  endtask

  // main
  initial begin
    real started;
    bit measured;
    if (NUM_CHANNELS != 3 && NUM_CHANNELS != 5)
      fail($sformatf("no cases are written for %0d channels", NUM_CHANNELS));
    void'($value$plusargs("test=%s", test_name));
    measured = test_name == "workload" || test_name == "backpressure";
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases=%s", cases_root));
    if (cases_root.len() > 0 && cases_root[cases_root.len() - 1] != "/")
      cases_root = {cases_root, "/"};
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("sink_gap=%d", sink_gap));
    if ($test$plusargs("stalls"))
      stalls = 1;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (random_state == 0)
      random_state = 1;
    for (int i = 0; i < 256; i++)
      cell_shadow[i] = '0;

    if (test_name == "reset_core" || test_name == "reset_apb") begin
      if (case_name == "")
        case_name = "registers";
    end else begin
      case_name = test_name;
    end
    load_case(case_name);
    if (params[3][0] && sink_gap == 0)
      sink_gap = int'(CHIP_CYCLES);
    // a case that holds the chip walk on purpose keeps a beat refused far longer than the rate rule allows.
    // INPUT_WAIT measures that wait there, so the rule is left out for such a case only
    long_waits = params[3][1];
    latency_eligible = !had_reset && !had_hold && stalls == 0 && sink_gap == 0 &&
                       test_name != "reset_core" && test_name != "reset_apb";
    watchdog_ns = (real'(chip_count + LATENCY_MARGIN_CHIPS) * CHIP_CYCLES * period_ns + real'(idle_total) * period_ns +
                   control_count * 2000.0) * 1.5 + 1.0e6;
    if (test_name == "reset_core" || test_name == "reset_apb")
      watchdog_ns += 4.0 * SYMBOL_CYCLES * period_ns + 400.0e3;
    if (test_name == "registers" || test_name == "apb_reset" || test_name == "core_reset")
      watchdog_ns += 8.0e6;
    if (test_name == "sir")
      watchdog_ns += 2.0e6;

    power_on();
    started = $realtime;
    if (test_name == "reset_core")
      run_reset_test(1'b1);
    else if (test_name == "reset_apb")
      run_reset_test(1'b0);
    else
      run_case(measured);

    if (measured) begin
      if (passes_figure < 0)
        fail("run too short to measure passes per symbol");
      $display("FIGURE passes_per_symbol %0d", passes_figure);
      if (test_name == "workload" && passes_figure < 96)
        fail($sformatf("%0d passes in a symbol period, fewer than the 96 paths", passes_figure));
    end
    if (test_name == "workload") begin
      $display("FIGURE users_served %0d", users_served);
      if (users_served < NUM_USERS)
        fail($sformatf("records of %0d users matched, fewer than the %0d users", users_served, NUM_USERS));
    end
    if (latency_eligible && max_latency_chips >= 0)
      $display("FIGURE record_latency_chips %0d", max_latency_chips);
    if (wait_reads > 0)
      $display("INPUT_WAIT: %0d reads within the monitor's bounds, %0d of them exact, highest %0d",
               wait_reads, wait_exact_reads, wait_read_most);

    // memory self-test steps after the run's own steps
    base_run_done = 1'b1;
    if (test_name == "registers")
      mbist_register_steps();
    else if (test_name == "apb_reset")
      mbist_apb_reset_steps();
    else if (test_name == "core_reset")
      mbist_core_reset_steps();
    else if (test_name == "sir")
      timing_held_steps();
    if (mbist_tests > 0)
      $display("memory tests: %0d started", mbist_tests);
    $display("simulated %0.1f us", ($realtime - started) / 1000.0);
    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
