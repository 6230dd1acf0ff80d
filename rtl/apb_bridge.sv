module apb_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,

  input  logic [13:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        request_toggle,
  output logic [13:0] address,
  output logic        write,
  output logic [31:0] write_data,
  input  logic        acknowledge_toggle,
  input  logic [31:0] read_data,
  input  logic        error
);

  logic handshake_rst_n;
  logic acknowledge_sync;
  logic busy;
  logic accept;
  logic refuse;
  logic answered;

  assign handshake_rst_n = rst_n & core_rst_n;

  sync_2ff u_acknowledge_sync (
    .clk   (clk),
    .rst_n (handshake_rst_n),
    .d     (acknowledge_toggle),
    .q     (acknowledge_sync)
  );

  // any cycle with psel high starts an access, so a setup phase missed during reset is still served
  assign accept = apb_psel & ~busy & ~apb_pready;
  assign refuse = ~core_rst_n | (request_toggle != acknowledge_sync);
  assign answered = busy & (acknowledge_sync == request_toggle);

  // handshake side, cleared by either reset
  always_ff @(posedge clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      busy <= 1'b0;
      request_toggle <= 1'b0;
      address <= '0;
      write <= 1'b0;
      write_data <= '0;
    end else if (accept & ~refuse) begin
      busy <= 1'b1;
      request_toggle <= ~request_toggle;
      address <= apb_paddr;
      write <= apb_pwrite;
      write_data <= apb_pwdata;
    end else if (answered) begin
      busy <= 1'b0;
    end
  end

  // APB side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else if (accept & refuse) begin
      apb_pready <= 1'b1;
      apb_pslverr <= 1'b1;
      apb_prdata <= '0;
    end else if (answered) begin
      apb_pready <= 1'b1;
      apb_pslverr <= error;
      apb_prdata <= error ? 32'd0 : read_data;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end
  end

endmodule
