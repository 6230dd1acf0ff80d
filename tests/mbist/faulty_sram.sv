module faulty_sram #(
  parameter int ADDRESS_BITS = 8
) (
  input  logic                    A_CLK,
  input  logic                    A_MEN,
  input  logic                    A_WEN,
  input  logic                    A_REN,
  input  logic [ADDRESS_BITS-1:0] A_ADDR,
  input  logic [63:0]             A_DIN,
  input  logic                    A_DLY,
  output logic [63:0]             A_DOUT,
  input  logic [63:0]             A_BM,
  input  logic                    A_BIST_CLK,
  input  logic                    A_BIST_EN,
  input  logic                    A_BIST_MEN,
  input  logic                    A_BIST_WEN,
  input  logic                    A_BIST_REN,
  input  logic [ADDRESS_BITS-1:0] A_BIST_ADDR,
  input  logic [63:0]             A_BIST_DIN,
  input  logic [63:0]             A_BIST_BM
);

  localparam int WORDS = 1 << ADDRESS_BITS;

  logic [63:0] memory [WORDS];
  logic [63:0] read_register;

  // planted fault
  // cell faults use fault_word and fault_bit. A coupling fault takes the aggressor there and the victim at
  // other_word and other_bit, an address fault maps address fault_word onto word other_word, and a mask fault
  // holds mask bit fault_bit.
  string fault_class = "none";
  int fault_word = 0;
  int fault_bit = 0;
  int other_word = 0;
  int other_bit = 0;

  // pins in use
  wire         bist = A_BIST_EN == 1'b1;
  wire         clock = bist ? A_BIST_CLK : A_CLK;
  wire         enable = bist ? A_BIST_MEN : A_MEN;
  wire         write = bist ? A_BIST_WEN : A_WEN;
  wire         read = bist ? A_BIST_REN : A_REN;
  wire [ADDRESS_BITS-1:0] address = bist ? A_BIST_ADDR : A_ADDR;
  wire [63:0]  data = bist ? A_BIST_DIN : A_DIN;
  wire [63:0]  mask = bist ? A_BIST_BM : A_BM;

  assign A_DOUT = read_register;

  function automatic bit contains(input string text, input string part);
    for (int start = 0; start + part.len() <= text.len(); start++)
      if (text.substr(start, start + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // state coupling holds the victim while the aggressor is in its state
  task automatic hold_victim();
    logic aggressor;
    aggressor = memory[fault_word][fault_bit];
    case (fault_class)
      "cfst_00": if (aggressor === 1'b0) memory[other_word][other_bit] = 1'b0;
      "cfst_01": if (aggressor === 1'b0) memory[other_word][other_bit] = 1'b1;
      "cfst_10": if (aggressor === 1'b1) memory[other_word][other_bit] = 1'b0;
      "cfst_11": if (aggressor === 1'b1) memory[other_word][other_bit] = 1'b1;
      default: ;
    endcase
  endtask

  task automatic disturb_victim(input logic old_value, input logic new_value);
    bit rise;
    bit fall;
    rise = old_value === 1'b0 && new_value === 1'b1;
    fall = old_value === 1'b1 && new_value === 1'b0;
    case (fault_class)
      "cfin_up": if (rise) memory[other_word][other_bit] = ~memory[other_word][other_bit];
      "cfin_down": if (fall) memory[other_word][other_bit] = ~memory[other_word][other_bit];
      "cfid_up0": if (rise) memory[other_word][other_bit] = 1'b0;
      "cfid_up1": if (rise) memory[other_word][other_bit] = 1'b1;
      "cfid_down0": if (fall) memory[other_word][other_bit] = 1'b0;
      "cfid_down1": if (fall) memory[other_word][other_bit] = 1'b1;
      default: ;
    endcase
  endtask

  task automatic store(input int word, input logic [63:0] value, input logic [63:0] bits);
    logic [63:0] old_value;
    logic [63:0] new_value;
    old_value = memory[word];
    new_value = (old_value & ~bits) | (value & bits);
    if (word == fault_word) begin
      case (fault_class)
        "sa0": new_value[fault_bit] = 1'b0;
        "sa1": new_value[fault_bit] = 1'b1;
        "tf_up": if (old_value[fault_bit] === 1'b0) new_value[fault_bit] = 1'b0;
        "tf_down": if (old_value[fault_bit] === 1'b1) new_value[fault_bit] = 1'b1;
        default: ;
      endcase
    end
    memory[word] = new_value;
    if (word == fault_word)
      disturb_victim(old_value[fault_bit], new_value[fault_bit]);
    hold_victim();
  endtask

  // af_also writes a second word along, af_instead reaches the other word alone
  function automatic int decoded(input int word);
    if (fault_class == "af_instead" && word == fault_word)
      return other_word;
    return word;
  endfunction

  function automatic logic [63:0] mask_bits(input logic [63:0] bits);
    logic [63:0] result;
    result = bits;
    if (fault_class == "mask_sa0")
      result[fault_bit] = 1'b0;
    if (fault_class == "mask_sa1")
      result[fault_bit] = 1'b1;
    return result;
  endfunction

  always @(posedge clock) begin
    if (enable == 1'b1 && write == 1'b1) begin
      if ($isunknown(address)) begin
        if (read == 1'b1)
          read_register <= ('x & ~mask) | (data & mask);
      end else begin
        store(decoded(address), data, mask_bits(mask));
        if (fault_class == "af_also" && address == fault_word)
          store(other_word, data, mask_bits(mask));
        if (read == 1'b1)
          read_register <= memory[decoded(address)];
      end
    end else if (enable == 1'b1 && read == 1'b1) begin
      if ($isunknown(address))
        read_register <= 'x;
      else
        read_register <= memory[decoded(address)];
    end
  end

  // fault and power-up contents from plusargs
  // the contents start unknown, as in the kit's model, unless +macro_fill=SEED gives a pattern. A bit that no
  // write reaches (a mask stuck at 0) would otherwise stay unknown and hide its fault in four states.
  initial begin
    string target;
    string path;
    longint unsigned fill_seed;
    longint unsigned state;

    path = $sformatf("%m");
    if ($value$plusargs("fault_macro=%s", target) && contains(path, {".", target, "."})) begin
      if (!$value$plusargs("fault_class=%s", fault_class))
        $fatal(1, "%s: +fault_macro without +fault_class", path);
      void'($value$plusargs("fault_word=%d", fault_word));
      void'($value$plusargs("fault_bit=%d", fault_bit));
      void'($value$plusargs("other_word=%d", other_word));
      void'($value$plusargs("other_bit=%d", other_bit));
      if (fault_word < 0 || fault_word >= WORDS || other_word < 0 || other_word >= WORDS)
        $fatal(1, "%s: word %0d or %0d is outside %0d words", path, fault_word, other_word, WORDS);
      if (fault_bit < 0 || fault_bit > 63 || other_bit < 0 || other_bit > 63)
        $fatal(1, "%s: bit %0d or %0d is outside 64 bits", path, fault_bit, other_bit);
      $display("FAULT %s planted in %s: word %0d bit %0d, other word %0d bit %0d", fault_class, path,
               fault_word, fault_bit, other_word, other_bit);
    end

    if ($value$plusargs("macro_fill=%d", fill_seed)) begin
      state = fill_seed ^ 64'h9E37_79B9_7F4A_7C15;
      foreach (path[index])
        state = (state ^ path[index]) * 64'h0000_0100_0000_01B3;
      for (int word = 0; word < WORDS; word++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 7);
        state = state ^ (state << 17);
        memory[word] = state;
      end
      case (fault_class)
        "sa0": memory[fault_word][fault_bit] = 1'b0;
        "sa1": memory[fault_word][fault_bit] = 1'b1;
        default: ;
      endcase
      hold_victim();
    end
  end

endmodule
