module cfg_regs #(
  parameter int NUM_CHANNELS = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         apb_rst_n,
  input  logic         path_valid_rst_n,
  input  logic         test_enable,
  input  logic         test_mode,

  input  logic         request_toggle,
  input  logic [13:0]  address,
  input  logic         write,
  input  logic [31:0]  write_data,
  output logic         acknowledge_toggle,
  output logic [31:0]  read_data,
  output logic         error,

  input  logic         input_waiting,
  input  logic         result_valid,
  input  logic [31:0]  dropped_count,
  output logic         dropped_clear,
  output logic         dropped_read,

  output logic         table_apb_request,
  output logic         table_apb_write,
  output logic [7:0]   table_apb_address,
  output logic [63:0]  table_apb_write_data,
  output logic [63:0]  table_apb_write_mask,
  input  logic         table_apb_done,
  input  logic [63:0]  table_apb_read_data,

  output logic         user_apb_request,
  output logic         user_apb_write,
  output logic [8:0]   user_apb_address,
  output logic [63:0]  user_apb_write_data,
  output logic [63:0]  user_apb_write_mask,
  input  logic         user_apb_done,
  input  logic [63:0]  user_apb_read_data,

  output logic [3:0]   est_shift,
  output logic [3:0]   amp_shift,
  output logic [3:0]   noise_shift,
  output logic [191:0] cell_timing,
  output logic [215:0] cell_xstate,
  output logic [383:0] cell_codes,
  output logic [95:0]  path_valid,
  output logic [11:0]  config_written,
  input  logic [11:0]  config_taken,
  input  logic [11:0]  path_hold,
  input  logic [11:0]  move_hold,
  input  logic         config_hold,

  output logic         bist_start,
  output logic [6:0]   bist_invert,
  input  logic         bist_busy,
  input  logic         bist_done,
  input  logic [6:0]   bist_fail,
  input  logic         bist_capture_valid,
  input  logic [2:0]   bist_capture_macro,
  input  logic [3:0]   bist_capture_element,
  input  logic [8:0]   bist_capture_address
);

  localparam logic [31:0] ID_VALUE = 32'h4644_5043;
  localparam logic [3:0] REVISION = 4'd1;
  localparam logic [15:0] LAST_FRAME_CHIP = 16'd38399;
  localparam logic [7:0] FIRST_PATH_WORD = 8'd96;
  localparam logic [8:0] USERS = 9'(120 * (NUM_CHANNELS - 1));

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    ANSWER,
    MEMORY
  } state_t;

  // handshake reset from either domain
  logic handshake_rst_n;
  logic request_sync;

  assign handshake_rst_n = rst_n & apb_rst_n;

  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (handshake_rst_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  // access capture
  state_t      state;
  logic        live;
  logic [13:2] access_address;
  logic        access_write;
  logic [31:0] access_data;
  logic        start;

  assign start = (state == IDLE) & (request_sync != acknowledge_toggle);

  always_ff @(posedge clk) begin
    if (start) begin
      access_address <= address[13:2];
      access_write <= write;
      access_data <= write_data;
    end
  end

  // address decode
  logic [3:0] cell_index;
  logic [6:0] path_index;
  logic       global_hit;
  logic       cell_hit;
  logic       timing_hit;
  logic       xstate_hit;
  logic       codes_hit;
  logic       path_hit;
  logic       estimate_hit;
  logic       user_hit;
  logic       user_control;
  logic       bist_hit;
  logic       memory_refused;
  logic       read_only;
  logic       out_of_range;
  logic       access_error;
  logic       register_write;
  logic       held;

  assign cell_index = access_address[9:6];
  assign path_index = {cell_index, access_address[4:2]};
  assign global_hit = (access_address[13:5] == 9'd0) & (access_address[4:2] <= 3'd4);
  assign cell_hit = (access_address[13:10] == 4'b0001) & (cell_index < 4'd12);
  assign timing_hit = cell_hit & (access_address[5:2] == 4'd0);
  assign xstate_hit = cell_hit & (access_address[5:2] == 4'd1);
  assign codes_hit = cell_hit & (access_address[5:2] == 4'd2);
  assign path_hit = cell_hit & access_address[5];
  assign estimate_hit = (access_address[13:10] == 4'b0110) & (access_address[9:3] < 7'd96);
  assign user_hit = access_address[13] & (access_address[12:4] < USERS) & (access_address[3:2] != 2'd3);
  assign user_control = access_address[3:2] == 2'd0;
  assign bist_hit = (access_address[13:5] == 9'd1) & (access_address[4:2] <= 3'd2);

  // the memories are on their self-test pins while a test runs
  assign memory_refused = bist_busy & (path_hit | estimate_hit | user_hit);

  // ID, PARAMS and PASSES, the self-test status, and the user filter words, are read only
  assign read_only = (global_hit & ((access_address[4:2] <= 3'd1) | (access_address[4:2] == 3'd4)))
                   | (bist_hit & (access_address[4:2] != 3'd0)) | (user_hit & ~user_control);
  assign out_of_range = timing_hit & (access_data[15:0] > LAST_FRAME_CHIP);
  assign access_error = ~(global_hit | bist_hit | timing_hit | xstate_hit | codes_hit | path_hit | estimate_hit | user_hit)
                      | (access_write & (read_only | out_of_range)) | memory_refused;
  assign register_write = (state == DECODE) & live & access_write & ~access_error & ~held;

  // staged configuration, clock gated per register
  // every gate here opens during the APB reset. its synchronizer can power up low, and a flop behind a closed
  // gate then sees neither a reset edge nor a clock edge in simulation and keeps its start value
  logic [3:0] filter_est;
  logic [3:0] filter_amp;
  logic [3:0] filter_noise;
  logic       filter_gated_clk;

  clock_gate u_filter_gate (
    .clk         (clk),
    .enable      ((register_write & global_hit & (access_address[4:2] == 3'd2)) | ~apb_rst_n),
    .test_enable (test_enable),
    .gated_clk   (filter_gated_clk)
  );

  always_ff @(posedge filter_gated_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      filter_est <= '0;
      filter_amp <= '0;
      filter_noise <= '0;
    end else begin
      filter_est <= access_data[3:0];
      filter_amp <= access_data[11:8];
      filter_noise <= access_data[19:16];
    end
  end

  assign est_shift = filter_est;
  assign amp_shift = filter_amp;
  assign noise_shift = filter_noise;

  localparam int CODE_BITS = 8 * (NUM_CHANNELS - 1);

  // a move that waits for its slot copies the cell's x state and codes once the slot is free, as they stood at its
  // boundary chip, so an APB reset in the wait keeps them until the copy (clear_owed) and clears them in the cycle
  // after it. Reads give the reset value meanwhile, and writes wait until the clear is done. The words' reset is a
  // register, so it comes one cycle after apb_rst_n. A boundary in that cycle copies the old words, but its path
  // enables and timing are already clear, so no pass reads them
  logic [11:0] clear_owed;
  logic [11:0] words_clearing;

  for (genvar c = 0; c < 12; c++) begin : cells
    logic        cell_write;
    logic        timing_clk;
    logic        xstate_clk;
    logic        codes_clk;
    logic [15:0] timing;
    logic [17:0] xstate;
    logic [CODE_BITS-1:0] codes;
    logic        words_reset_n;
    logic        words_rst_n;

    assign cell_write = register_write & (cell_index == 4'(c));

    always_ff @(posedge clk) begin
      clear_owed[c] <= move_hold[c] & (clear_owed[c] | ~apb_rst_n);
      words_reset_n <= move_hold[c] | (apb_rst_n & ~clear_owed[c]);
    end

    // scan reaches the words through the reset port alone
    assign words_rst_n = test_mode ? apb_rst_n : words_reset_n;
    assign words_clearing[c] = clear_owed[c] | ~words_reset_n;

    clock_gate u_timing_gate (
      .clk         (clk),
      .enable      ((cell_write & timing_hit) | ~apb_rst_n),
      .test_enable (test_enable),
      .gated_clk   (timing_clk)
    );

    clock_gate u_xstate_gate (
      .clk         (clk),
      .enable      ((cell_write & xstate_hit) | ~words_rst_n),
      .test_enable (test_enable),
      .gated_clk   (xstate_clk)
    );

    clock_gate u_codes_gate (
      .clk         (clk),
      .enable      ((cell_write & codes_hit) | ~words_rst_n),
      .test_enable (test_enable),
      .gated_clk   (codes_clk)
    );

    always_ff @(posedge timing_clk or negedge apb_rst_n) begin
      if (!apb_rst_n) begin
        timing <= '0;
      end else begin
        timing <= access_data[15:0];
      end
    end

    always_ff @(posedge xstate_clk or negedge words_rst_n) begin
      if (!words_rst_n) begin
        xstate <= '0;
      end else begin
        xstate <= access_data[17:0];
      end
    end

    always_ff @(posedge codes_clk or negedge words_rst_n) begin
      if (!words_rst_n) begin
        codes <= '0;
      end else begin
        codes <= access_data[CODE_BITS-1:0];
      end
    end

    assign cell_timing[16*c +: 16] = timing;
    assign cell_xstate[18*c +: 18] = xstate;
    assign cell_codes[32*c +: 32] = 32'(codes);
  end

  // staged path words live in the path table. a word whose valid flop is clear reads as its reset value, so that
  // the APB reset clears all 96 at once. A memory self-test holds them clear from its start, because it
  // overwrites the words.
  logic path_write_done;

  assign path_write_done = table_apb_request & table_apb_done & path_hit & access_write & live;

  for (genvar q = 0; q < 96; q++) begin : paths
    always_ff @(posedge clk or negedge path_valid_rst_n) begin
      if (!path_valid_rst_n) begin
        path_valid[q] <= 1'b0;
      end else if (path_write_done & (path_index == 7'(q))) begin
        path_valid[q] <= 1'b1;
      end
    end
  end

  // a cell whose registers were written takes a new slot at its next boundary
  for (genvar c = 0; c < 12; c++) begin : written
    logic cell_write;

    assign cell_write = (register_write & (cell_index == 4'(c)) & (timing_hit | xstate_hit | codes_hit))
                      | (path_write_done & (cell_index == 4'(c)));

    always_ff @(posedge clk or negedge apb_rst_n) begin
      if (!apb_rst_n) begin
        config_written[c] <= 1'b1;
      end else if (cell_write) begin
        config_written[c] <= 1'b1;
      end else if (config_taken[c]) begin
        config_written[c] <= 1'b0;
      end
    end
  end

  // passes since core reset
  // the gate opens during the core reset too, so that the reset reaches the count without a falling edge
  logic [31:0] passes;
  logic        passes_clk;

  clock_gate u_passes_gate (
    .clk         (clk),
    .enable      (result_valid | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (passes_clk)
  );

  always_ff @(posedge passes_clk or negedge rst_n) begin
    if (!rst_n) begin
      passes <= '0;
    end else begin
      passes <= passes + 32'd1;
    end
  end

  // self-test control
  // a write while a test runs changes nothing, so the invert field holds for the whole test
  logic bist_write;
  logic invert_clk;

  assign bist_write = register_write & bist_hit & ~bist_busy;
  assign bist_start = bist_write & access_data[0];

  clock_gate u_invert_gate (
    .clk         (clk),
    .enable      (bist_write | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (invert_clk)
  );

  always_ff @(posedge invert_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_invert <= '0;
    end else begin
      bist_invert <= access_data[14:8];
    end
  end

  // register read data, registered because the select fans out over the whole register file
  logic [31:0] register_value;
  logic [31:0] register_read;
  logic        register_clk;

  always_comb begin
    register_value = '0;
    if (global_hit) begin
      case (access_address[4:2])
        3'd0: register_value = ID_VALUE;
        3'd1: register_value = {24'd0, REVISION, 4'(NUM_CHANNELS)};
        3'd2: register_value = {12'd0, filter_noise, 4'd0, filter_amp, 4'd0, filter_est};
        3'd3: register_value = dropped_count;
        default: register_value = passes;
      endcase
    end else if (bist_hit) begin
      case (access_address[3:2])
        2'd0: register_value = {17'd0, bist_invert, 7'd0, bist_busy};
        2'd1: register_value = {23'd0, bist_fail, bist_done, bist_busy};
        default: register_value = {bist_capture_valid, 12'd0, bist_capture_macro, bist_capture_element, 3'd0,
                                   bist_capture_address};
      endcase
    end else if (timing_hit) begin
      register_value = {16'd0, cell_timing[16*cell_index +: 16]};
    end else if (xstate_hit & ~clear_owed[cell_index]) begin
      register_value = {14'd0, cell_xstate[18*cell_index +: 18]};
    end else if (codes_hit & ~clear_owed[cell_index]) begin
      register_value = cell_codes[32*cell_index +: 32];
    end
  end

  clock_gate u_register_gate (
    .clk         (clk),
    .enable      (state == DECODE),
    .test_enable (test_enable),
    .gated_clk   (register_clk)
  );

  always_ff @(posedge register_clk) begin
    register_read <= register_value;
  end

  // an access to a cell's path words waits while its boundary work takes them, and a write of a cell or path
  // register waits while a chip event waits, so that a held boundary takes no write that completes after its chip.
  // A write of a cell register also waits while a move of that cell waits for its slot, since the move copies the
  // staged words only once the slot is free, and while an APB reset in that wait clears the words after the copy.
  // Each wait ends before the path table takes the access, which then always completes.
  assign held = ~access_error & ((path_hit & path_hold[cell_index])
                                 | (access_write & (timing_hit | xstate_hit | codes_hit)
                                    & (move_hold[cell_index] | words_clearing[cell_index]))
                                 | (config_hold & access_write & (timing_hit | xstate_hit | codes_hit | path_hit)));

  // memory words
  logic [31:0] memory_value;
  logic        table_access;

  assign table_apb_request = table_access;
  assign table_apb_write = access_write;

  always_comb begin
    if (path_hit) begin
      table_apb_address = FIRST_PATH_WORD + {1'b0, path_index};
      table_apb_write_data = {54'd0, access_data[31], access_data[8:0]};
      table_apb_write_mask = {54'd0, 10'h3FF};
    end else begin
      table_apb_address = {1'b0, access_address[9:3]};
      table_apb_write_data = access_address[2] ? {32'd0, access_data} : {access_data, 32'd0};
      table_apb_write_mask = access_address[2] ? {32'd0, 32'hFFFF_FFFF} : {32'hFFFF_FFFF, 32'd0};
    end
  end

  // a control write sets the start flag to the written enable
  assign user_apb_address = access_address[12:4];
  assign user_apb_write = access_write;
  assign user_apb_write_data = {access_data[31], access_data[31], access_data[11:0], 50'd0};
  assign user_apb_write_mask = {14'h3FFF, 50'd0};

  always_comb begin
    memory_value = '0;
    if (path_hit) begin
      if (path_valid[path_index]) begin
        memory_value = {table_apb_read_data[9], 22'd0, table_apb_read_data[8:0]};
      end
    end else if (estimate_hit) begin
      memory_value = access_address[2] ? table_apb_read_data[31:0] : table_apb_read_data[63:32];
    end else begin
      case (access_address[3:2])
        2'd0: memory_value = {user_apb_read_data[63:62], 18'd0, user_apb_read_data[61:50]};
        2'd1: memory_value = {16'd0, user_apb_read_data[49:34]};
        default: memory_value = {8'd0, user_apb_read_data[33:10]};
      endcase
    end
  end

  // access sequence
  logic memory_done;
  logic finish;
  logic dropped_hit;

  assign memory_done = (table_apb_request & table_apb_done) | (user_apb_request & user_apb_done);
  assign finish = (state == ANSWER) | ((state == MEMORY) & memory_done);
  assign dropped_hit = global_hit & (access_address[4:2] == 3'd3);

  // revision 1: a live read of DROPPED clears it at the edge that ends DECODE, the edge at which register_read
  // takes its value; a write still clears it through the registered dropped_clear at the end of the answer cycle
  assign dropped_read = (state == DECODE) & ~access_write & dropped_hit & live;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      table_access <= 1'b0;
      user_apb_request <= 1'b0;
      dropped_clear <= 1'b0;
    end else begin
      dropped_clear <= register_write & dropped_hit;
      case (state)
        IDLE: begin
          if (start) begin
            state <= DECODE;
          end
        end
        // an APB reset ends an access that has not reached a memory, also one that a hold keeps here
        DECODE: begin
          if (~live) begin
            state <= IDLE;
          end else if (held) begin
            state <= DECODE;
          end else if (access_error | ~(estimate_hit | path_hit | user_hit)) begin
            state <= ANSWER;
          end else begin
            state <= MEMORY;
            table_access <= estimate_hit | path_hit;
            user_apb_request <= user_hit;
          end
        end
        ANSWER: begin
          state <= IDLE;
        end
        default: begin
          if (memory_done) begin
            state <= IDLE;
            table_access <= 1'b0;
            user_apb_request <= 1'b0;
          end
        end
      endcase
    end
  end

  // longest input wait
  // INPUT_WAIT is decoded apart from the register file and answered at the end of the access, so the register
  // select behind access_address keeps its depth. The count never passes the longest wait, so the longest wait
  // grows by one in each cycle in which the running wait reaches it.
  logic        wait_hit;
  logic        wait_clear;
  logic        wait_saturated;
  logic        wait_longer;
  logic [15:0] wait_count;
  logic [15:0] wait_longest;

  assign wait_hit = access_address == 12'd5;
  // revision 1: a write clears in DECODE, and a live read at the edge that ends the answer cycle, where read_data
  // takes wait_longest
  assign wait_clear = ((state == DECODE) & live & access_write & wait_hit) | (finish & live & wait_hit & ~access_write);
  assign wait_saturated = &wait_count;
  assign wait_longer = input_waiting & ~wait_saturated & (wait_count == wait_longest);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_count <= '0;
      wait_longest <= '0;
    end else if (wait_clear) begin
      wait_count <= '0;
      wait_longest <= '0;
    end else begin
      wait_count <= {16{input_waiting}} & (wait_count + {15'd0, ~wait_saturated});
      wait_longest <= wait_longest + {15'd0, wait_longer};
    end
  end

  // an APB reset during a memory access lets the access finish but must not answer it, because the bridge has forgotten it
  always_ff @(posedge clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      live <= 1'b0;
      acknowledge_toggle <= 1'b0;
    end else if (start) begin
      live <= 1'b1;
    end else if (finish & live) begin
      live <= 1'b0;
      acknowledge_toggle <= ~acknowledge_toggle;
    end
  end

  // answer of the register file and the memories
  // kept as a net of its own, so that the change on the routed layout puts the INPUT_WAIT select in front of
  // the answer register without rebuilding the memory and register selects behind it
  (* keep *) logic [31:0] answer_value;

  always_comb begin
    if (access_error | access_write) begin
      answer_value = '0;
    end else if (state == MEMORY) begin
      answer_value = memory_value;
    end else begin
      answer_value = register_read;
    end
  end

  // the answer has no reset, because a core reset can arrive while the bridge is still sampling it
  always_ff @(posedge clk) begin
    if (finish & live) begin
      error <= access_error & ~wait_hit;
      if (wait_hit & ~access_write) begin
        read_data <= {16'd0, wait_longest};
      end else begin
        read_data <= answer_value;
      end
    end
  end

endmodule
