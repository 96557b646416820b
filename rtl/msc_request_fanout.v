// Request fan-out register for one half of the spine
module msc_request_fanout (
  input            clk,
  input            rst_n,
  input            scan_en,
  input            send,
  input  [1:0]     send_index,
  input  [558:0]   send_request,
  output [3:0]     req_valid,
  output [558:0]   request
);

  reg [3:0]   valid;
  reg [558:0] request_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      valid <= 4'b0000;
    end else begin
      valid[0] <= send & (send_index == 2'd0);
      valid[1] <= send & (send_index == 2'd1);
      valid[2] <= send & (send_index == 2'd2);
      valid[3] <= send & (send_index == 2'd3);
    end
  end

  wire request_clock;

  msc_clock_gate u_request_clock_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gclk        (request_clock)
  );

  always @(posedge request_clock) begin
    request_data <= send_request;
  end

  assign req_valid = valid;
  assign request = request_data;

endmodule
