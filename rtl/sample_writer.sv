module sample_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [63:0] s_axis_samp_tdata,
  input  logic        s_axis_samp_tvalid,
  output logic        s_axis_samp_tready,
  input  logic        frame_strobe,
  input  logic        chip_ready,
  output logic        chip_valid,
  output logic        chip_waiting,
  output logic        input_waiting,
  output logic [15:0] chip_frame_pos,
  output logic        buffer_write,
  output logic [9:0]  buffer_write_pos,
  output logic [63:0] buffer_write_data
);

  localparam logic [15:0] LAST_FRAME_POS = 16'd38399;

  logic        push;
  logic        pop;
  logic [2:0]  count;
  logic [2:0]  count_next;
  logic [1:0]  write_index;
  logic [1:0]  read_index;
  logic [9:0]  write_pos;
  logic [15:0] next_frame_pos;
  logic [15:0] following_frame_pos;
  logic [15:0] beat_frame_pos;
  logic [3:0]  entry_clk;
  logic [63:0] entry_data [4];
  logic [15:0] entry_frame_pos [4];

  assign push = s_axis_samp_tvalid & s_axis_samp_tready;
  assign pop = (count != 3'd0) & chip_ready;
  assign count_next = count + {2'b00, push} - {2'b00, pop};

  // queue pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      write_index <= '0;
      read_index <= '0;
      write_pos <= '0;
      s_axis_samp_tready <= 1'b0;
    end else begin
      count <= count_next;
      s_axis_samp_tready <= count_next != 3'd4;
      if (push) begin
        write_index <= write_index + 2'd1;
      end
      if (pop) begin
        read_index <= read_index + 2'd1;
        write_pos <= write_pos + 10'd1;
      end
    end
  end

  // a beat offered and refused, counted by INPUT_WAIT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_waiting <= 1'b0;
    end else begin
      input_waiting <= s_axis_samp_tvalid & ~s_axis_samp_tready;
    end
  end

  // frame position
  assign following_frame_pos = (next_frame_pos == LAST_FRAME_POS) ? 16'd0 : next_frame_pos + 16'd1;
  assign beat_frame_pos = frame_strobe ? 16'd0 : next_frame_pos;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_frame_pos <= '0;
    end else if (frame_strobe) begin
      next_frame_pos <= {15'd0, push};
    end else if (push) begin
      next_frame_pos <= following_frame_pos;
    end
  end

  // queue entries
  for (genvar e = 0; e < 4; e++) begin : entry
    logic [63:0] data;
    logic [15:0] frame_pos;

    // open during reset, so that the reset reaches the entry even without a falling edge of rst_n
    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      ((push && write_index == e) || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e] or negedge rst_n) begin
      if (!rst_n) begin
        data <= '0;
        frame_pos <= '0;
      end else begin
        data <= s_axis_samp_tdata;
        frame_pos <= beat_frame_pos;
      end
    end

    assign entry_data[e] = data;
    assign entry_frame_pos[e] = frame_pos;
  end

  // head of the queue
  assign chip_valid = pop;
  assign chip_waiting = count != 3'd0;
  assign chip_frame_pos = entry_frame_pos[read_index];
  assign buffer_write = pop;
  assign buffer_write_pos = write_pos;
  assign buffer_write_data = entry_data[read_index];

endmodule
