`ifndef DUT_TOP
`define DUT_TOP fdpch
`endif

module mbist_fault_tb;

  localparam real CORE_PERIOD = 8.68;
  localparam real APB_PERIOD = 20.0;
  localparam real APB_PHASE = 3.17;
  localparam real RESET_NS = 200.0;
  localparam real DRIVE_SKEW = 1.0;
  localparam int MAX_APB_WAITS = 100;
  localparam int MAX_POLLS = 20000;
  localparam logic [13:0] ADDR_MBIST_CTRL = 14'h0020;
  localparam logic [13:0] ADDR_MBIST_STATUS = 14'h0024;
  localparam logic [13:0] ADDR_MBIST_FAIL = 14'h0028;

  // clocks
  // pclk starts 3.17 ns late, which keeps its edges apart from every clk_core edge
  logic clk_core = 1'b0;
  logic pclk = 1'b0;

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  initial begin
    #(APB_PHASE);
    forever #(APB_PERIOD / 2.0) pclk = ~pclk;
  end

  // design, with no traffic and an open sink
  logic rst_core_n = 1'b0;
  logic presetn = 1'b0;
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
    .s_axis_samp_tdata  (64'd0),
    .s_axis_samp_tvalid (1'b0),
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

  longint core_edges = 0;
  always @(posedge clk_core)
    core_edges++;

  task automatic apb_transfer(input logic write, input logic [13:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error);
    int waits;

    @(posedge pclk);
    #(DRIVE_SKEW);
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = wdata;
    apb_psel = 1'b1;
    apb_penable = 1'b0;

    @(posedge pclk);
    #(DRIVE_SKEW);
    apb_penable = 1'b1;

    waits = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1)
        break;
      waits++;
      if (waits > MAX_APB_WAITS)
        $fatal(1, "APB transfer to %h took more than %0d waits", address, MAX_APB_WAITS);
    end
    rdata = apb_prdata;
    error = apb_pslverr;

    #(DRIVE_SKEW);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // the test as software runs it
  initial begin
    logic [31:0] status;
    logic [31:0] failure;
    logic [31:0] unused;
    logic error;
    longint start_edge;
    int polls;

    #(RESET_NS);
    rst_core_n = 1'b1;
    presetn = 1'b1;
    repeat (12) @(posedge pclk);

    apb_transfer(1'b1, ADDR_MBIST_CTRL, 32'h0000_0001, unused, error);
    if (error !== 1'b0)
      $fatal(1, "MBIST_CTRL write ended with pslverr %b", error);
    start_edge = core_edges;

    polls = 0;
    do begin
      apb_transfer(1'b0, ADDR_MBIST_STATUS, '0, status, error);
      if (error !== 1'b0 || $isunknown(status))
        $fatal(1, "MBIST_STATUS read %h with pslverr %b", status, error);
      polls++;
      if (polls > MAX_POLLS)
        $fatal(1, "MBIST_STATUS still %h after %0d reads", status, MAX_POLLS);
    end while (status[0] || !status[1]);

    apb_transfer(1'b0, ADDR_MBIST_FAIL, '0, failure, error);
    if (error !== 1'b0 || $isunknown(failure))
      $fatal(1, "MBIST_FAIL read %h with pslverr %b", failure, error);

    $display("MBIST_STATUS %h busy %b done %b fail %b", status, status[0], status[1], status[8:2]);
    $display("MBIST_FAIL %h valid %b macro %0d element %0d word %0d", failure, failure[31], failure[18:16],
             failure[15:12], failure[8:0]);
    $display("MBIST done within %0d clk_core cycles of the start", core_edges - start_edge);
    $finish;
  end

endmodule
