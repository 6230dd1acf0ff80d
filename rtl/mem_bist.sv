module mem_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        start,
  input  logic        queue_idle,
  input  logic        table_idle,
  input  logic [6:0]  mismatch,

  output logic [24:0] bist_drive,
  output logic        hold_n,
  output logic        busy,
  output logic        done,
  output logic        capture_valid,
  output logic [2:0]  capture_macro,
  output logic [3:0]  capture_element,
  output logic [8:0]  capture_address
);

  localparam logic [3:0] LAST_ELEMENT = 4'd12;

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    ENTER,
    RUN,
    LEAVE,
    FINISH
  } state_t;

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

  // element decode
  state_t     state;
  logic [3:0] element;
  logic [1:0] phase;
  logic [8:0] address;
  logic       background;
  logic       descending;
  logic [1:0] last_phase;
  logic       write;
  logic       value;
  logic       mask_low;
  logic       mask_high;
  logic       last_address;
  logic       word_done;
  logic       element_done;
  logic       next_descending;

  always_comb begin
    background = element >= 4'd6;
    descending = 1'b0;
    last_phase = 2'd1;
    write = phase[0];
    value = 1'b0;
    mask_low = 1'b1;
    mask_high = 1'b1;
    case (element)
      4'd0, 4'd6: begin
        last_phase = 2'd0;
        write = 1'b1;
      end
      4'd1, 4'd7: begin
        value = phase[0];
      end
      4'd2, 4'd8: begin
        value = ~phase[0];
      end
      4'd3, 4'd9: begin
        descending = 1'b1;
        value = phase[0];
      end
      4'd4, 4'd10: begin
        descending = 1'b1;
        value = ~phase[0];
      end
      4'd5, 4'd11: begin
        last_phase = 2'd0;
        write = 1'b0;
      end
      default: begin
        last_phase = 2'd3;
        write = ~phase[0];
        value = 1'b1;
        mask_low = ~phase[1];
        mask_high = phase[1];
      end
    endcase
  end

  assign last_address = descending ? address == 9'd0 : address == 9'd511;
  assign word_done = phase == last_phase;
  assign element_done = word_done & last_address;
  assign next_descending = (element == 4'd2) | (element == 4'd3) | (element == 4'd8) | (element == 4'd9);

  // reads in flight to the compare, two cycles behind the access
  logic       read_first;
  logic       read_second;
  logic [3:0] element_first;
  logic [3:0] element_second;
  logic [1:0] phase_first;
  logic [1:0] phase_second;
  logic [8:0] address_first;
  logic [8:0] address_second;
  logic       running;

  assign running = state == RUN;

  always_ff @(posedge sequencer_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_first <= 1'b0;
      read_second <= 1'b0;
    end else begin
      read_first <= running & ~write;
      read_second <= read_first;
    end
  end

  always_ff @(posedge sequencer_clk) begin
    element_first <= element;
    element_second <= element_first;
    phase_first <= phase;
    phase_second <= phase_first;
    address_first <= address;
    address_second <= address_first;
  end

  // expected bit of each group for the read in the pin registers
  // groups are the even and odd bits of the lower and upper half; the mask element's first read finds the
  // lower half written and the upper half kept
  logic       expected_value;
  logic       expected_upper;
  logic       expected_background;
  logic [3:0] expected;

  assign expected_background = element_second >= 4'd6;

  always_comb begin
    case (element_second)
      4'd2, 4'd4, 4'd8, 4'd10: expected_value = 1'b1;
      4'd12: expected_value = 1'b1;
      default: expected_value = 1'b0;
    endcase
  end

  assign expected_upper = (element_second == LAST_ELEMENT) & ~phase_second[1] ? 1'b0 : expected_value;
  assign expected = {expected_upper ^ expected_background, expected_upper,
                     expected_value ^ expected_background, expected_value};

  // sequence
  always_ff @(posedge sequencer_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      busy <= 1'b0;
      done <= 1'b0;
      hold_n <= 1'b1;
      element <= '0;
      phase <= '0;
      address <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= DRAIN;
            busy <= 1'b1;
            done <= 1'b0;
            hold_n <= 1'b0;
            element <= '0;
            phase <= '0;
            address <= '0;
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
          if (!word_done) begin
            phase <= phase + 2'd1;
          end else if (!last_address) begin
            phase <= '0;
            address <= descending ? address - 9'd1 : address + 9'd1;
          end else if (element != LAST_ELEMENT) begin
            phase <= '0;
            element <= element + 4'd1;
            address <= next_descending ? 9'd511 : 9'd0;
          end else begin
            state <= LEAVE;
          end
        end
        LEAVE: begin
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
  logic [2:0] first_macro;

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
      capture_element <= '0;
      capture_address <= '0;
    end else if (start & ~busy) begin
      capture_valid <= 1'b0;
      capture_macro <= '0;
      capture_element <= '0;
      capture_address <= '0;
    end else if (|mismatch & ~capture_valid) begin
      capture_valid <= 1'b1;
      capture_macro <= first_macro;
      capture_element <= element_second;
      capture_address <= address_second;
    end
  end

  // broadcast to the seven macro wrappers
  // the pins switch to the self-test one idle cycle before the first access and back one idle cycle after the
  // last, from a flop of its own, because the macro's pin select has no timing arc. Data and masks need only
  // four nets, fanned out at each macro.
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
  assign bist_drive[12] = value;
  assign bist_drive[13] = value ^ background;
  assign bist_drive[14] = mask_low;
  assign bist_drive[15] = mask_high;
  assign bist_drive[16] = read_second;
  assign bist_drive[19:17] = address_second[8:6];
  assign bist_drive[23:20] = expected;
  assign bist_drive[24] = start & ~busy;

  sequencer_gate_used: assert property (
    @(posedge clk) gate_enable |-> (start || busy || !rst_n)
  ) else $error("self-test sequencer gate open while no test runs");

endmodule
