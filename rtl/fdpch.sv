module fdpch #(
  parameter int NUM_CHANNELS = 3
) (
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic [63:0] s_axis_samp_tdata,
  input  logic        s_axis_samp_tvalid,
  output logic        s_axis_samp_tready,
  input  logic        frame_strobe,

  output logic [63:0] m_axis_rec_tdata,
  output logic        m_axis_rec_tvalid,
  input  logic        m_axis_rec_tready,

  input  logic        pclk,
  input  logic        presetn,
  input  logic [13:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int RESULT_BITS = 68 * NUM_CHANNELS;
  localparam int ESTIMATE_BITS = 68 * (NUM_CHANNELS - 1);

  // chains are stitched after placement
  assign scan_out = '0;

  // clocks and resets
  logic apb_clk;
  logic core_rst_n;
  logic apb_rst_n;
  logic core_rst_apb_n;
  logic apb_rst_core_n;

  clock_mux u_pclk_mux (
    .clock_0   (pclk),
    .clock_1   (clk_core),
    .select    (test_mode),
    .clock_out (apb_clk)
  );

  reset_sync u_core_reset_sync (
    .clk         (clk_core),
    .reset_n_in  (rst_core_n),
    .test_mode   (test_mode),
    .reset_n_out (core_rst_n)
  );

  reset_sync u_apb_reset_core_sync (
    .clk         (clk_core),
    .reset_n_in  (presetn),
    .test_mode   (test_mode),
    .reset_n_out (apb_rst_core_n)
  );

  reset_sync u_apb_reset_sync (
    .clk         (apb_clk),
    .reset_n_in  (presetn),
    .test_mode   (test_mode),
    .reset_n_out (apb_rst_n)
  );

  reset_sync u_core_reset_apb_sync (
    .clk         (apb_clk),
    .reset_n_in  (rst_core_n),
    .test_mode   (test_mode),
    .reset_n_out (core_rst_apb_n)
  );

  // memory self-test
  // a running test holds the units in front of the record queue as a core reset does
  logic        units_rst_n;
  logic        path_valid_rst_n;
  logic        bist_hold_n;
  logic        bist_start;
  logic [6:0]  bist_invert;
  logic        bist_busy;
  logic        bist_done;
  logic [6:0]  bist_mismatch;
  logic [6:0]  bist_fail;
  logic        bist_capture_valid;
  logic [2:0]  bist_capture_macro;
  logic [3:0]  bist_capture_element;
  logic [8:0]  bist_capture_address;
  logic [25:0] bist_drive;
  logic        queue_idle;
  logic        table_idle;

  reset_gate u_units_reset_gate (
    .reset_n_in  (core_rst_n),
    .hold_n      (bist_hold_n),
    .test_mode   (test_mode),
    .reset_n_out (units_rst_n)
  );

  reset_gate u_path_valid_reset_gate (
    .reset_n_in  (apb_rst_core_n),
    .hold_n      (bist_hold_n),
    .test_mode   (test_mode),
    .reset_n_out (path_valid_rst_n)
  );

  mem_bist u_mem_bist (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .test_enable     (scan_en),
    .start           (bist_start),
    .queue_idle      (queue_idle),
    .table_idle      (table_idle),
    .mismatch        (bist_mismatch),
    .bist_drive      (bist_drive),
    .hold_n          (bist_hold_n),
    .busy            (bist_busy),
    .done            (bist_done),
    .capture_valid   (bist_capture_valid),
    .capture_macro   (bist_capture_macro),
    .capture_element (bist_capture_element),
    .capture_address (bist_capture_address)
  );

  // sample writer to scheduler and buffer
  logic        chip_valid;
  logic        chip_ready;
  logic        chip_waiting;
  logic        input_waiting;
  logic [15:0] chip_frame_pos;
  logic        buffer_write;
  logic [9:0]  buffer_write_pos;
  logic [63:0] buffer_write_data;

  // pass descriptor
  logic        pass_valid;
  logic        pass_ready;
  logic [3:0]  pass_cell;
  logic [2:0]  pass_path;
  logic [7:0]  pass_symbol;
  logic [9:0]  pass_start;
  logic        pass_phase;
  logic        pass_last;
  logic        pass_first;
  logic        pass_new_sum;
  logic [31:0] pass_codes;
  logic [17:0] pass_xstate;

  // buffer reads and codes
  logic        read_issue;
  logic        read_first;
  logic        read_last;
  logic        code_advance;
  logic        code_restart;
  logic [3:0]  chip_swap;
  logic [19:0] chip_negate_real;
  logic [19:0] chip_negate_imag;
  logic        sample_valid;
  logic        sample_first;
  logic        sample_last;
  logic [71:0] sample_plus;
  logic [71:0] sample_minus;

  // correlator results
  logic                   result_valid;
  logic [3:0]             result_cell;
  logic [2:0]             result_path;
  logic [7:0]             result_symbol;
  logic                   result_last;
  logic                   result_first;
  logic                   result_new_sum;
  logic [RESULT_BITS-1:0] result_data;

  // estimates and sums
  logic                     estimate_valid;
  logic [3:0]               estimate_cell;
  logic [7:0]               estimate_symbol;
  logic                     estimate_last;
  logic                     estimate_new_sum;
  logic [63:0]              estimate_h;
  logic [ESTIMATE_BITS-1:0] estimate_data;
  logic                     sum_valid;
  logic [3:0]               sum_cell;
  logic [1:0]               sum_code;
  logic [7:0]               sum_symbol;
  logic [31:0]              sum_re;
  logic [31:0]              sum_im;

  // records and their queue
  logic        record_valid;
  logic [63:0] record_data;
  logic        queue_request;
  logic        queue_write;
  logic [5:0]  queue_address;
  logic [63:0] queue_write_data;
  logic        queue_grant;
  logic        queue_read_valid;
  logic [63:0] queue_read_data;
  logic        dropped_clear;
  logic        dropped_read;
  logic [31:0] dropped_count;

  // configuration
  logic [3:0]   est_shift;
  logic [3:0]   amp_shift;
  logic [3:0]   noise_shift;
  logic [191:0] cell_timing;
  logic [215:0] cell_xstate;
  logic [383:0] cell_codes;
  logic [95:0]  path_valid;
  logic [11:0]  config_written;
  logic [11:0]  config_taken;
  logic [11:0]  path_hold;
  logic [11:0]  move_hold;
  logic         config_hold;

  // path table port of the scheduler
  logic        schedule_request;
  logic        schedule_write;
  logic [7:0]  schedule_address;
  logic [63:0] schedule_write_data;
  logic [63:0] schedule_write_mask;
  logic        schedule_grant;
  logic        schedule_read_valid;
  logic [63:0] schedule_read_data;

  // memory requests for APB
  logic        table_apb_request;
  logic        table_apb_write;
  logic [7:0]  table_apb_address;
  logic [63:0] table_apb_write_data;
  logic [63:0] table_apb_write_mask;
  logic        table_apb_done;
  logic [63:0] table_apb_read_data;
  logic        user_apb_request;
  logic        user_apb_write;
  logic [8:0]  user_apb_address;
  logic [63:0] user_apb_write_data;
  logic [63:0] user_apb_write_mask;
  logic        user_apb_done;
  logic [63:0] user_apb_read_data;

  // bridge handshake
  logic        request_toggle;
  logic [13:0] request_address;
  logic        request_write;
  logic [31:0] request_write_data;
  logic        acknowledge_toggle;
  logic [31:0] acknowledge_read_data;
  logic        acknowledge_error;

  sample_writer u_sample_writer (
    .clk                (clk_core),
    .rst_n              (units_rst_n),
    .test_enable        (scan_en),
    .s_axis_samp_tdata  (s_axis_samp_tdata),
    .s_axis_samp_tvalid (s_axis_samp_tvalid),
    .s_axis_samp_tready (s_axis_samp_tready),
    .frame_strobe       (frame_strobe),
    .chip_ready         (chip_ready),
    .chip_valid         (chip_valid),
    .chip_waiting       (chip_waiting),
    .input_waiting      (input_waiting),
    .chip_frame_pos     (chip_frame_pos),
    .buffer_write       (buffer_write),
    .buffer_write_pos   (buffer_write_pos),
    .buffer_write_data  (buffer_write_data)
  );

  sample_buffer u_sample_buffer (
    .clk               (clk_core),
    .rst_n             (units_rst_n),
    .port_rst_n        (rst_core_n),
    .memory_rst_n      (core_rst_n),
    .test_enable       (scan_en),
    .buffer_write      (buffer_write),
    .buffer_write_pos  (buffer_write_pos),
    .buffer_write_data (buffer_write_data),
    .pass_valid        (pass_valid),
    .pass_ready        (pass_ready),
    .pass_start        (pass_start),
    .pass_phase        (pass_phase),
    .read_issue        (read_issue),
    .read_first        (read_first),
    .read_last         (read_last),
    .code_advance      (code_advance),
    .code_restart      (code_restart),
    .sample_valid      (sample_valid),
    .sample_first      (sample_first),
    .sample_last       (sample_last),
    .sample_plus       (sample_plus),
    .sample_minus      (sample_minus),
    .bist_drive        (bist_drive),
    .bist_invert       (bist_invert[3:0]),
    .bist_mismatch     (bist_mismatch[3:0]),
    .bist_fail         (bist_fail[3:0])
  );

  pass_scheduler #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) u_pass_scheduler (
    .clk            (clk_core),
    .rst_n          (units_rst_n),
    .test_enable    (scan_en),
    .chip_valid     (chip_valid),
    .chip_frame_pos (chip_frame_pos),
    .chip_ready     (chip_ready),
    .chip_waiting   (chip_waiting),
    .cell_timing    (cell_timing),
    .cell_xstate    (cell_xstate),
    .cell_codes     (cell_codes),
    .path_valid     (path_valid),
    .config_written  (config_written),
    .config_taken    (config_taken),
    .path_hold      (path_hold),
    .move_hold      (move_hold),
    .config_hold    (config_hold),
    .table_request    (schedule_request),
    .table_write      (schedule_write),
    .table_address    (schedule_address),
    .table_write_data (schedule_write_data),
    .table_write_mask (schedule_write_mask),
    .table_grant      (schedule_grant),
    .table_read_valid (schedule_read_valid),
    .table_read_data  (schedule_read_data),
    .pass_valid     (pass_valid),
    .pass_ready     (pass_ready),
    .pass_cell      (pass_cell),
    .pass_path      (pass_path),
    .pass_symbol    (pass_symbol),
    .pass_start     (pass_start),
    .pass_phase     (pass_phase),
    .pass_last      (pass_last),
    .pass_first     (pass_first),
    .pass_new_sum   (pass_new_sum),
    .pass_codes     (pass_codes),
    .pass_xstate    (pass_xstate)
  );

  code_gen u_code_gen (
    .clk              (clk_core),
    .rst_n            (units_rst_n),
    .test_enable      (scan_en),
    .pass_valid       (pass_valid),
    .pass_ready       (pass_ready),
    .pass_symbol      (pass_symbol),
    .pass_codes       (pass_codes),
    .pass_xstate      (pass_xstate),
    .buffer_write     (buffer_write),
    .read_issue       (read_issue),
    .read_first       (read_first),
    .read_last        (read_last),
    .code_advance     (code_advance),
    .code_restart     (code_restart),
    .chip_swap        (chip_swap),
    .chip_negate_real (chip_negate_real),
    .chip_negate_imag (chip_negate_imag)
  );

  despreader u_despreader (
    .clk              (clk_core),
    .rst_n            (units_rst_n),
    .test_enable      (scan_en),
    .pass_valid       (pass_valid),
    .pass_ready       (pass_ready),
    .pass_cell        (pass_cell),
    .pass_path        (pass_path),
    .pass_symbol      (pass_symbol),
    .pass_last        (pass_last),
    .pass_first       (pass_first),
    .pass_new_sum     (pass_new_sum),
    .sample_valid     (sample_valid),
    .sample_first     (sample_first),
    .sample_last      (sample_last),
    .sample_plus      (sample_plus),
    .sample_minus     (sample_minus),
    .chip_swap        (chip_swap),
    .chip_negate_real (chip_negate_real),
    .chip_negate_imag (chip_negate_imag),
    .result_valid     (result_valid),
    .result_cell      (result_cell),
    .result_path      (result_path),
    .result_symbol    (result_symbol),
    .result_last      (result_last),
    .result_first     (result_first),
    .result_new_sum   (result_new_sum),
    .result_data      (result_data)
  );

  channel_est #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) u_channel_est (
    .clk                     (clk_core),
    .rst_n                   (core_rst_n),
    .port_rst_n              (rst_core_n),
    .test_enable             (scan_en),
    .result_valid            (result_valid),
    .result_cell             (result_cell),
    .result_path             (result_path),
    .result_symbol           (result_symbol),
    .result_last             (result_last),
    .result_first            (result_first),
    .result_new_sum          (result_new_sum),
    .result_data             (result_data),
    .est_shift               (est_shift),
    .estimate_valid          (estimate_valid),
    .estimate_cell           (estimate_cell),
    .estimate_symbol         (estimate_symbol),
    .estimate_last           (estimate_last),
    .estimate_new_sum        (estimate_new_sum),
    .estimate_h              (estimate_h),
    .estimate_data           (estimate_data),
    .queue_request           (queue_request),
    .queue_write             (queue_write),
    .queue_address           (queue_address),
    .queue_write_data        (queue_write_data),
    .queue_grant             (queue_grant),
    .queue_read_valid        (queue_read_valid),
    .queue_read_data         (queue_read_data),
    .schedule_request        (schedule_request),
    .schedule_write          (schedule_write),
    .schedule_address        (schedule_address),
    .schedule_write_data     (schedule_write_data),
    .schedule_write_mask     (schedule_write_mask),
    .schedule_grant          (schedule_grant),
    .schedule_read_valid     (schedule_read_valid),
    .schedule_read_data      (schedule_read_data),
    .table_apb_request       (table_apb_request),
    .table_apb_write         (table_apb_write),
    .table_apb_address       (table_apb_address),
    .table_apb_write_data    (table_apb_write_data),
    .table_apb_write_mask    (table_apb_write_mask),
    .table_apb_done          (table_apb_done),
    .table_apb_read_data     (table_apb_read_data),
    .table_idle              (table_idle),
    .bist_drive              (bist_drive),
    .bist_invert             (bist_invert[4]),
    .bist_mismatch           (bist_mismatch[4]),
    .bist_fail               (bist_fail[4])
  );

  combiner #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) u_combiner (
    .clk             (clk_core),
    .rst_n           (units_rst_n),
    .port_rst_n      (rst_core_n),
    .memory_rst_n    (core_rst_n),
    .test_enable     (scan_en),
    .estimate_valid  (estimate_valid),
    .estimate_cell   (estimate_cell),
    .estimate_symbol (estimate_symbol),
    .estimate_last   (estimate_last),
    .estimate_new_sum (estimate_new_sum),
    .estimate_h      (estimate_h),
    .estimate_data   (estimate_data),
    .sum_valid       (sum_valid),
    .sum_cell        (sum_cell),
    .sum_code        (sum_code),
    .sum_symbol      (sum_symbol),
    .sum_re          (sum_re),
    .sum_im          (sum_im),
    .bist_drive      (bist_drive),
    .bist_invert     (bist_invert[5]),
    .bist_mismatch   (bist_mismatch[5]),
    .bist_fail       (bist_fail[5])
  );

  sir_unit #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) u_sir_unit (
    .clk                 (clk_core),
    .rst_n               (units_rst_n),
    .port_rst_n          (rst_core_n),
    .memory_rst_n        (core_rst_n),
    .test_enable         (scan_en),
    .sum_valid           (sum_valid),
    .sum_cell            (sum_cell),
    .sum_code            (sum_code),
    .sum_symbol          (sum_symbol),
    .sum_re              (sum_re),
    .sum_im              (sum_im),
    .amp_shift           (amp_shift),
    .noise_shift         (noise_shift),
    .user_apb_request    (user_apb_request),
    .user_apb_write      (user_apb_write),
    .user_apb_address    (user_apb_address),
    .user_apb_write_data (user_apb_write_data),
    .user_apb_write_mask (user_apb_write_mask),
    .user_apb_done       (user_apb_done),
    .user_apb_read_data  (user_apb_read_data),
    .record_valid        (record_valid),
    .record_data         (record_data),
    .bist_drive          (bist_drive),
    .bist_invert         (bist_invert[6]),
    .bist_mismatch       (bist_mismatch[6]),
    .bist_fail           (bist_fail[6])
  );

  record_out u_record_out (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .port_rst_n        (rst_core_n),
    .test_enable       (scan_en),
    .record_valid      (record_valid),
    .record_data       (record_data),
    .queue_request     (queue_request),
    .queue_write       (queue_write),
    .queue_address     (queue_address),
    .queue_write_data  (queue_write_data),
    .queue_grant       (queue_grant),
    .queue_read_valid  (queue_read_valid),
    .queue_read_data   (queue_read_data),
    .queue_idle        (queue_idle),
    .dropped_clear     (dropped_clear),
    .dropped_read      (dropped_read),
    .dropped_count     (dropped_count),
    .m_axis_rec_tdata  (m_axis_rec_tdata),
    .m_axis_rec_tvalid (m_axis_rec_tvalid),
    .m_axis_rec_tready (m_axis_rec_tready)
  );

  apb_bridge u_apb_bridge (
    .clk                (apb_clk),
    .rst_n              (apb_rst_n),
    .core_rst_n         (core_rst_apb_n),
    .apb_paddr          (apb_paddr),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .request_toggle     (request_toggle),
    .address            (request_address),
    .write              (request_write),
    .write_data         (request_write_data),
    .acknowledge_toggle (acknowledge_toggle),
    .read_data          (acknowledge_read_data),
    .error              (acknowledge_error)
  );

  cfg_regs #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) u_cfg_regs (
    .clk                     (clk_core),
    .rst_n                   (core_rst_n),
    .apb_rst_n               (apb_rst_core_n),
    .path_valid_rst_n        (path_valid_rst_n),
    .test_enable             (scan_en),
    .test_mode               (test_mode),
    .request_toggle          (request_toggle),
    .address                 (request_address),
    .write                   (request_write),
    .write_data              (request_write_data),
    .acknowledge_toggle      (acknowledge_toggle),
    .read_data               (acknowledge_read_data),
    .error                   (acknowledge_error),
    .input_waiting           (input_waiting),
    .result_valid            (result_valid),
    .dropped_count           (dropped_count),
    .dropped_clear           (dropped_clear),
    .dropped_read            (dropped_read),
    .table_apb_request       (table_apb_request),
    .table_apb_write         (table_apb_write),
    .table_apb_address       (table_apb_address),
    .table_apb_write_data    (table_apb_write_data),
    .table_apb_write_mask    (table_apb_write_mask),
    .table_apb_done          (table_apb_done),
    .table_apb_read_data     (table_apb_read_data),
    .user_apb_request        (user_apb_request),
    .user_apb_write          (user_apb_write),
    .user_apb_address        (user_apb_address),
    .user_apb_write_data     (user_apb_write_data),
    .user_apb_write_mask     (user_apb_write_mask),
    .user_apb_done           (user_apb_done),
    .user_apb_read_data      (user_apb_read_data),
    .est_shift               (est_shift),
    .amp_shift               (amp_shift),
    .noise_shift             (noise_shift),
    .cell_timing             (cell_timing),
    .cell_xstate             (cell_xstate),
    .cell_codes              (cell_codes),
    .path_valid              (path_valid),
    .config_written          (config_written),
    .config_taken            (config_taken),
    .path_hold               (path_hold),
    .move_hold               (move_hold),
    .config_hold             (config_hold),
    .bist_start              (bist_start),
    .bist_invert             (bist_invert),
    .bist_busy               (bist_busy),
    .bist_done               (bist_done),
    .bist_fail               (bist_fail),
    .bist_capture_valid      (bist_capture_valid),
    .bist_capture_macro      (bist_capture_macro),
    .bist_capture_element    (bist_capture_element),
    .bist_capture_address    (bist_capture_address)
  );

endmodule
