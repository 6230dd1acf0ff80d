`timescale 1ns/1ps

module fdpch_tb;

  localparam int MAX_CHIPS = 1 << 18;
  localparam int MAX_CONTROL = 1 << 14;
  localparam int MAX_RECORDS = 1 << 16;
  localparam longint CHIP_CYCLES = 30;
  localparam longint SYMBOL_CYCLES = 7680;
  localparam int LATENCY_MARGIN_CHIPS = 700;
  localparam int SETTLE_PCLK = 8;
  localparam real PCLK_PERIOD = 20.0;
  localparam real PCLK_PHASE = 3.17;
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
  localparam logic [13:0] ADDR_CELL_BASE = 14'h0400;
  localparam logic [31:0] ID_VALUE = 32'h46445043;
  localparam int NUM_CHANNELS = 3;
  localparam int NUM_USERS = 12 * (NUM_CHANNELS - 1) * 10;
  localparam logic [31:0] PARAMS_VALUE = 32'(NUM_CHANNELS);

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

  fdpch dut (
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
  bit traffic_done = 1'b0;
  bit passes_running = 1'b0;
  bit background_on = 1'b0;
  bit background_running = 1'b0;
  bit sink_hold = 1'b0;
  int matched_count = 0;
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

  // stream monitors
  logic [63:0] rec_data_held = '0;
  logic rec_stalled = 1'b0;
  logic [63:0] samp_data_held = '0;
  logic samp_stalled = 1'b0;
  int core_low_edges = 0;
  int core_high_edges = 0;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_high_edges++;
      core_low_edges = 0;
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
    #(DRIVE_SKEW);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [13:0] address, input logic [31:0] wdata, output logic error);
    logic [31:0] rdata;
    logic aborted;
    apb_lock();
    apb_transfer(1'b1, address, wdata, rdata, error, aborted);
    apb_unlock();
    if (aborted)
      fail($sformatf("write of %h aborted outside a reset", address));
  endtask

  task automatic apb_read(input logic [13:0] address, output logic [31:0] rdata, output logic error);
    logic aborted;
    apb_lock();
    apb_transfer(1'b0, address, '0, rdata, error, aborted);
    apb_unlock();
    if (aborted)
      fail($sformatf("read of %h aborted outside a reset", address));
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

    folder = {"tests/cases/", name, "/"};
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
      if (control[i][63:56] == KIND_CORE_RESET || control[i][63:56] == KIND_APB_RESET)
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
    for (int i = 0; i < chip_count; i++)
      accept_cycle[i] = -1;
    matched_count = 0;
    certain_matched = 0;
    certain_cursor = 0;
    while (certain_cursor < record_count && expected_info[certain_cursor][0])
      certain_cursor++;
  endtask

  // control entries
  task automatic do_control(input int index, input bit checked);
    logic [7:0] kind;
    logic expect_error;
    logic either;
    logic [13:0] address;
    logic [31:0] value;
    logic [31:0] rdata;
    logic error;
    string where;

    kind = control[index][63:56];
    expect_error = control[index][48];
    either = control[index][49];
    address = control[index][45:32];
    value = control[index][31:0];
    where = $sformatf("control entry %0d (chip %0d)", index, control[index][95:64]);
    aligned = 1'b0;

    case (kind)
      KIND_WRITE: begin
        apb_write(address, value, error);
        if (checked && !either && error !== expect_error)
          fail($sformatf("%s: write of %h to %h ended with pslverr %b, expected %b",
                         where, value, address, error, expect_error));
        if (!error)
          shadow_write(address, value);
      end
      KIND_READ: begin
        apb_read(address, rdata, error);
        if (checked && !either && error !== expect_error)
          fail($sformatf("%s: read of %h ended with pslverr %b, expected %b", where, address, error, expect_error));
        if (checked && !error && rdata !== value)
          fail($sformatf("%s: read of %h returned %h, expected %h", where, address, rdata, value));
        if (checked && error && rdata !== '0)
          fail($sformatf("%s: read of %h ended with pslverr and data %h, expected 0", where, address, rdata));
      end
      KIND_CORE_RESET: begin
        apb_lock();
        pulse_core_reset(RESET_NS);
        wait_core_ready();
        apb_unlock();
      end
      KIND_APB_RESET: begin
        apb_lock();
        pulse_apb_reset(RESET_NS);
        apb_unlock();
        shadow_clear();
      end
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

  // with stalls, beats come in bursts of 1 to 12, each after an idle time of its own length
  task automatic send_beat(input int index);
    longint offer;
    bit after_control;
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
        do_control(entry, 1'b1);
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
    if (!had_reset) begin
      read_ok(ADDR_DROPPED, dropped);
      if (had_hold && dropped != record_count - matched_count)
        fail($sformatf("DROPPED reads %0d, but %0d records are missing", dropped, record_count - matched_count));
      if (!had_hold && sink_gap == 0 && dropped != 0)
        fail($sformatf("DROPPED reads %0d without back-pressure", dropped));
      if (had_hold) begin
        read_ok(ADDR_FILTER, filter_value);
        write_ok(ADDR_FILTER, filter_value);
        read_ok(ADDR_DROPPED, dropped_again);
        if (dropped_again != dropped)
          fail($sformatf("DROPPED moved from %0d to %0d on a FILTER write", dropped, dropped_again));
        write_ok(ADDR_DROPPED, 32'hFFFF_FFFF);
        read_ok(ADDR_DROPPED, dropped_again);
        if (dropped_again != 0)
          fail($sformatf("DROPPED reads %0d after its clearing write", dropped_again));
      end
    end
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

  // main
  initial begin
    real started;
    bit measured;
    void'($value$plusargs("test=%s", test_name));
    measured = test_name == "workload" || test_name == "backpressure";
    void'($value$plusargs("case=%s", case_name));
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
    latency_eligible = !had_reset && !had_hold && stalls == 0 && sink_gap == 0 &&
                       test_name != "reset_core" && test_name != "reset_apb";
    watchdog_ns = (real'(chip_count + LATENCY_MARGIN_CHIPS) * CHIP_CYCLES * period_ns + real'(idle_total) * period_ns +
                   control_count * 2000.0) * 1.5 + 1.0e6;
    if (test_name == "reset_core" || test_name == "reset_apb")
      watchdog_ns += 4.0 * SYMBOL_CYCLES * period_ns + 400.0e3;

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
    if (latency_eligible && max_latency_chips >= 0)
      $display("FIGURE record_latency_chips %0d", max_latency_chips);
    $display("simulated %0.1f us", ($realtime - started) / 1000.0);
    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
