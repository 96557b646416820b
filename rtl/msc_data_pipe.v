// Line data registers of S1 to S3 and the read data steering of S3
module msc_data_pipe (
  input          clk,
  input          scan_en,
  input          s1_load,
  input          s1_from_fill,
  input          s1_from_replay,
  input  [511:0] request_data,
  input  [511:0] replay_data,
  input  [511:0] fill_data,
  input          s2_load,
  input          s3_load,
  input          s3_group,
  input          s3_from_read,
  input          s3_from_fill,
  input  [511:0] bank_rdata0,
  input  [511:0] bank_rdata1,
  output [511:0] s1_data,
  output [511:0] s2_data,
  output [511:0] response_data,
  output [511:0] writeback_data
);

  reg  [511:0] s1_line;
  reg  [511:0] s2_line;
  reg  [511:0] s3_line;
  wire [511:0] s1_next;
  wire [511:0] read_data;
  wire         s1_clk;
  wire         s2_clk;
  wire         s3_clk;

  // S1 takes the line of a write request, a write replay or a fill from its
  // queue entry, which still holds it during S0
  assign s1_next = s1_from_fill ? fill_data : s1_from_replay ? replay_data : request_data;

  msc_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (s1_load),
    .test_enable (scan_en),
    .gclk        (s1_clk)
  );

  msc_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s2_load),
    .test_enable (scan_en),
    .gclk        (s2_clk)
  );

  msc_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s3_load),
    .test_enable (scan_en),
    .gclk        (s3_clk)
  );

  always @(posedge s1_clk) begin
    s1_line <= s1_next;
  end

  always @(posedge s2_clk) begin
    s2_line <= s1_line;
  end

  always @(posedge s3_clk) begin
    s3_line <= s2_line;
  end

  // S3 read data and response line
  assign read_data = s3_group ? bank_rdata1 : bank_rdata0;
  assign writeback_data = read_data;
  assign response_data = ({512{s3_from_read}} & read_data) | ({512{s3_from_fill}} & s3_line);
  assign s1_data = s1_line;
  assign s2_data = s2_line;

endmodule
