`timescale 1ns/1ps

module four_channels_tb;

  localparam int CHANNELS = 4;
  localparam logic [31:0] PARAMS_VALUE = 32'h10 + CHANNELS;
  localparam real CORE_PERIOD_NS = 8.68;
  localparam real PCLK_PERIOD_NS = 20.0;
  localparam real RESET_NS = 200.0;
  localparam real SKEW_NS = 1.0;
  localparam longint CHIP_CYCLES = 30;
  localparam int BEAT_WAIT_LIMIT = 20000;
  localparam int ACCESS_WAIT_LIMIT = 2000;
  localparam int SETTLE_PCLK = 8;
  localparam int TAIL_CHIPS = 100;

  // a chip is overwritten 1,024 chips after it is written, so no right record comes later than that
  localparam longint MISSING_AFTER_CHIPS = 1024;

  localparam int MAX_CHIPS = 1 << 16;
  localparam int MAX_ENTRIES = 1 << 13;
  localparam int MAX_RECORDS = 1 << 14;

  localparam logic [7:0] WRITE = 8'h01;
  localparam logic [7:0] READ = 8'h02;
  localparam logic [7:0] APB_RESET = 8'h04;
  localparam logic [7:0] IDLE = 8'h07;
  localparam logic [7:0] EXPECT_ERROR = 8'h01;

  logic clk_core = 1'b0, rst_core_n = 1'b0;
  logic pclk = 1'b0, presetn = 1'b0;
  logic [63:0] s_axis_samp_tdata = '0, m_axis_rec_tdata;
  logic s_axis_samp_tvalid = 1'b0, s_axis_samp_tready, frame_strobe = 1'b0;
  logic m_axis_rec_tvalid, m_axis_rec_tready = 1'b1;
  logic [13:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0, apb_prdata;
  logic apb_psel = 1'b0, apb_penable = 1'b0, apb_pwrite = 1'b0, apb_pready, apb_pslverr;

  always #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;

  initial begin
    #(5.3);
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  fdpch #(
    .NUM_CHANNELS (CHANNELS)
  ) dut (
    .*,
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (8'h00),
    .scan_out  ()
  );

  string folder;
  logic [31:0] params [0:3];
  logic [64:0] chips [0:MAX_CHIPS-1];
  logic [95:0] entries [0:MAX_ENTRIES-1];
  logic [63:0] expected [0:MAX_RECORDS-1];
  logic [63:0] record_ends [0:MAX_RECORDS-1];
  int chip_count;
  int entry_count;
  int record_count;

  // expected records of each user, oldest first
  int open_records [0:511][$];
  longint accepted_at [0:MAX_CHIPS-1];
  longint cycle = 0;
  longint last_accept = 0;
  longint refused_cycles = 0;
  int matched = 0;
  int latency_max = 0;

  task automatic fail(input string reason);
    $display("BENCH FAIL: %s (at %0.1f ns)", reason, $realtime);
    $fatal(1);
  endtask

  function automatic string describe(input logic [63:0] record);
    return $sformatf("%016h (user %0d symbol %0d)", record, record[63:55], record[54:47]);
  endfunction

  // case files
  task automatic load_case();
    $readmemh({folder, "params.hex"}, params);
    if ($isunknown(params[2]))
      fail({"cannot read ", folder, "params.hex"});
    chip_count = params[0];
    entry_count = params[1];
    record_count = params[2];
    if (chip_count == 0 || chip_count > MAX_CHIPS || entry_count > MAX_ENTRIES || record_count > MAX_RECORDS)
      fail($sformatf("case of %0d chips, %0d entries and %0d records is beyond the bench", chip_count,
                     entry_count, record_count));
    $readmemh({folder, "chips.hex"}, chips, 0, chip_count - 1);
    if (entry_count > 0)
      $readmemh({folder, "control.hex"}, entries, 0, entry_count - 1);
    if (record_count > 0) begin
      $readmemh({folder, "expected.hex"}, expected, 0, record_count - 1);
      $readmemh({folder, "expected_info.hex"}, record_ends, 0, record_count - 1);
    end
    if ($isunknown(chips[chip_count - 1]) || (entry_count > 0 && $isunknown(entries[entry_count - 1]))
        || (record_count > 0 && $isunknown({expected[record_count - 1], record_ends[record_count - 1]})))
      fail({"case files in ", folder, " are shorter than params.hex gives"});

    // the bench has no rule for records that may be missing
    for (int index = 0; index < record_count; index++) begin
      if (record_ends[index][0])
        fail($sformatf("expected record %0d is uncertain", index));
      open_records[expected[index][63:55]].push_back(index);
    end
    for (int chip = 0; chip < chip_count; chip++)
      accepted_at[chip] = -1;
  endtask

  // record sink
  task automatic take_record(input logic [63:0] record);
    int user;
    int index;
    int beat;
    int latency;

    if ($isunknown(record))
      fail($sformatf("record carries X: %h", record));
    user = record[63:55];
    if (open_records[user].size() == 0)
      fail({"record not expected: ", describe(record)});
    index = open_records[user][0];
    if (record != expected[index]) begin
      for (int later = 1; later < open_records[user].size(); later++)
        if (expected[open_records[user][later]] == record)
          fail({"record ", describe(record), " arrived before ", describe(expected[index])});
      fail({"record ", describe(record), " where ", describe(expected[index]), " is expected"});
    end
    void'(open_records[user].pop_front());
    matched++;

    beat = record_ends[index][63:32];
    if (beat >= chip_count || accepted_at[beat] < 0)
      fail({"record ", describe(record), $sformatf(" before beat %0d, which ends its symbol", beat)});
    latency = int'((cycle - accepted_at[beat] + CHIP_CYCLES - 1) / CHIP_CYCLES);
    if (latency > latency_max)
      latency_max = latency;
  endtask

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (rst_core_n && presetn && $isunknown(m_axis_rec_tvalid))
      fail("m_axis_rec_tvalid is unknown");
    if (m_axis_rec_tvalid === 1'b1)
      take_record(m_axis_rec_tdata);
    if (s_axis_samp_tvalid && s_axis_samp_tready !== 1'b1)
      refused_cycles++;
  end

  // apb master
  task automatic bus_access(input logic write, input logic [13:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waits;
    @(posedge pclk);
    #(SKEW_NS);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : '0;
    @(posedge pclk);
    #(SKEW_NS);
    apb_penable = 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
      if (waits > ACCESS_WAIT_LIMIT)
        fail($sformatf("%s of %h not answered in %0d pclk cycles", write ? "write" : "read", address,
                       ACCESS_WAIT_LIMIT));
    end while (apb_pready !== 1'b1);
    read_data = apb_prdata;
    error = apb_pslverr;
    #(SKEW_NS);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic run_entry(input int index);
    logic [7:0] kind;
    logic [7:0] flags;
    logic [13:0] address;
    logic [31:0] data;
    logic [31:0] read_data;
    logic error;
    string where;

    kind = entries[index][63:56];
    flags = entries[index][55:48];
    address = entries[index][45:32];
    data = entries[index][31:0];
    where = $sformatf("entry %0d (chip %0d)", index, entries[index][95:64]);
    if ((flags & ~EXPECT_ERROR) != 0)
      fail($sformatf("%s has flags %h, which the bench does not run", where, flags));

    case (kind)
      WRITE: begin
        bus_access(1'b1, address, data, read_data, error);
        if (error !== flags[0])
          fail($sformatf("%s: write of %h to %h ended with pslverr %b", where, data, address, error));
      end
      READ: begin
        bus_access(1'b0, address, '0, read_data, error);
        if (error !== flags[0] || read_data !== data)
          fail($sformatf("%s: read of %h gave %h with pslverr %b, expected %h with pslverr %b", where, address,
                         read_data, error, data, flags[0]));
      end
      APB_RESET: begin
        @(posedge pclk);
        #(SKEW_NS);
        presetn = 1'b0;
        #(RESET_NS);
        presetn = 1'b1;

        // the release reaches both domains within four pclk cycles, and an access before that may be refused
        repeat (SETTLE_PCLK)
          @(posedge pclk);
      end
      IDLE:
        repeat (data)
          @(posedge clk_core);
      default:
        fail($sformatf("%s has kind %h, which the bench does not run", where, kind));
    endcase
  endtask

  // sample source, one chip per 30 cycles unless refused or held by entries
  longint next_offer = 0;

  task automatic offer_beat(input int beat);
    int waits;
    if (next_offer < cycle)
      next_offer = cycle;
    while (cycle < next_offer)
      @(posedge clk_core);
    #(SKEW_NS);
    s_axis_samp_tdata = chips[beat][63:0];
    frame_strobe = chips[beat][64];
    s_axis_samp_tvalid = 1'b1;
    waits = 0;
    forever begin
      @(posedge clk_core);
      if (s_axis_samp_tready === 1'b1)
        break;
      waits++;
      if (waits >= BEAT_WAIT_LIMIT)
        fail($sformatf("beat %0d not accepted for %0d cycles", beat, BEAT_WAIT_LIMIT));
      #(SKEW_NS);
      frame_strobe = 1'b0;
    end
    accepted_at[beat] = cycle;
    last_accept = cycle;
    #(SKEW_NS);
    s_axis_samp_tvalid = 1'b0;
    frame_strobe = 1'b0;
    next_offer += CHIP_CYCLES;
  endtask

  initial begin
    logic [31:0] read_data;
    logic error;
    int entry;
    int oldest;

    if (!$value$plusargs("case=%s", folder))
      fail("no case folder given (+case=DIR/)");
    if (folder.len() > 0 && folder[folder.len() - 1] != "/")
      folder = {folder, "/"};
    load_case();

    // power on
    #(RESET_NS + 0.3);
    rst_core_n = 1'b1;
    presetn = 1'b1;
    repeat (4)
      @(posedge clk_core);
    if (s_axis_samp_tready !== 1'b1)
      fail("s_axis_samp_tready low after the reset release");
    repeat (SETTLE_PCLK)
      @(posedge pclk);
    bus_access(1'b0, 14'h0004, '0, read_data, error);
    if (error || read_data !== PARAMS_VALUE)
      fail($sformatf("PARAMS reads %h with pslverr %b, expected %h", read_data, error, PARAMS_VALUE));

    // entries of a chip, then its beat
    entry = 0;
    for (int beat = 0; beat < chip_count; beat++) begin
      while (entry < entry_count && entries[entry][95:64] <= beat) begin
        run_entry(entry);
        entry++;
      end
      offer_beat(beat);
    end
    while (entry < entry_count) begin
      run_entry(entry);
      entry++;
    end

    // every record, then a tail in which no further record may come
    while (matched < record_count && cycle < last_accept + MISSING_AFTER_CHIPS * CHIP_CYCLES)
      @(posedge clk_core);
    if (matched < record_count) begin
      oldest = record_count;
      for (int user = 0; user < 512; user++)
        if (open_records[user].size() > 0 && open_records[user][0] < oldest)
          oldest = open_records[user][0];
      fail($sformatf("%0d of %0d records missing, the first %s", record_count - matched, record_count,
                     describe(expected[oldest])));
    end
    repeat (TAIL_CHIPS * CHIP_CYCLES)
      @(posedge clk_core);

    $display("case %s: %0d beats, %0d entries, %0d records, %0d refused cycles", folder, chip_count, entry_count,
             matched, refused_cycles);
    $display("FIGURE record_latency_chips %0d", latency_max);
    $display("FIGURE refused_cycles_total %0d", refused_cycles);
    $display("BENCH PASS");
    $finish;
  end

endmodule
