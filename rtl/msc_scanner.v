// Eviction scanner.
// Rows reported by the dirty-row table wait in a 4-entry queue, head first, and a row that is
// already queued is not queued again. While enabled and with write credits, the scanner offers
// the head row's sets {k, g(R)} to the arbiter for k = 0 to 15, and the row leaves the queue
// once its last step is taken.
module msc_scanner (
  input         clk,
  input         rst_n,
  input         crossing_valid,
  input  [26:0] crossing_row,
  input         cfg_scan_enable,
  input         cfg_scan_credit,
  input         step_taken,
  output reg    step_valid,
  output [26:0] step_row,
  output [6:0]  step_set
);

  integer i;

  // Pending rows, entry 0 at the head
  reg  [3:0]  pending_valid;
  reg  [26:0] pending_row [0:3];
  reg  [2:0]  pending_group [0:3];
  reg  [3:0]  step_index;

  wire [2:0]  crossing_group = crossing_row[2:0] ^ crossing_row[8:6] ^ crossing_row[14:12] ^ crossing_row[20:18] ^ crossing_row[26:24];
  wire        walk_done = step_taken & (step_index == 4'd15);

  // Duplicate check
  reg         queued;

  always @* begin
    queued = 1'b0;
    for (i = 0; i < 4; i = i + 1) begin
      queued = queued | (pending_valid[i] & (pending_row[i] == crossing_row));
    end
  end

  // Both checks see the queue before this cycle's leave, so a row reported in the cycle its
  // own walk ends is dropped.
  wire        push = crossing_valid & ~queued & ~pending_valid[3];

  // Shift on leave, then fill the first free place
  wire [3:0]  kept_valid = walk_done ? {1'b0, pending_valid[3:1]} : pending_valid;
  wire [3:0]  load = {4{push}} & ~kept_valid & {kept_valid[2:0], 1'b1};
  wire [3:0]  next_valid = kept_valid | load;

  always @(posedge clk) begin
    for (i = 0; i < 3; i = i + 1) begin
      if (load[i]) begin
        pending_row[i] <= crossing_row;
        pending_group[i] <= crossing_group;
      end else if (walk_done) begin
        pending_row[i] <= pending_row[i + 1];
        pending_group[i] <= pending_group[i + 1];
      end
    end
    if (load[3]) begin
      pending_row[3] <= crossing_row;
      pending_group[3] <= crossing_group;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 4'd0;
      step_index <= 4'd0;
      step_valid <= 1'b0;
    end else begin
      pending_valid <= next_valid;
      step_index <= step_index + {3'b000, step_taken};
      step_valid <= next_valid[0] & cfg_scan_enable & cfg_scan_credit;
    end
  end

  assign step_row = pending_row[0];
  assign step_set = {step_index, pending_group[0]};

endmodule
