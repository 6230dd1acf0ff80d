module channel_est #(
  parameter int NUM_CHANNELS = 5
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        port_rst_n,
  input  logic                        test_enable,

  input  logic                        result_valid,
  input  logic [3:0]                  result_cell,
  input  logic [2:0]                  result_path,
  input  logic [7:0]                  result_symbol,
  input  logic                        result_last,
  input  logic                        result_first,
  input  logic                        result_new_sum,
  input  logic [68*NUM_CHANNELS-1:0]  result_data,
  input  logic [3:0]                  est_shift,

  output logic                        estimate_valid,
  output logic [3:0]                  estimate_cell,
  output logic [7:0]                  estimate_symbol,
  output logic                        estimate_last,
  output logic                        estimate_new_sum,
  output logic [63:0]                 estimate_h,
  output logic [68*NUM_CHANNELS-69:0] estimate_data,

  input  logic                        queue_request,
  input  logic                        queue_write,
  input  logic [5:0]                  queue_address,
  input  logic [63:0]                 queue_write_data,
  output logic                        queue_grant,
  output logic                        queue_read_valid,
  output logic [63:0]                 queue_read_data,

  input  logic                        schedule_request,
  input  logic                        schedule_write,
  input  logic [7:0]                  schedule_address,
  input  logic [63:0]                 schedule_write_data,
  input  logic [63:0]                 schedule_write_mask,
  output logic                        schedule_grant,
  output logic                        schedule_read_valid,
  output logic [63:0]                 schedule_read_data,

  input  logic                        table_apb_request,
  input  logic                        table_apb_write,
  input  logic [7:0]                  table_apb_address,
  input  logic [63:0]                 table_apb_write_data,
  input  logic [63:0]                 table_apb_write_mask,
  output logic                        table_apb_done,
  output logic [63:0]                 table_apb_read_data,
  output logic                        table_idle,

  input  logic [25:0]                 bist_drive,
  input  logic                        bist_invert,
  output logic                        bist_mismatch,
  output logic                        bist_fail
);

  // cpich turned by 1 - j
  logic [63:0] turned;

  for (genvar antenna = 0; antenna < 2; antenna++) begin : turn
    logic signed [16:0] pilot_i;
    logic signed [16:0] pilot_q;
    logic signed [17:0] sum;
    logic signed [17:0] difference;

    assign pilot_i = result_data[34 * antenna + 17 +: 17];
    assign pilot_q = result_data[34 * antenna +: 17];
    assign sum = 18'(pilot_i) + 18'(pilot_q);
    assign difference = 18'(pilot_q) - 18'(pilot_i);
    assign turned[63 - 32 * antenna -: 16] = sum[17:2];
    assign turned[47 - 32 * antenna -: 16] = difference[17:2];
  end

  logic x_clk;
  logic [63:0] x;

  clock_gate u_x_gate (
    .clk         (clk),
    .enable      (result_valid),
    .test_enable (test_enable),
    .gated_clk   (x_clk)
  );

  always_ff @(posedge x_clk) begin
    x <= turned;
  end

  // update tokens from read request to write request
  logic read_wait;
  logic data_wait;
  logic update;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_wait <= 1'b0;
      data_wait <= 1'b0;
      update <= 1'b0;
      estimate_valid <= 1'b0;
    end else begin
      read_wait <= result_valid;
      data_wait <= read_wait;
      update <= data_wait;
      estimate_valid <= update;
    end
  end

  // estimate filter
  logic [63:0] table_read_data;
  logic [63:0] filtered;

  for (genvar lane = 0; lane < 4; lane++) begin : filter
    logic signed [15:0] x_lane;
    logic signed [15:0] h_lane;
    logic signed [16:0] difference;
    logic signed [16:0] step;

    assign x_lane = x[16 * lane +: 16];
    assign h_lane = table_read_data[16 * lane +: 16];
    assign difference = 17'(x_lane) - 17'(h_lane);
    assign step = difference >>> est_shift;

    // the start flag selects x outright, because the stored word is undefined before the first update
    assign filtered[16 * lane +: 16] = result_first ? x_lane : h_lane + step[15:0];
  end

  logic estimate_clk;

  clock_gate u_estimate_gate (
    .clk         (clk),
    .enable      (update),
    .test_enable (test_enable),
    .gated_clk   (estimate_clk)
  );

  always_ff @(posedge estimate_clk) begin
    estimate_h <= filtered;
    estimate_cell <= result_cell;
    estimate_symbol <= result_symbol;
    estimate_last <= result_last;
    estimate_new_sum <= result_new_sum;
  end

  // passed through, because the despreader holds its result for 64 cycles, longer than the combiner reads it
  assign estimate_data = result_data[68*NUM_CHANNELS-1:68];

  // path table arbitration: estimator, queue, scheduler, then apb outside an update
  logic estimator_busy;
  logic apb_pending;
  logic apb_take;
  logic queue_read_take;

  logic apb_slot;
  logic apb_data_wait;
  logic queue_slot;
  logic queue_data_wait;
  logic schedule_read_take;
  logic schedule_slot;
  logic schedule_data_wait;

  assign estimator_busy = result_valid | read_wait | data_wait | update;
  assign queue_grant = queue_request & ~result_valid & ~update;
  assign queue_read_take = queue_grant & ~queue_write;
  assign schedule_grant = schedule_request & ~result_valid & ~update & ~queue_request;
  assign schedule_read_take = schedule_grant & ~schedule_write;
  assign apb_pending = apb_slot | apb_data_wait | table_apb_done;
  assign apb_take = table_apb_request & ~apb_pending & ~estimator_busy & ~queue_request & ~schedule_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apb_slot <= 1'b0;
      apb_data_wait <= 1'b0;
      table_apb_done <= 1'b0;
      queue_slot <= 1'b0;
      queue_data_wait <= 1'b0;
      queue_read_valid <= 1'b0;
      schedule_slot <= 1'b0;
      schedule_data_wait <= 1'b0;
      schedule_read_valid <= 1'b0;
    end else begin
      apb_slot <= apb_take;
      apb_data_wait <= apb_slot;
      table_apb_done <= apb_data_wait;
      queue_slot <= queue_read_take;
      queue_data_wait <= queue_slot;
      queue_read_valid <= queue_data_wait;
      schedule_slot <= schedule_read_take;
      schedule_data_wait <= schedule_slot;
      schedule_read_valid <= schedule_data_wait;
    end
  end

  // path table requests
  logic        table_enable;
  logic        table_write;
  logic [7:0]  table_address;
  logic [63:0] table_write_data;
  logic [63:0] table_write_mask;
  logic        request_load;
  logic        request_clk;

  assign request_load = result_valid | update | queue_grant | schedule_grant | apb_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_enable <= 1'b0;
      table_write <= 1'b0;
    end else begin
      table_enable <= result_valid | update | queue_grant | schedule_grant | apb_take;
      table_write <= update | (queue_grant & queue_write) | (schedule_grant & schedule_write)
                   | (apb_take & table_apb_write);
    end
  end

  // address, data and mask load only for an access
  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_load),
    .test_enable (test_enable),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (result_valid | update) begin
      table_address <= {1'b0, result_cell, result_path};
    end else if (queue_request) begin
      table_address <= {2'b11, queue_address};
    end else if (schedule_request) begin
      table_address <= schedule_address;
    end else begin
      table_address <= table_apb_address;
    end
    if (update) begin
      table_write_data <= filtered;
    end else if (queue_request) begin
      table_write_data <= queue_write_data;
    end else if (schedule_request) begin
      table_write_data <= schedule_write_data;
    end else begin
      table_write_data <= table_apb_write_data;
    end
    if (schedule_grant) begin
      table_write_mask <= schedule_write_mask;
    end else if (apb_take) begin
      table_write_mask <= table_apb_write_mask;
    end else begin
      table_write_mask <= {64{1'b1}};
    end
  end

  sram_sp #(
    .WORDS (256)
  ) u_path_table (
    .clk         (clk),
    .rst_n       (rst_n),
    .port_rst_n  (port_rst_n),
    .test_enable (test_enable),
    .enable      (table_enable),
    .write       (table_write),
    .address     (table_address),
    .write_data  (table_write_data),
    .write_mask  (table_write_mask),
    .read_data   (table_read_data),
    .bist_drive    (bist_drive),
    .bist_invert   (bist_invert),
    .bist_mismatch (bist_mismatch),
    .bist_fail     (bist_fail)
  );

  // no estimate update on its way and no access this cycle, so none in the next either while the queue is empty
  assign table_idle = ~(estimator_busy | table_enable);

  assign queue_read_data = table_read_data;
  assign schedule_read_data = table_read_data;
  assign table_apb_read_data = table_read_data;

  // results come at least 64 cycles apart, so updates never overlap
  // the check also waits for the reset port, because its synchronizer can power up released and leave the flops at
  // their start values for two cycles
  request_gate_used: assert property (
    @(posedge clk) disable iff (!rst_n || !port_rst_n) $past(request_load && rst_n) |-> table_enable
  ) else $error("path table request gate open in a cycle before no access");

  result_spacing: assert property (
    @(posedge clk) disable iff (!rst_n || !port_rst_n) !(result_valid & (read_wait | data_wait | update | estimate_valid))
  );

endmodule
