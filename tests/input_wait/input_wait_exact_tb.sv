`timescale 1ns/1ps

// product under test, and the path of the fdpch core inside it with a trailing dot (u_fdpch. in fdpch480)
`ifndef DUT_TOP
`define DUT_TOP fdpch
`endif
`ifndef CORE_PATH
`define CORE_PATH
`endif

// a flat netlist keeps the core's names as escaped identifiers under dut, so the path is pasted into the name
`ifdef INPUT_WAIT_NETLIST
`define CORE_NET(name) dut.\```CORE_PATH``name
`else
`define CORE_NET(name) dut.`CORE_PATH``name
`endif

module input_wait_exact_tb;

  localparam real CORE_PERIOD = 8.68;
  localparam real APB_PERIOD = 20.0;
  localparam real APB_PHASE = 3.17;
  localparam real RESET_NS = 200.0;
  localparam real DRIVE_SKEW = 1.0;
  localparam int SETTLE_PCLK = 12;
  localparam int RANDOM_ACCESSES = 1600;
  localparam int WRITE_PERCENT = 30;
  localparam int MAX_EDGES = 1 << 17;
  localparam int SATURATION = 65535;
  localparam int MAX_APB_WAITS = 100;
  localparam int ERRORS_SHOWN = 20;
  localparam logic [13:0] ADDR_INPUT_WAIT = 14'h0014;
  localparam logic [13:0] ADDR_DROPPED = 14'h000C;
  localparam logic [31:0] DROPPED_LIMIT = 32'hFFFF_FFFF;
  localparam int SWEEP_STEPS = 16;
  localparam int CUT_STEPS = 24;

  // clocks
  // pclk starts 3.17 ns late, which keeps each of its edges at least 10 ps from every clk_core edge
  logic clk_core = 1'b0;
  logic pclk = 1'b0;

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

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

  // answer of the register block
  // the acknowledge toggle of the bridge handshake changes at the clk_core edge that takes an answer, which is the
  // only place where the bench learns the cycle of a read or a clear
  // a read cut by an APB reset has no answer, so its clear is placed from the edge at which the register block
  // takes the access (live rises) and the edge from which the block's copy of presetn is low
  wire acknowledge = `CORE_NET(u_cfg_regs.acknowledge_toggle) ;
  wire access_live = `CORE_NET(u_cfg_regs.live) ;
  wire apb_reset_seen_n = `CORE_NET(u_apb_reset_core_sync.second) ;
  wire core_reset_seen_n = `CORE_NET(u_core_reset_sync.second) ;

  // edge monitor
  int edge_index = 0;
  bit loading = 1'b0;
  logic [31:0] loading_value = '0;
  bit refused [MAX_EDGES];
  bit taken [MAX_EDGES];
  bit clear_at [MAX_EDGES];
  bit handshake_low [MAX_EDGES];
  bit drop_at [MAX_EDGES];
  bit load_at [MAX_EDGES];
  logic [31:0] load_value [MAX_EDGES];
  bit dropped_clear_at [MAX_EDGES];
  bit core_low [MAX_EDGES];
  int answer_edges [$];
  int live_edges [$];
  logic acknowledge_before = 1'bx;
  logic live_before = 1'bx;
  bit monitoring = 1'b0;
  int unknown_ready = 0;

  always @(posedge clk_core) begin
    edge_index++;
    if (edge_index < MAX_EDGES) begin
      refused[edge_index] = s_axis_samp_tvalid && s_axis_samp_tready === 1'b0;
      taken[edge_index] = s_axis_samp_tvalid && s_axis_samp_tready === 1'b1;
    end
    if (monitoring && s_axis_samp_tvalid && $isunknown(s_axis_samp_tready))
      unknown_ready++;
`ifndef INPUT_WAIT_NETLIST
    if (edge_index < MAX_EDGES) begin
      drop_at[edge_index] = `CORE_NET(u_record_out.drop) === 1'b1;
      load_at[edge_index] = loading;
      load_value[edge_index] = loading_value;
    end
`endif
    // values here are those after the edge before, so every event belongs to edge_index - 1. a toggle that the
    // handshake reset puts back is no answer
    if (edge_index - 1 < MAX_EDGES) begin
      handshake_low[edge_index - 1] = apb_reset_seen_n !== 1'b1 || core_reset_seen_n !== 1'b1;
      core_low[edge_index - 1] = core_reset_seen_n !== 1'b1;
    end
    if (!$isunknown(acknowledge_before) && acknowledge !== acknowledge_before && !handshake_low[edge_index - 1])
      answer_edges.push_back(edge_index - 1);
    if (live_before === 1'b0 && access_live === 1'b1)
      live_edges.push_back(edge_index - 1);
    acknowledge_before = acknowledge;
    live_before = access_live;
  end

  // sample stream
  // mode 0 stops after the beat on offer, mode 1 draws a gap after each take, mode 2 offers beats back to back
  int stream_mode = 0;
  int beats = 0;
  int gap_left = 0;

  function automatic int next_gap();
    int pick;
    pick = $urandom_range(0, 99);
    if (pick < 40)
      return 0;
    if (pick < 85)
      return $urandom_range(1, 12);
    return $urandom_range(14, 40);
  endfunction

  initial begin
    bit accepted;
    forever begin
      @(posedge clk_core);
      accepted = s_axis_samp_tvalid && s_axis_samp_tready === 1'b1;
      #(DRIVE_SKEW);
      if (accepted) begin
        beats++;
        gap_left = (stream_mode == 1) ? next_gap() : 0;
      end
      if (accepted || !s_axis_samp_tvalid) begin
        if (stream_mode != 0 && gap_left == 0) begin
          s_axis_samp_tvalid = 1'b1;
          s_axis_samp_tdata = {$urandom, $urandom};
        end else begin
          s_axis_samp_tvalid = 1'b0;
          if (gap_left > 0)
            gap_left--;
        end
      end
    end
  end

  // APB accesses, all to INPUT_WAIT
  typedef struct {
    bit write;
    logic [13:0] address;
    bit cut;
    string label;
    int start_edge;
    int end_edge;
    logic [31:0] rdata;
    logic error;
    bit timed_out;
  } access_t;

  access_t accesses [$];

  // an access that an APB reset meets is given up after four pclk edges in reset, as the master of the bench
  // in tb/ does
  task automatic apb_access(input bit write, input string label, input logic [13:0] address = ADDR_INPUT_WAIT,
                            input bit cut = 1'b0);
    access_t access;
    int waits;
    int low_edges;
    @(posedge pclk);
    #(DRIVE_SKEW);
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = write ? $urandom : 32'd0;
    apb_psel = 1'b1;
    @(posedge pclk);
    access.start_edge = edge_index;
    #(DRIVE_SKEW);
    apb_penable = 1'b1;
    waits = 0;
    low_edges = 0;
    do begin
      @(posedge pclk);
      waits++;
      low_edges = presetn ? 0 : low_edges + 1;
    end while (apb_pready !== 1'b1 && waits < MAX_APB_WAITS && !(cut && low_edges >= 4));
    access.end_edge = edge_index;
    access.rdata = apb_prdata;
    access.error = apb_pslverr;
    access.timed_out = apb_pready !== 1'b1;
    access.write = write;
    access.address = address;
    access.cut = cut;
    access.label = label;
    accesses.push_back(access);
    #(DRIVE_SKEW);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic random_accesses(input int count);
    repeat (count) begin
      repeat ($urandom_range(0, 4))
        @(posedge pclk);
      apb_access($urandom_range(0, 99) < WRITE_PERCENT, "random");
    end
  endtask

  task automatic settle();
    repeat (SETTLE_PCLK)
      @(posedge pclk);
  endtask

  // returns at the first refused edge of a wait
  task automatic wait_start();
    bit now;
    bit previous;
    now = 1'b1;
    do begin
      previous = now;
      @(posedge clk_core);
      now = s_axis_samp_tvalid && s_axis_samp_tready === 1'b0;
    end while (!(now && !previous));
  endtask

  // reads cut by a reset that falls step half clk_core periods after the setup phase starts
  task automatic cut_read(input logic [13:0] address, input int step, input string label, input bit core);
    fork
      apb_access(1'b0, label, address, 1'b1);
      begin
        @(posedge pclk);
        #(DRIVE_SKEW + step * CORE_PERIOD / 2.0 + 0.37);
        if (core)
          rst_core_n = 1'b0;
        else
          presetn = 1'b0;
        #(RESET_NS);
        @(posedge clk_core);
        #(DRIVE_SKEW);
        if (core) begin
          rst_core_n = 1'b1;
          core_clear_edges.push_back(edge_index + 3);
        end else begin
          presetn = 1'b1;
        end
      end
    join
    settle();
  endtask

  // a beat waits about 13 cycles, and the input is idle again before the read
  task automatic make_wait();
    stream_mode = 2;
    repeat (40)
      @(posedge clk_core);
    stream_mode = 0;
    wait (!s_axis_samp_tvalid);
    repeat (4)
      @(posedge clk_core);
  endtask

`ifndef INPUT_WAIT_NETLIST
  // drops are forced on the record output's drop net, high from one falling edge to the next, and a count is
  // loaded by forcing the register across one rising edge. no cell is configured, so nothing else drops
  task automatic force_drops(input int cycles);
    @(negedge clk_core);
    force `CORE_NET(u_record_out.drop) = 1'b1;
    repeat (cycles)
      @(negedge clk_core);
    release `CORE_NET(u_record_out.drop);
  endtask

  task automatic load_count(input logic [31:0] value);
    @(negedge clk_core);
    loading = 1'b1;
    loading_value = value;
    force `CORE_NET(u_record_out.dropped_count) = value;
    @(negedge clk_core);
    release `CORE_NET(u_record_out.dropped_count);
    loading = 1'b0;
  endtask

  // a read with one drop step clk_core periods after its setup phase starts, and a second read
  task automatic swept_read(input int step, input string label);
    fork
      apb_access(1'b0, label, ADDR_DROPPED);
      begin
        @(posedge pclk);
        #(DRIVE_SKEW);
        repeat (step)
          @(posedge clk_core);
        force_drops(1);
      end
    join
    apb_access(1'b0, "second", ADDR_DROPPED);
  endtask

  int sum_first = 0;
  int sum_last = 0;

  task automatic dropped_reads();
    apb_access(1'b1, "clear", ADDR_DROPPED);
    sum_first = edge_index;
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      force_drops(1);
      repeat (2)
        @(posedge clk_core);
      force_drops(1);
      swept_read(step, "sweep");
    end

    // a drop in every cycle of two reads
    fork
      force_drops(60);
      begin
        repeat (2)
          @(posedge pclk);
        apb_access(1'b0, "stream", ADDR_DROPPED);
        apb_access(1'b0, "stream", ADDR_DROPPED);
      end
    join
    repeat (4)
      @(posedge clk_core);
    apb_access(1'b0, "last", ADDR_DROPPED);
    sum_last = edge_index;

    // saturation, and a drop swept over a read of the saturated count
    load_count(32'hFFFF_FFFD);
    force_drops(4);
    apb_access(1'b0, "saturated", ADDR_DROPPED);
    apb_access(1'b0, "after saturation", ADDR_DROPPED);
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      load_count(DROPPED_LIMIT);
      swept_read(step, "saturated sweep");
    end
  endtask
`endif

  // resets
  // a core reset clears the register and drops every refused edge up to the third clk_core edge after the release
  int core_clear_edges [$];
  int apb_reset_first = 0;
  int apb_reset_last = 0;

  task automatic core_reset();
    #(DRIVE_SKEW);
    rst_core_n = 1'b0;
    #(RESET_NS);
    @(posedge clk_core);
    #(DRIVE_SKEW);
    rst_core_n = 1'b1;
    core_clear_edges.push_back(edge_index + 3);
  endtask

  task automatic apb_reset();
    #(DRIVE_SKEW);
    presetn = 1'b0;
    apb_reset_first = edge_index + 1;
    #(RESET_NS);
    @(posedge clk_core);
    #(DRIVE_SKEW);
    presetn = 1'b1;
    apb_reset_last = edge_index;
  endtask

  // expected values
  int longest_after [MAX_EDGES];
  bit cut_after [MAX_EDGES];
  byte pair_after [MAX_EDGES];
  int run_start [MAX_EDGES];
  int run_end [MAX_EDGES];
  int clear_before [MAX_EDGES];
  int answer_of [$];
  int mismatches = 0;
  int shown = 0;
  int waits = 0;
  int longest_wait = 0;
  int cases_met [string];

  localparam byte PAIR_LONGER = 1;
  localparam byte PAIR_SHORTER = 2;
  localparam byte PAIR_EQUAL = 3;

  function automatic void mismatch(input string text);
    mismatches++;
    if (shown < ERRORS_SHOWN)
      $display("ERROR: %s", text);
    shown++;
  endfunction

  function automatic void count(input string name);
    if (!cases_met.exists(name))
      cases_met[name] = 0;
    cases_met[name]++;
  endfunction

  function automatic string place(input int edge_number);
    if (refused[edge_number]) begin
      if (edge_number == run_start[edge_number])
        return "first";
      if (edge_number == run_end[edge_number])
        return "last";
      return "within";
    end
    if (refused[edge_number + 1])
      return "before";
    if (refused[edge_number - 1])
      return "take";
    return "idle";
  endfunction

  // the clear of an access at edge X, if the handshake reset has not reached the register block before X
  function automatic bit live_until(input int taken, input int clear_edge);
    for (int m = taken; m < clear_edge; m++)
      if (handshake_low[m])
        return 1'b0;
    return 1'b1;
  endfunction

  int cut_cleared [string];
  int cut_kept [string];

  task automatic match_answers();
    int next;
    int live_next;
    next = 0;
    live_next = 0;
    foreach (accesses[i]) begin
      int found;
      int answer;
      int taken;
      int clear_edge;
      bit wait_register;
      found = 0;
      answer = -1;
      taken = -1;
      wait_register = accesses[i].address == ADDR_INPUT_WAIT;
      while (next < answer_edges.size() && answer_edges[next] <= accesses[i].start_edge)
        next++;
      while (next < answer_edges.size() && answer_edges[next] <= accesses[i].end_edge) begin
        found++;
        answer = answer_edges[next];
        next++;
      end
      while (live_next < live_edges.size() && live_edges[live_next] <= accesses[i].start_edge)
        live_next++;
      if (live_next < live_edges.size() && live_edges[live_next] <= accesses[i].end_edge)
        taken = live_edges[live_next];
      if (!accesses[i].cut && accesses[i].timed_out)
        mismatch($sformatf("access %0d (%s) got no apb_pready", i, accesses[i].label));
      else if (!accesses[i].cut && found != 1)
        mismatch($sformatf("access %0d (%s) has %0d answer edges between edges %0d and %0d", i,
                           accesses[i].label, found, accesses[i].start_edge, accesses[i].end_edge));
      answer_of.push_back(found == 1 ? answer : -1);

      // INPUT_WAIT: a write clears at the end of its decode cycle, a read at its answer. DROPPED: a read clears
      // at the end of its decode cycle, a write at the end of its answer cycle. DECODE follows the edge that
      // takes the access, and the answer the one after
      // a reset that reaches the block at the edge that would take the access leaves live low at every edge, so
      // such a read and one that never reached the block both keep the register
      if (accesses[i].cut) begin
        if (accesses[i].write)
          continue;
        clear_edge = wait_register ? taken + 2 : taken + 1;
        if (!cut_cleared.exists(accesses[i].label)) begin
          cut_cleared[accesses[i].label] = 0;
          cut_kept[accesses[i].label] = 0;
        end
        if (taken >= 0 && live_until(taken, clear_edge)) begin
          cut_cleared[accesses[i].label]++;
          if (wait_register)
            clear_at[clear_edge] = 1'b1;
          else
            dropped_clear_at[clear_edge] = 1'b1;
        end else begin
          cut_kept[accesses[i].label]++;
        end
      end else if (found == 1) begin
        if (wait_register)
          clear_at[accesses[i].write ? answer - 1 : answer] = 1'b1;
        else
          dropped_clear_at[accesses[i].write ? answer : answer - 1] = 1'b1;
      end
    end
    foreach (core_clear_edges[i])
      clear_at[core_clear_edges[i]] = 1'b1;
  endtask

  // drop count after each edge
  logic [31:0] dropped_after [MAX_EDGES];

  task automatic dropped_model();
    logic [31:0] count;
    count = '0;
    dropped_after[0] = '0;
    for (int m = 1; m <= edge_index && m < MAX_EDGES; m++) begin
      if (core_low[m])
        count = '0;
      else if (load_at[m])
        count = load_value[m];
      else if (dropped_clear_at[m])
        count = 32'(drop_at[m]);
      else if (drop_at[m] && count != DROPPED_LIMIT)
        count++;
      dropped_after[m] = count;
    end
  endtask

  task automatic model();
    int run;
    int best;
    bit best_cut;
    bit run_cut;
    int previous_length;
    int previous_end;
    int takes_between;
    byte pair;
    run = 0;
    best = 0;
    best_cut = 1'b0;
    run_cut = 1'b0;
    previous_length = 0;
    previous_end = -10;
    takes_between = 0;
    pair = 0;
    clear_before[0] = 0;

    // runs of refused edges as they stand at the pins
    for (int m = 1; m <= edge_index && m < MAX_EDGES; m++)
      run_start[m] = (refused[m] && refused[m - 1]) ? run_start[m - 1] : m;
    for (int m = edge_index; m >= 1; m--)
      run_end[m] = (m + 1 < MAX_EDGES && refused[m] && refused[m + 1]) ? run_end[m + 1] : m;

    // longest counted wait after each edge
    // a clear at edge X drops every refused edge before X, and a refused edge shows in the register one edge later
    for (int m = 1; m <= edge_index && m < MAX_EDGES; m++) begin
      if (clear_at[m]) begin
        run_cut = refused[m - 1] && refused[m];
        run = 0;
        best = 0;
        best_cut = 1'b0;
        previous_length = 0;
        previous_end = -10;
        pair = 0;
      end
      clear_before[m] = clear_at[m] ? m : clear_before[m - 1];
      longest_after[m] = best;
      cut_after[m] = best_cut;
      pair_after[m] = pair;
      if (refused[m]) begin
        if (run < SATURATION)
          run++;
        if (run > best) begin
          best = run;
          best_cut = run_cut;
        end
      end else if (run > 0) begin
        // the edge after a wait takes its own beat, so a wait follows the one before for the next beat when no
        // other beat was taken in between
        if (previous_length > 0 && takes_between == 0)
          pair = (run > previous_length) ? PAIR_LONGER : (run < previous_length) ? PAIR_SHORTER : PAIR_EQUAL;
        previous_length = run;
        previous_end = m - 1;
        takes_between = 0;
        run = 0;
        run_cut = 1'b0;
      end else if (taken[m]) begin
        takes_between++;
      end
    end

    for (int m = 1; m <= edge_index && m < MAX_EDGES; m++)
      if (refused[m] && m == run_end[m]) begin
        waits++;
        if (m - run_start[m] + 1 > longest_wait)
          longest_wait = m - run_start[m] + 1;
      end
  endtask

  task automatic check_accesses();
    foreach (accesses[i]) begin
      int answer;
      int expected;
      int sample;
      int counted;
      string where;
      answer = answer_of[i];
      if (answer < 0)
        continue;
      if (accesses[i].cut && (accesses[i].timed_out || accesses[i].error !== 1'b0))
        continue;
      if (accesses[i].error !== 1'b0) begin
        mismatch($sformatf("access %0d (%s) answered with pslverr %b", i, accesses[i].label, accesses[i].error));
        continue;
      end

      // DROPPED takes the count at the end of decode, so it holds the drops up to the edge before
      if (accesses[i].address == ADDR_DROPPED) begin
        if (accesses[i].write)
          continue;
        count({"dropped ", accesses[i].label});
        if (dropped_after[answer - 2] == DROPPED_LIMIT)
          count("dropped read at saturation");
        if (accesses[i].rdata !== dropped_after[answer - 2])
          mismatch($sformatf("DROPPED read %0d (%s) answered at edge %0d returns %0d, expected %0d", i,
                             accesses[i].label, answer, accesses[i].rdata, dropped_after[answer - 2]));
        for (int offset = -2; offset <= 2; offset++)
          if (drop_at[answer - 1 + offset])
            count($sformatf("drop at decode %0d", offset));
        continue;
      end

      // a write clears at the edge that ends its decode cycle, the cycle before the answer
      if (accesses[i].write) begin
        count({"write ", place(answer - 1)});
        continue;
      end

      // a read takes the longest count in its answer cycle, with refused edges up to two edges before the answer
      sample = answer - 2;
      expected = longest_after[answer - 1];
      where = place(sample);
      count({"read ", where});
      counted = refused[sample] ? sample - ((run_start[sample] > clear_before[answer - 1]) ? run_start[sample]
                                                                                             : clear_before[answer - 1]) + 1
                                : 0;
      if (counted > 0 && sample < run_end[sample]) begin
        if (expected == counted)
          count("read running longest");
        else
          count("read running shorter");
      end
      if (cut_after[answer - 1] && expected > 0)
        count("read after a cut wait");
      if (pair_after[answer - 1] == PAIR_LONGER)
        count("read after second longer");
      if (pair_after[answer - 1] == PAIR_SHORTER)
        count("read after second shorter");
      if (accesses[i].label != "random")
        count({"read after ", accesses[i].label});
      for (int offset = -2; offset <= 1; offset++)
        if (refused[answer + offset] && refused[answer + offset - 1] && !refused[answer + offset + 1])
          count($sformatf("read wait ends at answer %0d", offset));
      if (refused[answer - 2] && refused[answer - 1] && refused[answer] && refused[answer + 1])
        count("read wait through answer");

      if (accesses[i].rdata !== {16'd0, 16'(expected)})
        mismatch($sformatf("INPUT_WAIT read %0d (%s, %s) answered at edge %0d returns %0d, expected %0d", i,
                           accesses[i].label, where, answer, accesses[i].rdata, expected));
      if (accesses[i].label == "held beat" && expected != 1)
        mismatch($sformatf("a beat held through a core reset counts %0d cycles, not 1", expected));
    end
  endtask

  // the reads of the drop phase and the forced drops must add up
  task automatic check_sum();
`ifndef INPUT_WAIT_NETLIST
    longint reads_sum;
    int reads_counted;
    int drops;
    reads_sum = 0;
    reads_counted = 0;
    drops = 0;
    foreach (accesses[i])
      if (accesses[i].address == ADDR_DROPPED && !accesses[i].write && answer_of[i] > sum_first &&
          answer_of[i] <= sum_last) begin
        reads_sum += longint'(accesses[i].rdata);
        reads_counted++;
      end
    for (int m = sum_first; m <= sum_last; m++)
      drops += drop_at[m];
    $display("DROPPED: %0d reads add up to %0d, %0d drops forced", reads_counted, reads_sum, drops);
    if (reads_sum != longint'(drops))
      mismatch($sformatf("%0d reads of DROPPED add up to %0d, but %0d drops were forced", reads_counted, reads_sum,
                         drops));
`endif
  endtask

  // every case that the check is meant to meet must have been met
  task automatic check_cover();
    string needed [$];
    string cut_labels [$];
    int refused_in_apb_reset;
    needed = '{"read idle", "read before", "read first", "read within", "read last", "read take",
               "read running longest", "read running shorter", "read after a cut wait",
               "read after second longer", "read after second shorter",
               "write idle", "write before", "write first", "write within", "write last", "write take",
               "read after power-on", "read after core reset", "read after held beat", "read after apb reset",
               "read wait ends at answer -2", "read wait ends at answer -1", "read wait ends at answer 0",
               "read wait ends at answer 1", "read wait through answer", "read after apb cut",
               "read after core cut"};
`ifndef INPUT_WAIT_NETLIST
    needed = {needed, "drop at decode -2", "drop at decode -1", "drop at decode 0", "drop at decode 1",
              "drop at decode 2", "dropped read at saturation", "dropped apb cut", "dropped core cut"};
`endif
    cut_labels = '{"cut wait"};
`ifndef INPUT_WAIT_NETLIST
    cut_labels.push_back("cut dropped");
`endif
    foreach (cut_labels[i]) begin
      if (!cut_cleared.exists(cut_labels[i]))
        cut_cleared[cut_labels[i]] = 0;
      if (!cut_kept.exists(cut_labels[i]))
        cut_kept[cut_labels[i]] = 0;
    end
    foreach (needed[i]) begin
      if (!cases_met.exists(needed[i]))
        cases_met[needed[i]] = 0;
      $display("cover %s: %0d", needed[i], cases_met[needed[i]]);
      if (cases_met[needed[i]] == 0)
        mismatch($sformatf("no access met the case '%s'", needed[i]));
    end
    foreach (cut_labels[i]) begin
      $display("cover %s: %0d cleared, %0d kept", cut_labels[i], cut_cleared[cut_labels[i]],
               cut_kept[cut_labels[i]]);
      if (cut_cleared[cut_labels[i]] == 0 || cut_kept[cut_labels[i]] == 0)
        mismatch($sformatf("the reads '%s' did not meet both outcomes", cut_labels[i]));
    end
    refused_in_apb_reset = 0;
    for (int m = apb_reset_first; m <= apb_reset_last; m++)
      refused_in_apb_reset += refused[m];
    $display("cover refused edges in apb reset: %0d", refused_in_apb_reset);
    if (refused_in_apb_reset == 0)
      mismatch("no beat waited during the APB reset");
  endtask

  initial begin
    int reads;

    // power-on, both resets
    #(RESET_NS);
    @(posedge clk_core);
    #(DRIVE_SKEW);
    rst_core_n = 1'b1;
    presetn = 1'b1;
    core_clear_edges.push_back(edge_index + 3);
    monitoring = 1'b1;
    settle();
    apb_access(1'b0, "power-on");

    // traffic with reads and clears at random cycles
    stream_mode = 1;
    random_accesses(RANDOM_ACCESSES / 2);

    // core reset with the input idle
    stream_mode = 0;
    wait (!s_axis_samp_tvalid);
    repeat (20)
      @(posedge clk_core);
    core_reset();
    settle();
    apb_access(1'b0, "core reset");

    // core reset while a beat waits, the beat held through it
    stream_mode = 2;
    wait_start();
    stream_mode = 0;
    core_reset();
    wait (!s_axis_samp_tvalid);
    settle();
    apb_access(1'b0, "held beat");

    // APB reset while beats wait back to back
    stream_mode = 2;
    apb_access(1'b1, "clear");
    wait_start();
    apb_reset();
    settle();
    apb_access(1'b0, "apb reset");

    stream_mode = 1;
    random_accesses(RANDOM_ACCESSES / 2);
    stream_mode = 0;
    wait (!s_axis_samp_tvalid);
    settle();
    apb_access(1'b0, "idle input");

    // reads cut by an APB reset in each cycle of the transfer, each followed by a settled read
    for (int step = 0; step < CUT_STEPS; step++) begin
      make_wait();
      cut_read(ADDR_INPUT_WAIT, step, "cut wait", 1'b0);
      apb_access(1'b0, "apb cut");
`ifndef INPUT_WAIT_NETLIST
      force_drops(1);
      force_drops(2);
      cut_read(ADDR_DROPPED, step, "cut dropped", 1'b0);
      apb_access(1'b0, "apb cut", ADDR_DROPPED);
`endif
    end

    // reads cut by a core reset
    for (int step = 4; step < CUT_STEPS; step += 8) begin
      make_wait();
      cut_read(ADDR_INPUT_WAIT, step, "core cut wait", 1'b1);
      apb_access(1'b0, "core cut");
`ifndef INPUT_WAIT_NETLIST
      force_drops(3);
      cut_read(ADDR_DROPPED, step, "core cut dropped", 1'b1);
      apb_access(1'b0, "core cut", ADDR_DROPPED);
`endif
    end

`ifndef INPUT_WAIT_NETLIST
    dropped_reads();
`endif
    repeat (4)
      @(posedge clk_core);

    if (edge_index >= MAX_EDGES)
      $fatal(1, "the run took %0d clk_core edges, more than the monitor holds", edge_index);

    match_answers();
    model();
    dropped_model();
    check_accesses();
    check_sum();
    check_cover();
    if (unknown_ready > 0)
      mismatch($sformatf("s_axis_samp_tready unknown at %0d edges with a beat offered", unknown_ready));

    reads = 0;
    foreach (accesses[i])
      reads += !accesses[i].write && accesses[i].address == ADDR_INPUT_WAIT;
    $display("INPUT_WAIT: %0d reads, %0d other accesses over %0d clk_core edges, %0d beats, %0d waits, longest %0d cycles",
             reads, accesses.size() - reads, edge_index, beats, waits, longest_wait);
    $display("FIGURE input_wait_mismatches %0d", mismatches);
    if (mismatches > 0) begin
      $display("BENCH FAIL");
      $fatal(1, "%0d INPUT_WAIT mismatches", mismatches);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
