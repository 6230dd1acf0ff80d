module pass_scheduler #(
  parameter int NUM_CHANNELS = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         chip_valid,
  input  logic [15:0]  chip_frame_pos,
  output logic         chip_ready,
  input  logic [191:0] cell_timing,
  input  logic [215:0] cell_xstate,
  input  logic [383:0] cell_codes,
  input  logic [95:0]  path_valid,
  input  logic [11:0]  config_written,
  input  logic [11:0]  restart_written,
  output logic [11:0]  config_taken,
  output logic [11:0]  path_hold,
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
  output logic         pass_reload,
  output logic [31:0]  pass_codes,
  output logic [17:0]  pass_xstate
);

  localparam int CODE_BITS = 8 * (NUM_CHANNELS - 1);
  localparam int CELLS = 12;
  localparam int WINDOWS = 4;
  localparam logic [7:0] FIRST_PATH_WORD = 8'd96;
  localparam logic [7:0] SYMBOLS = 8'd150;
  localparam logic [7:0] LAST_SYMBOL = 8'd149;
  localparam logic [15:0] LAST_FRAME_POS = 16'd38399;

  // path word fields: staged {enable, delay} of path j, then one sorted entry {path, delay} per slot
  localparam int ENTRY_BITS = 12;

  typedef enum logic [1:0] {
    OFFER_IDLE,
    OFFER_REQUEST,
    OFFER_WAIT,
    OFFER_LOADED
  } offer_state_t;

  typedef enum logic [1:0] {
    WORK_IDLE,
    WORK_READ,
    WORK_RANK,
    WORK_DONE
  } work_state_t;

  // chip events
  logic        event_valid;
  logic [15:0] event_frame_pos;
  logic [15:0] previous_frame_pos;
  logic        previous_known;
  logic [11:0] chip_count;
  logic        event_go;
  logic        jump;
  logic [CELLS-1:0] cell_stall;

  assign chip_ready = ~event_valid;
  assign event_go = event_valid & ~(|cell_stall);

  // configuration writes wait while a chip event waits, so that a held boundary takes no write that completes
  // after its chip
  assign config_hold = event_valid & (|cell_stall);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
      chip_count <= '0;
      previous_known <= 1'b0;
    end else begin
      if (chip_valid) begin
        event_valid <= 1'b1;
      end else if (event_go) begin
        event_valid <= 1'b0;
      end
      if (event_go) begin
        chip_count <= chip_count + 12'd1;
        previous_known <= 1'b1;
      end
    end
  end

  // a frame position other than the previous plus one is a phase jump, and every cell opens a new window
  logic [15:0] expected_frame_pos;

  assign expected_frame_pos = previous_frame_pos == LAST_FRAME_POS ? 16'd0 : previous_frame_pos + 16'd1;

  always_ff @(posedge clk) begin
    if (chip_valid) begin
      event_frame_pos <= chip_frame_pos;
      jump <= previous_known & (chip_frame_pos != expected_frame_pos);
    end
    if (event_go) begin
      previous_frame_pos <= event_frame_pos;
    end
  end

  // shared state seen by every cell
  logic [CELLS-1:0] work_pending;
  logic             threshold_valid;
  logic [11:0]      threshold;
  logic             choose;
  logic [3:0]       chosen_cell;
  logic             pick_valid;
  logic [CELLS-1:0] offer_take;
  logic             engine_request;
  logic             engine_grant;
  logic [CELLS-1:0] offer_request;
  logic [CELLS-1:0] offer_grant;
  logic [3:0]       request_cell;
  logic             return_engine;
  logic             return_offer;
  logic [3:0]       return_cell;
  logic [CELLS-1:0] work_done;
  logic [3:0]       work_cell;
  logic [3:0]       work_count;
  logic [7:0]       work_start;
  logic [CELLS-1:0] change;

  // per-cell views for the choice and the descriptor
  logic [CELLS-1:0] candidate;
  logic [CELLS-1:0] unsettled;
  logic [11:0]      offer_stamp [CELLS];
  logic [2:0]       offer_path [CELLS];
  logic [8:0]       offer_delay [CELLS];
  logic             offer_last [CELLS];
  logic [7:0]       head_symbol [CELLS];
  logic             head_slot [CELLS];
  logic             head_reload [CELLS];
  logic [CODE_BITS-1:0] head_codes [CELLS];
  logic [17:0]      head_xstate [CELLS];
  logic [1:0]       slot_live [CELLS];
  logic [3:0]       offer_pointer [CELLS];
  logic             current_slot [CELLS];
  logic [3:0]       slot_count [CELLS][2];

  logic [95:0] taken_valid;

  // start flags, one per path and slot
  logic [95:0] start_flag [2];
  logic [95:0] start_set [2];
  logic [95:0] start_clear [2];
  logic [95:0] start_drop [2];
  logic [95:0] set_path;
  logic [95:0] chosen_path;
  logic [CELLS-1:0] offer_other;

  for (genvar c = 0; c < CELLS; c++) begin : cells
    logic [15:0] staged_timing;
    logic [17:0] staged_xstate;
    logic [CODE_BITS-1:0] staged_codes;
    logic [15:0] timing;
    logic        slot;
    logic        fresh;
    logic [17:0] xstate [2];
    logic [CODE_BITS-1:0] codes [2];
    logic [3:0]  count [2];
    logic        reload [2];

    assign staged_timing = cell_timing[16*c +: 16];
    assign staged_xstate = cell_xstate[18*c +: 18];
    assign staged_codes = cell_codes[32*c +: CODE_BITS];

    // boundary and window of this chip
    logic [7:0]  position;
    logic        boundary;
    logic [15:0] new_timing;
    logic [8:0]  chip_difference;
    logic [8:0]  symbol_difference;
    logic [7:0]  symbol_index;
    logic [7:0]  new_low;
    logic [7:0]  new_symbol;
    logic        new_window;

    // found when the chip arrives, which keeps the compare off the window path
    assign position = chip_frame_pos[7:0] - timing[7:0] + 8'd1;

    always_ff @(posedge clk) begin
      if (chip_valid) begin
        boundary <= position == 8'd0;
      end
    end

    assign new_timing = boundary ? staged_timing : timing;
    assign chip_difference = {1'b0, event_frame_pos[7:0]} - {1'b0, new_timing[7:0]};
    assign symbol_difference = {1'b0, event_frame_pos[15:8]} - {1'b0, new_timing[15:8]} - 9'(chip_difference[8]);
    assign symbol_index = symbol_difference[8] ? symbol_difference[7:0] + SYMBOLS : symbol_difference[7:0];
    assign new_low = chip_difference[7:0] + 8'd1;
    assign new_symbol = new_low == 8'd0 ? symbol_index : (symbol_index == 8'd0 ? LAST_SYMBOL : symbol_index - 8'd1);
    assign new_window = boundary | jump;
    assign change[c] = boundary & (config_written[c] | fresh);

    // windows, oldest at head
    logic [1:0]  head;
    logic [2:0]  filled;
    logic [1:0]  newest;
    logic [1:0]  tail;
    logic [11:0] window_base [WINDOWS];
    logic [7:0]  window_symbol [WINDOWS];
    logic [7:0]  window_low [WINDOWS];
    logic [7:0]  window_high [WINDOWS];
    logic [7:0]  position_now;
    logic        window_slot [WINDOWS];
    logic [WINDOWS-1:0] window_live;
    logic        open_event;
    logic        pop;
    logic        closed;
    logic [2:0]  end_index;

    assign end_index = {1'b0, head} + filled;
    assign tail = end_index[1:0];
    assign newest = tail - 2'd1;
    assign closed = filled > 3'd1;
    assign open_event = event_go & new_window;

    // a change needs the other slot free and no work of its own in hand
    assign cell_stall[c] = event_valid & new_window
                         & ((filled == 3'(WINDOWS)) | (change[c] & (slot_live[c][~slot] | work_pending[c])));

    for (genvar w = 0; w < WINDOWS; w++) begin : window
      logic        gated_clk;
      logic        high_gated_clk;
      logic        append;
      logic        close;
      logic [1:0]  distance;
      logic [11:0] base;
      logic [7:0]  symbol;
      logic [7:0]  low;
      logic [7:0]  high;
      logic        window_slot_bit;

      assign append = open_event & (tail == 2'(w));
      assign close = open_event & (filled != 3'd0) & (newest == 2'(w));
      assign distance = 2'(w) - head;
      assign window_live[w] = {1'b0, distance} < filled;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (append),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
      );

      clock_gate u_high_gate (
        .clk         (clk),
        .enable      (close),
        .test_enable (test_enable),
        .gated_clk   (high_gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        base <= chip_count - 12'(new_low);
        symbol <= new_symbol;
        low <= new_low;
        window_slot_bit <= change[c] ? ~slot : slot;
      end

      // the window that was open ends at the last position that it saw, 255 at a boundary
      always_ff @(posedge high_gated_clk) begin
        high <= position_now;
      end

      assign window_base[w] = base;
      assign window_symbol[w] = symbol;
      assign window_low[w] = low;
      assign window_high[w] = high;
      assign window_slot[w] = window_slot_bit;
    end

    logic [WINDOWS-1:0] slot_one;

    for (genvar w = 0; w < WINDOWS; w++) begin : slot_of
      assign slot_one[w] = window_slot[w];
    end

    assign slot_live[c] = {|(window_live & slot_one), |(window_live & ~slot_one)};

    // position of the last chip in the open window
    always_ff @(posedge clk) begin
      if (open_event) begin
        position_now <= new_low;
      end else if (event_go) begin
        position_now <= position_now + 8'd1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head <= '0;
        filled <= '0;
      end else begin
        if (pop) begin
          head <= head + 2'd1;
        end
        filled <= filled + 3'(open_event) - 3'(pop);
      end
    end

    // active timing, slots and their code state
    // both gates open during reset. a synchronizer that powers up low gives the flops behind them no reset
    // edge, and in simulation they would then keep their start values through the whole reset
    logic config_gated_clk;

    clock_gate u_config_gate (
      .clk         (clk),
      .enable      ((event_go & boundary) | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (config_gated_clk)
    );

    always_ff @(posedge config_gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        timing <= '0;
        slot <= 1'b0;
        fresh <= 1'b1;
      end else begin
        timing <= staged_timing;
        slot <= slot ^ change[c];
        fresh <= 1'b0;
      end
    end

    for (genvar s = 0; s < 2; s++) begin : slots
      logic                 gated_clk;
      logic                 take;
      logic                 issued;
      logic [17:0]          slot_xstate;
      logic [CODE_BITS-1:0] slot_codes;
      logic                 slot_reload;
      logic [3:0]           slot_paths;

      assign take = event_go & change[c] & (slot != 1'(s));
      assign issued = choose & (chosen_cell == 4'(c)) & (head_slot[c] == 1'(s));

      clock_gate u_gate (
        .clk         (clk),
        .enable      (take | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
          slot_xstate <= '0;
          slot_codes <= '0;
        end else begin
          slot_xstate <= staged_xstate;
          slot_codes <= staged_codes;
        end
      end

      // a reload not yet taken by a pass carries into the next slot, so that a code change in a symbol without
      // passes is not lost
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          slot_reload <= 1'b1;
          slot_paths <= '0;
        end else begin
          if (take) begin
            slot_reload <= reload[1 - s] | restart_written[c] | fresh;
          end else if (issued) begin
            slot_reload <= 1'b0;
          end
          if (work_done[c] & (slot == 1'(s))) begin
            slot_paths <= work_count;
          end
        end
      end

      assign xstate[s] = slot_xstate;
      assign codes[s] = slot_codes;
      assign reload[s] = slot_reload;
      assign count[s] = slot_paths;
      assign slot_count[c][s] = slot_paths;
    end

    assign current_slot[c] = slot;

    // work queued at a boundary that takes a new slot
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        work_pending[c] <= 1'b0;
      end else if (event_go & change[c]) begin
        work_pending[c] <= 1'b1;
      end else if (work_done[c]) begin
        work_pending[c] <= 1'b0;
      end
    end

    assign config_taken[c] = event_go & change[c];

    // validity of the staged words as at the boundary chip, so that an APB reset during the work does not mix
    // the set
    logic [7:0] boundary_valid;

    always_ff @(posedge clk) begin
      if (event_go & change[c]) begin
        boundary_valid <= path_valid[8*c +: 8];
      end
    end

    assign taken_valid[8*c +: 8] = boundary_valid;
    assign path_hold[c] = work_pending[c];

    // offer: the entry at the pointer in the head window
    offer_state_t state;
    logic        stale;
    logic [3:0]  pointer;
    logic [11:0] stamp;
    logic [2:0]  path;
    logic [8:0]  delay;
    logic        last;
    logic        head_blocked;
    logic [3:0]  head_count;
    logic        exhausted;
    logic        can_request;
    logic        can_pop;
    logic        arrival;
    logic [ENTRY_BITS-1:0] entry;
    logic [7:0]  entry_position;
    logic        skip;
    logic        beyond;
    logic        issue_here;

    assign head_slot[c] = window_slot[head];
    assign head_symbol[c] = window_symbol[head];
    assign head_count = count[head_slot[c]];
    assign head_blocked = work_pending[c] & (head_slot[c] == slot);
    assign exhausted = pointer >= head_count;
    assign can_request = (state == OFFER_IDLE) & (filled != 3'd0) & ~head_blocked & ~exhausted;
    assign can_pop = (state == OFFER_IDLE) & closed & ~head_blocked & exhausted & ~event_go;
    assign arrival = return_offer & (return_cell == 4'(c)) & (state == OFFER_WAIT);
    assign entry = head_slot[c] ? table_read_data[33:22] : table_read_data[21:10];
    assign entry_position = entry[8:1];
    assign skip = entry_position < window_low[head];
    assign beyond = closed & (entry_position > window_high[head]);
    assign issue_here = choose & (chosen_cell == 4'(c));

    // start flag of the offer's own slot, or one left in the other slot once no window uses it
    logic [6:0] path_index;

    assign path_index = {4'(c), path};
    assign offer_other[c] = ~slot_live[c][~head_slot[c]];
    assign offer_take[c] = start_flag[head_slot[c]][path_index]
                         | (start_flag[~head_slot[c]][path_index] & offer_other[c]);
    assign pop = can_pop | (arrival & ~stale & ~open_event & ~skip & beyond);
    assign offer_request[c] = state == OFFER_REQUEST;
    assign unsettled[c] = (state == OFFER_REQUEST) | (state == OFFER_WAIT) | can_request | can_pop;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state <= OFFER_IDLE;
        stale <= 1'b0;
        pointer <= '0;
      end else begin
        if (pop) begin
          pointer <= '0;
        end else if (issue_here | (arrival & ~stale & ~open_event & skip)) begin
          pointer <= pointer + 4'd1;
        end

        case (state)
          OFFER_IDLE: begin
            if (can_request & ~open_event) begin
              state <= OFFER_REQUEST;
            end
          end
          OFFER_REQUEST: begin
            if (offer_grant[c]) begin
              state <= OFFER_WAIT;
              stale <= open_event;
            end else if (open_event) begin
              state <= OFFER_IDLE;
            end
          end
          OFFER_WAIT: begin
            if (arrival) begin
              state <= stale | open_event | skip | beyond ? OFFER_IDLE : OFFER_LOADED;
              stale <= 1'b0;
            end else if (open_event) begin
              stale <= 1'b1;
            end
          end
          default: begin
            if (issue_here | open_event) begin
              state <= OFFER_IDLE;
            end
          end
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (arrival) begin
        stamp <= window_base[head] + 12'(entry_position);
        path <= entry[11:9];
        delay <= entry[8:0];
        last <= pointer == head_count - 4'd1;
      end
    end

    // ready once the window has closed, or once its chip has been written
    logic [11:0] lead;

    assign lead = stamp - threshold;
    assign candidate[c] = (state == OFFER_LOADED) & (closed | (delay[8:1] <= position_now))
                        & (~threshold_valid | lead[11]);

    assign offer_pointer[c] = pointer;
    assign offer_stamp[c] = stamp;
    assign offer_path[c] = path;
    assign offer_delay[c] = delay;
    assign offer_last[c] = last;
    assign head_reload[c] = reload[head_slot[c]];
    assign head_codes[c] = codes[head_slot[c]];
    assign head_xstate[c] = xstate[head_slot[c]];
  end

  // boundary work waits hold back passes from the oldest boundary on, so that the order stays that of the chips
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold_valid <= 1'b0;
    end else if (event_go & (|change)) begin
      threshold_valid <= 1'b1;
    end else if (~(|work_pending)) begin
      threshold_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (event_go & (|change) & ~threshold_valid) begin
      threshold <= chip_count;
    end
  end

  // oldest stamp among the offers, lower cell on ties. stamps are compared modulo 4,096 chips
  function automatic logic not_later(input logic [11:0] first, input logic [11:0] second);
    logic [11:0] difference;
    difference = second - first;
    return ~difference[11];
  endfunction

  logic        pair_valid [6];
  logic [3:0]  pair_cell [6];
  logic [11:0] pair_stamp [6];
  logic        quad_valid [3];
  logic [3:0]  quad_cell [3];
  logic [11:0] quad_stamp [3];
  logic        half_valid;
  logic [3:0]  half_cell;
  logic [11:0] half_stamp;
  logic        best_valid;
  logic [3:0]  best_cell;

  logic        quad_valid_kept [3];
  logic [3:0]  quad_cell_kept [3];
  logic [11:0] quad_stamp_kept [3];

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      if (candidate[2*i] & (~candidate[2*i+1] | not_later(offer_stamp[2*i], offer_stamp[2*i+1]))) begin
        pair_cell[i] = 4'(2*i);
        pair_stamp[i] = offer_stamp[2*i];
      end else begin
        pair_cell[i] = 4'(2*i+1);
        pair_stamp[i] = offer_stamp[2*i+1];
      end
      pair_valid[i] = candidate[2*i] | candidate[2*i+1];
    end
    for (int i = 0; i < 3; i++) begin
      if (pair_valid[2*i] & (~pair_valid[2*i+1] | not_later(pair_stamp[2*i], pair_stamp[2*i+1]))) begin
        quad_cell[i] = pair_cell[2*i];
        quad_stamp[i] = pair_stamp[2*i];
      end else begin
        quad_cell[i] = pair_cell[2*i+1];
        quad_stamp[i] = pair_stamp[2*i+1];
      end
      quad_valid[i] = pair_valid[2*i] | pair_valid[2*i+1];
    end
  end

  // the choice takes two cycles: four cells to one here, three to one in the next cycle
  always_ff @(posedge clk) begin
    quad_valid_kept <= quad_valid;
    quad_cell_kept <= quad_cell;
    quad_stamp_kept <= quad_stamp;
  end

  always_comb begin
    if (quad_valid_kept[0] & (~quad_valid_kept[1] | not_later(quad_stamp_kept[0], quad_stamp_kept[1]))) begin
      half_cell = quad_cell_kept[0];
      half_stamp = quad_stamp_kept[0];
    end else begin
      half_cell = quad_cell_kept[1];
      half_stamp = quad_stamp_kept[1];
    end
    half_valid = quad_valid_kept[0] | quad_valid_kept[1];
    if (half_valid & (~quad_valid_kept[2] | not_later(half_stamp, quad_stamp_kept[2]))) begin
      best_cell = half_cell;
    end else begin
      best_cell = quad_cell_kept[2];
    end
    best_valid = half_valid | quad_valid_kept[2];
  end

  // a pass is picked only when every offer has been settled for two cycles, since a reloading cell may hold
  // the oldest. the pick stays the oldest into the next cycle, because offers change only at chip events, loads
  // and choices, and each of them stops it
  logic quiet;
  logic quiet_kept;

  assign quiet = ~(|unsettled) & ~event_go & ~choose;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_kept <= 1'b0;
      pick_valid <= 1'b0;
    end else begin
      quiet_kept <= quiet;
      pick_valid <= best_valid & quiet & quiet_kept;
    end
  end

  always_ff @(posedge clk) begin
    chosen_cell <= best_cell;
  end

  assign choose = pick_valid & ~(|unsettled) & ~event_go & (~pass_valid | pass_ready);

  logic [6:0] chosen_path_index;
  logic       chosen_take;

  assign chosen_path_index = {chosen_cell[3:0], offer_path[chosen_cell]};
  assign chosen_take = offer_take[chosen_cell];

  // a pass takes its own slot's flag, and one left in the other slot when no window uses that slot. a move
  // clears the new slot's flags of the cell before the boundary work sets them for the changed paths
  logic chosen_slot;

  assign chosen_slot = head_slot[chosen_cell];

  always_comb begin
    chosen_path = '0;
    chosen_path[chosen_path_index] = choose;
  end

  for (genvar s = 0; s < 2; s++) begin : start_slot
    logic [95:0] flags;
    logic [95:0] drop;

    assign start_set[s] = work_slot == 1'(s) ? set_path : '0;
    assign start_clear[s] = chosen_slot == 1'(s) | offer_other[chosen_cell] ? chosen_path : '0;

    for (genvar c = 0; c < CELLS; c++) begin : cell_drop
      assign drop[8*c +: 8] = {8{event_go & change[c] & (current_slot[c] != 1'(s))}};
    end

    assign start_drop[s] = drop;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        flags <= '1;
      end else begin
        flags <= start_set[s] | (flags & ~start_clear[s] & ~start_drop[s]);
      end
    end

    assign start_flag[s] = flags;
  end

  // pass descriptor
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_valid <= 1'b0;
    end else if (choose) begin
      pass_valid <= 1'b1;
    end else if (pass_ready) begin
      pass_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (choose) begin
      pass_cell <= chosen_cell;
      pass_path <= offer_path[chosen_cell];
      pass_symbol <= head_symbol[chosen_cell];
      pass_start <= offer_stamp[chosen_cell][9:0] - 10'd255;
      pass_phase <= offer_delay[chosen_cell][0];
      pass_last <= offer_last[chosen_cell];
      pass_first <= chosen_take;
      pass_reload <= head_reload[chosen_cell];
      pass_codes <= 32'(head_codes[chosen_cell]);
      pass_xstate <= head_xstate[chosen_cell];
    end
  end

  // boundary work: read the cell's eight words, rank the enabled paths by delay, write the new slot's list
  work_state_t work_state;
  logic [3:0]  read_index;
  logic [3:0]  received;
  logic [3:0]  rank_index;
  logic        work_slot;
  logic        old_slot;
  logic [3:0]  old_count;
  logic [7:0]  staged_enable;
  logic [8:0]  staged_delay [8];
  logic [7:0]  old_enable;
  logic [8:0]  old_delay [8];
  logic [3:0]  next_work_cell;
  logic        work_arrival;
  logic [ENTRY_BITS-1:0] old_entry;
  logic        arrival_valid;

  always_comb begin
    next_work_cell = '0;
    for (int c = CELLS - 1; c >= 0; c--) begin
      if (work_pending[c]) begin
        next_work_cell = 4'(c);
      end
    end
  end

  assign work_slot = current_slot[work_cell];
  assign old_slot = ~work_slot;
  assign old_count = slot_count[work_cell][old_slot];
  assign work_arrival = return_engine;
  assign old_entry = old_slot ? table_read_data[33:22] : table_read_data[21:10];
  assign arrival_valid = taken_valid[{work_cell, received[2:0]}];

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
          if (|work_pending) begin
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
      if (received < old_count) begin
        old_enable[old_entry[11:9]] <= 1'b1;
        old_delay[old_entry[11:9]] <= old_entry[8:0];
      end
    end
  end

  always_comb begin
    work_done = '0;
    work_done[work_cell] = work_state == WORK_DONE;
    set_path = '0;
    set_path[{work_cell, rank_path}] = (work_state == WORK_RANK) & staged_enable[rank_path] & engine_grant
                                     & (~old_enable[rank_path] | (old_delay[rank_path] != staged_delay[rank_path]));
  end

  // path table requests, boundary work first
  assign engine_request = ((work_state == WORK_READ) & (read_index < 4'd8))
                        | ((work_state == WORK_RANK) & staged_enable[rank_path]);
  assign engine_grant = engine_request & table_grant;

  always_comb begin
    request_cell = '0;
    for (int c = CELLS - 1; c >= 0; c--) begin
      if (offer_request[c]) begin
        request_cell = 4'(c);
      end
    end
  end

  always_comb begin
    offer_grant = '0;
    offer_grant[request_cell] = ~engine_request & (|offer_request) & table_grant;
  end

  logic [3:0] request_pointer;

  assign request_pointer = offer_pointer[request_cell];

  assign table_request = engine_request | (|offer_request);
  assign table_write = engine_request & (work_state == WORK_RANK);
  assign work_start = FIRST_PATH_WORD + {1'b0, work_cell, 3'd0};

  always_comb begin
    if (work_slot) begin
      table_write_data = {30'd0, rank_path, staged_delay[rank_path], 22'd0};
      table_write_mask = {30'd0, 12'hFFF, 22'd0};
    end else begin
      table_write_data = {42'd0, rank_path, staged_delay[rank_path], 10'd0};
      table_write_mask = {42'd0, 12'hFFF, 10'd0};
    end
    if (engine_request) begin
      if (work_state == WORK_READ) begin
        table_address = work_start + 8'(read_index[2:0]);
      end else begin
        table_address = work_start + 8'(rank[2:0]);
      end
    end else begin
      table_address = FIRST_PATH_WORD + {1'b0, request_cell, 3'd0} + 8'(request_pointer[2:0]);
    end
  end

  // read data comes three cycles after the grant
  logic [2:0] return_valid;
  logic [2:0] return_from_engine;
  logic [3:0] return_cells [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= '0;
    end else begin
      return_valid <= {return_valid[1:0], table_grant & ~table_write};
    end
  end

  always_ff @(posedge clk) begin
    return_from_engine <= {return_from_engine[1:0], engine_request};
    return_cells[0] <= request_cell;
    return_cells[1] <= return_cells[0];
    return_cells[2] <= return_cells[1];
  end

  assign return_engine = return_valid[2] & return_from_engine[2];
  assign return_offer = return_valid[2] & ~return_from_engine[2];
  assign return_cell = return_cells[2];

  // the port returns read data in grant order, three cycles on
  read_latency: assert property (
    @(posedge clk) disable iff (!rst_n) return_valid[2] |-> table_read_valid
  );


endmodule
