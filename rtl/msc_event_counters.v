// Event counters of the four slice event kinds
module msc_event_counters (
  input         clk,
  input         rst_n,
  input  [7:0]  evt_read_hit,
  input  [7:0]  evt_read_miss,
  input  [7:0]  evt_writeback,
  input  [7:0]  evt_scan_clean,
  output [31:0] read_hits,
  output [31:0] read_misses,
  output [31:0] writebacks,
  output [31:0] scan_cleans
);

  function [3:0] popcount;
    input [7:0] pulses;
    integer i;
    begin
      popcount = 4'd0;
      for (i = 0; i < 8; i = i + 1) begin
        popcount = popcount + {3'd0, pulses[i]};
      end
    end
  endfunction

  reg [7:0]  read_hit_pulses;
  reg [7:0]  read_miss_pulses;
  reg [7:0]  writeback_pulses;
  reg [7:0]  scan_clean_pulses;
  reg [31:0] read_hit_count;
  reg [31:0] read_miss_count;
  reg [31:0] writeback_count;
  reg [31:0] scan_clean_count;

  always @(posedge clk) begin
    read_hit_pulses <= evt_read_hit;
    read_miss_pulses <= evt_read_miss;
    writeback_pulses <= evt_writeback;
    scan_clean_pulses <= evt_scan_clean;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      read_hit_count <= 32'd0;
      read_miss_count <= 32'd0;
      writeback_count <= 32'd0;
      scan_clean_count <= 32'd0;
    end else begin
      read_hit_count <= read_hit_count + {28'd0, popcount(read_hit_pulses)};
      read_miss_count <= read_miss_count + {28'd0, popcount(read_miss_pulses)};
      writeback_count <= writeback_count + {28'd0, popcount(writeback_pulses)};
      scan_clean_count <= scan_clean_count + {28'd0, popcount(scan_clean_pulses)};
    end
  end

  assign read_hits = read_hit_count;
  assign read_misses = read_miss_count;
  assign writebacks = writeback_count;
  assign scan_cleans = scan_clean_count;

endmodule
