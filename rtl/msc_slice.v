// Cache slice: request queue, tag pipeline with its state flops, tag and data
// macros, MSHRs, wait queue, fill buffer, response queue, dirty-row table,
// eviction scanner and virtual write queue. Every output leaves a flop, and
// every input reaches flops through at most one gate.
module msc_slice #(
  // Write-queue depth, set from the first synthesis (8 to 32 accepted)
  parameter VWQ_DEPTH = 8
) (
  input          clk,
  input          rst_n,
  input  [2:0]   cfg_slice,
  input          cfg_scan_enable,
  input  [4:0]   cfg_threshold,
  input          cfg_scan_credit,
  input          req_valid,
  input          req_write,
  input  [33:0]  req_addr,
  input  [11:0]  req_id,
  input  [511:0] req_data,
  output         req_credit,
  output         rsp_valid,
  input          rsp_ready,
  output         rsp_write,
  output [11:0]  rsp_id,
  output [511:0] rsp_data,
  input          fill_valid,
  input  [2:0]   fill_mshr,
  input          fill_beat,
  input  [255:0] fill_data,
  output         fill_credit,
  output         out_valid,
  input          out_ready,
  output         out_write,
  output         out_last,
  output [33:0]  out_addr,
  output [5:0]   out_tag,
  output [255:0] out_data,
  output         evt_read_hit,
  output         evt_read_miss,
  output         evt_writeback,
  output         evt_scan_clean,
  input          scan_en,
  input  [15:0]  scan_in,
  output [15:0]  scan_out
);

  // reset and configuration, registered at the ports
  reg        reset_n;
  reg  [2:0] slice_id;
  reg        scan_enable;
  reg  [4:0] threshold;
  reg        scan_credit;

  always @(posedge clk) begin
    reset_n <= rst_n;
    slice_id <= cfg_slice;
    scan_enable <= cfg_scan_enable;
    threshold <= cfg_threshold;
    scan_credit <= cfg_scan_credit;
  end

  // chains are stitched after synthesis
  assign scan_out = 16'd0;

  // request queue
  wire         request_valid;
  wire         request_write;
  wire [33:0]  request_addr;
  wire [11:0]  request_id;
  wire [1:0]   request_index;
  wire [1:0]   request_read_index;
  wire [511:0] request_data;
  wire         request_pop;

  msc_request_queue u_request_queue (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .req_valid  (req_valid),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_id     (req_id),
    .req_data   (req_data),
    .pop        (request_pop),
    .head_valid (request_valid),
    .head_write (request_write),
    .head_addr  (request_addr),
    .head_id    (request_id),
    .head_index (request_index),
    .read_index (request_read_index),
    .read_data  (request_data),
    .req_credit (req_credit)
  );

  // fill buffer
  wire         fill_ready;
  wire [2:0]   fill_head_mshr;
  wire         fill_head_line;
  wire         fill_read_line;
  wire [511:0] fill_line;
  wire         fill_take;
  wire [7:0]   mshr_busy;

  msc_fill_buffer u_fill_buffer (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .fill_valid  (fill_valid),
    .fill_mshr   (fill_mshr),
    .fill_beat   (fill_beat),
    .fill_data   (fill_data),
    .mshr_busy   (mshr_busy),
    .take        (fill_take),
    .head_ready  (fill_ready),
    .head_mshr   (fill_head_mshr),
    .head_line   (fill_head_line),
    .read_index  (fill_read_line),
    .read_data   (fill_line),
    .fill_credit (fill_credit)
  );

  // S1 operation, seen by the searches
  wire [33:0]  s1_addr;
  wire [6:0]   s1_set;
  wire         s1_write;
  wire [11:0]  s1_id;
  wire [2:0]   s1_mshr;
  wire [511:0] s1_data;

  // wait queue
  wire         wait_head_valid;
  wire         wait_head_armed;
  wire         wait_head_write;
  wire [33:0]  wait_head_addr;
  wire [11:0]  wait_head_id;
  wire [511:0] wait_head_data;
  wire         wait_match;
  wire         wait_push;
  wire         wait_push_armed;
  wire         wait_pop;
  wire         wait_disarm;
  wire         wait_arm_all;

  msc_wait_queue u_wait_queue (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .push         (wait_push),
    .push_armed   (wait_push_armed),
    .push_write   (s1_write),
    .push_addr    (s1_addr),
    .push_id      (s1_id),
    .push_data    (s1_data),
    .pop          (wait_pop),
    .disarm       (wait_disarm),
    .arm_all      (wait_arm_all),
    .search_addr  (s1_addr),
    .search_match (wait_match),
    .head_valid   (wait_head_valid),
    .head_armed   (wait_head_armed),
    .head_write   (wait_head_write),
    .head_addr    (wait_head_addr),
    .head_id      (wait_head_id),
    .head_data    (wait_head_data)
  );

  // MSHRs
  wire         mshr_match;
  wire         mshr_idle_any;
  wire [2:0]   mshr_idle_index;
  wire         mshr_alloc;
  wire [1:0]   mshr_alloc_way;
  wire         mshr_free;
  wire [1:0]   mshr_fill_way;
  wire [11:0]  mshr_fill_id;
  wire [6:0]   fill_set;

  msc_mshr_file u_mshrs (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .search_addr  (s1_addr),
    .search_match (mshr_match),
    .idle_any     (mshr_idle_any),
    .idle_index   (mshr_idle_index),
    .alloc        (mshr_alloc),
    .alloc_addr   (s1_addr),
    .alloc_set    (s1_set),
    .alloc_way    (mshr_alloc_way),
    .alloc_id     (s1_id),
    .free         (mshr_free),
    .free_index   (s1_mshr),
    .free_way     (mshr_fill_way),
    .free_id      (mshr_fill_id),
    .lookup_index (fill_head_mshr),
    .lookup_set   (fill_set),
    .busy         (mshr_busy)
  );

  // tag-write queue
  wire         tag_next_valid;
  wire         tag_next_index;
  wire [6:0]   tag_next_set;
  wire         tag_next_macro;
  wire         tag_take;
  wire         tag_retire;
  wire         tag_write_index;
  wire [63:0]  tag_write_word;
  wire         forward01_valid;
  wire [63:0]  forward01_word;
  wire         forward23_valid;
  wire [63:0]  forward23_word;
  wire         tag_push;
  wire         tag_push_macro;
  wire [63:0]  tag_push_word;

  msc_tag_write_queue u_tag_write_queue (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .push           (tag_push),
    .push_set       (s1_set),
    .push_macro     (tag_push_macro),
    .push_word      (tag_push_word),
    .next_valid     (tag_next_valid),
    .next_index     (tag_next_index),
    .next_set       (tag_next_set),
    .next_macro     (tag_next_macro),
    .take           (tag_take),
    .retire         (tag_retire),
    .write_index    (tag_write_index),
    .write_word     (tag_write_word),
    .forward_set    (s1_set),
    .forward0_valid (forward01_valid),
    .forward0_word  (forward01_word),
    .forward1_valid (forward23_valid),
    .forward1_word  (forward23_word)
  );

  // tag macros
  wire         tag_ce01;
  wire         tag_ce23;
  wire         tag_we01;
  wire         tag_we23;
  wire [6:0]   tag_addr;
  wire [63:0]  tag_wdata;
  wire [63:0]  tag_rdata01;
  wire [63:0]  tag_rdata23;

  msc_tag_store u_tags (
    .clk     (clk),
    .ce01    (tag_ce01),
    .ce23    (tag_ce23),
    .we01    (tag_we01),
    .we23    (tag_we23),
    .addr    (tag_addr),
    .wdata   (tag_wdata),
    .rdata01 (tag_rdata01),
    .rdata23 (tag_rdata23)
  );

  // state flops
  wire [14:0]  state_read;
  wire         state_write;
  wire [14:0]  state_next;

  msc_state_array u_state_array (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .set          (s1_set),
    .read_state   (state_read),
    .write_enable (state_write),
    .write_state  (state_next)
  );

  // data macros and line registers
  wire         bank_ce0;
  wire         bank_ce1;
  wire         bank_we;
  wire [7:0]   bank_addr;
  wire [511:0] bank_rdata0;
  wire [511:0] bank_rdata1;
  wire [511:0] s2_data;
  wire [511:0] response_data;
  wire [511:0] writeback_data;
  wire         s1_data_load;
  wire         s1_data_from_fill;
  wire         s1_data_from_replay;
  wire         s2_data_load;
  wire         s3_data_load;
  wire         s3_group;
  wire         s3_from_read;
  wire         s3_from_fill;

  msc_data_bank u_data_bank (
    .clk    (clk),
    .ce0    (bank_ce0),
    .ce1    (bank_ce1),
    .we     (bank_we),
    .addr   (bank_addr),
    .wdata  (s2_data),
    .rdata0 (bank_rdata0),
    .rdata1 (bank_rdata1)
  );

  msc_data_pipe u_data_pipe (
    .clk            (clk),
    .scan_en        (scan_en),
    .s1_load        (s1_data_load),
    .s1_from_fill   (s1_data_from_fill),
    .s1_from_replay (s1_data_from_replay),
    .request_data   (request_data),
    .replay_data    (wait_head_data),
    .fill_data      (fill_line),
    .s2_load        (s2_data_load),
    .s3_load        (s3_data_load),
    .s3_group       (s3_group),
    .s3_from_read   (s3_from_read),
    .s3_from_fill   (s3_from_fill),
    .bank_rdata0    (bank_rdata0),
    .bank_rdata1    (bank_rdata1),
    .s1_data        (s1_data),
    .s2_data        (s2_data),
    .response_data  (response_data),
    .writeback_data (writeback_data)
  );

  // response queue
  wire         response_push;
  wire         response_write;
  wire [11:0]  response_id;
  wire         response_popped;

  msc_response_queue u_response_queue (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .push       (response_push),
    .push_write (response_write),
    .push_id    (response_id),
    .push_data  (response_data),
    .rsp_ready  (rsp_ready),
    .rsp_valid  (rsp_valid),
    .rsp_write  (rsp_write),
    .rsp_id     (rsp_id),
    .rsp_data   (rsp_data),
    .popped     (response_popped)
  );

  // virtual write queue
  wire [5:0]   vwq_free;
  wire         push0_valid;
  wire [33:0]  push0_addr;
  wire         push1_valid;
  wire [33:0]  push1_addr;
  wire [2:0]   push1_mshr;

  msc_vwq #(
    .VWQ_DEPTH(VWQ_DEPTH)
  ) u_vwq (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .push0_valid (push0_valid),
    .push0_write (1'b1),
    .push0_addr  (push0_addr),
    .push0_mshr  (3'd0),
    .push0_data  (writeback_data),
    .push1_valid (push1_valid),
    .push1_addr  (push1_addr),
    .push1_mshr  (push1_mshr),
    .cfg_slice   (slice_id),
    .out_ready   (out_ready),
    .free_count  (vwq_free),
    .out_valid   (out_valid),
    .out_write   (out_write),
    .out_last    (out_last),
    .out_addr    (out_addr),
    .out_tag     (out_tag),
    .out_data    (out_data)
  );

  // dirty-row table and scanner
  wire [3:0]   update_free;
  wire         update0_valid;
  wire [26:0]  update0_row;
  wire         update1_valid;
  wire [26:0]  update1_row;
  wire         crossing_valid;
  wire [26:0]  crossing_row;
  wire         step_valid;
  wire [26:0]  step_row;
  wire [6:0]   step_set;
  wire         step_taken;

  msc_dirty_rows u_dirty_rows (
    .clk            (clk),
    .rst_n          (reset_n),
    .update0_valid  (update0_valid),
    .update0_up     (1'b0),
    .update0_row    (update0_row),
    .update1_valid  (update1_valid),
    .update1_up     (1'b1),
    .update1_row    (update1_row),
    .cfg_threshold  (threshold),
    .update_free    (update_free),
    .crossing_valid (crossing_valid),
    .crossing_row   (crossing_row)
  );

  msc_scanner u_scanner (
    .clk             (clk),
    .rst_n           (reset_n),
    .crossing_valid  (crossing_valid),
    .crossing_row    (crossing_row),
    .cfg_scan_enable (scan_enable),
    .cfg_scan_credit (scan_credit),
    .step_taken      (step_taken),
    .step_valid      (step_valid),
    .step_row        (step_row),
    .step_set        (step_set)
  );

  // tag pipeline
  msc_pipeline u_pipeline (
    .clk                 (clk),
    .rst_n               (reset_n),
    .slice_id            (slice_id),
    .request_valid       (request_valid),
    .request_write       (request_write),
    .request_addr        (request_addr),
    .request_id          (request_id),
    .request_index       (request_index),
    .request_pop         (request_pop),
    .request_read_index  (request_read_index),
    .fill_ready          (fill_ready),
    .fill_mshr           (fill_head_mshr),
    .fill_line           (fill_head_line),
    .fill_set            (fill_set),
    .fill_take           (fill_take),
    .fill_read_line      (fill_read_line),
    .wait_head_valid     (wait_head_valid),
    .wait_head_armed     (wait_head_armed),
    .wait_head_write     (wait_head_write),
    .wait_head_addr      (wait_head_addr),
    .wait_head_id        (wait_head_id),
    .wait_match          (wait_match),
    .wait_push           (wait_push),
    .wait_push_armed     (wait_push_armed),
    .wait_pop            (wait_pop),
    .wait_disarm         (wait_disarm),
    .wait_arm_all        (wait_arm_all),
    .mshr_match          (mshr_match),
    .mshr_idle_any       (mshr_idle_any),
    .mshr_idle_index     (mshr_idle_index),
    .mshr_fill_way       (mshr_fill_way),
    .mshr_fill_id        (mshr_fill_id),
    .mshr_alloc          (mshr_alloc),
    .mshr_alloc_way      (mshr_alloc_way),
    .mshr_free           (mshr_free),
    .tag_next_valid      (tag_next_valid),
    .tag_next_index      (tag_next_index),
    .tag_next_set        (tag_next_set),
    .tag_next_macro      (tag_next_macro),
    .tag_take            (tag_take),
    .tag_retire          (tag_retire),
    .tag_write_index     (tag_write_index),
    .tag_write_word      (tag_write_word),
    .forward01_valid     (forward01_valid),
    .forward01_word      (forward01_word),
    .forward23_valid     (forward23_valid),
    .forward23_word      (forward23_word),
    .tag_push            (tag_push),
    .tag_push_macro      (tag_push_macro),
    .tag_push_word       (tag_push_word),
    .tag_ce01            (tag_ce01),
    .tag_ce23            (tag_ce23),
    .tag_we01            (tag_we01),
    .tag_we23            (tag_we23),
    .tag_addr            (tag_addr),
    .tag_wdata           (tag_wdata),
    .tag_rdata01         (tag_rdata01),
    .tag_rdata23         (tag_rdata23),
    .state_read          (state_read),
    .state_write         (state_write),
    .state_next          (state_next),
    .bank_ce0            (bank_ce0),
    .bank_ce1            (bank_ce1),
    .bank_we             (bank_we),
    .bank_addr           (bank_addr),
    .s1_data_load        (s1_data_load),
    .s1_data_from_fill   (s1_data_from_fill),
    .s1_data_from_replay (s1_data_from_replay),
    .s2_data_load        (s2_data_load),
    .s3_data_load        (s3_data_load),
    .s3_group            (s3_group),
    .s3_from_read        (s3_from_read),
    .s3_from_fill        (s3_from_fill),
    .s1_addr             (s1_addr),
    .s1_set              (s1_set),
    .s1_write            (s1_write),
    .s1_id               (s1_id),
    .s1_mshr             (s1_mshr),
    .response_push       (response_push),
    .response_write      (response_write),
    .response_id         (response_id),
    .response_popped     (response_popped),
    .vwq_free            (vwq_free),
    .push0_valid         (push0_valid),
    .push0_addr          (push0_addr),
    .push1_valid         (push1_valid),
    .push1_addr          (push1_addr),
    .push1_mshr          (push1_mshr),
    .update_free         (update_free),
    .update0_valid       (update0_valid),
    .update0_row         (update0_row),
    .update1_valid       (update1_valid),
    .update1_row         (update1_row),
    .step_valid          (step_valid),
    .step_row            (step_row),
    .step_set            (step_set),
    .step_taken          (step_taken),
    .evt_read_hit        (evt_read_hit),
    .evt_read_miss       (evt_read_miss),
    .evt_writeback       (evt_writeback),
    .evt_scan_clean      (evt_scan_clean)
  );

endmodule
