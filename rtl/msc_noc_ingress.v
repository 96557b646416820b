// NoC request ingress: skid buffer, ingress register, slice hash and request credits.
// A request offered while noc_req_ready is high goes straight into the ingress register when
// that is free, else into the one-entry skid buffer, and ready falls while the skid buffer is
// full. The slice is hashed from the address on the way in, and the request leaves the ingress
// register only while its slice has a request credit (4 after reset, one back per req_credit).
module msc_noc_ingress (
  input            clk,
  input            rst_n,
  input            scan_en,
  input            noc_req_valid,
  output           noc_req_ready,
  input            noc_req_write,
  input  [33:0]    noc_req_addr,
  input  [11:0]    noc_req_id,
  input  [511:0]   noc_req_data,
  input  [7:0]     req_credit,
  output           send,
  output [2:0]     send_slice,
  output [558:0]   send_request
);

  localparam [2:0] SLICE_CREDITS = 3'd4;

  // Slice hash C[2:0] ^ f(R), over the nine 3-bit groups of R = A[33:7]
  function [2:0] slice_hash;
    input [33:0] addr;
    integer g;
    begin
      slice_hash = addr[2:0];
      for (g = 0; g < 9; g = g + 1) begin
        slice_hash = slice_hash ^ addr[7 + 3 * g +: 3];
      end
    end
  endfunction

  wire [558:0] port_request = {noc_req_write, noc_req_addr, noc_req_id, noc_req_data};
  wire [2:0]   port_slice = slice_hash(noc_req_addr);

  reg          ready;
  reg          skid_valid;
  reg [2:0]    skid_slice;
  reg [558:0]  skid_request;
  reg          ingress_valid;
  reg [2:0]    ingress_slice;
  reg [558:0]  ingress_request;
  reg [2:0]    credit [0:7];

  integer k;

  // Handshakes
  wire [7:0] has_credit;

  genvar c;
  generate
    for (c = 0; c < 8; c = c + 1) begin : g_has_credit
      assign has_credit[c] = |credit[c];
    end
  endgenerate

  assign noc_req_ready = ready & rst_n;

  wire accept = noc_req_valid & noc_req_ready;
  wire ingress_send = ingress_valid & has_credit[ingress_slice];
  wire ingress_load = ~ingress_valid | ingress_send;
  wire skid_valid_next = (skid_valid | accept) & ~ingress_load;
  wire ingress_valid_next = ~ingress_load | skid_valid | accept;

  always @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      skid_valid <= 1'b0;
      ingress_valid <= 1'b0;
    end else begin
      ready <= ~skid_valid_next;
      skid_valid <= skid_valid_next;
      ingress_valid <= ingress_valid_next;
    end
  end

  // Request credits
  always @(posedge clk) begin
    for (k = 0; k < 8; k = k + 1) begin
      if (!rst_n) begin
        credit[k] <= SLICE_CREDITS;
      end else if (req_credit[k] != (ingress_send && ingress_slice == k[2:0])) begin
        credit[k] <= req_credit[k] ? credit[k] + 3'd1 : credit[k] - 3'd1;
      end
    end
  end

  // Skid buffer
  wire skid_clock;

  msc_clock_gate u_skid_clock_gate (
    .clk         (clk),
    .enable      (~skid_valid & ~ingress_load),
    .test_enable (scan_en),
    .gclk        (skid_clock)
  );

  always @(posedge skid_clock) begin
    skid_slice <= port_slice;
    skid_request <= port_request;
  end

  // Ingress register
  wire ingress_clock;

  msc_clock_gate u_ingress_clock_gate (
    .clk         (clk),
    .enable      (ingress_load),
    .test_enable (scan_en),
    .gclk        (ingress_clock)
  );

  always @(posedge ingress_clock) begin
    ingress_slice <= skid_valid ? skid_slice : port_slice;
    ingress_request <= skid_valid ? skid_request : port_request;
  end

  assign send = ingress_send;
  assign send_slice = ingress_slice;
  assign send_request = ingress_request;

endmodule
