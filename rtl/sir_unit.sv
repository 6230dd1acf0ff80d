module sir_unit #(
  parameter int NUM_CHANNELS = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        memory_rst_n,
  input  logic        test_enable,

  input  logic        sum_valid,
  input  logic [3:0]  sum_cell,
  input  logic [1:0]  sum_code,
  input  logic [7:0]  sum_symbol,
  input  logic [31:0] sum_re,
  input  logic [31:0] sum_im,
  input  logic [3:0]  amp_shift,
  input  logic [3:0]  noise_shift,

  input  logic        user_apb_request,
  input  logic        user_apb_write,
  input  logic [8:0]  user_apb_address,
  input  logic [63:0] user_apb_write_data,
  input  logic [63:0] user_apb_write_mask,
  output logic        user_apb_done,
  output logic [63:0] user_apb_read_data,

  output logic        record_valid,
  output logic [63:0] record_data,

  input  logic [25:0] bist_drive,
  input  logic        bist_invert,
  output logic        bist_mismatch,
  output logic        bist_fail
);

  localparam int CODES = NUM_CHANNELS - 1;
  localparam int ENTRY_WIDTH = 78;

  // input queue, one gated register group per entry
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] queue_count;
  logic       start;
  logic [ENTRY_WIDTH-1:0] entry [4];
  logic [ENTRY_WIDTH-1:0] head;

  for (genvar index = 0; index < 4; index++) begin : queue_entry
    logic                   entry_clk;
    logic [ENTRY_WIDTH-1:0] data;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (sum_valid & (write_pointer == 2'(index))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= {sum_cell, sum_code, sum_symbol, sum_re, sum_im};
    end

    assign entry[index] = data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
    end else begin
      write_pointer <= write_pointer + 2'(sum_valid);
      read_pointer <= read_pointer + 2'(start);
      queue_count <= queue_count + 3'(sum_valid) - 3'(start);
    end
  end

  assign head = entry[read_pointer];

  // user stages, one token each
  logic [7:1] stage;

  assign start = (queue_count != 3'd0) & (stage == 7'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[6:1], start};
    end
  end

  // stage 0: user number, u and v
  logic [3:0]  head_cell;
  logic [1:0]  head_code;
  logic [7:0]  head_symbol;
  logic [31:0] head_re;
  logic [31:0] head_im;
  logic [3:0]  user_offset;
  logic [8:0]  head_user;

  assign {head_cell, head_code, head_symbol, head_re, head_im} = head;
  assign user_offset = 4'(head_symbol % 8'd10);
  assign head_user = (9'(head_cell) * 9'(CODES) + 9'(head_code)) * 9'd10 + 9'(user_offset);

  logic [8:0]         user;
  logic [7:0]         symbol;
  logic signed [32:0] u;
  logic signed [32:0] v;
  logic               start_load;
  logic               start_clk;

  // u and v are read in stage 1 alone, so they load with the user number
  assign start_load = start;

  clock_gate u_start_gate (
    .clk         (clk),
    .enable      (start_load),
    .test_enable (test_enable),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk) begin
    user <= head_user;
    symbol <= head_symbol;
    u <= 33'($signed(head_re)) + 33'($signed(head_im));
    v <= 33'($signed(head_re)) - 33'($signed(head_im));
  end

  // stage 1: tpc bit and magnitudes
  logic [32:0] u_magnitude;
  logic [32:0] v_magnitude;
  logic [15:0] ma_next;
  logic [15:0] mn_next;
  logic        tpc;
  logic [15:0] ma;
  logic        magnitude_clk;

  assign u_magnitude = u[32] ? -u : u;
  assign v_magnitude = v[32] ? -v : v;
  assign ma_next = (u_magnitude[32:22] != '0) ? 16'hffff : u_magnitude[21:6];
  assign mn_next = (v_magnitude[32:22] != '0) ? 16'hffff : v_magnitude[21:6];

  clock_gate u_magnitude_gate (
    .clk         (clk),
    .enable      (stage[1]),
    .test_enable (test_enable),
    .gated_clk   (magnitude_clk)
  );

  always_ff @(posedge magnitude_clk) begin
    tpc <= u[32];
    ma <= ma_next;
  end

  // stage 3: user word, amplitude filter
  logic [63:0] state_read_data;
  logic        enabled;
  logic        first;
  logic [11:0] target;
  logic [23:0] noise_old;
  logic [15:0] amplitude;
  logic [16:0] amp_difference;
  logic [16:0] amp_step;
  logic [15:0] amp_next;
  logic        word_clk;

  // the start flag selects ma and pn outright, because A and N are undefined before the first update
  assign amp_difference = {1'b0, ma} - {1'b0, state_read_data[49:34]};
  assign amp_step = $signed(amp_difference) >>> amp_shift;
  assign amp_next = state_read_data[62] ? ma : state_read_data[49:34] + amp_step[15:0];

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (stage[3]),
    .test_enable (test_enable),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    enabled <= state_read_data[63];
    first <= state_read_data[62];
    target <= state_read_data[61:50];
    noise_old <= state_read_data[33:10];
    amplitude <= amp_next;
  end

  // stage 4: noise filter on pn from the multiplier
  logic [39:0] product;
  logic [23:0] pn;
  logic [24:0] noise_difference;
  logic [24:0] noise_step;
  logic [23:0] noise_next;
  logic [23:0] noise;
  logic        noise_clk;

  assign pn = product[31:8];
  assign noise_difference = {1'b0, pn} - {1'b0, noise_old};
  assign noise_step = $signed(noise_difference) >>> noise_shift;
  assign noise_next = first ? pn : noise_old + noise_step[23:0];

  clock_gate u_noise_gate (
    .clk         (clk),
    .enable      (stage[4]),
    .test_enable (test_enable),
    .gated_clk   (noise_clk)
  );

  always_ff @(posedge noise_clk) begin
    noise <= noise_next;
  end

  // multiplier: mn*mn issued in stage 1, A*A in stage 3, T*N in stage 4
  logic [23:0] operand_a;
  logic [15:0] operand_b;
  logic        operand_load;
  logic        operand_clk;

  // the multiplier's products are taken in stages 4, 6 and 7 alone, so the operands load only in the stages
  // that issue them
  assign operand_load = stage[1] | stage[3] | stage[4];

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (operand_load),
    .test_enable (test_enable),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    if (stage[3]) begin
      operand_a <= 24'(amp_next);
      operand_b <= amp_next;
    end else if (stage[4]) begin
      operand_a <= noise_next;
      operand_b <= 16'(target);
    end else begin
      operand_a <= 24'(mn_next);
      operand_b <= mn_next;
    end
  end

  pipelined_multiplier #(
    .A_WIDTH (24),
    .B_WIDTH (16),
    .SIGNED  (1'b0)
  ) u_multiplier (
    .clk     (clk),
    .a       (operand_a),
    .b       (operand_b),
    .product (product)
  );

  // stages 6 and 7: compare A*A with T*N*16
  logic [31:0] amp_square;
  logic        up;
  logic        square_load;
  logic        square_clk;

  assign square_load = stage[6];

  clock_gate u_square_gate (
    .clk         (clk),
    .enable      (square_load),
    .test_enable (test_enable),
    .gated_clk   (square_clk)
  );

  always_ff @(posedge square_clk) begin
    amp_square <= product[31:0];
  end

  always_ff @(posedge clk) begin
    up <= {8'd0, amp_square} < {product[35:0], 4'd0};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= stage[7] & enabled;
    end
  end

  assign record_data = {user, symbol, tpc, up, first, amplitude, noise, 4'd0};

  // user state port: read in stage 0, write in stage 5, apb in the other cycles
  logic        pipeline_take;
  logic        pipeline_write;
  logic        apb_pending;
  logic        apb_take;
  logic        apb_slot;
  logic        apb_data_wait;

  assign pipeline_write = stage[5] & enabled;
  assign pipeline_take = start | pipeline_write;
  assign apb_pending = apb_slot | apb_data_wait | user_apb_done;
  assign apb_take = user_apb_request & ~apb_pending & ~pipeline_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apb_slot <= 1'b0;
      apb_data_wait <= 1'b0;
      user_apb_done <= 1'b0;
    end else begin
      apb_slot <= apb_take;
      apb_data_wait <= apb_slot;
      user_apb_done <= apb_data_wait;
    end
  end

  logic        state_enable;
  logic        state_write;
  logic [8:0]  state_address;
  logic [63:0] state_write_data;
  logic [63:0] state_write_mask;
  logic        request_load;
  logic        request_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_enable <= 1'b0;
      state_write <= 1'b0;
    end else begin
      state_enable <= pipeline_take | apb_take;
      state_write <= pipeline_write | (apb_take & user_apb_write);
    end
  end

  // address, data and mask load only for an access
  assign request_load = pipeline_take | apb_take;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_load),
    .test_enable (test_enable),
    .gated_clk   (request_clk)
  );

  // the start flag is written 0 only if this update read it set
  always_ff @(posedge request_clk) begin
    if (start) begin
      state_address <= head_user;
    end else if (pipeline_write) begin
      state_address <= user;
    end else begin
      state_address <= user_apb_address;
    end
    if (pipeline_take) begin
      state_write_data <= {14'd0, amplitude, noise, 10'd0};
      state_write_mask <= {1'b0, first, 12'd0, {40{1'b1}}, 10'd0};
    end else begin
      state_write_data <= user_apb_write_data;
      state_write_mask <= user_apb_write_mask;
    end
  end

  sram_sp #(
    .WORDS (512)
  ) u_user_state (
    .clk         (clk),
    .rst_n       (memory_rst_n),
    .port_rst_n  (port_rst_n),
    .test_enable (test_enable),
    .enable      (state_enable),
    .write       (state_write),
    .address     (state_address),
    .write_data  (state_write_data),
    .write_mask  (state_write_mask),
    .read_data   (state_read_data),
    .bist_drive    (bist_drive),
    .bist_invert   (bist_invert),
    .bist_mismatch (bist_mismatch),
    .bist_fail     (bist_fail)
  );

  assign user_apb_read_data = state_read_data;

  // the check also waits for the reset port, because its synchronizer can power up released and leave the flops at
  // their start values for two cycles
  // power-only gates: each opens only in a cycle whose loaded value is then used
  start_gate_used: assert property (
    @(posedge clk) disable iff (!rst_n || !port_rst_n) $past(start_load && rst_n) |-> stage[1]
  ) else $error("SIR start gate open in a cycle that starts no user");

  operand_gate_used: assert property (
    @(posedge clk) disable iff (!rst_n || !port_rst_n) operand_load |-> (stage[1] | stage[3] | stage[4])
  ) else $error("SIR operand gate open in a cycle that issues no product");

  square_gate_used: assert property (
    @(posedge clk) disable iff (!rst_n || !port_rst_n) $past(square_load && rst_n) |-> stage[7]
  ) else $error("SIR square gate open in a cycle before no compare");

  request_gate_used: assert property (
    @(posedge clk) disable iff (!rst_n || !port_rst_n) $past(request_load && rst_n) |-> state_enable
  ) else $error("SIR state request gate open in a cycle before no access");

  queue_overflow: assert property (
    @(posedge clk) disable iff (!rst_n || !port_rst_n) !(sum_valid & (queue_count == 3'd4))
  );

endmodule
