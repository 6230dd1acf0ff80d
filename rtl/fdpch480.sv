module fdpch480 (
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic [63:0] s_axis_samp_tdata,
  input  logic        s_axis_samp_tvalid,
  output logic        s_axis_samp_tready,
  input  logic        frame_strobe,

  output logic [63:0] m_axis_rec_tdata,
  output logic        m_axis_rec_tvalid,
  input  logic        m_axis_rec_tready,

  input  logic        pclk,
  input  logic        presetn,
  input  logic [13:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  fdpch #(
    .NUM_CHANNELS (5)
  ) u_fdpch (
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
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

endmodule
