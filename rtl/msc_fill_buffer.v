// Fill buffer: collects the two beats of a fill into one of two lines and hands
// complete lines to the tag pipeline in arrival order, dropping a line whose MSHR
// was idle in the cycle after its first beat or is idle when it completes. A line
// is freed, with a credit to the top, when the arbiter takes it,
// and read in S0. A new beat lands in it no earlier than the edge that ends the
// cycle after S0, the last edge at which S1 loads the line.
module msc_fill_buffer (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          fill_valid,
  input  [2:0]   fill_mshr,
  input          fill_beat,
  input  [255:0] fill_data,
  input  [7:0]   mshr_busy,
  input          take,
  output         head_ready,
  output [2:0]   head_mshr,
  output         head_line,
  input          read_index,
  output [511:0] read_data,
  output reg     fill_credit
);

  reg  [1:0]   complete;
  reg  [1:0]   fresh;
  reg  [1:0]   stale;
  reg          last_beat;
  reg          write_line;
  reg          read_line;
  wire         current_line;
  wire [1:0]   current_select;
  wire [1:0]   read_select;
  wire [1:0]   keep;
  wire         head_complete;
  wire         head_busy;
  wire         head_stale;
  wire [1:0]   first_beat;
  wire         drop;
  wire         free;
  wire [2*3-1:0]   line_mshr;
  wire [2*512-1:0] line_data;

  // the line being written moves on the cycle after a second beat
  assign current_line = write_line ^ last_beat;
  assign current_select = {current_line, ~current_line} & {2{rst_n}};
  assign read_select = {read_line, ~read_line};

  // completion takes the input through one gate
  assign keep = complete & ~({2{free}} & read_select) & {2{rst_n}};

  always @(posedge clk) begin
    complete <= keep | (current_select & {2{fill_valid & fill_beat}});
    last_beat <= fill_valid & fill_beat & rst_n;
  end

  // A fill of a read from before a core reset can meet a new miss on the same
  // MSHR, so the MSHR is checked one cycle after the first beat as well.
  assign first_beat = current_select & {2{fill_valid & ~fill_beat}};

  always @(posedge clk) begin
    fresh <= first_beat;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      stale <= 2'b00;
    end else begin
      stale[0] <= fresh[0] ? ~mshr_busy[line_mshr[2:0]] : stale[0] & ~first_beat[0];
      stale[1] <= fresh[1] ? ~mshr_busy[line_mshr[5:3]] : stale[1] & ~first_beat[1];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      write_line <= 1'b0;
      read_line <= 1'b0;
      fill_credit <= 1'b0;
    end else begin
      write_line <= current_line;
      read_line <= read_line ^ free;
      fill_credit <= free;
    end
  end

  // lines
  genvar i;
  generate
    for (i = 0; i < 2; i = i + 1) begin : g_line
      wire        low_clk;
      wire        high_clk;
      reg [2:0]   mshr;
      reg [255:0] low;
      reg [255:0] high;

      msc_clock_gate u_low_gate (
        .clk         (clk),
        .enable      (fill_valid & ~fill_beat & current_select[i]),
        .test_enable (scan_en),
        .gclk        (low_clk)
      );

      msc_clock_gate u_high_gate (
        .clk         (clk),
        .enable      (fill_valid & fill_beat & current_select[i]),
        .test_enable (scan_en),
        .gclk        (high_clk)
      );

      always @(posedge low_clk) begin
        mshr <= fill_mshr;
        low <= fill_data;
      end

      always @(posedge high_clk) begin
        high <= fill_data;
      end

      assign line_mshr[i*3 +: 3] = mshr;
      assign line_data[i*512 +: 512] = {high, low};
    end
  endgenerate

  // head line
  assign head_complete = |(complete & read_select);
  assign head_mshr = line_mshr[read_line*3 +: 3];
  assign head_line = read_line;
  assign read_data = line_data[read_index*512 +: 512];
  assign head_busy = mshr_busy[head_mshr];
  assign head_stale = |(stale & read_select);
  assign head_ready = head_complete & head_busy & ~head_stale;
  assign drop = head_complete & (~head_busy | head_stale);
  assign free = take | drop;

endmodule
