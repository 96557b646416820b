// Jarrah-MSC memory-side cache, top level.
// Requests are hashed to one of eight slices and fanned out along the spine, one register for
// each half. Responses come back through a two-level gather into the NoC response register, and
// misses and writebacks run on two lanes to the controller link. The register block runs on the
// divided register clock, and its configuration is re-timed on clk before it reaches the slices.
module jarrah_msc #(
  parameter MC_TX_CREDITS = 8,
  parameter MC_RX_CREDITS = 2
) (
  input            clk,
  input            rst_n,
  input            reg_rst_n,
  output           reg_phase,
  input            test_mode,
  input            scan_en,
  input  [143:0]   scan_in,
  output [143:0]   scan_out,

  input            noc_req_valid,
  output           noc_req_ready,
  input            noc_req_write,
  input  [33:0]    noc_req_addr,
  input  [11:0]    noc_req_id,
  input  [511:0]   noc_req_data,
  output           noc_rsp_valid,
  input            noc_rsp_ready,
  output           noc_rsp_write,
  output [11:0]    noc_rsp_id,
  output [511:0]   noc_rsp_data,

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

  input            axi_awvalid,
  output           axi_awready,
  input  [11:0]    axi_awaddr,
  input            axi_wvalid,
  output           axi_wready,
  input  [31:0]    axi_wdata,
  input  [3:0]     axi_wstrb,
  output           axi_bvalid,
  input            axi_bready,
  output [1:0]     axi_bresp,
  input            axi_arvalid,
  output           axi_arready,
  input  [11:0]    axi_araddr,
  output           axi_rvalid,
  input            axi_rready,
  output [31:0]    axi_rdata,
  output [1:0]     axi_rresp
);

  // Clocks and resets
  wire reg_clk;
  wire core_reset_n;
  wire slice_reset_n;
  wire reg_reset_n;

  msc_clock_reset u_clock_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_rst_n     (reg_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .reg_clk       (reg_clk),
    .reg_phase     (reg_phase),
    .core_reset_n  (core_reset_n),
    .slice_reset_n (slice_reset_n),
    .reg_reset_n   (reg_reset_n)
  );

  // Slice-side buses
  wire [7:0]   req_valid;
  wire [7:0]   req_credit;
  wire [558:0] west_request;
  wire [558:0] east_request;
  wire [7:0]   rsp_valid;
  wire [7:0]   rsp_ready;
  wire [524:0] slice_response [0:7];
  wire [7:0]   fill_valid;
  wire [2:0]   fill_mshr;
  wire         fill_beat;
  wire [255:0] fill_data;
  wire [7:0]   fill_credit;
  wire [7:0]   out_valid;
  wire [7:0]   out_ready;
  wire [297:0] slice_beat [0:7];
  wire [7:0]   evt_read_hit;
  wire [7:0]   evt_read_miss;
  wire [7:0]   evt_writeback;
  wire [7:0]   evt_scan_clean;

  // West fill register
  // The west half lies up to 700 um from the link at the east end, so its fill beats take
  // one more register on the way. The link's fill credits already allow for the delay.
  wire         west_fill_clock;
  reg  [3:0]   west_fill_valid;
  reg  [2:0]   west_fill_mshr;
  reg          west_fill_beat;
  reg  [255:0] west_fill_data;
  wire         west_fill_load;

  assign west_fill_load = fill_valid[0] | fill_valid[1] | fill_valid[4] | fill_valid[5];

  always @(posedge clk) begin
    if (!core_reset_n) begin
      west_fill_valid <= 4'b0000;
    end else begin
      west_fill_valid <= {fill_valid[5], fill_valid[4], fill_valid[1], fill_valid[0]};
    end
  end

  msc_clock_gate u_west_fill_gate (
    .clk         (clk),
    .enable      (west_fill_load),
    .test_enable (scan_en),
    .gclk        (west_fill_clock)
  );

  always @(posedge west_fill_clock) begin
    west_fill_mshr <= fill_mshr;
    west_fill_beat <= fill_beat;
    west_fill_data <= fill_data;
  end

  // Configuration re-timed on clk
  wire       reg_scan_enable;
  wire [4:0] reg_threshold;
  wire [3:0] reg_scan_credit_level;
  reg        cfg_scan_enable;
  reg  [4:0] cfg_threshold;
  reg  [3:0] cfg_scan_credit_level;
  wire       cfg_scan_credit;

  // While the register logic is in reset the slices get the reset values here, because the
  // register clock may not be running to load them.
  always @(posedge clk) begin
    if (!reg_reset_n) begin
      cfg_scan_enable <= 1'b1;
      cfg_threshold <= 5'd16;
      cfg_scan_credit_level <= 4'd2;
    end else begin
      cfg_scan_enable <= reg_scan_enable;
      cfg_threshold <= reg_threshold;
      cfg_scan_credit_level <= reg_scan_credit_level;
    end
  end

  // NoC ingress
  wire         send;
  wire [2:0]   send_slice;
  wire [558:0] send_request;

  msc_noc_ingress u_noc_ingress (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .noc_req_valid (noc_req_valid),
    .noc_req_ready (noc_req_ready),
    .noc_req_write (noc_req_write),
    .noc_req_addr  (noc_req_addr),
    .noc_req_id    (noc_req_id),
    .noc_req_data  (noc_req_data),
    .req_credit    (req_credit),
    .send          (send),
    .send_slice    (send_slice),
    .send_request  (send_request)
  );

  // Request fan-out
  wire [3:0] west_req_valid;
  wire [3:0] east_req_valid;

  msc_request_fanout u_fanout_west (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .send         (send & ~send_slice[1]),
    .send_index   ({send_slice[2], send_slice[0]}),
    .send_request (send_request),
    .req_valid    (west_req_valid),
    .request      (west_request)
  );

  msc_request_fanout u_fanout_east (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .send         (send & send_slice[1]),
    .send_index   ({send_slice[2], send_slice[0]}),
    .send_request (send_request),
    .req_valid    (east_req_valid),
    .request      (east_request)
  );

  assign req_valid = {east_req_valid[3:2], west_req_valid[3:2], east_req_valid[1:0], west_req_valid[1:0]};

  // Slices
  msc_slice u_slice0 (
    .clk             (clk),
    .rst_n           (slice_reset_n),
    .cfg_slice       (3'd0),
    .cfg_scan_enable (cfg_scan_enable),
    .cfg_threshold   (cfg_threshold),
    .cfg_scan_credit (cfg_scan_credit),
    .req_valid       (req_valid[0]),
    .req_write       (west_request[558]),
    .req_addr        (west_request[557:524]),
    .req_id          (west_request[523:512]),
    .req_data        (west_request[511:0]),
    .req_credit      (req_credit[0]),
    .rsp_valid       (rsp_valid[0]),
    .rsp_ready       (rsp_ready[0]),
    .rsp_write       (slice_response[0][524]),
    .rsp_id          (slice_response[0][523:512]),
    .rsp_data        (slice_response[0][511:0]),
    .fill_valid      (west_fill_valid[0]),
    .fill_mshr       (west_fill_mshr),
    .fill_beat       (west_fill_beat),
    .fill_data       (west_fill_data),
    .fill_credit     (fill_credit[0]),
    .out_valid       (out_valid[0]),
    .out_ready       (out_ready[0]),
    .out_write       (slice_beat[0][296]),
    .out_last        (slice_beat[0][297]),
    .out_addr        (slice_beat[0][295:262]),
    .out_tag         (slice_beat[0][261:256]),
    .out_data        (slice_beat[0][255:0]),
    .evt_read_hit    (evt_read_hit[0]),
    .evt_read_miss   (evt_read_miss[0]),
    .evt_writeback   (evt_writeback[0]),
    .evt_scan_clean  (evt_scan_clean[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:0]),
    .scan_out        (scan_out[15:0])
  );

  msc_slice u_slice1 (
    .clk             (clk),
    .rst_n           (slice_reset_n),
    .cfg_slice       (3'd1),
    .cfg_scan_enable (cfg_scan_enable),
    .cfg_threshold   (cfg_threshold),
    .cfg_scan_credit (cfg_scan_credit),
    .req_valid       (req_valid[1]),
    .req_write       (west_request[558]),
    .req_addr        (west_request[557:524]),
    .req_id          (west_request[523:512]),
    .req_data        (west_request[511:0]),
    .req_credit      (req_credit[1]),
    .rsp_valid       (rsp_valid[1]),
    .rsp_ready       (rsp_ready[1]),
    .rsp_write       (slice_response[1][524]),
    .rsp_id          (slice_response[1][523:512]),
    .rsp_data        (slice_response[1][511:0]),
    .fill_valid      (west_fill_valid[1]),
    .fill_mshr       (west_fill_mshr),
    .fill_beat       (west_fill_beat),
    .fill_data       (west_fill_data),
    .fill_credit     (fill_credit[1]),
    .out_valid       (out_valid[1]),
    .out_ready       (out_ready[1]),
    .out_write       (slice_beat[1][296]),
    .out_last        (slice_beat[1][297]),
    .out_addr        (slice_beat[1][295:262]),
    .out_tag         (slice_beat[1][261:256]),
    .out_data        (slice_beat[1][255:0]),
    .evt_read_hit    (evt_read_hit[1]),
    .evt_read_miss   (evt_read_miss[1]),
    .evt_writeback   (evt_writeback[1]),
    .evt_scan_clean  (evt_scan_clean[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[31:16]),
    .scan_out        (scan_out[31:16])
  );

  msc_slice u_slice2 (
    .clk             (clk),
    .rst_n           (slice_reset_n),
    .cfg_slice       (3'd2),
    .cfg_scan_enable (cfg_scan_enable),
    .cfg_threshold   (cfg_threshold),
    .cfg_scan_credit (cfg_scan_credit),
    .req_valid       (req_valid[2]),
    .req_write       (east_request[558]),
    .req_addr        (east_request[557:524]),
    .req_id          (east_request[523:512]),
    .req_data        (east_request[511:0]),
    .req_credit      (req_credit[2]),
    .rsp_valid       (rsp_valid[2]),
    .rsp_ready       (rsp_ready[2]),
    .rsp_write       (slice_response[2][524]),
    .rsp_id          (slice_response[2][523:512]),
    .rsp_data        (slice_response[2][511:0]),
    .fill_valid      (fill_valid[2]),
    .fill_mshr       (fill_mshr),
    .fill_beat       (fill_beat),
    .fill_data       (fill_data),
    .fill_credit     (fill_credit[2]),
    .out_valid       (out_valid[2]),
    .out_ready       (out_ready[2]),
    .out_write       (slice_beat[2][296]),
    .out_last        (slice_beat[2][297]),
    .out_addr        (slice_beat[2][295:262]),
    .out_tag         (slice_beat[2][261:256]),
    .out_data        (slice_beat[2][255:0]),
    .evt_read_hit    (evt_read_hit[2]),
    .evt_read_miss   (evt_read_miss[2]),
    .evt_writeback   (evt_writeback[2]),
    .evt_scan_clean  (evt_scan_clean[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[47:32]),
    .scan_out        (scan_out[47:32])
  );

  msc_slice u_slice3 (
    .clk             (clk),
    .rst_n           (slice_reset_n),
    .cfg_slice       (3'd3),
    .cfg_scan_enable (cfg_scan_enable),
    .cfg_threshold   (cfg_threshold),
    .cfg_scan_credit (cfg_scan_credit),
    .req_valid       (req_valid[3]),
    .req_write       (east_request[558]),
    .req_addr        (east_request[557:524]),
    .req_id          (east_request[523:512]),
    .req_data        (east_request[511:0]),
    .req_credit      (req_credit[3]),
    .rsp_valid       (rsp_valid[3]),
    .rsp_ready       (rsp_ready[3]),
    .rsp_write       (slice_response[3][524]),
    .rsp_id          (slice_response[3][523:512]),
    .rsp_data        (slice_response[3][511:0]),
    .fill_valid      (fill_valid[3]),
    .fill_mshr       (fill_mshr),
    .fill_beat       (fill_beat),
    .fill_data       (fill_data),
    .fill_credit     (fill_credit[3]),
    .out_valid       (out_valid[3]),
    .out_ready       (out_ready[3]),
    .out_write       (slice_beat[3][296]),
    .out_last        (slice_beat[3][297]),
    .out_addr        (slice_beat[3][295:262]),
    .out_tag         (slice_beat[3][261:256]),
    .out_data        (slice_beat[3][255:0]),
    .evt_read_hit    (evt_read_hit[3]),
    .evt_read_miss   (evt_read_miss[3]),
    .evt_writeback   (evt_writeback[3]),
    .evt_scan_clean  (evt_scan_clean[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[63:48]),
    .scan_out        (scan_out[63:48])
  );

  msc_slice u_slice4 (
    .clk             (clk),
    .rst_n           (slice_reset_n),
    .cfg_slice       (3'd4),
    .cfg_scan_enable (cfg_scan_enable),
    .cfg_threshold   (cfg_threshold),
    .cfg_scan_credit (cfg_scan_credit),
    .req_valid       (req_valid[4]),
    .req_write       (west_request[558]),
    .req_addr        (west_request[557:524]),
    .req_id          (west_request[523:512]),
    .req_data        (west_request[511:0]),
    .req_credit      (req_credit[4]),
    .rsp_valid       (rsp_valid[4]),
    .rsp_ready       (rsp_ready[4]),
    .rsp_write       (slice_response[4][524]),
    .rsp_id          (slice_response[4][523:512]),
    .rsp_data        (slice_response[4][511:0]),
    .fill_valid      (west_fill_valid[2]),
    .fill_mshr       (west_fill_mshr),
    .fill_beat       (west_fill_beat),
    .fill_data       (west_fill_data),
    .fill_credit     (fill_credit[4]),
    .out_valid       (out_valid[4]),
    .out_ready       (out_ready[4]),
    .out_write       (slice_beat[4][296]),
    .out_last        (slice_beat[4][297]),
    .out_addr        (slice_beat[4][295:262]),
    .out_tag         (slice_beat[4][261:256]),
    .out_data        (slice_beat[4][255:0]),
    .evt_read_hit    (evt_read_hit[4]),
    .evt_read_miss   (evt_read_miss[4]),
    .evt_writeback   (evt_writeback[4]),
    .evt_scan_clean  (evt_scan_clean[4]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[79:64]),
    .scan_out        (scan_out[79:64])
  );

  msc_slice u_slice5 (
    .clk             (clk),
    .rst_n           (slice_reset_n),
    .cfg_slice       (3'd5),
    .cfg_scan_enable (cfg_scan_enable),
    .cfg_threshold   (cfg_threshold),
    .cfg_scan_credit (cfg_scan_credit),
    .req_valid       (req_valid[5]),
    .req_write       (west_request[558]),
    .req_addr        (west_request[557:524]),
    .req_id          (west_request[523:512]),
    .req_data        (west_request[511:0]),
    .req_credit      (req_credit[5]),
    .rsp_valid       (rsp_valid[5]),
    .rsp_ready       (rsp_ready[5]),
    .rsp_write       (slice_response[5][524]),
    .rsp_id          (slice_response[5][523:512]),
    .rsp_data        (slice_response[5][511:0]),
    .fill_valid      (west_fill_valid[3]),
    .fill_mshr       (west_fill_mshr),
    .fill_beat       (west_fill_beat),
    .fill_data       (west_fill_data),
    .fill_credit     (fill_credit[5]),
    .out_valid       (out_valid[5]),
    .out_ready       (out_ready[5]),
    .out_write       (slice_beat[5][296]),
    .out_last        (slice_beat[5][297]),
    .out_addr        (slice_beat[5][295:262]),
    .out_tag         (slice_beat[5][261:256]),
    .out_data        (slice_beat[5][255:0]),
    .evt_read_hit    (evt_read_hit[5]),
    .evt_read_miss   (evt_read_miss[5]),
    .evt_writeback   (evt_writeback[5]),
    .evt_scan_clean  (evt_scan_clean[5]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[95:80]),
    .scan_out        (scan_out[95:80])
  );

  msc_slice u_slice6 (
    .clk             (clk),
    .rst_n           (slice_reset_n),
    .cfg_slice       (3'd6),
    .cfg_scan_enable (cfg_scan_enable),
    .cfg_threshold   (cfg_threshold),
    .cfg_scan_credit (cfg_scan_credit),
    .req_valid       (req_valid[6]),
    .req_write       (east_request[558]),
    .req_addr        (east_request[557:524]),
    .req_id          (east_request[523:512]),
    .req_data        (east_request[511:0]),
    .req_credit      (req_credit[6]),
    .rsp_valid       (rsp_valid[6]),
    .rsp_ready       (rsp_ready[6]),
    .rsp_write       (slice_response[6][524]),
    .rsp_id          (slice_response[6][523:512]),
    .rsp_data        (slice_response[6][511:0]),
    .fill_valid      (fill_valid[6]),
    .fill_mshr       (fill_mshr),
    .fill_beat       (fill_beat),
    .fill_data       (fill_data),
    .fill_credit     (fill_credit[6]),
    .out_valid       (out_valid[6]),
    .out_ready       (out_ready[6]),
    .out_write       (slice_beat[6][296]),
    .out_last        (slice_beat[6][297]),
    .out_addr        (slice_beat[6][295:262]),
    .out_tag         (slice_beat[6][261:256]),
    .out_data        (slice_beat[6][255:0]),
    .evt_read_hit    (evt_read_hit[6]),
    .evt_read_miss   (evt_read_miss[6]),
    .evt_writeback   (evt_writeback[6]),
    .evt_scan_clean  (evt_scan_clean[6]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[111:96]),
    .scan_out        (scan_out[111:96])
  );

  msc_slice u_slice7 (
    .clk             (clk),
    .rst_n           (slice_reset_n),
    .cfg_slice       (3'd7),
    .cfg_scan_enable (cfg_scan_enable),
    .cfg_threshold   (cfg_threshold),
    .cfg_scan_credit (cfg_scan_credit),
    .req_valid       (req_valid[7]),
    .req_write       (east_request[558]),
    .req_addr        (east_request[557:524]),
    .req_id          (east_request[523:512]),
    .req_data        (east_request[511:0]),
    .req_credit      (req_credit[7]),
    .rsp_valid       (rsp_valid[7]),
    .rsp_ready       (rsp_ready[7]),
    .rsp_write       (slice_response[7][524]),
    .rsp_id          (slice_response[7][523:512]),
    .rsp_data        (slice_response[7][511:0]),
    .fill_valid      (fill_valid[7]),
    .fill_mshr       (fill_mshr),
    .fill_beat       (fill_beat),
    .fill_data       (fill_data),
    .fill_credit     (fill_credit[7]),
    .out_valid       (out_valid[7]),
    .out_ready       (out_ready[7]),
    .out_write       (slice_beat[7][296]),
    .out_last        (slice_beat[7][297]),
    .out_addr        (slice_beat[7][295:262]),
    .out_tag         (slice_beat[7][261:256]),
    .out_data        (slice_beat[7][255:0]),
    .evt_read_hit    (evt_read_hit[7]),
    .evt_read_miss   (evt_read_miss[7]),
    .evt_writeback   (evt_writeback[7]),
    .evt_scan_clean  (evt_scan_clean[7]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[127:112]),
    .scan_out        (scan_out[127:112])
  );

  // Response gather
  wire [3:0]   column_rsp_valid;
  wire [3:0]   column_rsp_ready;
  wire [524:0] column_response [0:3];
  wire         chain_west_valid;
  wire         chain_west_ready;
  wire [524:0] chain_west_response;
  wire         chain_east_valid;
  wire         chain_east_ready;
  wire [524:0] chain_east_response;
  wire         final_valid;
  wire [524:0] final_response;
  msc_merge_node #(
    .WIDTH     (525),
    .LINE_MODE (0)
  ) u_rsp_column0 (
    .clk       (clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .in0_valid (rsp_valid[0]),
    .in0_ready (rsp_ready[0]),
    .in0_data  (slice_response[0]),
    .in1_valid (rsp_valid[4]),
    .in1_ready (rsp_ready[4]),
    .in1_data  (slice_response[4]),
    .out_valid (column_rsp_valid[0]),
    .out_ready (column_rsp_ready[0]),
    .out_data  (column_response[0])
  );
  msc_merge_node #(
    .WIDTH     (525),
    .LINE_MODE (0)
  ) u_rsp_column1 (
    .clk       (clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .in0_valid (rsp_valid[1]),
    .in0_ready (rsp_ready[1]),
    .in0_data  (slice_response[1]),
    .in1_valid (rsp_valid[5]),
    .in1_ready (rsp_ready[5]),
    .in1_data  (slice_response[5]),
    .out_valid (column_rsp_valid[1]),
    .out_ready (column_rsp_ready[1]),
    .out_data  (column_response[1])
  );
  msc_merge_node #(
    .WIDTH     (525),
    .LINE_MODE (0)
  ) u_rsp_column2 (
    .clk       (clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .in0_valid (rsp_valid[2]),
    .in0_ready (rsp_ready[2]),
    .in0_data  (slice_response[2]),
    .in1_valid (rsp_valid[6]),
    .in1_ready (rsp_ready[6]),
    .in1_data  (slice_response[6]),
    .out_valid (column_rsp_valid[2]),
    .out_ready (column_rsp_ready[2]),
    .out_data  (column_response[2])
  );
  msc_merge_node #(
    .WIDTH     (525),
    .LINE_MODE (0)
  ) u_rsp_column3 (
    .clk       (clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .in0_valid (rsp_valid[3]),
    .in0_ready (rsp_ready[3]),
    .in0_data  (slice_response[3]),
    .in1_valid (rsp_valid[7]),
    .in1_ready (rsp_ready[7]),
    .in1_data  (slice_response[7]),
    .out_valid (column_rsp_valid[3]),
    .out_ready (column_rsp_ready[3]),
    .out_data  (column_response[3])
  );
  msc_merge_node #(
    .WIDTH     (525),
    .LINE_MODE (0)
  ) u_rsp_chain_west (
    .clk       (clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .in0_valid (column_rsp_valid[0]),
    .in0_ready (column_rsp_ready[0]),
    .in0_data  (column_response[0]),
    .in1_valid (column_rsp_valid[1]),
    .in1_ready (column_rsp_ready[1]),
    .in1_data  (column_response[1]),
    .out_valid (chain_west_valid),
    .out_ready (chain_west_ready),
    .out_data  (chain_west_response)
  );
  msc_merge_node #(
    .WIDTH     (525),
    .LINE_MODE (0)
  ) u_rsp_chain_east (
    .clk       (clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .in0_valid (column_rsp_valid[2]),
    .in0_ready (column_rsp_ready[2]),
    .in0_data  (column_response[2]),
    .in1_valid (column_rsp_valid[3]),
    .in1_ready (column_rsp_ready[3]),
    .in1_data  (column_response[3]),
    .out_valid (chain_east_valid),
    .out_ready (chain_east_ready),
    .out_data  (chain_east_response)
  );
  msc_merge_node #(
    .WIDTH     (525),
    .LINE_MODE (0)
  ) u_rsp_final (
    .clk       (clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .in0_valid (chain_west_valid),
    .in0_ready (chain_west_ready),
    .in0_data  (chain_west_response),
    .in1_valid (chain_east_valid),
    .in1_ready (chain_east_ready),
    .in1_data  (chain_east_response),
    .out_valid (final_valid),
    .out_ready (noc_rsp_ready & core_reset_n),
    .out_data  (final_response)
  );
  assign noc_rsp_valid = final_valid & core_reset_n;
  // qualified by the valid, so that the flag is known from reset on (the response register has no reset)
  assign noc_rsp_write = noc_rsp_valid & final_response[524];
  assign noc_rsp_id = final_response[523:512];
  assign noc_rsp_data = final_response[511:0];

  // Writeback lanes
  wire [3:0]   column_out_valid;
  wire [3:0]   column_out_ready;
  wire [297:0] column_beat [0:3];
  wire         lane_west_valid;
  wire         lane_west_ready;
  wire [297:0] lane_west_beat;
  wire         lane_east_valid;
  wire         lane_east_ready;
  wire [297:0] lane_east_beat;
  msc_merge_node #(
    .WIDTH     (298),
    .LINE_MODE (1)
  ) u_out_column0 (
    .clk       (clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .in0_valid (out_valid[0]),
    .in0_ready (out_ready[0]),
    .in0_data  (slice_beat[0]),
    .in1_valid (out_valid[4]),
    .in1_ready (out_ready[4]),
    .in1_data  (slice_beat[4]),
    .out_valid (column_out_valid[0]),
    .out_ready (column_out_ready[0]),
    .out_data  (column_beat[0])
  );
  msc_merge_node #(
    .WIDTH     (298),
    .LINE_MODE (1)
  ) u_out_column1 (
    .clk       (clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .in0_valid (out_valid[1]),
    .in0_ready (out_ready[1]),
    .in0_data  (slice_beat[1]),
    .in1_valid (out_valid[5]),
    .in1_ready (out_ready[5]),
    .in1_data  (slice_beat[5]),
    .out_valid (column_out_valid[1]),
    .out_ready (column_out_ready[1]),
    .out_data  (column_beat[1])
  );
  msc_merge_node #(
    .WIDTH     (298),
    .LINE_MODE (1)
  ) u_out_column2 (
    .clk       (clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .in0_valid (out_valid[2]),
    .in0_ready (out_ready[2]),
    .in0_data  (slice_beat[2]),
    .in1_valid (out_valid[6]),
    .in1_ready (out_ready[6]),
    .in1_data  (slice_beat[6]),
    .out_valid (column_out_valid[2]),
    .out_ready (column_out_ready[2]),
    .out_data  (column_beat[2])
  );
  msc_merge_node #(
    .WIDTH     (298),
    .LINE_MODE (1)
  ) u_out_column3 (
    .clk       (clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .in0_valid (out_valid[3]),
    .in0_ready (out_ready[3]),
    .in0_data  (slice_beat[3]),
    .in1_valid (out_valid[7]),
    .in1_ready (out_ready[7]),
    .in1_data  (slice_beat[7]),
    .out_valid (column_out_valid[3]),
    .out_ready (column_out_ready[3]),
    .out_data  (column_beat[3])
  );
  msc_merge_node #(
    .WIDTH     (298),
    .LINE_MODE (1)
  ) u_out_lane_west (
    .clk       (clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .in0_valid (column_out_valid[0]),
    .in0_ready (column_out_ready[0]),
    .in0_data  (column_beat[0]),
    .in1_valid (column_out_valid[1]),
    .in1_ready (column_out_ready[1]),
    .in1_data  (column_beat[1]),
    .out_valid (lane_west_valid),
    .out_ready (lane_west_ready),
    .out_data  (lane_west_beat)
  );
  msc_merge_node #(
    .WIDTH     (298),
    .LINE_MODE (1)
  ) u_out_lane_east (
    .clk       (clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .in0_valid (column_out_valid[2]),
    .in0_ready (column_out_ready[2]),
    .in0_data  (column_beat[2]),
    .in1_valid (column_out_valid[3]),
    .in1_ready (column_out_ready[3]),
    .in1_data  (column_beat[3]),
    .out_valid (lane_east_valid),
    .out_ready (lane_east_ready),
    .out_data  (lane_east_beat)
  );
  // Controller link
  wire [3:0] tx_credits_held;

  msc_link #(
    .MC_TX_CREDITS (MC_TX_CREDITS),
    .MC_RX_CREDITS (MC_RX_CREDITS)
  ) u_link (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .west_valid        (lane_west_valid),
    .west_ready        (lane_west_ready),
    .west_beat         (lane_west_beat),
    .east_valid        (lane_east_valid),
    .east_ready        (lane_east_ready),
    .east_beat         (lane_east_beat),
    .mc_tx_valid       (mc_tx_valid),
    .mc_tx_write       (mc_tx_write),
    .mc_tx_addr        (mc_tx_addr),
    .mc_tx_tag         (mc_tx_tag),
    .mc_tx_data        (mc_tx_data),
    .mc_tx_credit      (mc_tx_credit),
    .mc_rx_valid       (mc_rx_valid),
    .mc_rx_tag         (mc_rx_tag),
    .mc_rx_data        (mc_rx_data),
    .mc_rx_credit      (mc_rx_credit),
    .fill_valid        (fill_valid),
    .fill_mshr         (fill_mshr),
    .fill_beat         (fill_beat),
    .fill_data         (fill_data),
    .fill_credit       (fill_credit),
    .scan_credit_level (cfg_scan_credit_level),
    .cfg_scan_credit   (cfg_scan_credit),
    .tx_credits_held   (tx_credits_held)
  );

  // Event counters
  wire [31:0] read_hits;
  wire [31:0] read_misses;
  wire [31:0] writebacks;
  wire [31:0] scan_cleans;

  msc_event_counters u_event_counters (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .evt_read_hit   (evt_read_hit),
    .evt_read_miss  (evt_read_miss),
    .evt_writeback  (evt_writeback),
    .evt_scan_clean (evt_scan_clean),
    .read_hits      (read_hits),
    .read_misses    (read_misses),
    .writebacks     (writebacks),
    .scan_cleans    (scan_cleans)
  );

  // Register block
  msc_registers u_registers (
    .reg_clk           (reg_clk),
    .rst_n             (reg_reset_n),
    .scan_en           (scan_en),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .tx_credits        (tx_credits_held),
    .read_hits         (read_hits),
    .read_misses       (read_misses),
    .writebacks        (writebacks),
    .scan_cleans       (scan_cleans),
    .scan_enable       (reg_scan_enable),
    .threshold         (reg_threshold),
    .scan_credit_level (reg_scan_credit_level)
  );

  // The top's own chains are stitched after placement.
  wire [15:0] unused_top_scan_in = scan_in[143:128];

  assign scan_out[143:128] = 16'd0;

endmodule
