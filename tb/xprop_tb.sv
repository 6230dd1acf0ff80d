`timescale 1ns/1ps

// product under test
`ifndef DUT_TOP
`define DUT_TOP fdpch
`endif
`ifndef NUM_CHANNELS
`define NUM_CHANNELS 3
`endif

module xprop_tb;

  localparam real CORE_PERIOD = 8.68;
  localparam real APB_PERIOD = 20.0;
  localparam real APB_PHASE = 3.17;
  localparam real RESET_NS = 200.0;
  localparam real DRIVE_SKEW = 1.0;
  localparam int MAX_CHIPS = 1 << 18;
  localparam int MAX_CONTROL = 1 << 14;
  localparam int APB_ACCESSES = 24;
  localparam logic [7:0] KIND_WRITE = 8'h01;
  localparam logic [7:0] KIND_READ = 8'h02;

  logic clk_core = 1'b0;
  logic pclk = 1'b0;

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  initial begin
    #(APB_PHASE);
    forever #(APB_PERIOD / 2.0) pclk = ~pclk;
  end

  // every input is known from the start, every register starts unknown
  logic rst_core_n = 1'b0;
  logic presetn = 1'b0;
  logic [63:0] s_axis_samp_tdata = '0;
  logic s_axis_samp_tvalid = 1'b0;
  logic frame_strobe = 1'b0;
  logic m_axis_rec_tready = 1'b0;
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

  // checks start once the first resets have been low for their minimum length
  bit checking = 1'b0;
  int core_edges = 0;
  int apb_edges = 0;
  int unknown_edges = 0;
  int unknown_count [string];
  real first_unknown [string];

  task automatic unknown(input string port);
    unknown_edges++;
    if (!unknown_count.exists(port)) begin
      unknown_count[port] = 0;
      first_unknown[port] = $realtime;
    end
    unknown_count[port]++;
  endtask

  always @(posedge clk_core) begin
    if (checking) begin
      core_edges++;
      if ($isunknown(s_axis_samp_tready))
        unknown("s_axis_samp_tready");
      if ($isunknown(m_axis_rec_tvalid))
        unknown("m_axis_rec_tvalid");
      for (int i = 0; i < 8; i++)
        if ($isunknown(scan_out[i]))
          unknown($sformatf("scan_out[%0d]", i));
    end
  end

  always @(posedge pclk) begin
    if (checking) begin
      apb_edges++;
      if ($isunknown(apb_pready))
        unknown("apb_pready");
      if ($isunknown(apb_pslverr))
        unknown("apb_pslverr");
    end
  end

  // traffic from a case of the top-level testbench
  string case_name = "workload";
  string cases_root = `NUM_CHANNELS == 5 ? "tests/cases/five_channels/" : "tests/cases/";
  logic [64:0] chips [0:MAX_CHIPS-1];
  logic [95:0] control [0:MAX_CONTROL-1];
  int chip_count = 0;
  int accesses = 0;
  int beats = 0;
  int records = 0;
  bit traffic_on = 1'b0;

  task automatic load_case();
    void'($value$plusargs("case=%s", case_name));
    for (int i = 0; i < MAX_CHIPS; i++)
      chips[i] = 'x;
    for (int i = 0; i < MAX_CONTROL; i++)
      control[i] = 'x;
    $readmemh({cases_root, case_name, "/chips.hex"}, chips);
    $readmemh({cases_root, case_name, "/control.hex"}, control);
    while (chip_count < MAX_CHIPS && !$isunknown(chips[chip_count]))
      chip_count++;
    if (chip_count == 0 || $isunknown(control[0]))
      $fatal(1, "cannot read the case %s", case_name);
  endtask

  task automatic apb_access(input logic write, input logic [13:0] address, input logic [31:0] data);
    int waits;
    @(posedge pclk);
    #(DRIVE_SKEW);
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = data;
    apb_psel = 1'b1;
    @(posedge pclk);
    #(DRIVE_SKEW);
    apb_penable = 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 200);
    #(DRIVE_SKEW);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    accesses++;
  endtask

  // samples whenever offered, one beat in 30 cycles on average
  initial begin
    int index;
    index = 0;
    wait (traffic_on);
    forever begin
      @(posedge clk_core);
      if (s_axis_samp_tvalid && s_axis_samp_tready === 1'b1) begin
        beats++;
        index = (index + 1) % chip_count;
      end
      #(DRIVE_SKEW);
      frame_strobe = 1'b0;
      if (!s_axis_samp_tvalid || s_axis_samp_tready === 1'b1) begin
        s_axis_samp_tvalid = ($urandom % 30) == 0;
        s_axis_samp_tdata = chips[index][63:0];
        frame_strobe = chips[index][64] & s_axis_samp_tvalid;
      end
    end
  end

  initial begin
    wait (traffic_on);
    forever begin
      @(posedge clk_core);
      if (m_axis_rec_tvalid === 1'b1 && m_axis_rec_tready)
        records++;
      #(DRIVE_SKEW);
      m_axis_rec_tready = ($urandom % 4) != 0;
    end
  end

  // both resets from power-up, then each alone in mid-traffic
  initial begin
    real run_ns;
    run_ns = 5000.0;
    void'($value$plusargs("run_ns=%f", run_ns));
    load_case();

    #(RESET_NS);
    checking = 1'b1;
    rst_core_n = 1'b1;
    presetn = 1'b1;
    traffic_on = 1'b1;

    fork
      begin
        for (int i = 0; i < MAX_CONTROL && accesses < APB_ACCESSES; i++) begin
          if ($isunknown(control[i]))
            break;
          if (control[i][63:56] == KIND_WRITE || control[i][63:56] == KIND_READ)
            apb_access(control[i][63:56] == KIND_WRITE, control[i][45:32], control[i][31:0]);
        end
      end
      begin
        #(0.4 * run_ns);
        rst_core_n = 1'b0;
        #(RESET_NS);
        rst_core_n = 1'b1;
        #(0.2 * run_ns);
        presetn = 1'b0;
        #(RESET_NS);
        presetn = 1'b1;
      end
    join

    if ($realtime < run_ns)
      #(run_ns - $realtime);
    $display("%0d clk_core and %0d pclk edges checked, %0d APB accesses, %0d beats, %0d records",
             core_edges, apb_edges, accesses, beats, records);
    foreach (unknown_count[port])
      $display("%s unknown at %0d edges, first at %0.2f ns", port, unknown_count[port], first_unknown[port]);
    $display("FIGURE unknown_control_outputs %0d", unknown_edges);
    if (unknown_edges > 0)
      $error("control outputs unknown at %0d clock edges after reset", unknown_edges);
    $finish;
  end

endmodule
