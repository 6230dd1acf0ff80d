module pass_scheduler #(
  parameter int NUM_CHANNELS = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         chip_valid,
  input  logic [15:0]  chip_frame_pos,
  output logic         chip_ready,
  input  logic         chip_waiting,
  input  logic [191:0] cell_timing,
  input  logic [215:0] cell_xstate,
  input  logic [383:0] cell_codes,
  input  logic [95:0]  path_valid,
  input  logic [11:0]  config_written,
  output logic [11:0]  config_taken,
  output logic [11:0]  path_hold,
  output logic [11:0]  move_hold,
  output logic         config_hold,
  output logic         table_request,
  output logic         table_write,
  output logic [7:0]   table_address,
  output logic [63:0]  table_write_data,
  output logic [63:0]  table_write_mask,
  input  logic         table_grant,
  input  logic         table_read_valid,
  input  logic [63:0]  table_read_data,
  output logic         pass_valid,
  input  logic         pass_ready,
  output logic [3:0]   pass_cell,
  output logic [2:0]   pass_path,
  output logic [7:0]   pass_symbol,
  output logic [9:0]   pass_start,
  output logic         pass_phase,
  output logic         pass_last,
  output logic         pass_first,
  output logic         pass_new_sum,
  output logic [31:0]  pass_codes,
  output logic [17:0]  pass_xstate
);

  localparam int CODE_BITS = 8 * (NUM_CHANNELS - 1);
  localparam int CELLS = 12;
  localparam int WINDOWS = 4;
  localparam logic [3:0] LAST_CELL = 4'd11;
  localparam logic [7:0] FIRST_PATH_WORD = 8'd96;
  localparam logic [7:0] SYMBOLS = 8'd150;
  localparam logic [7:0] LAST_SYMBOL = 8'd149;
  localparam logic [15:0] LAST_FRAME_POS = 16'd38399;
  localparam logic [9:0] BACKLOG_CHIPS = 10'd480;

  // path word fields: staged {enable, delay} of path j, one sorted entry {path, delay} per slot, and the start
  // flags of path j in slots 0 and 1
  localparam int ENTRY_BITS = 12;
  localparam int FLAG_BIT = 34;

  typedef enum logic [2:0] {
    LOAD_IDLE,
    LOAD_DECIDE,
    LOAD_REQUEST,
    LOAD_WAIT,
    FLAG_REQUEST,
    FLAG_WAIT
  } load_state_t;

  typedef enum logic [2:0] {
    WORK_IDLE,
    WORK_READ,
    WORK_RANK,
    WORK_FLAGS,
    WORK_DONE
  } work_state_t;

  // stamps are compared modulo 4,096 chips
  function automatic logic not_later(input logic [11:0] first, input logic [11:0] second);
    logic [11:0] difference;
    difference = second - first;
    return ~difference[11];
  endfunction

  function automatic logic [CELLS-1:0] cell_bit(input logic [3:0] index);
    logic [CELLS-1:0] bits;
    bits = '0;
    for (int c = 0; c < CELLS; c++) begin
      bits[c] = index == 4'(c);
    end
    return bits;
  endfunction

  // staged cell words by cell
  logic [15:0]          staged_timing [CELLS];
  logic [17:0]          staged_xstate [CELLS];
  logic [CODE_BITS-1:0] staged_codes [CELLS];
  logic [7:0]           staged_valid [CELLS];

  for (genvar c = 0; c < CELLS; c++) begin : staged
    assign staged_timing[c] = cell_timing[16*c +: 16];
    assign staged_xstate[c] = cell_xstate[18*c +: 18];
    assign staged_codes[c] = cell_codes[32*c +: CODE_BITS];
    assign staged_valid[c] = path_valid[8*c +: 8];
  end

  // per-cell state
  logic [15:0]          timing [CELLS];
  logic                 slot [CELLS];
  logic                 fresh [CELLS];
  logic [17:0]          slot_xstate [CELLS][2];
  logic [CODE_BITS-1:0] slot_codes [CELLS][2];
  logic [3:0]           count [CELLS][2];
  logic [11:0]          window_base [CELLS][WINDOWS];
  logic [7:0]           window_symbol [CELLS][WINDOWS];
  logic [7:0]           window_low [CELLS][WINDOWS];
  logic [7:0]           window_high [CELLS][WINDOWS];
  logic [WINDOWS-1:0]   window_slot [CELLS];
  logic [7:0]           position [CELLS];
  logic [1:0]           head [CELLS];
  logic [2:0]           filled [CELLS];
  logic [CELLS-1:0]     work_pending;
  logic [CELLS-1:0]     deferred;
  logic [7:0]           boundary_valid [CELLS];
  logic [CELLS-1:0]     offer_valid;
  logic [11:0]          offer_stamp [CELLS];
  logic [2:0]           offer_path [CELLS];
  logic [8:0]           offer_delay [CELLS];
  logic                 offer_last [CELLS];
  logic [7:0]           offer_symbol [CELLS];
  logic                 offer_slot [CELLS];
  logic [1:0]           offer_flags [CELLS];
  logic [3:0]           pointer [CELLS];
  logic [CELLS-1:0]     need;
  logic [CELLS-1:0]     head_taken;

  // chip events
  logic        event_valid;
  logic [15:0] event_frame_pos;
  logic        event_jump;
  logic [15:0] previous_frame_pos;
  logic [15:0] expected_frame_pos;
  logic        previous_known;
  logic [11:0] chip_count;
  logic        walk_start;

  assign chip_ready = ~event_valid;
  assign expected_frame_pos = previous_frame_pos == LAST_FRAME_POS ? 16'd0 : previous_frame_pos + 16'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
      chip_count <= '0;
      previous_known <= 1'b0;
    end else begin
      if (chip_valid) begin
        event_valid <= 1'b1;
      end else if (walk_start) begin
        event_valid <= 1'b0;
      end
      if (walk_start) begin
        chip_count <= chip_count + 12'd1;
        previous_known <= 1'b1;
      end
    end
  end

  // a frame position other than the previous plus one is a phase jump, and every cell opens a new window
  always_ff @(posedge clk) begin
    if (chip_valid) begin
      event_frame_pos <= chip_frame_pos;
      event_jump <= previous_known & (chip_frame_pos != expected_frame_pos);
    end
    if (walk_start) begin
      previous_frame_pos <= event_frame_pos;
    end
  end

  // walk over the cells, read stage then write stage
  logic        walk_active;
  logic        walk_held;
  logic [3:0]  walk_index;
  logic        walk_reading;
  logic [15:0] walk_frame_pos;
  logic        walk_jump;
  logic [11:0] walk_count;
  logic [11:0] done_count;
  logic        done_valid;
  logic        walk_end;
  logic        wake;
  logic        hold_writes;

  logic        read_valid;
  logic [3:0]  read_cell;
  logic [15:0] read_timing;
  logic        read_slot;
  logic        read_fresh;
  logic [1:0]  read_head;
  logic [2:0]  read_filled;
  logic [WINDOWS-1:0] read_window_slot;
  logic [7:0]  read_position;

  logic        stall;
  logic        write_go;

  // the walk takes no chip while a ready pass waits that became ready BACKLOG_CHIPS or more chips before it, so
  // that no pass starts later than that and the buffer still holds every chip that it reads
  logic backlog_hold;

  assign walk_start = event_valid & ~walk_active & ~backlog_hold;
  assign walk_reading = walk_active & ~walk_held & (walk_index <= LAST_CELL);
  assign walk_end = write_go & (read_cell == LAST_CELL);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
      walk_held <= 1'b0;
      walk_index <= '0;
      read_valid <= 1'b0;
      done_valid <= 1'b0;
      hold_writes <= 1'b0;
    end else begin
      if (walk_start) begin
        walk_active <= 1'b1;
        walk_index <= '0;
      end else if (stall) begin
        walk_index <= read_cell;
      end else if (walk_reading) begin
        walk_index <= walk_index + 4'd1;
      end
      if (walk_end) begin
        walk_active <= 1'b0;
        done_valid <= 1'b1;
      end

      // a held cell is read again once a window ends or boundary work finishes
      if (stall) begin
        walk_held <= ~wake;
      end else if (wake) begin
        walk_held <= 1'b0;
      end
      read_valid <= walk_reading & ~stall;

      if (stall) begin
        hold_writes <= 1'b1;
      end else if (walk_end) begin
        hold_writes <= 1'b0;
      end
    end
  end

  // cell and path writes also wait while chips are queued or walked, so that a write is taken at the first
  // boundary after every chip accepted before it, as the four-beat rule expects
  assign config_hold = hold_writes | chip_waiting | event_valid | walk_active;

  always_ff @(posedge clk) begin
    if (walk_start) begin
      walk_frame_pos <= event_frame_pos;
      walk_count <= chip_count;
    end
    if (walk_end) begin
      done_count <= walk_count;
    end
  end

  // age of a chip: chips since the last phase jump, 255 for 255 or more. Every jump lands on frame position 0, so
  // the age is the frame position from a jump until the position reaches 255. A pass whose ready chip is younger
  // than 255 reads chips on both sides of the jump, so its symbol is cut, and it is not run
  logic       walk_young;
  logic       previous_young;
  logic [7:0] walk_age;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_jump <= 1'b0;
      walk_young <= 1'b0;
      previous_young <= 1'b0;
    end else if (walk_start) begin
      walk_jump <= event_jump;
      walk_young <= event_jump | (walk_young & (event_frame_pos < 16'd255));
      previous_young <= walk_young;
    end
  end

  assign walk_age = walk_young ? walk_frame_pos[7:0] : 8'd255;

  // read stage
  logic read_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (walk_reading),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_cell <= walk_index;
    read_timing <= timing[walk_index];
    read_slot <= slot[walk_index];
    read_fresh <= fresh[walk_index];
    read_head <= head[walk_index];
    read_filled <= filled[walk_index];
    read_window_slot <= window_slot[walk_index];
    read_position <= position[walk_index];
  end

  // write stage: the staged words and flags are taken as they stand in this cycle
  logic [15:0] write_staged_timing;
  logic        write_written;
  logic        write_work_pending;
  logic [7:0]  position_test;
  logic        boundary;
  logic [15:0] new_timing;
  logic [8:0]  chip_difference;
  logic [8:0]  symbol_difference;
  logic [7:0]  symbol_index;
  logic [7:0]  new_low;
  logic [7:0]  new_symbol;
  logic        new_window;
  logic        change;
  logic        new_slot;
  logic [1:0]  tail;
  logic [1:0]  newest;
  logic [WINDOWS-1:0] read_live;
  logic        other_slot_live;
  logic        defer;
  logic        open_window;
  logic        take_boundary;
  logic        take_change;
  logic [CELLS-1:0] write_cell;

  assign write_staged_timing = staged_timing[read_cell];
  assign write_written = config_written[read_cell];
  assign write_work_pending = work_pending[read_cell];

  assign position_test = walk_frame_pos[7:0] - read_timing[7:0] + 8'd1;
  assign boundary = position_test == 8'd0;
  assign new_timing = boundary ? write_staged_timing : read_timing;
  assign chip_difference = {1'b0, walk_frame_pos[7:0]} - {1'b0, new_timing[7:0]};
  assign symbol_difference = {1'b0, walk_frame_pos[15:8]} - {1'b0, new_timing[15:8]} - 9'(chip_difference[8]);
  assign symbol_index = symbol_difference[8] ? symbol_difference[7:0] + SYMBOLS : symbol_difference[7:0];
  assign new_low = chip_difference[7:0] + 8'd1;
  assign new_symbol = new_low == 8'd0 ? symbol_index : (symbol_index == 8'd0 ? LAST_SYMBOL : symbol_index - 8'd1);
  assign new_window = boundary | walk_jump;
  assign change = boundary & (write_written | read_fresh);
  assign new_slot = read_slot ^ change;

  assign tail = read_head + read_filled[1:0];
  assign newest = tail - 2'd1;

  // a window takes only the entries whose chips all follow the last jump. One that closes with none left in it
  // gives its place to the window that opens, unless it is the head
  logic [8:0] uncut_low;
  logic       all_cut;
  logic [7:0] new_uncut_low;
  logic       closing_cut;
  logic [7:0] closing_high;
  logic       replace_window;
  logic [1:0] open_index;

  assign uncut_low = {1'b0, new_low} + {1'b0, ~walk_age};
  assign all_cut = uncut_low[8];
  assign new_uncut_low = all_cut ? 8'd255 : uncut_low[7:0];
  assign closing_cut = previous_young;
  assign closing_high = (closing_cut & (&read_position)) ? 8'd254 : read_position;
  assign replace_window = closing_cut & (read_filled > 3'd1) & ~defer;
  assign open_index = replace_window ? newest : tail;

  always_comb begin
    for (int w = 0; w < WINDOWS; w++) begin
      read_live[w] = {1'b0, 2'(w) - read_head} < read_filled;
    end
  end

  assign other_slot_live = |(read_live & (read_slot ? ~read_window_slot : read_window_slot));

  // a move into a slot still used by a live window takes the boundary and waits for the slot: its copy of the
  // staged words and its boundary work follow once those windows have ended. The window that closes here keeps its
  // place, so that a window of the slot being left always lies between the old windows and the new one
  assign defer = change & other_slot_live;

  // a cell that cannot take a new window holds the walk: all windows live, or a move while its own boundary work
  // is still pending
  assign stall = read_valid & new_window
               & (((read_filled == 3'(WINDOWS)) & ~replace_window) | (change & write_work_pending));
  assign write_go = read_valid & ~stall;
  assign open_window = write_go & new_window;
  assign take_boundary = write_go & boundary;
  assign take_change = write_go & change;
  assign write_cell = read_valid ? cell_bit(read_cell) : '0;

  assign config_taken = take_change ? write_cell : '0;
  assign path_hold = work_pending;
  assign move_hold = deferred;

  logic [11:0] new_base;
  logic [11:0] open_base;

  assign new_base = walk_count - 12'(new_low);

  // a window whose every entry is cut keeps none at 255 either: its stamps move 1,024 chips later, so that such an
  // entry is not ready before the window closes below it
  assign open_base = {new_base[11] ^ (new_base[10] & all_cut), new_base[10] ^ all_cut, new_base[9:0]};

  // engines that meet the walk
  logic [CELLS-1:0] walk_touch;
  logic [CELLS-1:0] take_cell;
  logic [CELLS-1:0] load_cell_bit;
  logic             take;
  logic [3:0]       best_cell;
  logic [3:0]       take_pointer;
  logic             take_slot;
  logic             loader_pop;
  logic             late_copy;
  logic [3:0]       copy_cell;
  logic [17:0]      copy_xstate;
  logic [CODE_BITS-1:0] copy_codes;
  logic             loader_skip;
  logic             loader_load;
  logic             loader_entry;
  logic             clear_pending;
  logic [1:0]       load_flags;
  logic             loader_clear;
  logic [3:0]       load_cell;
  logic [1:0]       load_head;
  logic [2:0]       load_filled;
  logic [3:0]       load_pointer;
  logic [11:0]      load_stamp;
  logic [ENTRY_BITS-1:0] load_entry;
  logic             load_last;
  logic [7:0]       load_symbol;
  logic             load_window_slot;
  logic [CELLS-1:0] need_set;
  logic [CELLS-1:0] carry_drop;
  logic             carry_write;
  logic [CELLS-1:0] work_done;
  logic [3:0]       work_cell;
  logic [3:0]       work_count;

  assign walk_touch = (walk_reading ? cell_bit(walk_index) : '0) | write_cell;
  assign take_cell = take ? cell_bit(best_cell) : '0;
  assign load_cell_bit = cell_bit(load_cell);
  assign need_set = (open_window ? write_cell : '0) | take_cell | work_done | carry_drop;
  assign wake = loader_pop | (|work_done);

  // per-cell registers, written from the shared buses
  for (genvar c = 0; c < CELLS; c++) begin : cells
    logic boundary_clk;
    logic change_clk;
    logic position_clk;
    logic offer_clk;
    logic write_here;
    logic pop_here;

    assign write_here = write_go & write_cell[c];
    assign pop_here = loader_pop & load_cell_bit[c];

    // both gates open during reset. a synchronizer that powers up low gives the flops behind them no reset
    // edge, and in simulation they would then keep their start values through the whole reset
    clock_gate u_boundary_gate (
      .clk         (clk),
      .enable      ((take_boundary & write_cell[c]) | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (boundary_clk)
    );

    logic [15:0] cell_timing_active;
    logic        cell_slot;
    logic        cell_fresh;

    always_ff @(posedge boundary_clk or negedge rst_n) begin
      if (!rst_n) begin
        cell_timing_active <= '0;
        cell_slot <= 1'b0;
        cell_fresh <= 1'b1;
      end else begin
        cell_timing_active <= write_staged_timing;
        cell_slot <= new_slot;
        cell_fresh <= 1'b0;
      end
    end

    assign timing[c] = cell_timing_active;
    assign slot[c] = cell_slot;
    assign fresh[c] = cell_fresh;

    clock_gate u_change_gate (
      .clk         (clk),
      .enable      (take_change & write_cell[c]),
      .test_enable (test_enable),
      .gated_clk   (change_clk)
    );

    logic [7:0] valid_copy;

    always_ff @(posedge change_clk) begin
      valid_copy <= staged_valid[read_cell];
    end

    assign boundary_valid[c] = valid_copy;

    logic copy_here;
    logic late_here;

    assign copy_here = take_change & write_cell[c] & ~other_slot_live;
    assign late_here = late_copy & load_cell_bit[c];

    for (genvar s = 0; s < 2; s++) begin : slots
      logic                 slot_clk;
      logic [17:0]          xstate_copy;
      logic [CODE_BITS-1:0] codes_copy;

      clock_gate u_gate (
        .clk         (clk),
        .enable      ((copy_here & (new_slot == 1'(s))) | (late_here & (slot[c] == 1'(s))) | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk or negedge rst_n) begin
        if (!rst_n) begin
          xstate_copy <= '0;
          codes_copy <= '0;
        end else begin
          xstate_copy <= copy_xstate;
          codes_copy <= copy_codes;
        end
      end

      assign slot_xstate[c][s] = xstate_copy;
      assign slot_codes[c][s] = codes_copy;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          count[c][s] <= '0;
        end else if (work_done[c] & (slot[c] == 1'(s))) begin
          count[c][s] <= work_count;
        end
      end
    end

    // windows
    for (genvar w = 0; w < WINDOWS; w++) begin : window
      logic        open_clk;
      logic        close_clk;
      logic [11:0] base;
      logic [7:0]  symbol;
      logic [7:0]  low;
      logic [7:0]  high;
      logic        window_slot_bit;

      clock_gate u_open_gate (
        .clk         (clk),
        .enable      (open_window & write_cell[c] & (open_index == 2'(w))),
        .test_enable (test_enable),
        .gated_clk   (open_clk)
      );

      clock_gate u_close_gate (
        .clk         (clk),
        .enable      (open_window & write_cell[c] & (read_filled != 3'd0) & ~replace_window & (newest == 2'(w))),
        .test_enable (test_enable),
        .gated_clk   (close_clk)
      );

      always_ff @(posedge open_clk) begin
        base <= open_base;
        symbol <= new_symbol;
        low <= new_uncut_low;
        window_slot_bit <= new_slot;
      end

      // the window that was open ends at the last position that it saw, 255 at a boundary
      always_ff @(posedge close_clk) begin
        high <= closing_high;
      end

      assign window_base[c][w] = base;
      assign window_symbol[c][w] = symbol;
      assign window_low[c][w] = low;
      assign window_high[c][w] = high;
      assign window_slot[c][w] = window_slot_bit;
    end

    clock_gate u_position_gate (
      .clk         (clk),
      .enable      (write_here),
      .test_enable (test_enable),
      .gated_clk   (position_clk)
    );

    logic [7:0] position_now;

    always_ff @(posedge position_clk) begin
      position_now <= new_window ? new_low : read_position + 8'd1;
    end

    assign position[c] = position_now;

    // head and fill count: the walk adds a window, the loader ends one, never both in one cycle
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head[c] <= '0;
        filled[c] <= '0;
      end else if (open_window & write_cell[c]) begin
        filled[c] <= replace_window ? read_filled : read_filled + 3'd1;
      end else if (pop_here) begin
        head[c] <= load_head + 2'd1;
        filled[c] <= load_filled - 3'd1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        work_pending[c] <= 1'b0;
      end else if (take_change & write_cell[c]) begin
        work_pending[c] <= 1'b1;
      end else if (work_done[c]) begin
        work_pending[c] <= 1'b0;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        deferred[c] <= 1'b0;
      end else if (take_change & write_cell[c] & other_slot_live) begin
        deferred[c] <= 1'b1;
      end else if (late_here) begin
        deferred[c] <= 1'b0;
      end
    end

    // offer
    clock_gate u_offer_gate (
      .clk         (clk),
      .enable      (loader_entry & load_cell_bit[c]),
      .test_enable (test_enable),
      .gated_clk   (offer_clk)
    );

    logic [11:0] stamp;
    logic [2:0]  path;
    logic [8:0]  delay;
    logic        last;
    logic [7:0]  symbol;
    logic        offer_slot_bit;

    always_ff @(posedge offer_clk) begin
      stamp <= load_stamp;
      path <= load_entry[11:9];
      delay <= load_entry[8:0];
      last <= load_last;
      symbol <= load_symbol;
      offer_slot_bit <= load_window_slot;
    end

    assign offer_stamp[c] = stamp;
    assign offer_path[c] = path;
    assign offer_delay[c] = delay;
    assign offer_last[c] = last;
    assign offer_symbol[c] = symbol;
    assign offer_slot[c] = offer_slot_bit;

    logic [1:0] flags;

    always_ff @(posedge clk) begin
      if (loader_load & load_cell_bit[c]) begin
        flags <= load_flags;
      end
    end

    assign offer_flags[c] = flags;

    // an opening window drops the offer, and the loader reads it again. a set of the load request wins over
    // the loader's clear
    // a pass of the head window was taken, so the next one adds to its partial sums
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head_taken[c] <= 1'b0;
      end else if (take_cell[c]) begin
        head_taken[c] <= 1'b1;
      end else if (pop_here) begin
        head_taken[c] <= 1'b0;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        offer_valid[c] <= 1'b0;
        need[c] <= 1'b0;
        pointer[c] <= '0;
      end else begin
        if ((open_window & write_cell[c]) | take_cell[c] | carry_drop[c]) begin
          offer_valid[c] <= 1'b0;
        end else if (loader_load & load_cell_bit[c]) begin
          offer_valid[c] <= 1'b1;
        end
        if (need_set[c]) begin
          need[c] <= 1'b1;
        end else if ((loader_clear | loader_load) & load_cell_bit[c]) begin
          need[c] <= 1'b0;
        end
        if (take_cell[c]) begin
          pointer[c] <= take_pointer;
        end else if (pop_here) begin
          pointer[c] <= '0;
        end else if (loader_skip & load_cell_bit[c]) begin
          pointer[c] <= load_pointer + 4'd1;
        end
      end
    end
  end

  // boundary work waits hold back passes from the oldest boundary on, so that the order stays that of the chips.
  // A move that waits for its slot is left out of the release, since it waits for passes that can be ready after
  // the gate's chip. Until its copy, its cell's offer is a pass of an old window of the slot entered, ready before
  // the move's boundary chip, or the cell is loading, so passes taken oldest first take none at or after that chip.
  // From its copy until its work is done no pass is taken at all (gate_all)
  logic        gate_valid;
  logic [11:0] gate_count;
  logic        gate_all;
  logic        gate_release;

  assign gate_release = gate_valid & ~take_change & ~late_copy & ~(|(work_pending & ~deferred));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_valid <= 1'b0;
      gate_all <= 1'b0;
    end else if (take_change | late_copy) begin
      gate_valid <= 1'b1;
      gate_all <= gate_all | late_copy;
    end else if (gate_release) begin
      gate_valid <= 1'b0;
      gate_all <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_change & ~gate_valid) begin
      gate_count <= walk_count;
    end
  end

  // loader: reads the lowest cell with a load request that the walk is not handling, decides in the next cycle
  load_state_t load_state;
  logic        load_count_slot;
  logic [3:0]  load_count;
  logic        load_blocked;
  logic        load_late;
  logic        decide_cancel;
  logic        load_offered;
  logic        load_set_seen;
  logic        load_stale;
  logic [CELLS-1:0] load_candidates;
  logic [3:0]  next_load_cell;
  logic        load_pick;
  logic        load_cancel;
  logic        load_exhausted;
  logic        load_closed;
  logic        load_grant;
  logic        load_arrival;
  logic        flag_arrival;
  logic [2:0]  load_path;
  logic        load_opened;
  logic        load_carried;
  logic [7:0]  entry_position;
  logic [11:0] head_base;
  logic [7:0]  head_low;
  logic [7:0]  head_high;
  logic        return_offer;

  assign load_candidates = need & ~walk_touch;
  assign load_pick = (load_state == LOAD_IDLE) & (|load_candidates);

  always_comb begin
    next_load_cell = '0;
    for (int c = CELLS - 1; c >= 0; c--) begin
      if (load_candidates[c]) begin
        next_load_cell = 4'(c);
      end
    end
  end

  assign load_count_slot = window_slot[next_load_cell][head[next_load_cell]];

  always_ff @(posedge clk) begin
    if (load_pick) begin
      load_cell <= next_load_cell;
      load_head <= head[next_load_cell];
      load_filled <= filled[next_load_cell];
      load_pointer <= pointer[next_load_cell];
      load_window_slot <= load_count_slot;
      load_count <= count[next_load_cell][load_count_slot];
      load_blocked <= work_pending[next_load_cell] & ~deferred[next_load_cell]
                    & (load_count_slot == slot[next_load_cell]);
      load_late <= deferred[next_load_cell] & (load_count_slot != slot[next_load_cell]);
      load_offered <= offer_valid[next_load_cell];
      load_set_seen <= need_set[next_load_cell];
    end
  end

  assign load_cancel = walk_touch[load_cell];
  assign decide_cancel = load_cancel | (load_late & read_valid);
  assign load_exhausted = load_pointer >= load_count;
  assign load_closed = load_filled > 3'd1;
  assign load_opened = open_window & write_cell[load_cell];
  assign load_carried = carry_write & (work_cell == load_cell);
  assign load_arrival = (load_state == LOAD_WAIT) & return_offer;
  assign flag_arrival = (load_state == FLAG_WAIT) & return_offer;

  // window fields of the head, read when the entry arrives. a window that opened since then marks the load stale
  assign head_base = window_base[load_cell][load_head];
  assign head_low = window_low[load_cell][load_head];
  assign head_high = window_high[load_cell][load_head];
  assign load_symbol = window_symbol[load_cell][load_head];
  assign load_entry = load_window_slot ? table_read_data[33:22] : table_read_data[21:10];
  assign entry_position = load_entry[8:1];
  assign load_stamp = head_base + 12'(entry_position);
  assign load_last = load_pointer == load_count - 4'd1;

  // the offer's start flags come from the word of its own path, read after the entry
  assign load_flags = load_window_slot ? {table_read_data[FLAG_BIT], table_read_data[FLAG_BIT+1]}
                                       : {table_read_data[FLAG_BIT+1], table_read_data[FLAG_BIT]};

  always_ff @(posedge clk) begin
    if (loader_entry) begin
      load_path <= load_entry[11:9];
    end
  end

  always_comb begin
    loader_pop = 1'b0;
    loader_skip = 1'b0;
    loader_load = 1'b0;
    loader_entry = 1'b0;
    loader_clear = 1'b0;
    if ((load_state == LOAD_DECIDE) & ~decide_cancel) begin
      if (load_offered | (load_filled == 3'd0) | load_blocked | (load_exhausted & ~load_closed)) begin
        loader_clear = ~load_set_seen;
      end else if (load_exhausted) begin
        loader_pop = 1'b1;
      end
    end
    if (load_arrival & ~load_stale & ~load_opened & ~load_carried) begin
      if (entry_position < head_low) begin
        loader_skip = 1'b1;
      end else if (load_closed & (entry_position > head_high)) begin
        loader_pop = ~load_cancel;
      end else begin
        loader_entry = 1'b1;
      end
    end
    if (flag_arrival & ~load_stale & ~load_opened & ~load_carried) begin
      loader_load = 1'b1;
    end
  end

  // a move that waits for its slot copies the staged words when the loader first finds a head window of the slot
  // being left, since the old windows of its own slot have then ended. The walk's copy takes the same bus, so that
  // step is given up while the walk writes a cell
  assign late_copy = (load_state == LOAD_DECIDE) & load_late & ~load_cancel & ~read_valid;
  assign copy_cell = read_valid ? read_cell : load_cell;
  assign copy_xstate = staged_xstate[copy_cell];
  assign copy_codes = staged_codes[copy_cell];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_state <= LOAD_IDLE;
      load_stale <= 1'b0;
    end else begin
      case (load_state)
        LOAD_IDLE: begin
          if (load_pick) begin
            load_state <= LOAD_DECIDE;
          end
        end
        LOAD_DECIDE: begin
          if (~decide_cancel & ~load_offered & (load_filled != 3'd0) & ~load_blocked & ~load_exhausted) begin
            load_state <= LOAD_REQUEST;
          end else begin
            load_state <= LOAD_IDLE;
          end
        end
        LOAD_REQUEST: begin
          if (load_grant) begin
            load_state <= LOAD_WAIT;
          end
        end
        LOAD_WAIT: begin
          if (load_arrival) begin
            load_state <= loader_entry ? FLAG_REQUEST : LOAD_IDLE;
          end
        end
        FLAG_REQUEST: begin
          if (load_grant) begin
            load_state <= FLAG_WAIT;
          end
        end
        default: begin
          if (flag_arrival) begin
            load_state <= LOAD_IDLE;
          end
        end
      endcase
      if (load_pick) begin
        load_stale <= 1'b0;
      end else if (load_opened | load_carried) begin
        load_stale <= 1'b1;
      end
    end
  end

  // choice: a scan of the 12 offers against a copy of the chip count and the gate taken when it begins
  logic        scan_active;
  logic [3:0]  scan_index;
  logic        scan_begin;
  logic        scan_finished;
  logic        candidate_valid;
  logic [3:0]  candidate_cell;
  logic        candidate_offered;
  logic [11:0] candidate_stamp;
  logic        copy_done_valid;
  logic [11:0] copy_done_count;
  logic        copy_gate_valid;
  logic [11:0] copy_gate_count;
  logic        copy_gate_all;
  logic        best_valid;
  logic [11:0] best_stamp;
  logic        candidate_ready;
  logic        offer_event;
  logic        offers_changed;
  logic        time_moved;
  logic        pick_stands;
  logic [11:0] gate_lead;
  logic        loading;

  // a copy of a waiting move sets gate_all, which a scan that began before it has not seen
  assign offer_event = loader_load | open_window | take | carry_write | late_copy;
  assign pick_stands = scan_finished & best_valid & ~offers_changed;
  assign scan_begin = ~scan_active & (offers_changed | ((time_moved | backlog_hold) & ~pick_stands));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_active <= 1'b0;
      scan_index <= '0;
      scan_finished <= 1'b0;
      candidate_valid <= 1'b0;
      offers_changed <= 1'b0;
      time_moved <= 1'b0;
    end else begin
      if (scan_begin) begin
        scan_active <= 1'b1;
        scan_index <= '0;
        scan_finished <= 1'b0;
      end else if (scan_active & (scan_index != LAST_CELL + 4'd1)) begin
        scan_index <= scan_index + 4'd1;
      end else if (scan_active & ~candidate_valid) begin
        scan_active <= 1'b0;
        scan_finished <= 1'b1;
      end
      candidate_valid <= scan_active & (scan_index <= LAST_CELL);
      if (scan_begin) begin
        offers_changed <= offer_event;
        time_moved <= walk_end | gate_release;
      end else begin
        offers_changed <= offers_changed | offer_event;
        time_moved <= time_moved | walk_end | gate_release;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (scan_begin) begin
      copy_done_valid <= done_valid;
      copy_done_count <= done_count;
      copy_gate_valid <= gate_valid;
      copy_gate_count <= gate_count;
      copy_gate_all <= gate_all;
    end
    candidate_cell <= scan_index;
    candidate_offered <= offer_valid[scan_index];
    candidate_stamp <= offer_stamp[scan_index];
  end

  assign gate_lead = candidate_stamp - copy_gate_count;
  assign candidate_ready = candidate_valid & candidate_offered & copy_done_valid
                         & not_later(candidate_stamp, copy_done_count)
                         & (~copy_gate_valid | (gate_lead[11] & ~copy_gate_all));

  // the lowest cell wins a tie, since it is scanned first
  always_ff @(posedge clk) begin
    if (scan_begin) begin
      best_valid <= 1'b0;
    end else if (candidate_ready & (~best_valid | ~not_later(best_stamp, candidate_stamp))) begin
      best_valid <= 1'b1;
      best_cell <= candidate_cell;
      best_stamp <= candidate_stamp;
    end
  end

  // a cell still loading may hold an older pass, and the walk's write of the picked cell goes first. the flag
  // clear of the pass before must have reached the table
  assign loading = (|need) | (load_state != LOAD_IDLE);
  logic carry_wait;

  assign take = pick_stands & ~loading & ~clear_pending & (~pass_valid | pass_ready) & ~write_cell[best_cell]
              & ~carry_wait;
  assign take_slot = offer_slot[best_cell];

  // passes are taken oldest first, so the last taken pass is never newer than a waiting ready one. Its age counts
  // until a scan that saw every offer settled finds none ready
  logic       scan_end;
  logic       backlog_valid;
  logic [9:0] backlog_lead;

  assign scan_end = scan_active & (scan_index == LAST_CELL + 4'd1) & ~candidate_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      backlog_valid <= 1'b0;
    end else if (take) begin
      backlog_valid <= 1'b1;
    end else if (scan_end & ~best_valid & ~loading & ~offers_changed & ~offer_event) begin
      backlog_valid <= 1'b0;
    end
  end

  // the descriptor keeps the taken pass's first chip, 255 before its ready chip. The decision is registered,
  // which keeps it off the walk's start: a take or a clear in the cycle before only makes it more cautious, and
  // the chip count moves only at a walk start, 14 cycles before the next one.
  assign backlog_lead = chip_count[9:0] - pass_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      backlog_hold <= 1'b0;
    end else begin
      backlog_hold <= backlog_valid & (backlog_lead >= BACKLOG_CHIPS + 10'd255) & ~(&backlog_lead[9:8]);
    end
  end
  assign take_pointer = pointer[best_cell] + 4'd1;

  // start flags: a pass takes its own slot's flag, and one left in the other slot when no window uses that slot,
  // and clears what it took in its path's word
  logic [WINDOWS-1:0] best_live;
  logic        other_free;
  logic        taken_start;
  logic        work_slot;
  logic        clear_grant;
  logic [7:0]  clear_address;
  logic [1:0]  clear_slots;

  always_comb begin
    for (int w = 0; w < WINDOWS; w++) begin
      best_live[w] = {1'b0, 2'(w) - head[best_cell]} < filled[best_cell];
    end
  end

  assign other_free = ~(|(best_live & (take_slot ? ~window_slot[best_cell] : window_slot[best_cell])));
  assign taken_start = offer_flags[best_cell][0] | (offer_flags[best_cell][1] & other_free);

  // a pass of the list before a move whose path has a flag in the new slot waits until the boundary work has
  // carried that flag into the pass's own slot and the offer has been read again. A pass of an old window of the new
  // slot, before a move that waits for it, is not of that list
  assign carry_wait = work_pending[best_cell] & ~other_free & offer_flags[best_cell][1]
                    & (take_slot != slot[best_cell]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_pending <= 1'b0;
    end else if (take & taken_start) begin
      clear_pending <= 1'b1;
    end else if (clear_grant) begin
      clear_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      clear_address <= FIRST_PATH_WORD + {1'b0, best_cell, offer_path[best_cell]};
      clear_slots[take_slot] <= 1'b1;
      clear_slots[~take_slot] <= other_free;
    end
  end

  // pass descriptor
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_valid <= 1'b0;
    end else if (take) begin
      pass_valid <= 1'b1;
    end else if (pass_ready) begin
      pass_valid <= 1'b0;
    end
  end

  logic descriptor_clk;

  clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_enable),
    .gated_clk   (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    pass_cell <= best_cell;
    pass_path <= offer_path[best_cell];
    pass_symbol <= offer_symbol[best_cell];
    pass_start <= offer_stamp[best_cell][9:0] - 10'd255;
    pass_phase <= offer_delay[best_cell][0];
    pass_last <= offer_last[best_cell];
    pass_first <= taken_start;
    pass_new_sum <= ~head_taken[best_cell];
    pass_codes <= 32'(slot_codes[best_cell][take_slot]);
    pass_xstate <= slot_xstate[best_cell][take_slot];
  end

  // boundary work: read the cell's eight words, rank the enabled paths by delay, write the new slot's list
  work_state_t work_state;
  logic [3:0]  read_index;
  logic [3:0]  received;
  logic [3:0]  rank_index;
  logic        old_slot;
  logic [3:0]  old_count;
  logic [7:0]  staged_enable;
  logic [8:0]  staged_delay [8];
  logic [7:0]  old_enable;
  logic [8:0]  old_delay [8];
  logic [7:0]  kept_flag;
  logic [3:0]  next_work_cell;
  logic        work_arrival;
  logic [ENTRY_BITS-1:0] old_entry;
  logic        arrival_valid;
  logic        engine_request;
  logic        engine_grant;
  logic        return_engine;
  logic [7:0]  work_start;

  // a move that waits for its slot has its work taken only once the slot is free
  logic [CELLS-1:0] work_ready;

  assign work_ready = work_pending & ~deferred;

  always_comb begin
    next_work_cell = '0;
    for (int c = CELLS - 1; c >= 0; c--) begin
      if (work_ready[c]) begin
        next_work_cell = 4'(c);
      end
    end
  end

  assign work_slot = slot[work_cell];
  assign old_slot = ~work_slot;
  assign old_count = count[work_cell][old_slot];
  assign work_arrival = return_engine;
  assign old_entry = old_slot ? table_read_data[33:22] : table_read_data[21:10];
  assign arrival_valid = boundary_valid[work_cell][received[2:0]];

  // rank of the path in hand among the enabled paths, by delay and then path number
  logic [2:0] rank_path;
  logic [7:0] rank_position;
  logic [3:0] rank;

  assign rank_path = rank_index[2:0];
  assign rank_position = staged_delay[rank_path][8:1];

  always_comb begin
    rank = '0;
    for (int q = 0; q < 8; q++) begin
      if (staged_enable[q] & ((staged_delay[q][8:1] < rank_position)
                              | ((staged_delay[q][8:1] == rank_position) & (3'(q) < rank_path)))) begin
        rank = rank + 4'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      work_state <= WORK_IDLE;
      read_index <= '0;
      received <= '0;
      rank_index <= '0;
      work_cell <= '0;
      work_count <= '0;
    end else begin
      case (work_state)
        WORK_IDLE: begin
          if (|work_ready) begin
            work_state <= WORK_READ;
            work_cell <= next_work_cell;
            read_index <= '0;
            received <= '0;
            rank_index <= '0;
            work_count <= '0;
          end
        end
        WORK_READ: begin
          if (engine_grant) begin
            read_index <= read_index + 4'd1;
          end
          if (work_arrival) begin
            received <= received + 4'd1;
            if (received == 4'd7) begin
              work_state <= WORK_RANK;
            end
          end
        end
        WORK_RANK: begin
          if (~staged_enable[rank_path] | engine_grant) begin
            rank_index <= rank_index + 4'd1;
            work_count <= work_count + 4'(staged_enable[rank_path]);
            if (rank_index == 4'd7) begin
              work_state <= WORK_FLAGS;
            end
          end
        end
        WORK_FLAGS: begin
          if (engine_grant) begin
            rank_index <= rank_index + 4'd1;
            if (rank_index == 4'd15) begin
              work_state <= WORK_DONE;
            end
          end
        end
        default: begin
          work_state <= WORK_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (work_state == WORK_IDLE) begin
      old_enable <= '0;
    end else if (work_arrival) begin
      staged_enable[received[2:0]] <= arrival_valid & table_read_data[9];
      staged_delay[received[2:0]] <= arrival_valid ? table_read_data[8:0] : 9'd0;
      kept_flag[received[2:0]] <= work_slot ? table_read_data[FLAG_BIT+1] : table_read_data[FLAG_BIT];
      if (received < old_count) begin
        old_enable[old_entry[11:9]] <= 1'b1;
        old_delay[old_entry[11:9]] <= old_entry[8:0];
      end
    end
  end

  // a path's flag of the new slot is set when the path is enabled and was disabled or had another delay before, and
  // cleared otherwise. A flag that the new slot still held belongs to the path's next pass, which may be one of the
  // list before that still waits, so it is carried into the slot being left. After an empty list, which follows
  // every core reset, the slot being left is cleared instead, since no pass waits there and a slot not used since
  // the memories came up holds no flag.
  logic rank_changed;
  logic old_empty;
  logic carried;

  assign rank_changed = staged_enable[rank_path]
                      & (~old_enable[rank_path] | (old_delay[rank_path] != staged_delay[rank_path]));
  assign old_empty = old_count == 4'd0;
  assign carried = kept_flag[rank_path] & ~old_empty;
  assign carry_write = engine_grant & (work_state == WORK_FLAGS) & carried;
  assign carry_drop = carry_write ? cell_bit(work_cell) : '0;

  always_comb begin
    work_done = '0;
    work_done[work_cell] = work_state == WORK_DONE;
  end

  // path table requests: a flag clear first, so that no later read or set of the flag overtakes it, then the
  // loader, then the boundary work. The loader needs about two accesses a pass, and the work of 12 cells that move
  // at one boundary would otherwise keep the next offer from loading for up to 350 cycles
  logic engine_wants;
  logic load_request;
  logic engine_go;

  assign engine_wants = ((work_state == WORK_READ) & (read_index < 4'd8))
                      | ((work_state == WORK_RANK) & staged_enable[rank_path])
                      | (work_state == WORK_FLAGS);
  assign engine_request = engine_wants & ~clear_pending;
  assign load_request = ((load_state == LOAD_REQUEST) | (load_state == FLAG_REQUEST)) & ~clear_pending;
  assign engine_go = engine_request & ~load_request;
  assign clear_grant = clear_pending & table_grant;
  assign engine_grant = engine_go & table_grant;
  assign load_grant = load_request & table_grant;

  assign table_request = clear_pending | engine_request | load_request;
  assign table_write = clear_pending | (engine_go & ((work_state == WORK_RANK) | (work_state == WORK_FLAGS)));
  assign work_start = FIRST_PATH_WORD + {1'b0, work_cell, 3'd0};

  always_comb begin
    table_write_data = '0;
    table_write_mask = '0;
    if (clear_pending) begin
      table_write_mask[FLAG_BIT +: 2] = clear_slots;
    end else if (work_state == WORK_FLAGS) begin
      if (work_slot) begin
        table_write_data[FLAG_BIT+1] = rank_changed;
        table_write_mask[FLAG_BIT+1] = 1'b1;
        table_write_data[FLAG_BIT] = carried;
        table_write_mask[FLAG_BIT] = carried | old_empty;
      end else begin
        table_write_data[FLAG_BIT] = rank_changed;
        table_write_mask[FLAG_BIT] = 1'b1;
        table_write_data[FLAG_BIT+1] = carried;
        table_write_mask[FLAG_BIT+1] = carried | old_empty;
      end
    end else if (work_slot) begin
      table_write_data[33:22] = {rank_path, staged_delay[rank_path]};
      table_write_mask[33:22] = 12'hFFF;
    end else begin
      table_write_data[21:10] = {rank_path, staged_delay[rank_path]};
      table_write_mask[21:10] = 12'hFFF;
    end
    if (clear_pending) begin
      table_address = clear_address;
    end else if (engine_go) begin
      if (work_state == WORK_READ) begin
        table_address = work_start + 8'(read_index[2:0]);
      end else if (work_state == WORK_FLAGS) begin
        table_address = work_start + 8'(rank_path);
      end else begin
        table_address = work_start + 8'(rank[2:0]);
      end
    end else if (load_state == FLAG_REQUEST) begin
      table_address = FIRST_PATH_WORD + {1'b0, load_cell, load_path};
    end else begin
      table_address = FIRST_PATH_WORD + {1'b0, load_cell, 3'd0} + 8'(load_pointer[2:0]);
    end
  end

  // read data comes three cycles after the grant
  logic [2:0] return_valid;
  logic [2:0] return_from_engine;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= '0;
    end else begin
      return_valid <= {return_valid[1:0], table_grant & ~table_write};
    end
  end

  always_ff @(posedge clk) begin
    return_from_engine <= {return_from_engine[1:0], engine_go & ~clear_pending};
  end

  assign return_engine = return_valid[2] & return_from_engine[2];
  assign return_offer = return_valid[2] & ~return_from_engine[2];

  // no pass starts later than the backlog limit after its ready chip, counted in chips written
  logic [11:0] written_count;

  assign written_count = event_valid ? chip_count : chip_count - 12'd1;

  pass_age: assert property (
    @(posedge clk) disable iff (!rst_n) take |-> (written_count - best_stamp) <= 12'(BACKLOG_CHIPS)
  ) else $error("pass taken %0d chips after its ready chip", written_count - best_stamp);

  // the port returns read data in grant order, three cycles on
  read_latency: assert property (
    @(posedge clk) disable iff (!rst_n) return_valid[2] |-> table_read_valid
  );

endmodule
