// Dirty-row table and its update queue.
// Entry h(R) of the register file holds two ways of {row, count}, and a flop per way says
// whether the way holds a row. Updates wait in an 8-entry queue and are served one a cycle:
// the entry is read as the update leaves the queue and written back at the end of the next
// cycle. A count up that leaves the count at or above cfg_threshold reports the row.
module msc_dirty_rows (
  input             clk,
  input             rst_n,
  input             update0_valid,
  input             update0_up,
  input      [26:0] update0_row,
  input             update1_valid,
  input             update1_up,
  input      [26:0] update1_row,
  input      [4:0]  cfg_threshold,
  output reg [3:0]  update_free,
  output reg        crossing_valid,
  output reg [26:0] crossing_row
);

  integer i;

  // Update queue
  reg [7:0]  queue_up;
  reg [26:0] queue_row [0:7];
  reg [2:0]  write_pointer;
  reg [2:0]  read_pointer;

  wire       queue_busy = ~update_free[3];
  wire [2:0] update1_pointer = write_pointer + {2'b00, update0_valid};
  wire [1:0] push_count = {1'b0, update0_valid} + {1'b0, update1_valid};

  always @(posedge clk) begin
    for (i = 0; i < 8; i = i + 1) begin
      if (update1_valid && update1_pointer == i[2:0]) begin
        queue_up[i] <= update1_up;
        queue_row[i] <= update1_row;
      end else if (update0_valid && write_pointer == i[2:0]) begin
        queue_up[i] <= update0_up;
        queue_row[i] <= update0_row;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      update_free <= 4'd8;
    end else begin
      write_pointer <= write_pointer + {1'b0, push_count};
      read_pointer <= read_pointer + {2'b00, queue_busy};
      update_free <= update_free - {2'b00, push_count} + {3'b000, queue_busy};
    end
  end

  // Table read
  wire [26:0] head_row = queue_row[read_pointer];
  wire [6:0]  head_index = head_row[6:0] ^ head_row[13:7] ^ head_row[20:14] ^ {1'b0, head_row[26:21]};
  wire [63:0] table_rdata;

  reg         lookup_valid;
  reg         lookup_up;
  reg  [26:0] lookup_row;

  always @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= queue_busy;
    end
  end

  always @(posedge clk) begin
    lookup_up <= queue_up[read_pointer];
    lookup_row <= head_row;
  end

  // Entry as read, or as written at the last edge
  reg         forward_valid;
  reg  [6:0]  forward_index;
  reg  [63:0] forward_word;

  wire [6:0]  lookup_index = lookup_row[6:0] ^ lookup_row[13:7] ^ lookup_row[20:14] ^ {1'b0, lookup_row[26:21]};
  wire        forward_hit = forward_valid & (forward_index == lookup_index);
  wire [63:0] entry_word = forward_hit ? forward_word : table_rdata;

  reg  [127:0] way0_valid;
  reg  [127:0] way1_valid;

  wire        valid0 = way0_valid[lookup_index];
  wire        valid1 = way1_valid[lookup_index];
  wire [26:0] row0 = entry_word[31:5];
  wire [4:0]  count0 = entry_word[4:0];
  wire [26:0] row1 = entry_word[63:37];
  wire [4:0]  count1 = entry_word[36:32];

  // Match and replacement
  wire        match0 = valid0 & (row0 == lookup_row);
  wire        match1 = valid1 & (row1 == lookup_row);
  wire        replace1 = valid0 & (~valid1 | (count1 < count0));

  wire        write0 = match0 | (lookup_up & ~match1 & ~replace1);
  wire        write1 = ~match0 & (match1 | (lookup_up & replace1));

  // New counts
  wire [4:0]  up_count0 = (count0 == 5'd31) ? count0 : count0 + 5'd1;
  wire [4:0]  up_count1 = (count1 == 5'd31) ? count1 : count1 + 5'd1;
  wire [4:0]  new_count0 = lookup_up ? (match0 ? up_count0 : 5'd1) : count0 - 5'd1;
  wire [4:0]  new_count1 = lookup_up ? (match1 ? up_count1 : 5'd1) : count1 - 5'd1;
  wire [4:0]  new_count = write1 ? new_count1 : new_count0;

  // A count that would fall to zero frees its way.
  wire        keep0 = lookup_up | (count0 > 5'd1);
  wire        keep1 = lookup_up | (count1 > 5'd1);

  // Table write
  wire        table_wen = lookup_valid & (write0 | write1);
  wire [31:0] word0 = write0 ? {lookup_row, new_count0} : entry_word[31:0];
  wire [31:0] word1 = write1 ? {lookup_row, new_count1} : entry_word[63:32];
  wire [63:0] table_wdata = {word1, word0};

  msc_sram_rowtable u_table (
    .clk   (clk),
    .ren   (queue_busy),
    .raddr (head_index),
    .rdata (table_rdata),
    .wen   (table_wen),
    .waddr (lookup_index),
    .wdata (table_wdata)
  );

  // The macro returns the old word when one address is read and written at one edge, so the
  // written word is kept for the next update.
  always @(posedge clk) begin
    if (!rst_n) begin
      forward_valid <= 1'b0;
    end else begin
      forward_valid <= table_wen;
    end
  end

  always @(posedge clk) begin
    forward_index <= lookup_index;
    forward_word <= table_wdata;
  end

  // Way valid flops
  always @(posedge clk) begin
    if (!rst_n) begin
      way0_valid <= 128'd0;
      way1_valid <= 128'd0;
    end else if (lookup_valid) begin
      if (write0) begin
        way0_valid[lookup_index] <= keep0;
      end
      if (write1) begin
        way1_valid[lookup_index] <= keep1;
      end
    end
  end

  // Threshold crossing
  always @(posedge clk) begin
    if (!rst_n) begin
      crossing_valid <= 1'b0;
    end else begin
      crossing_valid <= lookup_valid & lookup_up & (new_count >= cfg_threshold);
    end
  end

  always @(posedge clk) begin
    crossing_row <= lookup_row;
  end

endmodule
