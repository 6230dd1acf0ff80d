module mem_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        start,
  input  logic        queue_idle,
  input  logic        table_idle,
  input  logic [6:0]  mismatch,

  output logic [25:0] bist_drive,
  output logic        hold_n,
  output logic        busy,
  output logic        done,
  output logic        capture_valid,
  output logic [2:0]  capture_macro,
  output logic [3:0]  capture_element,
  output logic [8:0]  capture_address
);

  localparam logic [13:0] LAST_OPERATION = 14'd12287;

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    ENTER,
    RUN,
    LEAVE,
    FINISH
  } state_t;

  // element, phase and address of an operation
  // The test is one count of 12,288 operations. Elements start on multiples of 512 operations, so bits 13:9
  // give the element and the rest of the count the word and the phase.
  function automatic logic [14:0] locate(input logic [13:0] operation);
    logic [4:0] block;
    logic [3:0] element;
    logic [1:0] phase;
    logic [8:0] word;
    block = operation[13:9];
    phase = '0;
    word = operation[8:0];
    case (block)
      5'd0: element = 4'd0;
      5'd1, 5'd2: element = 4'd1;
      5'd3, 5'd4: element = 4'd2;
      5'd5, 5'd6: element = 4'd3;
      5'd7, 5'd8: element = 4'd4;
      5'd9: element = 4'd5;
      5'd10: element = 4'd6;
      5'd11, 5'd12: element = 4'd7;
      5'd13, 5'd14: element = 4'd8;
      5'd15, 5'd16: element = 4'd9;
      5'd17, 5'd18: element = 4'd10;
      5'd19: element = 4'd11;
      default: element = 4'd12;
    endcase
    if (element == 4'd12) begin
      phase = operation[1:0];
      word = {block[1:0], operation[8:2]};
    end else if (element != 4'd0 && element != 4'd5 && element != 4'd6 && element != 4'd11) begin
      // two-operation elements start on an odd block
      phase = {1'b0, operation[0]};
      word = {~block[0], operation[8:1]};
    end
    if (element == 4'd3 || element == 4'd4 || element == 4'd9 || element == 4'd10) begin
      word = ~word;
    end
    return {element, phase, word};
  endfunction

  // sequencer clock, open only while a test runs
  logic gate_enable;
  logic sequencer_clk;

  assign gate_enable = start | busy | ~rst_n;

  clock_gate u_sequencer_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clk   (sequencer_clk)
  );

  // operation decode
  state_t      state;
  logic [13:0] operation;
  logic [3:0]  element;
  logic [1:0]  phase;
  logic [8:0]  address;
  logic        background;
  logic        write;
  logic        value;
  logic        upper_value;
  logic        lower_data;
  logic        mask_low;
  logic        mask_high;
  logic        running;

  assign {element, phase, address} = locate(operation);
  assign background = element >= 4'd6;
  assign running = state == RUN;

  // the mask element writes one half at a time and offers the other half the value that it does not hold, so
  // that a mask bit stuck on shows in either half. Its first read finds the lower half written and the upper kept.
  always_comb begin
    write = phase[0];
    value = 1'b0;
    mask_low = 1'b1;
    mask_high = 1'b1;
    case (element)
      4'd0, 4'd6: begin
        write = 1'b1;
      end
      4'd1, 4'd3, 4'd7, 4'd9: begin
        value = phase[0];
      end
      4'd2, 4'd4, 4'd8, 4'd10: begin
        value = ~phase[0];
      end
      4'd5, 4'd11: begin
        write = 1'b0;
      end
      default: begin
        write = ~phase[0];
        value = 1'b1;
        mask_low = ~phase[1];
        mask_high = phase[1];
      end
    endcase
  end

  assign upper_value = (element == 4'd12) & (phase == 2'd1) ? 1'b0 : value;
  assign lower_data = (element == 4'd12) ? mask_low : value;

  // reads in flight to the compare, two cycles behind the access, by the depths that they reach
  logic       read;
  logic [2:0] read_first;
  logic [2:0] read_second;
  logic [3:0] expected_first;
  logic [3:0] expected_second;

  assign read = running & ~write;

  always_ff @(posedge sequencer_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_first <= '0;
      read_second <= '0;
    end else begin
      read_first <= {read & (address[8:6] == 3'd0), read & ~address[8], read};
      read_second <= read_first;
    end
  end

  // expected bit of each group: even and odd bits of the lower, then of the upper half
  always_ff @(posedge sequencer_clk) begin
    expected_first <= {upper_value ^ background, upper_value, value ^ background, value};
    expected_second <= expected_first;
  end

  // sequence
  // the count also runs in the cycle after the last operation, so that it is always two ahead of the compare
  always_ff @(posedge sequencer_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      busy <= 1'b0;
      done <= 1'b0;
      hold_n <= 1'b1;
      operation <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= DRAIN;
            busy <= 1'b1;
            done <= 1'b0;
            hold_n <= 1'b0;
            operation <= '0;
          end
        end
        DRAIN: begin
          if (queue_idle & table_idle) begin
            state <= ENTER;
          end
        end
        ENTER: begin
          state <= RUN;
        end
        RUN: begin
          operation <= operation + 14'd1;
          if (operation == LAST_OPERATION) begin
            state <= LEAVE;
          end
        end
        LEAVE: begin
          operation <= operation + 14'd1;
          state <= FINISH;
        end
        default: begin
          state <= IDLE;
          busy <= 1'b0;
          done <= 1'b1;
          hold_n <= 1'b1;
        end
      endcase
    end
  end

  // first mismatch, lowest macro first
  logic [2:0]  first_macro;
  logic [13:0] capture_operation;
  logic [1:0]  capture_phase;

  always_comb begin
    first_macro = 3'd0;
    for (int m = 6; m >= 0; m--) begin
      if (mismatch[m]) begin
        first_macro = 3'(m);
      end
    end
  end

  always_ff @(posedge sequencer_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_macro <= '0;
      capture_operation <= '0;
    end else if (start & ~busy) begin
      capture_valid <= 1'b0;
      capture_macro <= '0;
      capture_operation <= '0;
    end else if (|mismatch & ~capture_valid) begin
      capture_valid <= 1'b1;
      capture_macro <= first_macro;
      capture_operation <= operation - 14'd2;
    end
  end

  assign {capture_element, capture_phase, capture_address} = locate(capture_operation);

  // broadcast to the seven macro wrappers
  // the pins switch to the self-test one idle cycle before the first access and back one idle cycle after the
  // last, from a flop of its own, because the macro's pin select has no timing arc. Data and masks need only
  // six nets, fanned out at each macro.
  logic bist_enable;

  always_ff @(posedge sequencer_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable <= 1'b0;
    end else if (state == DRAIN) begin
      bist_enable <= queue_idle & table_idle;
    end else if (state == LEAVE) begin
      bist_enable <= 1'b0;
    end
  end

  assign bist_drive[0] = bist_enable;
  assign bist_drive[1] = running;
  assign bist_drive[2] = write;
  assign bist_drive[11:3] = address;
  assign bist_drive[12] = lower_data;
  assign bist_drive[13] = lower_data ^ background;
  assign bist_drive[14] = mask_low;
  assign bist_drive[15] = mask_high;
  assign bist_drive[18:16] = read_second;
  assign bist_drive[19] = value;
  assign bist_drive[20] = value ^ background;
  assign bist_drive[24:21] = expected_second;
  assign bist_drive[25] = start & ~busy;

  sequencer_gate_used: assert property (
    @(posedge clk) gate_enable |-> (start || busy || !rst_n)
  ) else $error("self-test sequencer gate open while no test runs");

endmodule
