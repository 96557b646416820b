// Memory-controller link: outbound lines from the two lanes, and fills back to the slices.
// A lane's first beat waits in its hold register, and the line leaves with the second beat from
// the lane head, or alone for a read miss. The two lanes take turns on mc_tx while a transmit
// credit is held, so two busy lanes give one line a cycle. Fills wait in a receive buffer of
// MC_RX_CREDITS lines and go to their slice as two beats with that slice's fill credit, and the
// receive credit goes back when the second beat has left.
module msc_link #(
  parameter MC_TX_CREDITS = 8,
  parameter MC_RX_CREDITS = 2
) (
  input            clk,
  input            rst_n,
  input            scan_en,
  input            west_valid,
  output           west_ready,
  input  [297:0]   west_beat,
  input            east_valid,
  output           east_ready,
  input  [297:0]   east_beat,
  output           mc_tx_valid,
  output           mc_tx_write,
  output [33:0]    mc_tx_addr,
  output [5:0]     mc_tx_tag,
  output [511:0]   mc_tx_data,
  input            mc_tx_credit,
  input            mc_rx_valid,
  input  [5:0]     mc_rx_tag,
  input  [511:0]   mc_rx_data,
  output           mc_rx_credit,
  output [7:0]     fill_valid,
  output [2:0]     fill_mshr,
  output           fill_beat,
  output [255:0]   fill_data,
  input  [7:0]     fill_credit,
  input  [3:0]     scan_credit_level,
  output           cfg_scan_credit,
  output [3:0]     tx_credits_held
);

  function integer bits_for;
    input integer value;
    integer v;
    begin
      bits_for = 1;
      for (v = value; v > 1; v = v / 2) begin
        bits_for = bits_for + 1;
      end
    end
  endfunction

  localparam CREDIT_WIDTH = bits_for(MC_TX_CREDITS);
  localparam POINTER_WIDTH = bits_for(MC_RX_CREDITS - 1);
  localparam [CREDIT_WIDTH-1:0] TX_CREDITS = MC_TX_CREDITS;
  localparam integer LAST_INDEX = MC_RX_CREDITS - 1;
  localparam [POINTER_WIDTH-1:0] LAST_ENTRY = LAST_INDEX[POINTER_WIDTH-1:0];
  localparam [1:0] FILL_CREDITS = 2'd2;

  integer k;
  genvar  e;

  // Lane hold registers
  reg         west_hold_valid;
  reg [297:0] west_hold;
  reg         east_hold_valid;
  reg [297:0] east_hold;
  reg         turn_east;
  reg [CREDIT_WIDTH-1:0] tx_credits;

  wire west_single = west_hold[297];
  wire east_single = east_hold[297];
  wire west_line = west_hold_valid & (west_single | west_valid);
  wire east_line = east_hold_valid & (east_single | east_valid);
  wire credit_ok = |tx_credits;
  wire west_send = west_line & credit_ok & (~east_line | ~turn_east);
  wire east_send = east_line & credit_ok & (~west_line | turn_east);
  wire line_send = west_send | east_send;
  wire west_hold_load = west_valid & (~west_hold_valid | (west_send & west_single));
  wire east_hold_load = east_valid & (~east_hold_valid | (east_send & east_single));

  assign west_ready = west_hold_load | (west_send & ~west_single);
  assign east_ready = east_hold_load | (east_send & ~east_single);

  always @(posedge clk) begin
    if (!rst_n) begin
      west_hold_valid <= 1'b0;
      east_hold_valid <= 1'b0;
      turn_east <= 1'b0;
      tx_credits <= TX_CREDITS;
    end else begin
      west_hold_valid <= west_hold_load | (west_hold_valid & ~west_send);
      east_hold_valid <= east_hold_load | (east_hold_valid & ~east_send);
      turn_east <= west_send | (turn_east & ~east_send);
      if (line_send != mc_tx_credit) begin
        tx_credits <= mc_tx_credit ? tx_credits + 1'b1 : tx_credits - 1'b1;
      end
    end
  end

  wire west_hold_clock;
  wire east_hold_clock;

  msc_clock_gate u_west_hold_clock_gate (
    .clk         (clk),
    .enable      (~west_hold_valid | west_send),
    .test_enable (scan_en),
    .gclk        (west_hold_clock)
  );

  msc_clock_gate u_east_hold_clock_gate (
    .clk         (clk),
    .enable      (~east_hold_valid | east_send),
    .test_enable (scan_en),
    .gclk        (east_hold_clock)
  );

  always @(posedge west_hold_clock) begin
    west_hold <= west_beat;
  end

  always @(posedge east_hold_clock) begin
    east_hold <= east_beat;
  end

  // Transmit register
  reg         tx_valid;
  reg         tx_write;
  reg [33:0]  tx_addr;
  reg [5:0]   tx_tag;
  reg [511:0] tx_data;

  wire [296:0] send_hold = east_send ? east_hold[296:0] : west_hold[296:0];
  wire [255:0] west_upper = west_beat[255:0] & {256{west_send & ~west_single}};
  wire [255:0] east_upper = east_beat[255:0] & {256{east_send & ~east_single}};

  always @(posedge clk) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
    end else begin
      tx_valid <= line_send;
    end
  end

  wire tx_clock;

  msc_clock_gate u_tx_clock_gate (
    .clk         (clk),
    .enable      (line_send),
    .test_enable (scan_en),
    .gclk        (tx_clock)
  );

  always @(posedge tx_clock) begin
    tx_write <= send_hold[296];
    tx_addr <= send_hold[295:262];
    tx_tag <= send_hold[261:256];
    tx_data <= {west_upper | east_upper, send_hold[255:0]};
  end

  assign mc_tx_valid = tx_valid & rst_n;
  // qualified by the valid, so that the flag is known from reset on (tx_write has no reset)
  assign mc_tx_write = mc_tx_valid & tx_write;
  assign mc_tx_addr = tx_addr;
  assign mc_tx_tag = tx_tag;
  assign mc_tx_data = tx_data;

  // Scanner credit level
  reg         scan_credit;
  wire [15:0] tx_credits_wide = {{(16 - CREDIT_WIDTH){1'b0}}, tx_credits};

  always @(posedge clk) begin
    scan_credit <= tx_credits_wide >= {12'd0, scan_credit_level};
  end

  assign cfg_scan_credit = scan_credit;
  assign tx_credits_held = tx_credits_wide[3:0];

  // Receive buffer
  reg [MC_RX_CREDITS-1:0] entry_valid;
  reg [POINTER_WIDTH-1:0] write_pointer;
  reg [POINTER_WIDTH-1:0] read_pointer;

  wire [MC_RX_CREDITS*6-1:0]   entry_tags;
  wire [MC_RX_CREDITS*512-1:0] entry_lines;

  generate
    for (e = 0; e < MC_RX_CREDITS; e = e + 1) begin : g_entry
      wire        entry_clock;
      reg [5:0]   tag;
      reg [511:0] line;

      msc_clock_gate u_entry_clock_gate (
        .clk         (clk),
        .enable      (mc_rx_valid & (write_pointer == e)),
        .test_enable (scan_en),
        .gclk        (entry_clock)
      );

      always @(posedge entry_clock) begin
        tag <= mc_rx_tag;
        line <= mc_rx_data;
      end

      assign entry_tags[e * 6 +: 6] = tag;
      assign entry_lines[e * 512 +: 512] = line;
    end
  endgenerate

  // Fill sender
  reg         fill_second;
  reg [7:0]   fill_valid_q;
  reg         fill_beat_q;
  reg [2:0]   fill_mshr_q;
  reg [255:0] fill_data_q;
  reg         rx_credit;
  reg [1:0]   fill_credits [0:7];

  wire [5:0]   head_tag = entry_tags[read_pointer * 6 +: 6];
  wire [511:0] head_line = entry_lines[read_pointer * 512 +: 512];
  wire [2:0]   head_slice = head_tag[5:3];
  wire         head_valid = entry_valid[read_pointer];
  wire         fill_start = head_valid & ~fill_second & (|fill_credits[head_slice]);
  wire         fill_load = fill_start | fill_second;

  always @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= {MC_RX_CREDITS{1'b0}};
      write_pointer <= {POINTER_WIDTH{1'b0}};
      read_pointer <= {POINTER_WIDTH{1'b0}};
      fill_second <= 1'b0;
      fill_valid_q <= 8'd0;
      rx_credit <= 1'b0;
    end else begin
      if (mc_rx_valid) begin
        entry_valid[write_pointer] <= 1'b1;
        write_pointer <= (write_pointer == LAST_ENTRY) ? {POINTER_WIDTH{1'b0}} : write_pointer + 1'b1;
      end
      if (fill_second) begin
        entry_valid[read_pointer] <= 1'b0;
        read_pointer <= (read_pointer == LAST_ENTRY) ? {POINTER_WIDTH{1'b0}} : read_pointer + 1'b1;
      end
      fill_second <= fill_start;
      for (k = 0; k < 8; k = k + 1) begin
        fill_valid_q[k] <= fill_load & (head_slice == k[2:0]);
      end
      rx_credit <= fill_second;
    end
  end

  always @(posedge clk) begin
    for (k = 0; k < 8; k = k + 1) begin
      if (!rst_n) begin
        fill_credits[k] <= FILL_CREDITS;
      end else if (fill_credit[k] != (fill_start && head_slice == k[2:0])) begin
        fill_credits[k] <= fill_credit[k] ? fill_credits[k] + 2'd1 : fill_credits[k] - 2'd1;
      end
    end
  end

  wire fill_clock;

  msc_clock_gate u_fill_clock_gate (
    .clk         (clk),
    .enable      (fill_load),
    .test_enable (scan_en),
    .gclk        (fill_clock)
  );

  always @(posedge fill_clock) begin
    fill_beat_q <= fill_second;
    fill_mshr_q <= head_tag[2:0];
    fill_data_q <= fill_second ? head_line[511:256] : head_line[255:0];
  end

  assign fill_valid = fill_valid_q;
  assign fill_beat = fill_beat_q;
  assign fill_mshr = fill_mshr_q;
  assign fill_data = fill_data_q;
  assign mc_rx_credit = rx_credit & rst_n;

endmodule
