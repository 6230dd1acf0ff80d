module pass_scheduler #(
  parameter int NUM_CHANNELS = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         chip_valid,
  input  logic [15:0]  chip_frame_pos,
  input  logic [9:0]   chip_write_pos,
  output logic         chip_ready,
  input  logic [191:0] cell_timing,
  input  logic [215:0] cell_xstate,
  input  logic [383:0] cell_codes,
  input  logic [863:0] path_delay,
  input  logic [95:0]  path_enable,
  output logic         pass_valid,
  input  logic         pass_ready,
  output logic [3:0]   pass_cell,
  output logic [2:0]   pass_path,
  output logic [7:0]   pass_symbol,
  output logic [9:0]   pass_start,
  output logic         pass_phase,
  output logic         pass_last,
  output logic         pass_first,
  output logic         pass_reload,
  output logic [31:0]  pass_codes,
  output logic [17:0]  pass_xstate
);

  localparam int CODE_BITS = 8 * (NUM_CHANNELS - 1);

  localparam int CELLS = 12;
  localparam int PATHS = 96;
  localparam int BANKS = 4;
  localparam int ROWS = 24;
  localparam int DEPTH = 96;
  localparam logic [7:0] SYMBOLS = 8'd150;
  localparam logic [7:0] LAST_SYMBOL = 8'd149;

  typedef struct packed {
    logic [3:0] cell_number;
    logic [2:0] path;
    logic [7:0] symbol;
    logic [9:0] start;
    logic       phase;
    logic       last;
    logic       first;
    logic       generation;
  } entry_t;

  // active configuration per cell
  logic [15:0] active_timing [CELLS];
  logic [17:0] active_xstate [CELLS];
  logic [31:0] active_codes [CELLS];
  logic [17:0] previous_xstate [CELLS];
  logic [31:0] previous_codes [CELLS];
  logic [8:0]  active_delay [PATHS];
  logic        active_enable [PATHS];
  logic        generation [CELLS];
  logic        reload_current [CELLS];
  logic        reload_previous [CELLS];
  logic        start_flag [PATHS];

  // pending flags are stored inverted, so that every register resets to 0
  logic        current_loaded [CELLS];
  logic        previous_loaded [CELLS];
  logic        start_taken [PATHS];
  logic [PATHS-1:0] start_clear;
  logic        issue;
  entry_t      head;
  logic        head_valid;
  logic [3:0]  push_valid;
  entry_t      push_entry [4];
  logic [2:0]  push_count;
  logic [CELLS-1:0] blocked;

  // chip scan control
  logic        scanning;
  logic [4:0]  scan_step;
  logic [3:0]  scan_cell;
  logic [15:0] frame_pos;
  logic [9:0]  write_pos;
  logic        advance;
  logic        boundary_fire;
  logic        fetch_fire;

  assign chip_ready = ~scanning;
  assign scan_cell = scan_step[4:1];

  // a cell number held to the table, so that no read lies past its end
  logic [3:0]  scan_index;
  assign scan_index = scan_cell < 4'd12 ? scan_cell : 4'd11;
  assign boundary_fire = scanning & ~scan_step[0] & advance;
  assign fetch_fire = scanning & scan_step[0] & advance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scanning <= 1'b0;
      scan_step <= '0;
    end else if (chip_valid) begin
      scanning <= 1'b1;
      scan_step <= '0;
    end else if (scanning & advance) begin
      scanning <= scan_step != 5'(2 * CELLS - 1);
      scan_step <= scan_step + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (chip_valid) begin
      frame_pos <= chip_frame_pos;
      write_pos <= chip_write_pos;
    end
  end

  // each cell's boundary is found one cycle before its turn, which keeps it off the scan stall path
  logic       boundary_ahead;
  logic [3:0] next_cell;

  assign next_cell = scan_cell + 4'd1;

  always_ff @(posedge clk) begin
    if (chip_valid) begin
      boundary_ahead <= chip_frame_pos[7:0] - active_timing[0][7:0] == 8'hFF;
    end else if (scanning & scan_step[0]) begin
      boundary_ahead <= frame_pos[7:0] - active_timing[next_cell][7:0] == 8'hFF;
    end
  end

  // boundary check and load
  logic [15:0] selected_active_timing;
  logic [15:0] selected_staged_timing;
  logic [15:0] selected_timing;
  logic        boundary;
  logic [8:0]  chip_difference;
  logic [8:0]  symbol_difference;
  logic [7:0]  symbol_index;
  logic [15:0] offset;
  logic [CELLS-1:0] load;

  assign selected_active_timing = active_timing[scan_index];
  assign selected_staged_timing = cell_timing[16*scan_index +: 16];
  assign boundary = boundary_ahead;
  assign selected_timing = boundary ? selected_staged_timing : selected_active_timing;

  // frame position less timing, modulo 38,400, as a symbol and a chip
  assign chip_difference = {1'b0, frame_pos[7:0]} - {1'b0, selected_timing[7:0]};
  assign symbol_difference = {1'b0, frame_pos[15:8]} - {1'b0, selected_timing[15:8]} - 9'(chip_difference[8]);
  assign symbol_index = symbol_difference[8] ? symbol_difference[7:0] + SYMBOLS : symbol_difference[7:0];

  always_ff @(posedge clk) begin
    if (boundary_fire) begin
      offset <= {symbol_index, chip_difference[7:0]};
    end
  end

  for (genvar c = 0; c < CELLS; c++) begin : cells
    logic        gated_clk;
    logic        copy_gated_clk;
    logic        timing_changed;
    logic        xstate_changed;
    logic        codes_changed;
    logic        rotate;
    logic [15:0] timing;
    logic [17:0] xstate;
    logic [CODE_BITS-1:0] codes;
    logic [17:0] xstate_before;
    logic [CODE_BITS-1:0] codes_before;
    logic        cell_generation;
    logic        issue_here;
    logic        issue_current;
    logic        push_here;
    logic [6:0]  queued_count [2];
    logic        reload_current_kept;
    logic        reload_previous_kept;
    logic        loaded_current;
    logic        loaded_previous;

    assign load[c] = boundary_fire & boundary & (scan_cell == 4'(c));
    assign timing_changed = cell_timing[16*c +: 16] != timing;
    assign xstate_changed = cell_xstate[18*c +: 18] != xstate;
    assign codes_changed = cell_codes[32*c +: CODE_BITS] != codes;

    // the generation moves on only when the cell configuration changes, so that the short symbol after a timing
    // change cannot bring back the generation of entries still queued from two boundaries before
    assign rotate = load[c] & (timing_changed | xstate_changed | codes_changed);

    // both gates open during reset. a synchronizer that powers up low gives the flops behind them no reset
    // edge, and in simulation they would then keep their start values through the whole reset
    clock_gate u_gate (
      .clk         (clk),
      .enable      (load[c] | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    clock_gate u_copy_gate (
      .clk         (clk),
      .enable      (rotate | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (copy_gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        timing <= '0;
        xstate <= '0;
        codes <= '0;
      end else begin
        timing <= cell_timing[16*c +: 16];
        xstate <= cell_xstate[18*c +: 18];
        codes <= cell_codes[32*c +: CODE_BITS];
      end
    end

    always_ff @(posedge copy_gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        xstate_before <= '0;
        codes_before <= '0;
        cell_generation <= 1'b0;
      end else begin
        xstate_before <= xstate;
        codes_before <= codes;
        cell_generation <= ~cell_generation;
      end
    end

    assign active_timing[c] = timing;
    assign active_xstate[c] = xstate;
    assign active_codes[c] = 32'(codes);
    assign previous_xstate[c] = xstate_before;
    assign previous_codes[c] = 32'(codes_before);
    assign generation[c] = cell_generation;

    for (genvar p = 0; p < 8; p++) begin : path
      localparam int Q = 8 * c + p;
      logic       start_set;
      logic       taken;
      logic [8:0] delay;
      logic       enable;

      assign start_set = load[c] & path_enable[Q] & (~enable | (path_delay[9*Q +: 9] != delay));

      always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
          delay <= '0;
          enable <= 1'b0;
        end else begin
          delay <= path_delay[9*Q +: 9];
          enable <= path_enable[Q];
        end
      end

      assign active_delay[Q] = delay;
      assign active_enable[Q] = enable;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          taken <= 1'b0;
        end else if (start_set) begin
          taken <= 1'b0;
        end else if (start_clear[Q]) begin
          taken <= 1'b1;
        end
      end

      assign start_taken[Q] = taken;
      assign start_flag[Q] = ~taken;
    end

    // a reload not yet taken stays pending, so a code change in a symbol without passes is not lost
    assign issue_here = issue & (head.cell_number == 4'(c));
    assign issue_current = head.generation == generation[c];
    assign push_here = (push_count != 3'd0) & (push_entry[0].cell_number == 4'(c));
    assign reload_current_kept = reload_current[c] & ~(issue_here & issue_current);
    assign reload_previous_kept = reload_previous[c] & ~(issue_here & ~issue_current);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        loaded_current <= 1'b0;
        loaded_previous <= 1'b0;
      end else begin
        loaded_current <= ~(reload_current_kept | (load[c] & (timing_changed | xstate_changed)));
        loaded_previous <= ~(rotate ? reload_current_kept : reload_previous_kept);
      end
    end

    assign current_loaded[c] = loaded_current;
    assign previous_loaded[c] = loaded_previous;

    assign reload_current[c] = ~current_loaded[c];
    assign reload_previous[c] = ~previous_loaded[c];

    // queued entries of each generation
    for (genvar g = 0; g < 2; g++) begin : parity
      logic [6:0] queued;
      logic [6:0] added;
      logic       removed;

      assign added = push_here & (push_entry[0].generation == 1'(g)) ? 7'(push_count) : 7'd0;
      assign removed = issue_here & (head.generation == 1'(g));

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          queued <= '0;
        end else begin
          queued <= queued + added - 7'(removed);
        end
      end

      assign queued_count[g] = queued;
    end

    // a change at a boundary that comes before the entries of two generations back have left must wait for them
    assign blocked[c] = (timing_changed | xstate_changed | codes_changed) & (queued_count[~cell_generation] != 7'd0);
  end

  // fetch the scanned cell
  logic [8:0]  fetch_delay [8];
  logic [7:0]  fetch_enable;
  logic [7:0]  fetch_first;
  logic        fetch_generation;
  logic [3:0]  fetch_cell;
  logic [7:0]  fetch_symbol_same;
  logic [7:0]  fetch_symbol_previous;
  logic [7:0]  fetch_chip_next;
  logic [9:0]  fetch_start;

  always_ff @(posedge clk) begin
    if (fetch_fire) begin
      for (int p = 0; p < 8; p++) begin
        fetch_delay[p] <= active_delay[8*scan_index + p];
        fetch_enable[p] <= active_enable[8*scan_index + p];
        fetch_first[p] <= start_flag[8*scan_index + p];
      end
      fetch_generation <= generation[scan_index];
      fetch_cell <= scan_cell;
      fetch_symbol_same <= offset[15:8];
      fetch_symbol_previous <= offset[15:8] == 8'd0 ? LAST_SYMBOL : offset[15:8] - 8'd1;
      fetch_chip_next <= offset[7:0] + 8'd1;
      fetch_start <= write_pos - 10'd255;
    end
  end

  // last enabled path by largest delay, higher path on ties
  logic [7:0] pair_best [4];
  logic [2:0] pair_path [4];
  logic       pair_enable [4];
  logic [7:0] quad_best [2];
  logic [2:0] quad_path [2];
  logic       quad_enable [2];
  logic [2:0] last_path;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (fetch_enable[2*i+1] & (~fetch_enable[2*i] | (fetch_delay[2*i+1][8:1] >= fetch_delay[2*i][8:1]))) begin
        pair_best[i] = fetch_delay[2*i+1][8:1];
        pair_path[i] = 3'(2*i+1);
      end else begin
        pair_best[i] = fetch_delay[2*i][8:1];
        pair_path[i] = 3'(2*i);
      end
      pair_enable[i] = fetch_enable[2*i+1] | fetch_enable[2*i];
    end
    for (int i = 0; i < 2; i++) begin
      if (pair_enable[2*i+1] & (~pair_enable[2*i] | (pair_best[2*i+1] >= pair_best[2*i]))) begin
        quad_best[i] = pair_best[2*i+1];
        quad_path[i] = pair_path[2*i+1];
      end else begin
        quad_best[i] = pair_best[2*i];
        quad_path[i] = pair_path[2*i];
      end
      quad_enable[i] = pair_enable[2*i+1] | pair_enable[2*i];
    end
    if (quad_enable[1] & (~quad_enable[0] | (quad_best[1] >= quad_best[0]))) begin
      last_path = quad_path[1];
    end else begin
      last_path = quad_path[0];
    end
  end

  // ready check, four paths a cycle
  logic         evaluating;
  logic         evaluate_half;
  logic [3:0]   evaluate_ready;
  entry_t       evaluate_entry [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evaluating <= 1'b0;
      evaluate_half <= 1'b0;
    end else if (advance) begin
      if (fetch_fire) begin
        evaluating <= 1'b1;
        evaluate_half <= 1'b0;
      end else begin
        evaluating <= evaluating & ~evaluate_half;
        evaluate_half <= 1'b1;
      end
    end
  end

  always_comb begin
    start_clear = '0;
    for (int i = 0; i < 4; i++) begin
      logic [2:0] p;
      logic [7:0] chips;
      p = {evaluate_half, 2'(i)};
      chips = fetch_delay[p][8:1];
      evaluate_ready[i] = evaluating & fetch_enable[p] & (chips == fetch_chip_next);
      evaluate_entry[i].cell_number = fetch_cell;
      evaluate_entry[i].path = p;
      evaluate_entry[i].symbol = chips == 8'd0 ? fetch_symbol_same : fetch_symbol_previous;
      evaluate_entry[i].start = fetch_start;
      evaluate_entry[i].phase = fetch_delay[p][0];
      evaluate_entry[i].last = p == last_path;
      evaluate_entry[i].first = fetch_first[p];
      evaluate_entry[i].generation = fetch_generation;
      if (fetch_cell < 4'd12) begin
        start_clear[{fetch_cell, p}] = evaluate_ready[i];
      end
    end
  end

  // push stage
  logic [1:0]   push_position [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_valid <= '0;
    end else begin
      push_valid <= advance ? evaluate_ready : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      push_entry <= evaluate_entry;
    end
  end

  assign push_position[0] = 2'd0;
  assign push_position[1] = 2'(push_valid[0]);
  assign push_position[2] = 2'(push_valid[0]) + 2'(push_valid[1]);
  assign push_position[3] = 2'(push_valid[0]) + 2'(push_valid[1]) + 2'(push_valid[2]);
  assign push_count = 3'(push_valid[0]) + 3'(push_valid[1]) + 3'(push_valid[2]) + 3'(push_valid[3]);

  // ready queue, four interleaved banks of 24 rows
  entry_t       queue [BANKS][ROWS];
  logic [4:0]   write_row;
  logic [1:0]   write_bank;
  logic [4:0]   read_row;
  logic [1:0]   read_bank;
  logic [6:0]   stored;
  logic [4:0]   write_row_next;
  logic [2:0]   write_bank_sum;

  assign write_row_next = write_row == 5'(ROWS - 1) ? 5'd0 : write_row + 5'd1;
  assign write_bank_sum = 3'(write_bank) + push_count;

  for (genvar b = 0; b < BANKS; b++) begin : bank
    logic [1:0] offset_in_bank;
    logic       bank_write;
    logic       bank_wrap;
    logic [4:0] bank_row;
    entry_t     bank_entry;

    assign offset_in_bank = 2'(b) - write_bank;
    assign bank_write = 3'(offset_in_bank) < push_count;
    assign bank_wrap = 3'(write_bank) + 3'(offset_in_bank) > 3'd3;
    assign bank_row = bank_wrap ? write_row_next : write_row;

    always_comb begin
      bank_entry = push_entry[0];
      for (int i = 1; i < 4; i++) begin
        if (push_position[i] == offset_in_bank) begin
          bank_entry = push_entry[i];
        end
      end
    end

    for (genvar r = 0; r < ROWS; r++) begin : row
      logic   gated_clk;
      entry_t stored_entry;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (bank_write & (bank_row == 5'(r))),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        stored_entry <= bank_entry;
      end

      assign queue[b][r] = stored_entry;
    end
  end

  // the head is read one cycle ahead of the descriptor to keep the queue read apart from the copy select
  logic pop;

  // room is judged a cycle late, so it keeps space for two pushes of four
  logic room;

  assign pop = (stored != 7'd0) & (~head_valid | issue);
  assign issue = head_valid & (~pass_valid | pass_ready);
  assign advance = (~evaluating | room) & ~(scanning & ~scan_step[0] & boundary & blocked[scan_index]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_row <= '0;
      write_bank <= '0;
      read_row <= '0;
      read_bank <= '0;
      stored <= '0;
      room <= 1'b1;
      head_valid <= 1'b0;
    end else begin
      write_bank <= write_bank_sum[1:0];
      if (write_bank_sum[2]) begin
        write_row <= write_row_next;
      end
      if (pop) begin
        read_bank <= read_bank + 2'd1;
        if (read_bank == 2'd3) begin
          read_row <= read_row == 5'(ROWS - 1) ? 5'd0 : read_row + 5'd1;
        end
      end
      stored <= stored + 7'(push_count) - 7'(pop);
      room <= 7'(stored + 7'(push_count)) <= 7'(DEPTH - 8);
      head_valid <= pop | (head_valid & ~issue);
    end
  end

  logic [4:0]   read_index;

  assign read_index = read_row < 5'(ROWS) ? read_row : 5'(ROWS - 1);

  always_ff @(posedge clk) begin
    if (pop) begin
      head <= queue[read_bank][read_index];
    end
  end

  // pass descriptor
  logic [3:0]  head_index;
  assign head_index = head.cell_number < 4'd12 ? head.cell_number : 4'd11;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_valid <= 1'b0;
    end else if (issue) begin
      pass_valid <= 1'b1;
    end else if (pass_ready) begin
      pass_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      pass_cell <= head.cell_number;
      pass_path <= head.path;
      pass_symbol <= head.symbol;
      pass_start <= head.start;
      pass_phase <= head.phase;
      pass_last <= head.last;
      pass_first <= head.first;
      if (head.generation == generation[head_index]) begin
        pass_codes <= active_codes[head_index];
        pass_xstate <= active_xstate[head_index];
        pass_reload <= reload_current[head_index];
      end else begin
        pass_codes <= previous_codes[head_index];
        pass_xstate <= previous_xstate[head_index];
        pass_reload <= reload_previous[head_index];
      end
    end
  end

endmodule
