module sample_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        memory_rst_n,
  input  logic        test_enable,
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
  output logic [71:0] sample_minus,

  input  logic [25:0] bist_drive,
  input  logic [3:0]  bist_invert,
  output logic [3:0]  bist_mismatch,
  output logic [3:0]  bist_fail
);

  logic [9:0]  pending_start;
  logic        pending_phase;
  logic [7:0]  next_word;
  logic [7:0]  issue_word;
  logic [1:0]  issue_rotation;
  logic        issue_phase;
  logic [9:0]  issue_chip;
  logic [1:0]  slot_offset [4];
  logic [9:0]  slot_chip [4];
  logic [1:0]  slot_bank [4];
  logic [3:0]  slot_read;
  logic [3:0]  read_enable;
  logic [7:0]  read_address [4];
  logic [3:0]  write_enable;
  logic [7:0]  write_address [4];
  logic [63:0] write_words;

  logic [3:0]  request_enable;
  logic        request_write;
  logic [7:0]  request_address [4];
  logic [63:0] request_data;
  logic        request_odd;
  logic        data_load;
  logic        data_clk;
  logic [63:0] request_mask;
  logic [63:0] bank_read [4];

  logic [4:0]  beat_valid;
  logic [4:0]  beat_first;
  logic [4:0]  beat_last;
  logic [2:0]  beat_phase;
  logic [2:0]  beat_upper;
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

  // beat chips
  // slot s of a beat holds the one of its four chips with w[1:0] == s. chip w of phase p is kept in bank
  // {w[2] ^ p, w[1]} at word {p, w[9:3]}, in the upper half when w is odd, so a slot always reads the same
  // half of one of two banks.
  assign issue_word = read_first ? pending_start[9:2] : next_word;
  assign issue_rotation = read_first ? pending_start[1:0] : beat_rotation[1:0];
  assign issue_phase = read_first ? pending_phase : beat_phase[0];
  assign issue_chip = {issue_word, issue_rotation};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_word <= '0;
    end else if (read_issue) begin
      next_word <= issue_word + 8'd1;
    end
  end

  // a beat after the first that starts on an odd chip finds that chip in the word that the beat before read
  // for its last chip. the bank is not read in between, so its pin register still holds the word.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slot_offset[s] = 2'(s) - issue_rotation;
      slot_chip[s] = issue_chip + {8'd0, slot_offset[s]};
      slot_bank[s] = {slot_chip[s][2] ^ issue_phase, slot_chip[s][1]};
      slot_read[s] = read_first || !issue_rotation[0] || 2'(s) != issue_rotation;
    end
    for (int b = 0; b < 4; b++) begin
      read_enable[b] = 1'b0;
      read_address[b] = {issue_phase, slot_chip[2 * (b % 2)][9:3]};
      for (int k = 0; k < 2; k++) begin
        if (slot_read[2 * (b % 2) + k] && slot_bank[2 * (b % 2) + k] == 2'(b)) begin
          read_enable[b] = read_issue;
          read_address[b] = {issue_phase, slot_chip[2 * (b % 2) + k][9:3]};
        end
      end
    end
  end

  // write words
  // a chip writes its phase 0 half to bank {w[2], w[1]} and its phase 1 half to the bank two above, so banks 0
  // and 1 take one phase and banks 2 and 3 the other, each in the half that w[0] selects.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      write_enable[b] = buffer_write && (b % 2) == int'(buffer_write_pos[1]);
      write_address[b] = {1'(b / 2) ^ buffer_write_pos[2], buffer_write_pos[9:3]};
    end
  end

  assign write_words = buffer_write_pos[2] ? {buffer_write_data[31:0], buffer_write_data[63:32]} : buffer_write_data;

  // bank requests, the write goes first
  // the read issue already waits for a write cycle, so the two never meet here.
  // the check also waits for the reset port, because its synchronizer can power up released and leave the flops at
  // their start values for two cycles
  read_write_apart: assert property (
    @(posedge clk) disable iff (!rst_n || !port_rst_n) !(read_issue && buffer_write)
  );

  // address, data and mask pins change only with an access
  // the data gate opens during the core reset too, so that the reset reaches its flops without a falling edge
  assign data_load = buffer_write;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_load | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_data <= '0;
      request_odd <= 1'b0;
    end else begin
      request_data <= write_words;
      request_odd <= buffer_write_pos[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_enable <= '0;
      request_write <= 1'b0;
      for (int b = 0; b < 4; b++) begin
        request_address[b] <= '0;
      end
    end else begin
      request_write <= buffer_write;
      request_enable <= write_enable | read_enable;
      for (int b = 0; b < 4; b++) begin
        if (write_enable[b]) begin
          request_address[b] <= write_address[b];
        end else if (read_enable[b]) begin
          request_address[b] <= read_address[b];
        end
      end
    end
  end

  assign request_mask = {{32{request_odd}}, {32{~request_odd}}};

  // data and mask load only for a write, and a bank's address only for its own access
  data_gate_used: assert property (
    @(posedge clk) disable iff (!rst_n || !port_rst_n) $past(data_load && rst_n) |-> request_write
  ) else $error("sample write data gate open in a cycle before no write");

  for (genvar b = 0; b < 4; b++) begin : address_check
    address_load_used: assert property (
      @(posedge clk) disable iff (!rst_n || !port_rst_n) $past(rst_n) && $changed(request_address[b]) |-> request_enable[b]
    ) else $error("sample bank %0d address changed in a cycle without its access", b);
  end

  sram_sp #(
    .WORDS (256)
  ) u_sbuf_bank0 (
    .clk         (clk),
    .rst_n       (memory_rst_n),
    .port_rst_n  (port_rst_n),
    .test_enable (test_enable),
    .enable      (request_enable[0]),
    .write       (request_write),
    .address     (request_address[0]),
    .write_data  ({2{request_data[31:0]}}),
    .write_mask  (request_mask),
    .read_data   (bank_read[0]),
    .bist_drive    (bist_drive),
    .bist_invert   (bist_invert[0]),
    .bist_mismatch (bist_mismatch[0]),
    .bist_fail     (bist_fail[0])
  );

  sram_sp #(
    .WORDS (256)
  ) u_sbuf_bank1 (
    .clk         (clk),
    .rst_n       (memory_rst_n),
    .port_rst_n  (port_rst_n),
    .test_enable (test_enable),
    .enable      (request_enable[1]),
    .write       (request_write),
    .address     (request_address[1]),
    .write_data  ({2{request_data[31:0]}}),
    .write_mask  (request_mask),
    .read_data   (bank_read[1]),
    .bist_drive    (bist_drive),
    .bist_invert   (bist_invert[1]),
    .bist_mismatch (bist_mismatch[1]),
    .bist_fail     (bist_fail[1])
  );

  sram_sp #(
    .WORDS (256)
  ) u_sbuf_bank2 (
    .clk         (clk),
    .rst_n       (memory_rst_n),
    .port_rst_n  (port_rst_n),
    .test_enable (test_enable),
    .enable      (request_enable[2]),
    .write       (request_write),
    .address     (request_address[2]),
    .write_data  ({2{request_data[63:32]}}),
    .write_mask  (request_mask),
    .read_data   (bank_read[2]),
    .bist_drive    (bist_drive),
    .bist_invert   (bist_invert[2]),
    .bist_mismatch (bist_mismatch[2]),
    .bist_fail     (bist_fail[2])
  );

  sram_sp #(
    .WORDS (256)
  ) u_sbuf_bank3 (
    .clk         (clk),
    .rst_n       (memory_rst_n),
    .port_rst_n  (port_rst_n),
    .test_enable (test_enable),
    .enable      (request_enable[3]),
    .write       (request_write),
    .address     (request_address[3]),
    .write_data  ({2{request_data[63:32]}}),
    .write_mask  (request_mask),
    .read_data   (bank_read[3]),
    .bist_drive    (bist_drive),
    .bist_invert   (bist_invert[3]),
    .bist_mismatch (bist_mismatch[3]),
    .bist_fail     (bist_fail[3])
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
      beat_upper <= '0;
      beat_rotation <= '0;
    end else begin
      beat_valid <= {beat_valid[3:0], read_issue};
      beat_first <= {beat_first[3:0], read_first};
      beat_last <= {beat_last[3:0], read_last};
      beat_phase <= {beat_phase[1:0], issue_phase};
      beat_upper <= {beat_upper[1:0], issue_chip[2] ^ issue_phase};
      beat_rotation <= {beat_rotation[5:0], issue_rotation};
    end
  end

  // slot select
  // a slot below the beat's first chip holds a chip of the next four, whose bank differs in its upper bit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        half[s] <= '0;
      end
    end else begin
      for (int s = 0; s < 4; s++) begin
        half[s] <= bank_read[{beat_upper[2] ^ (2'(s) < beat_rotation[5:4]), 1'(s / 2)}][32 * (s % 2) +: 32];
      end
    end
  end

  // each bank read in a beat holds a word that the slot select takes two cycles later
  for (genvar b = 0; b < 4; b++) begin : bank_check
    logic [3:0] taken;

    // the held slot of a later beat of an odd pass takes its word from the beat before
    for (genvar s = 0; s < 4; s++) begin : slot
      assign taken[s] = (s / 2) == (b % 2) && (beat_upper[2] ^ (2'(s) < beat_rotation[5:4])) == 1'(b / 2)
                        && !(beat_rotation[4] && !beat_first[2] && 2'(s) == beat_rotation[5:4]);
    end

    bank_read_used: assert property (
      @(posedge clk) disable iff (!rst_n || !port_rst_n) $past(request_enable[b] && !request_write, 2) |-> (|taken)
    ) else $error("sample bank %0d read in a beat that takes none of its words", b);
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
