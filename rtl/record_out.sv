module record_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        test_enable,

  input  logic        record_valid,
  input  logic [63:0] record_data,

  output logic        queue_request,
  output logic        queue_write,
  output logic [5:0]  queue_address,
  output logic [63:0] queue_write_data,
  input  logic        queue_grant,
  input  logic        queue_read_valid,
  input  logic [63:0] queue_read_data,
  output logic        queue_idle,

  input  logic        dropped_clear,
  input  logic        dropped_read,
  output logic [31:0] dropped_count,

  output logic [63:0] m_axis_rec_tdata,
  output logic        m_axis_rec_tvalid,
  input  logic        m_axis_rec_tready
);

  localparam int TABLE_WORDS = 64;
  localparam int CAPACITY = TABLE_WORDS + 2;

  logic       holding_valid;
  logic [6:0] table_count;
  logic [1:0] reads_in_flight;
  logic       staged_valid;
  logic [6:0] occupancy;
  logic       accept;
  logic       drop;

  // records held, in the table, on their way back, or in the output stage
  assign occupancy = 7'(holding_valid) + table_count + 7'(reads_in_flight) + 7'(m_axis_rec_tvalid) + 7'(staged_valid);
  assign accept = record_valid & (occupancy != 7'(CAPACITY));
  assign drop = record_valid & ~accept;

  // queue port, writes ahead of reads
  logic       write_possible;
  logic [2:0] output_claims;
  logic       read_possible;
  logic       write_taken;
  logic       read_taken;
  logic [5:0] write_pointer;
  logic [5:0] read_pointer;
  logic       holding_clk;

  assign write_possible = holding_valid & (table_count != 7'(TABLE_WORDS));
  assign output_claims = 3'(m_axis_rec_tvalid) + 3'(staged_valid) + 3'(reads_in_flight);
  assign read_possible = (table_count != 7'd0) & (output_claims < 3'd2);
  assign queue_request = write_possible | read_possible;
  assign queue_write = write_possible;
  assign queue_address = write_possible ? write_pointer : read_pointer;
  assign write_taken = queue_grant & write_possible;
  assign read_taken = queue_grant & ~write_possible;

  // the table part is empty, the output registers aside
  assign queue_idle = ~holding_valid & (table_count == 7'd0) & (reads_in_flight == 2'd0);

  // holding register until the table takes the write
  clock_gate u_holding_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_enable),
    .gated_clk   (holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    queue_write_data <= record_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holding_valid <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      table_count <= '0;
      reads_in_flight <= '0;
    end else begin
      holding_valid <= accept | (holding_valid & ~write_taken);
      write_pointer <= write_pointer + 6'(write_taken);
      read_pointer <= read_pointer + 6'(read_taken);
      table_count <= table_count + 7'(write_taken) - 7'(read_taken);
      reads_in_flight <= reads_in_flight + 2'(read_taken) - 2'(queue_read_valid);
    end
  end

  // output stage: tdata register and one staged record behind it
  logic        pop;
  logic        output_load;
  logic        staged_load;
  logic [63:0] staged_data;
  logic        output_clk;
  logic        staged_clk;

  assign pop = m_axis_rec_tvalid & m_axis_rec_tready;
  assign output_load = (~m_axis_rec_tvalid | pop) & (staged_valid | queue_read_valid);
  assign staged_load = queue_read_valid & (staged_valid | (m_axis_rec_tvalid & ~pop));

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  clock_gate u_staged_gate (
    .clk         (clk),
    .enable      (staged_load),
    .test_enable (test_enable),
    .gated_clk   (staged_clk)
  );

  always_ff @(posedge output_clk) begin
    m_axis_rec_tdata <= staged_valid ? staged_data : queue_read_data;
  end

  always_ff @(posedge staged_clk) begin
    staged_data <= queue_read_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_rec_tvalid <= 1'b0;
      staged_valid <= 1'b0;
    end else begin
      m_axis_rec_tvalid <= output_load | (m_axis_rec_tvalid & ~pop);
      staged_valid <= staged_load | (staged_valid & m_axis_rec_tvalid & ~pop);
    end
  end

  // drop count saturates, and a drop in the cycle of a clear counts after it; a clear comes from a write (registered)
  // or from a read (in DECODE)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_count <= '0;
    end else if (dropped_clear | dropped_read) begin
      dropped_count <= 32'(drop);
    end else if (drop & (dropped_count != '1)) begin
      dropped_count <= dropped_count + 32'd1;
    end
  end

  // the checks also wait for the reset port, because its synchronizer can power up released and leave the flops at
  // their start values for two cycles
  holding_overflow: assert property (
    @(posedge clk) disable iff (!rst_n || !port_rst_n) !(accept & holding_valid & ~write_taken)
  );

  stage_overflow: assert property (
    @(posedge clk) disable iff (!rst_n || !port_rst_n) !(queue_read_valid & staged_valid & ~pop)
  );

endmodule
