module sample_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        buffer_write,
  input  logic [9:0]  buffer_write_pos,
  input  logic [63:0] buffer_write_data,
  input  logic        pass_valid,
  input  logic        pass_ready,
  input  logic [9:0]  pass_start,
  input  logic        pass_phase,
  input  logic        read_issue,
  input  logic        read_first,
  input  logic        read_last,
  output logic        code_advance,
  output logic        code_restart,
  output logic        sample_valid,
  output logic        sample_first,
  output logic        sample_last,
  output logic [71:0] sample_plus,
  output logic [71:0] sample_minus
);

  logic [9:0]  pending_start;
  logic        pending_phase;
  logic [7:0]  next_word;
  logic [7:0]  issue_word;
  logic [7:0]  issue_word_after;
  logic [1:0]  issue_rotation;
  logic        issue_phase;

  logic [3:0]  request_enable;
  logic        request_write;
  logic [7:0]  request_address [4];
  logic [63:0] request_data;
  logic [63:0] bank_read [4];

  logic [4:0]  beat_valid;
  logic [4:0]  beat_first;
  logic [4:0]  beat_last;
  logic [2:0]  beat_phase;
  logic [7:0]  beat_rotation;

  logic [31:0] half [4];
  logic [31:0] chip_word [4];
  logic [8:0]  in_phase [8];
  logic [8:0]  quadrature [8];

  // pass taken by the scheduler
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_start <= '0;
      pending_phase <= 1'b0;
    end else if (pass_valid && pass_ready) begin
      pending_start <= pass_start;
      pending_phase <= pass_phase;
    end
  end

  // read addresses
  // chip w sits in bank w[1:0] at word w[9:2], so the banks below the start chip's bank read the next word.
  assign issue_word = read_first ? pending_start[9:2] : next_word;
  assign issue_word_after = issue_word + 8'd1;
  assign issue_rotation = read_first ? pending_start[1:0] : beat_rotation[1:0];
  assign issue_phase = read_first ? pending_phase : beat_phase[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_word <= '0;
    end else if (read_issue) begin
      next_word <= issue_word_after;
    end
  end

  // bank requests, the write goes first
  // the read issue already waits for a write cycle, so the two never meet here.
  // the check also waits for the reset port, because its synchronizer can power up released and leave the flops at
  // their start values for two cycles
  read_write_apart: assert property (
    @(posedge clk) disable iff (!rst_n || !port_rst_n) !(read_issue && buffer_write)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_enable <= '0;
      request_write <= 1'b0;
      request_data <= '0;
      for (int b = 0; b < 4; b++) begin
        request_address[b] <= '0;
      end
    end else begin
      request_write <= buffer_write;
      request_data <= buffer_write_data;
      for (int b = 0; b < 4; b++) begin
        if (buffer_write) begin
          request_enable[b] <= buffer_write_pos[1:0] == 2'(b);
          request_address[b] <= buffer_write_pos[9:2];
        end else begin
          request_enable[b] <= read_issue;
          request_address[b] <= (2'(b) < issue_rotation) ? issue_word_after : issue_word;
        end
      end
    end
  end

  sram_sp #(
    .WORDS (256)
  ) u_sbuf_bank0 (
    .clk        (clk),
    .enable     (request_enable[0]),
    .write      (request_write),
    .address    (request_address[0]),
    .write_data (request_data),
    .write_mask ({64{1'b1}}),
    .read_data  (bank_read[0])
  );

  sram_sp #(
    .WORDS (256)
  ) u_sbuf_bank1 (
    .clk        (clk),
    .enable     (request_enable[1]),
    .write      (request_write),
    .address    (request_address[1]),
    .write_data (request_data),
    .write_mask ({64{1'b1}}),
    .read_data  (bank_read[1])
  );

  sram_sp #(
    .WORDS (256)
  ) u_sbuf_bank2 (
    .clk        (clk),
    .enable     (request_enable[2]),
    .write      (request_write),
    .address    (request_address[2]),
    .write_data (request_data),
    .write_mask ({64{1'b1}}),
    .read_data  (bank_read[2])
  );

  sram_sp #(
    .WORDS (256)
  ) u_sbuf_bank3 (
    .clk        (clk),
    .enable     (request_enable[3]),
    .write      (request_write),
    .address    (request_address[3]),
    .write_data (request_data),
    .write_mask ({64{1'b1}}),
    .read_data  (bank_read[3])
  );

  // beat tags along the read pipeline
  // index 0 is the request cycle and index 4 the despreader input. the request-cycle phase and rotation
  // also hold the current pass's values for the reads that follow its first.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= '0;
      beat_first <= '0;
      beat_last <= '0;
      beat_phase <= '0;
      beat_rotation <= '0;
    end else begin
      beat_valid <= {beat_valid[3:0], read_issue};
      beat_first <= {beat_first[3:0], read_first};
      beat_last <= {beat_last[3:0], read_last};
      beat_phase <= {beat_phase[1:0], issue_phase};
      beat_rotation <= {beat_rotation[5:0], issue_rotation};
    end
  end

  // half-chip phase select
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 4; b++) begin
        half[b] <= '0;
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        half[b] <= beat_phase[2] ? bank_read[b][63:32] : bank_read[b][31:0];
      end
    end
  end

  // corner rotation, I+Q and I-Q
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      chip_word[j] = half[2'(beat_rotation[7:6] + 2'(j))];
      for (int a = 0; a < 2; a++) begin
        in_phase[2 * j + a] = {chip_word[j][16 * a + 7], chip_word[j][16 * a +: 8]};
        quadrature[2 * j + a] = {chip_word[j][16 * a + 15], chip_word[j][16 * a + 8 +: 8]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_plus <= '0;
      sample_minus <= '0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        sample_plus[9 * k +: 9] <= in_phase[k] + quadrature[k];
        sample_minus[9 * k +: 9] <= in_phase[k] - quadrature[k];
      end
    end
  end

  assign code_advance = beat_valid[3];
  assign code_restart = beat_first[3];
  assign sample_valid = beat_valid[4];
  assign sample_first = beat_first[4];
  assign sample_last = beat_last[4];

endmodule
