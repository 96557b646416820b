// Slice request queue: four entries written straight from the req_* ports. An
// entry is freed when the arbiter takes its request, and the line is read in S0.
// The top sees the credit during S0, so a new request lands in the entry no
// earlier than the edge that ends the cycle after, which is the last edge at
// which S1 can load the old line, with a held S0.
module msc_request_queue (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          req_valid,
  input          req_write,
  input  [33:0]  req_addr,
  input  [11:0]  req_id,
  input  [511:0] req_data,
  input          pop,
  output         head_valid,
  output         head_write,
  output [33:0]  head_addr,
  output [11:0]  head_id,
  output [1:0]   head_index,
  input  [1:0]   read_index,
  output [511:0] read_data,
  output reg     req_credit
);

  reg  [3:0]    valid;
  reg  [1:0]    head;
  reg  [1:0]    tail;
  wire [3:0]    tail_select;
  wire [3:0]    head_select;
  wire [3:0]    load_select;
  wire [3:0]    keep;
  wire [1:0]    tail_step;
  wire [1:0]    tail_hold;
  wire [4*47-1:0]  entry_fields;
  wire [4*512-1:0] entry_data;
  wire [46:0]   head_fields;

  assign tail_select = 4'b0001 << tail;
  assign head_select = 4'b0001 << head;

  // valid bits and tail take req_valid through one gate
  assign load_select = tail_select & {4{rst_n}};
  assign keep = valid & ~({4{pop}} & head_select) & {4{rst_n}};
  assign tail_step = rst_n ? tail + 2'd1 : 2'd0;
  assign tail_hold = rst_n ? tail : 2'd0;

  always @(posedge clk) begin
    valid <= keep | (load_select & {4{req_valid}});
    tail <= req_valid ? tail_step : tail_hold;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      head <= 2'd0;
      req_credit <= 1'b0;
    end else begin
      head <= head + {1'b0, pop};
      req_credit <= pop;
    end
  end

  // entries
  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_entry
      wire       entry_clk;
      reg [46:0] fields;
      reg [511:0] data;

      msc_clock_gate u_gate (
        .clk         (clk),
        .enable      (req_valid & tail_select[i]),
        .test_enable (scan_en),
        .gclk        (entry_clk)
      );

      always @(posedge entry_clk) begin
        fields <= {req_write, req_addr, req_id};
        data <= req_data;
      end

      assign entry_fields[i*47 +: 47] = fields;
      assign entry_data[i*512 +: 512] = data;
    end
  endgenerate

  // head
  assign head_valid = |(valid & head_select);
  assign head_fields = entry_fields[head*47 +: 47];
  assign head_write = head_fields[46];
  assign head_addr = head_fields[45:12];
  assign head_id = head_fields[11:0];
  assign head_index = head;

  // the line is read in S0, from the entry taken at the arbiter
  assign read_data = entry_data[read_index*512 +: 512];

endmodule
