// Two-input merge node of the response gather and the writeback lanes.
// A head and a skid register hold up to two items, the ready outputs come from flops, and an
// input is made ready only when a place is free for it, so one item passes each cycle. With one
// place free the ready goes to an input that is waiting, and to each in turn when both are. In
// line mode the top data bit marks a last beat and the node changes input only after one, so
// the beats of a flit stay together.
module msc_merge_node #(
  parameter WIDTH = 525,
  parameter LINE_MODE = 0
) (
  input              clk,
  input              rst_n,
  input              scan_en,
  input              in0_valid,
  output             in0_ready,
  input  [WIDTH-1:0] in0_data,
  input              in1_valid,
  output             in1_ready,
  input  [WIDTH-1:0] in1_data,
  output             out_valid,
  input              out_ready,
  output [WIDTH-1:0] out_data
);

  reg             head_valid;
  reg [WIDTH-1:0] head_data;
  reg             skid_valid;
  reg [WIDTH-1:0] skid_data;
  reg             ready0;
  reg             ready1;
  reg             prefer1;
  reg             locked;
  reg             locked_input;

  // Transfers
  wire take0 = in0_valid & ready0;
  wire take1 = in1_valid & ready1;
  wire take_any = take0 | take1;
  wire take_both = take0 & take1;
  wire pop = head_valid & out_ready;

  // Input choice of the head and skid registers. With one ready high it is that input. With
  // both high the buffer is empty, and two arrivals go in order of preference.
  wire both_ready = ready0 & ready1;
  wire first_is1 = both_ready ? in1_valid & (~in0_valid | prefer1) : ready1;
  wire second_is1 = both_ready ? ~prefer1 : ready1;

  // Occupancy after this cycle
  wire head_valid_next = (head_valid & ~pop) | skid_valid | take_any;
  wire skid_valid_next = (skid_valid & ~pop) | (head_valid & ~pop & take_any) | (~head_valid & take_both);

  // Arbitration for the next cycle
  wire prefer1_next = (take0 & ~take1) | (prefer1 & ~(take1 & ~take0));
  wire take_last = take1 ? in1_data[WIDTH-1] : in0_data[WIDTH-1];
  wire locked_next = take_any ? ~take_last : locked;
  wire locked_input_next = take_any ? take1 : locked_input;
  wire pick1 = (in0_valid == in1_valid) ? prefer1_next : in1_valid;
  wire choose1 = (LINE_MODE != 0 && locked_next) ? locked_input_next : pick1;
  wire both_free = ~head_valid_next & (LINE_MODE == 0);
  wire ready0_next = ~skid_valid_next & (~choose1 | both_free);
  wire ready1_next = ~skid_valid_next & (choose1 | both_free);

  // Control state
  always @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready0 <= 1'b0;
      ready1 <= 1'b0;
      prefer1 <= 1'b0;
      locked <= 1'b0;
      locked_input <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
      ready0 <= ready0_next;
      ready1 <= ready1_next;
      prefer1 <= prefer1_next;
      locked <= locked_next & (LINE_MODE != 0);
      locked_input <= locked_input_next;
    end
  end

  // Head register
  wire head_clock;

  msc_clock_gate u_head_clock_gate (
    .clk         (clk),
    .enable      (~head_valid | out_ready),
    .test_enable (scan_en),
    .gclk        (head_clock)
  );

  always @(posedge head_clock) begin
    head_data <= skid_valid ? skid_data : first_is1 ? in1_data : in0_data;
  end

  // Skid register
  wire skid_clock;

  msc_clock_gate u_skid_clock_gate (
    .clk         (clk),
    .enable      (~skid_valid),
    .test_enable (scan_en),
    .gclk        (skid_clock)
  );

  always @(posedge skid_clock) begin
    skid_data <= second_is1 ? in1_data : in0_data;
  end

  assign in0_ready = ready0;
  assign in1_ready = ready1;
  assign out_valid = head_valid;
  assign out_data = head_data;

endmodule
