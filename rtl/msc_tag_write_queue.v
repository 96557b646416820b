// Tag-write queue: two pending tag macro words, written through S0 in order and
// forwarded to S1 until written. An entry leaves at the end of its S0 cycle,
// which is the edge that writes the macro, so an operation whose tags were read
// before that edge still finds it in S1.
module msc_tag_write_queue (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         push,
  input  [6:0]  push_set,
  input         push_macro,
  input  [63:0] push_word,
  output        next_valid,
  output        next_index,
  output [6:0]  next_set,
  output        next_macro,
  input         take,
  input         retire,
  input         write_index,
  output [63:0] write_word,
  input  [6:0]  forward_set,
  output        forward0_valid,
  output [63:0] forward0_word,
  output        forward1_valid,
  output [63:0] forward1_word
);

  reg  [1:0]   valid;
  reg  [1:0]   taken;
  reg          head;
  reg          tail;
  wire         behind;
  wire [1:0]   head_select;
  wire [1:0]   tail_select;
  wire [1:0]   push_select;
  wire [1:0]   take_select;
  wire [1:0]   retire_select;
  wire [1:0]   waiting;
  wire [2*8-1:0]  entry_target;
  wire [2*64-1:0] entry_word;
  wire [7:0]   next_target;
  wire [63:0]  head_word;
  wire [63:0]  newer_word;
  wire [1:0]   set_match;
  wire [1:0]   match0;
  wire [1:0]   match1;

  assign behind = ~head;
  assign head_select = {head, behind};
  assign tail_select = {tail, ~tail};
  assign push_select = tail_select & {2{push}};
  assign waiting = valid & ~taken;

  // oldest entry not yet sent to S0
  assign next_valid = |waiting;
  assign next_index = waiting[head] ? head : behind;
  assign take_select = {next_index, ~next_index} & {2{take}};
  assign retire_select = head_select & {2{retire}};

  always @(posedge clk) begin
    if (!rst_n) begin
      valid <= 2'd0;
      taken <= 2'd0;
      head <= 1'b0;
      tail <= 1'b0;
    end else begin
      valid <= (valid & ~retire_select) | push_select;
      taken <= (taken & ~retire_select & ~push_select) | take_select;
      head <= head ^ retire;
      tail <= tail ^ push;
    end
  end

  // entries {set, macro, word}
  genvar i;
  generate
    for (i = 0; i < 2; i = i + 1) begin : g_entry
      wire       entry_clk;
      reg [71:0] entry;

      msc_clock_gate u_gate (
        .clk         (clk),
        .enable      (push_select[i]),
        .test_enable (scan_en),
        .gclk        (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry <= {push_set, push_macro, push_word};
      end

      assign entry_target[i*8 +: 8] = entry[71:64];
      assign entry_word[i*64 +: 64] = entry[63:0];
      assign set_match[i] = valid[i] & (entry[71:65] == forward_set);
      assign match0[i] = set_match[i] & ~entry[64];
      assign match1[i] = set_match[i] & entry[64];
    end
  endgenerate

  assign next_target = entry_target[next_index*8 +: 8];
  assign next_set = next_target[7:1];
  assign next_macro = next_target[0];
  assign write_word = entry_word[write_index*64 +: 64];

  // forwarding, newest entry first
  assign head_word = entry_word[head*64 +: 64];
  assign newer_word = entry_word[behind*64 +: 64];
  assign forward0_valid = |match0;
  assign forward0_word = match0[behind] ? newer_word : head_word;
  assign forward1_valid = |match1;
  assign forward1_word = match1[behind] ? newer_word : head_word;

endmodule
