// Response queue: the rsp_* output register and a three-entry FIFO behind it.
// A push goes straight to the output register when that register is free after
// this cycle, else to the FIFO tail. rsp_ready reaches every flop through one
// final mux or the output register's clock gate, so each next value is prepared
// for both values of rsp_ready.
module msc_response_queue (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          push,
  input          push_write,
  input  [11:0]  push_id,
  input  [511:0] push_data,
  input          rsp_ready,
  output reg     rsp_valid,
  output         rsp_write,
  output [11:0]  rsp_id,
  output [511:0] rsp_data,
  output reg     popped
);

  reg  [1:0]   head;
  reg  [1:0]   tail;
  reg  [1:0]   count;
  reg  [524:0] out_entry;
  wire [524:0] push_entry;
  wire [524:0] next_out;
  wire [3*525-1:0] fifo_entries;
  wire [524:0] fifo_head;
  wire [2:0]   tail_select;
  wire         fifo_busy;
  wire [1:0]   head_step;
  wire [1:0]   tail_step;
  wire         out_clk;
  wire         out_load;
  wire         valid_if_ready;
  wire         valid_if_stalled;
  wire [1:0]   head_if_ready;
  wire [1:0]   head_if_stalled;
  wire [1:0]   tail_if_ready;
  wire [1:0]   tail_if_stalled;
  wire [1:0]   count_if_ready;
  wire [1:0]   count_if_stalled;

  assign push_entry = {push_write, push_id, push_data};
  assign fifo_busy = count != 2'd0;
  assign head_step = (head == 2'd2) ? 2'd0 : head + 2'd1;
  assign tail_step = (tail == 2'd2) ? 2'd0 : tail + 2'd1;
  assign tail_select = 3'b001 << tail;

  // output register
  assign out_load = rsp_valid ? rsp_ready : push;
  assign next_out = (rsp_valid & fifo_busy) ? fifo_head : push_entry;

  msc_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gclk        (out_clk)
  );

  always @(posedge out_clk) begin
    out_entry <= next_out;
  end

  // The write flag is qualified by rsp_valid: the output register has no reset, and a
  // control output must be known from reset on.
  assign rsp_write = rsp_valid & out_entry[524];
  assign rsp_id = out_entry[523:512];
  assign rsp_data = out_entry[511:0];

  // control, with rsp_ready as the last select
  assign valid_if_ready = rst_n & (rsp_valid ? (fifo_busy | push) : push);
  assign valid_if_stalled = rst_n & (rsp_valid | push);
  assign head_if_ready = ~rst_n ? 2'd0 : (rsp_valid & fifo_busy) ? head_step : head;
  assign head_if_stalled = rst_n ? head : 2'd0;
  assign tail_if_ready = ~rst_n ? 2'd0 : (push & rsp_valid & fifo_busy) ? tail_step : tail;
  assign tail_if_stalled = ~rst_n ? 2'd0 : (push & rsp_valid) ? tail_step : tail;
  assign count_if_ready = ~rst_n ? 2'd0 : (rsp_valid & fifo_busy & ~push) ? count - 2'd1 : count;
  assign count_if_stalled = ~rst_n ? 2'd0 : (push & rsp_valid) ? count + 2'd1 : count;

  always @(posedge clk) begin
    rsp_valid <= rsp_ready ? valid_if_ready : valid_if_stalled;
    head <= rsp_ready ? head_if_ready : head_if_stalled;
    tail <= rsp_ready ? tail_if_ready : tail_if_stalled;
    count <= rsp_ready ? count_if_ready : count_if_stalled;
    popped <= rsp_ready & rsp_valid & rst_n;
  end

  // FIFO entries
  // A push always lands in the free tail entry, which only counts as filled
  // when the output register cannot take it.
  genvar i;
  generate
    for (i = 0; i < 3; i = i + 1) begin : g_entry
      wire        entry_clk;
      reg [524:0] entry;

      msc_clock_gate u_gate (
        .clk         (clk),
        .enable      (push & tail_select[i]),
        .test_enable (scan_en),
        .gclk        (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry <= push_entry;
      end

      assign fifo_entries[i*525 +: 525] = entry;
    end
  endgenerate

  assign fifo_head = head[1] ? fifo_entries[1574:1050] : head[0] ? fifo_entries[1049:525] : fifo_entries[524:0];

endmodule
