// Eight MSHRs of {line address, set, way, id}, allocated lowest first
module msc_mshr_file (
  input         clk,
  input         rst_n,
  input         scan_en,
  input  [33:0] search_addr,
  output        search_match,
  output        idle_any,
  output [2:0]  idle_index,
  input         alloc,
  input  [33:0] alloc_addr,
  input  [6:0]  alloc_set,
  input  [1:0]  alloc_way,
  input  [11:0] alloc_id,
  input         free,
  input  [2:0]  free_index,
  output [1:0]  free_way,
  output [11:0] free_id,
  input  [2:0]  lookup_index,
  output [6:0]  lookup_set,
  output [7:0]  busy
);

  reg  [7:0]   busy_q;
  wire [7:0]   idle;
  wire [7:0]   match;
  wire [7:0]   alloc_select;
  wire [7:0]   free_select;
  wire [8*7-1:0]  entry_set;
  wire [8*14-1:0] entry_way_id;
  wire [13:0]  free_entry;
  reg  [2:0]   lowest;
  integer      k;

  assign idle = ~busy_q;
  assign idle_any = |idle;

  // lowest idle entry
  always @(*) begin
    lowest = 3'd0;
    for (k = 7; k >= 0; k = k - 1) begin
      if (idle[k]) begin
        lowest = k[2:0];
      end
    end
  end

  assign idle_index = lowest;
  assign alloc_select = (8'd1 << lowest) & {8{alloc}};
  assign free_select = (8'd1 << free_index) & {8{free}};

  always @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 8'd0;
    end else begin
      busy_q <= (busy_q & ~free_select) | alloc_select;
    end
  end

  // entries
  genvar i;
  generate
    for (i = 0; i < 8; i = i + 1) begin : g_entry
      wire       entry_clk;
      reg [54:0] entry;

      msc_clock_gate u_gate (
        .clk         (clk),
        .enable      (alloc_select[i]),
        .test_enable (scan_en),
        .gclk        (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry <= {alloc_addr, alloc_set, alloc_way, alloc_id};
      end

      assign entry_set[i*7 +: 7] = entry[20:14];
      assign entry_way_id[i*14 +: 14] = entry[13:0];
      assign match[i] = busy_q[i] & (entry[54:21] == search_addr);
    end
  endgenerate

  assign search_match = |match;
  assign free_entry = entry_way_id[free_index*14 +: 14];
  assign free_way = free_entry[13:12];
  assign free_id = free_entry[11:0];
  assign lookup_set = entry_set[lookup_index*7 +: 7];
  assign busy = busy_q;

endmodule
