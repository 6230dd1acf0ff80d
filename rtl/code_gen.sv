module code_gen (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        pass_valid,
  output logic        pass_ready,
  input  logic [7:0]  pass_symbol,
  input  logic [31:0] pass_codes,
  input  logic [17:0] pass_xstate,
  input  logic        buffer_write,
  output logic        read_issue,
  output logic        read_first,
  output logic        read_last,
  input  logic        code_advance,
  input  logic        code_restart,
  output logic [3:0]  chip_swap,
  output logic [19:0] chip_negate_real,
  output logic [19:0] chip_negate_imag
);

  // rows of M^256, the 256th power of the one-chip step of each register
  localparam logic [17:0] X_JUMP [18] = '{
    18'h00198, 18'h00330, 18'h00660, 18'h00cc0, 18'h01980, 18'h03300,
    18'h06600, 18'h0cc00, 18'h19800, 18'h33000, 18'h26081, 18'h0c183,
    18'h18306, 18'h3060c, 18'h20c99, 18'h019b3, 18'h03366, 18'h066cc
  };
  localparam logic [17:0] Y_JUMP [18] = '{
    18'h341d7, 18'h2870f, 18'h10abf, 18'h2157e, 18'h02e5d, 18'h05cba,
    18'h0b974, 18'h172e8, 18'h2e5d0, 18'h1cf01, 18'h39e02, 18'h338a5,
    18'h275eb, 18'h0ef77, 18'h1deee, 18'h3bddc, 18'h37f19, 18'h2fa93
  };

  // rows of M^2048, eight symbols in one cycle, so that the jump from symbol 0 ends within the pass before
  localparam logic [17:0] X_STRIDE [18] = '{
    18'h37028, 18'h2e0d1, 18'h1c123, 18'h38246, 18'h3040d, 18'h2089b,
    18'h011b7, 18'h0236e, 18'h046dc, 18'h08db8, 18'h11b70, 18'h236e0,
    18'h06d41, 18'h0da82, 18'h1b504, 18'h36a08, 18'h2d491, 18'h1a9a3
  };
  localparam logic [17:0] Y_STRIDE [18] = '{
    18'h084fc, 18'h109f8, 18'h213f0, 18'h02341, 18'h04682, 18'h08d04,
    18'h11a08, 18'h23410, 18'h06c81, 18'h0d902, 18'h1b204, 18'h36408,
    18'h2ccb1, 18'h19dc3, 18'h33b86, 18'h273ad, 18'h0e3fb, 18'h1c7f6
  };
  localparam logic [7:0] STRIDE_SYMBOLS = 8'd8;

  typedef enum logic [2:0] {
    SLOT_EMPTY,
    SLOT_LOAD,
    SLOT_JUMP,
    SLOT_READY,
    SLOT_ISSUED
  } slot_state_t;

  slot_state_t slot_state;
  logic [7:0]  slot_symbol;
  logic [17:0] slot_xstate;
  logic [31:0] slot_codes;

  logic [17:0] setup_x;
  logic [17:0] setup_y;
  logic [7:0]  setup_symbol;
  logic [17:0] jumped_x;
  logic [17:0] jumped_y;
  logic [17:0] strided_x;
  logic [17:0] strided_y;
  logic [7:0]  symbols_left;
  logic        stride;
  logic        setup_done;

  logic        reading;
  logic [5:0]  issue_count;
  logic        issue_first;
  logic        issue_next;

  logic [17:0] work_x;
  logic [17:0] work_y;
  logic [5:0]  work_beat;
  logic [31:0] work_codes;
  logic [17:0] beat_x;
  logic [17:0] beat_y;
  logic [5:0]  beat_index;
  logic [31:0] beat_codes;
  logic [21:0] x_run;
  logic [21:0] y_run;
  logic [3:0]  chip_i;
  logic [3:0]  chip_q;
  logic [15:0] chip_ovsf;
  logic [19:0] negate_real;
  logic [19:0] negate_imag;

  // the slot stays full until the pass's first beat reaches the working copy, which loads from it. the
  // next pass is therefore taken only after the despreader has moved its tags on.
  assign pass_ready = slot_state == SLOT_EMPTY;

  // pass slot
  // the slot, set-up and work gates open during the core reset too, so that the reset reaches their flops
  // without a falling edge
  logic slot_clk;
  logic setup_clk;
  logic work_clk;
  logic codes_clk;

  clock_gate u_slot_gate (
    .clk         (clk),
    .enable      ((pass_valid & pass_ready) | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_symbol <= '0;
      slot_xstate <= '0;
      slot_codes <= '0;
    end else begin
      slot_symbol <= pass_symbol;
      slot_xstate <= pass_xstate;
      slot_codes <= pass_codes;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_state <= SLOT_EMPTY;
    end else begin
      case (slot_state)
        SLOT_EMPTY: begin
          if (pass_valid) begin
            slot_state <= SLOT_LOAD;
          end
        end
        SLOT_LOAD: begin
          slot_state <= SLOT_JUMP;
        end
        SLOT_JUMP: begin
          if (setup_done) begin
            slot_state <= SLOT_READY;
          end
        end
        SLOT_READY: begin
          if (issue_first) begin
            slot_state <= SLOT_ISSUED;
          end
        end
        SLOT_ISSUED: begin
          if (code_restart) begin
            slot_state <= SLOT_EMPTY;
          end
        end
        default: begin
          slot_state <= SLOT_EMPTY;
        end
      endcase
    end
  end

  // code state at the pass's symbol
  // every pass starts from symbol 0, x from the slot's state and y with all ones, and jumps up to 18 strides and
  // 7 single symbols, within the 64 reads of the pass before
  assign setup_done = setup_symbol == slot_symbol;

  assign symbols_left = slot_symbol - setup_symbol;
  assign stride = symbols_left >= STRIDE_SYMBOLS;

  always_comb begin
    for (int r = 0; r < 18; r++) begin
      jumped_x[r] = ^(setup_x & X_JUMP[r]);
      jumped_y[r] = ^(setup_y & Y_JUMP[r]);
      strided_x[r] = ^(setup_x & X_STRIDE[r]);
      strided_y[r] = ^(setup_y & Y_STRIDE[r]);
    end
  end

  clock_gate u_setup_gate (
    .clk         (clk),
    .enable      ((slot_state == SLOT_LOAD) | ((slot_state == SLOT_JUMP) & ~setup_done) | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (setup_clk)
  );

  always_ff @(posedge setup_clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_x <= '0;
      setup_y <= '0;
      setup_symbol <= '0;
    end else if (slot_state == SLOT_LOAD) begin
      setup_x <= slot_xstate;
      setup_y <= '1;
      setup_symbol <= '0;
    end else if (stride) begin
      setup_x <= strided_x;
      setup_y <= strided_y;
      setup_symbol <= setup_symbol + STRIDE_SYMBOLS;
    end else begin
      setup_x <= jumped_x;
      setup_y <= jumped_y;
      setup_symbol <= setup_symbol + 8'd1;
    end
  end

  // read issue, a sample write takes the cycle
  assign issue_first = slot_state == SLOT_READY && !reading && !buffer_write;
  assign issue_next = reading && !buffer_write;
  assign read_issue = issue_first || issue_next;
  assign read_first = issue_first;
  assign read_last = issue_next && issue_count == 6'd63;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      issue_count <= '0;
    end else if (issue_first) begin
      reading <= 1'b1;
      issue_count <= 6'd1;
    end else if (issue_next) begin
      reading <= !read_last;
      issue_count <= issue_count + 6'd1;
    end
  end

  // working copy, one beat of four chips ahead of the despreader
  assign beat_x = code_restart ? setup_x : work_x;
  assign beat_y = code_restart ? setup_y : work_y;
  assign beat_index = code_restart ? 6'd0 : work_beat;
  assign beat_codes = code_restart ? slot_codes : work_codes;

  always_comb begin
    x_run[17:0] = beat_x;
    y_run[17:0] = beat_y;
    for (int m = 0; m < 4; m++) begin
      x_run[18 + m] = beat_x[7 + m] ^ beat_x[m];
      y_run[18 + m] = beat_y[10 + m] ^ beat_y[7 + m] ^ beat_y[5 + m] ^ beat_y[m];
    end
  end

  clock_gate u_work_gate (
    .clk         (clk),
    .enable      (code_advance | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (work_clk)
  );

  always_ff @(posedge work_clk or negedge rst_n) begin
    if (!rst_n) begin
      work_x <= '0;
      work_y <= '0;
      work_beat <= '0;
    end else begin
      work_x <= x_run[21:4];
      work_y <= y_run[21:4];
      work_beat <= beat_index + 6'd1;
    end
  end

  clock_gate u_codes_gate (
    .clk         (clk),
    .enable      (code_restart | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (codes_clk)
  );

  always_ff @(posedge codes_clk or negedge rst_n) begin
    if (!rst_n) begin
      work_codes <= '0;
    end else begin
      work_codes <= slot_codes;
    end
  end

  // scrambling and ovsf chips
  // chip index is 4 * beat + j, and bit k of the index meets bit 7 - k of the code number.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      chip_i[j] = x_run[j] ^ y_run[j];
      chip_q[j] = x_run[j + 4] ^ x_run[j + 6] ^ x_run[j + 15];
      for (int k = 5; k < 16; k++) begin
        if (k != 7) begin
          chip_q[j] = chip_q[j] ^ y_run[j + k];
        end
      end
    end
    for (int n = 0; n < 4; n++) begin
      for (int j = 0; j < 4; j++) begin
        chip_ovsf[4 * n + j] = 1'b0;
        for (int m = 0; m < 6; m++) begin
          chip_ovsf[4 * n + j] = chip_ovsf[4 * n + j] ^ (beat_codes[8 * n + 5 - m] & beat_index[m]);
        end
        chip_ovsf[4 * n + j] = chip_ovsf[4 * n + j] ^ (beat_codes[8 * n + 7] & j[0]) ^ (beat_codes[8 * n + 6] & j[1]);
      end
    end
  end

  // signs of the descrambled chip per channel, the cpich first
  // the real part is negated when o * sI = -1 and the imaginary part when o * sQ = +1.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      negate_real[j] = chip_i[j];
      negate_imag[j] = !chip_q[j];
      for (int n = 0; n < 4; n++) begin
        negate_real[4 * n + 4 + j] = chip_ovsf[4 * n + j] ^ chip_i[j];
        negate_imag[4 * n + 4 + j] = !(chip_ovsf[4 * n + j] ^ chip_q[j]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_swap <= '0;
      chip_negate_real <= '0;
      chip_negate_imag <= '0;
    end else begin
      chip_swap <= chip_i ^ chip_q;
      chip_negate_real <= negate_real;
      chip_negate_imag <= negate_imag;
    end
  end

endmodule
