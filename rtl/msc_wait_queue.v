// Wait queue: four full requests that wait for a fill, kept in arrival order.
// Only the head replays, and only while armed. A fill arms every entry. A head
// that has to wait again stays and is disarmed, and it leaves when it completes.
module msc_wait_queue (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          push,
  input          push_armed,
  input          push_write,
  input  [33:0]  push_addr,
  input  [11:0]  push_id,
  input  [511:0] push_data,
  input          pop,
  input          disarm,
  input          arm_all,
  input  [33:0]  search_addr,
  output         search_match,
  output         head_valid,
  output         head_armed,
  output         head_write,
  output [33:0]  head_addr,
  output [11:0]  head_id,
  output [511:0] head_data
);

  reg  [3:0]   valid;
  reg  [3:0]   armed;
  reg  [1:0]   head;
  reg  [1:0]   tail;
  wire [3:0]   head_select;
  wire [3:0]   tail_select;
  wire [3:0]   push_select;
  wire [3:0]   pop_select;
  wire [3:0]   match;
  wire [4*47-1:0]  entry_fields;
  wire [4*512-1:0] entry_data;
  wire [46:0]  head_fields;

  assign head_select = 4'b0001 << head;
  assign tail_select = 4'b0001 << tail;
  assign push_select = tail_select & {4{push}};
  assign pop_select = head_select & {4{pop}};

  // control
  always @(posedge clk) begin
    if (!rst_n) begin
      valid <= 4'd0;
      armed <= 4'd0;
      head <= 2'd0;
      tail <= 2'd0;
    end else begin
      valid <= (valid & ~pop_select) | push_select;
      head <= head + {1'b0, pop};
      tail <= tail + {1'b0, push};
      if (arm_all) begin
        armed <= 4'b1111;
      end else begin
        armed <= (armed & ~(head_select & {4{disarm}}) & ~push_select) | (push_select & {4{push_armed}});
      end
    end
  end

  // entries
  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_entry
      wire        fields_clk;
      wire        data_clk;
      reg [46:0]  fields;
      reg [511:0] data;

      msc_clock_gate u_fields_gate (
        .clk         (clk),
        .enable      (push_select[i]),
        .test_enable (scan_en),
        .gclk        (fields_clk)
      );

      msc_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (push_select[i] & push_write),
        .test_enable (scan_en),
        .gclk        (data_clk)
      );

      always @(posedge fields_clk) begin
        fields <= {push_write, push_addr, push_id};
      end

      always @(posedge data_clk) begin
        data <= push_data;
      end

      assign entry_fields[i*47 +: 47] = fields;
      assign entry_data[i*512 +: 512] = data;
      assign match[i] = valid[i] & (fields[45:12] == search_addr);
    end
  endgenerate

  // search and head
  assign search_match = |match;
  assign head_valid = |(valid & head_select);
  assign head_armed = |(armed & head_select);
  assign head_fields = entry_fields[head*47 +: 47];
  assign head_write = head_fields[46];
  assign head_addr = head_fields[45:12];
  assign head_id = head_fields[11:0];
  assign head_data = entry_data[head*512 +: 512];

endmodule
