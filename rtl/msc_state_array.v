// Per-set state flops {plru[2:0], pending[3:0], dirty[3:0], valid[3:0]}, one
// clock gate per set. The set is read through one 128:1 mux and written at the
// end of the same cycle. Reset opens every gate and loads zeros.
module msc_state_array (
  input         clk,
  input         rst_n,
  input         scan_en,
  input  [6:0]  set,
  output [14:0] read_state,
  input         write_enable,
  input  [14:0] write_state
);

  wire [127:0]    set_select;
  wire [14:0]     next_state;
  wire [128*15-1:0] states;

  assign set_select = (128'd1 << set) & {128{write_enable}};
  assign next_state = write_state & {15{rst_n}};

  genvar i;
  generate
    for (i = 0; i < 128; i = i + 1) begin : g_set
      wire       set_clk;
      reg [14:0] state;

      msc_clock_gate u_gate (
        .clk         (clk),
        .enable      (set_select[i] | ~rst_n),
        .test_enable (scan_en),
        .gclk        (set_clk)
      );

      always @(posedge set_clk) begin
        state <= next_state;
      end

      assign states[i*15 +: 15] = state;
    end
  endgenerate

  assign read_state = states[set*15 +: 15];

endmodule
