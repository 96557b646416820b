// Tag pipeline control: the arbiter, the S0 to S3 operation registers and the
// places reserved in the queues. The arbiter picks one operation a cycle by
// priority and admits it only with places for all it may produce. Places that
// the S1 outcome leaves unused come back a cycle later, and each push gives back
// its own. A write miss with a dirty victim holds S0 for one cycle and loads S1
// with the write's second half.
module msc_pipeline (
  input         clk,
  input         rst_n,
  input  [2:0]  slice_id,

  input         request_valid,
  input         request_write,
  input  [33:0] request_addr,
  input  [11:0] request_id,
  input  [1:0]  request_index,
  output        request_pop,
  output [1:0]  request_read_index,

  input         fill_ready,
  input  [2:0]  fill_mshr,
  input         fill_line,
  input  [6:0]  fill_set,
  output        fill_take,
  output        fill_read_line,

  input         wait_head_valid,
  input         wait_head_armed,
  input         wait_head_write,
  input  [33:0] wait_head_addr,
  input  [11:0] wait_head_id,
  input         wait_match,
  output        wait_push,
  output        wait_push_armed,
  output        wait_pop,
  output        wait_disarm,
  output        wait_arm_all,

  input         mshr_match,
  input         mshr_idle_any,
  input  [2:0]  mshr_idle_index,
  input  [1:0]  mshr_fill_way,
  input  [11:0] mshr_fill_id,
  output        mshr_alloc,
  output [1:0]  mshr_alloc_way,
  output        mshr_free,

  input         tag_next_valid,
  input         tag_next_index,
  input  [6:0]  tag_next_set,
  input         tag_next_macro,
  output        tag_take,
  output        tag_retire,
  output        tag_write_index,
  input  [63:0] tag_write_word,
  input         forward01_valid,
  input  [63:0] forward01_word,
  input         forward23_valid,
  input  [63:0] forward23_word,
  output        tag_push,
  output        tag_push_macro,
  output [63:0] tag_push_word,

  output        tag_ce01,
  output        tag_ce23,
  output        tag_we01,
  output        tag_we23,
  output [6:0]  tag_addr,
  output [63:0] tag_wdata,
  input  [63:0] tag_rdata01,
  input  [63:0] tag_rdata23,

  input  [14:0] state_read,
  output        state_write,
  output [14:0] state_next,

  output reg    bank_ce0,
  output reg    bank_ce1,
  output reg    bank_we,
  output reg [7:0] bank_addr,

  output        s1_data_load,
  output        s1_data_from_fill,
  output        s1_data_from_replay,
  output        s2_data_load,
  output        s3_data_load,
  output reg    s3_group,
  output        s3_from_read,
  output        s3_from_fill,

  output reg [33:0] s1_addr,
  output reg [6:0]  s1_set,
  output reg        s1_write,
  output reg [11:0] s1_id,
  output reg [2:0]  s1_mshr,

  output        response_push,
  output        response_write,
  output [11:0] response_id,
  input         response_popped,

  input  [5:0]  vwq_free,
  output        push0_valid,
  output [33:0] push0_addr,
  output        push1_valid,
  output [33:0] push1_addr,
  output [2:0]  push1_mshr,

  input  [3:0]  update_free,
  output        update0_valid,
  output [26:0] update0_row,
  output        update1_valid,
  output [26:0] update1_row,

  input         step_valid,
  input  [26:0] step_row,
  input  [6:0]  step_set,
  output        step_taken,

  output reg    evt_read_hit,
  output reg    evt_read_miss,
  output reg    evt_writeback,
  output reg    evt_scan_clean
);

  // slice hash folds
  function [2:0] fold_set;
    input [26:0] r;
    fold_set = r[2:0] ^ r[8:6] ^ r[14:12] ^ r[20:18] ^ r[26:24];
  endfunction

  function [2:0] fold_slice;
    input [26:0] r;
    fold_slice = r[2:0] ^ r[5:3] ^ r[8:6] ^ r[11:9] ^ r[14:12] ^ r[17:15] ^ r[20:18] ^ r[23:21] ^ r[26:24];
  endfunction

  // S0
  reg         s0_tagw;
  reg         s0_fill;
  reg         s0_access;
  reg         s0_scan;
  reg         s0_replay;
  reg         s0_write;
  reg  [33:0] s0_addr;
  reg  [6:0]  s0_set;
  reg  [11:0] s0_id;
  reg  [2:0]  s0_mshr;
  reg         s0_tag_index;
  reg         s0_tag_macro;
  reg  [1:0]  s0_source;

  // S1
  reg         s1_fill;
  reg         s1_access;
  reg         s1_scan;
  reg         s1_second;
  reg         s1_replay;
  reg  [7:0]  second_row;
  reg         second_group;
  reg  [11:0] second_id;

  // S2
  reg         s2_fill;
  reg         s2_response;
  reg         s2_response_ack;
  reg         s2_response_read;
  reg         s2_writeback;
  reg         s2_miss;
  reg         s2_count_up;
  reg         s2_event_hit;
  reg         s2_event_miss;
  reg         s2_event_clean;
  reg  [1:0]  s2_release_vwq;
  reg  [1:0]  s2_release_update;
  reg         s2_release_response;
  reg         s2_release_wait;
  reg  [11:0] s2_id;
  reg  [26:0] s2_writeback_row;
  reg  [3:0]  s2_set_high;
  reg  [33:0] s2_addr;
  reg  [2:0]  s2_mshr;
  reg         s2_group;

  // S3
  reg         s3_fill;
  reg         s3_response;
  reg         s3_response_ack;
  reg         s3_response_read;
  reg         s3_writeback;
  reg         s3_miss;
  reg         s3_count_up;
  reg         s3_event_hit;
  reg         s3_event_miss;
  reg         s3_event_clean;
  reg  [11:0] s3_id;
  reg  [26:0] s3_writeback_row;
  reg  [33:0] s3_writeback_addr;
  reg  [33:0] s3_addr;
  reg  [2:0]  s3_mshr;

  // reservations
  reg  [4:0]  vwq_reserved;
  reg  [4:0]  update_reserved;
  reg  [2:0]  response_places;
  reg  [2:0]  wait_places;

  wire        hold;
  wire        advance;
  wire [6:0]  vwq_room;
  wire [5:0]  update_room;
  wire        vwq_two;
  wire        vwq_one;
  wire        update_two;
  wire        update_one;
  wire        response_one;
  wire        wait_one;
  wire        access_room;
  wire        replay_busy;
  wire        fill_ok;
  wire        replay_ok;
  wire        request_ok;
  wire        scan_ok;
  wire        grant_tagw;
  wire        grant_fill;
  wire        grant_replay;
  wire        grant_request;
  wire        grant_scan;
  wire        grant_access;
  wire [33:0] access_addr;
  wire [6:0]  access_set;
  wire [1:0]  admit_vwq;
  wire [2:0]  return_vwq;
  wire [2:0]  return_update;
  wire [1:0]  return_response;
  wire [4:0]  vwq_kept;
  wire [4:0]  vwq_admitted;
  wire [4:0]  update_kept;
  wire [4:0]  update_admitted;
  wire [2:0]  response_kept;
  wire [2:0]  response_admitted;
  wire [2:0]  wait_kept;
  wire [2:0]  wait_admitted;

  // S1 decision outputs
  wire        lookup_bank_access;
  wire        lookup_bank_write;
  wire [1:0]  lookup_bank_way;
  wire        lookup_response;
  wire        lookup_response_ack;
  wire        lookup_response_read;
  wire        lookup_response_fill;
  wire        lookup_writeback;
  wire [26:0] lookup_writeback_row;
  wire        lookup_miss;
  wire        lookup_count_up;
  wire        lookup_event_hit;
  wire        lookup_event_miss;
  wire        lookup_event_clean;
  wire [1:0]  lookup_release_vwq;
  wire        lookup_release_response;
  wire [1:0]  lookup_release_update;
  wire        lookup_release_wait;
  wire [1:0]  victim_way;

  // arbiter: room for each kind of operation
  assign vwq_room = {1'b0, vwq_free} - {2'b00, vwq_reserved};
  assign update_room = {2'b00, update_free} - {1'b0, update_reserved};
  assign vwq_two = ~vwq_room[6] & (vwq_room[5:0] >= 6'd2);
  assign vwq_one = ~vwq_room[6] & (vwq_room[5:0] != 6'd0);
  assign update_two = ~update_room[5] & (update_room[4:0] >= 5'd2);
  assign update_one = ~update_room[5] & (update_room[4:0] != 5'd0);
  assign response_one = response_places != 3'd0;
  assign wait_one = wait_places != 3'd0;
  assign access_room = vwq_two & update_two & response_one;
  assign replay_busy = (s0_access & s0_replay) | (s1_access & s1_replay);

  assign fill_ok = fill_ready & response_one;
  assign replay_ok = wait_head_valid & wait_head_armed & ~replay_busy & access_room;
  assign request_ok = request_valid & wait_one & access_room;
  assign scan_ok = step_valid & vwq_one & update_one;

  assign grant_tagw = tag_next_valid;
  assign grant_fill = ~tag_next_valid & fill_ok;
  assign grant_replay = ~tag_next_valid & ~fill_ok & replay_ok;
  assign grant_request = ~tag_next_valid & ~fill_ok & ~replay_ok & request_ok;
  assign grant_scan = ~tag_next_valid & ~fill_ok & ~replay_ok & ~request_ok & scan_ok;
  assign grant_access = grant_replay | grant_request;
  assign advance = ~hold;

  assign tag_take = advance & grant_tagw;
  assign fill_take = advance & grant_fill;
  assign request_pop = advance & grant_request;
  assign step_taken = advance & grant_scan;

  // S0 sources
  assign access_addr = grant_replay ? wait_head_addr : request_addr;
  assign access_set = {access_addr[6:3], fold_set(access_addr[33:7])};

  always @(posedge clk) begin
    if (!rst_n) begin
      s0_tagw <= 1'b0;
      s0_fill <= 1'b0;
      s0_access <= 1'b0;
      s0_scan <= 1'b0;
    end else if (advance) begin
      s0_tagw <= grant_tagw;
      s0_fill <= grant_fill;
      s0_access <= grant_access;
      s0_scan <= grant_scan;
    end else begin
      s0_tagw <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (advance) begin
      s0_replay <= grant_replay;
      s0_write <= grant_replay ? wait_head_write : request_write;
      s0_addr <= grant_scan ? {step_row, 7'd0} : access_addr;
      s0_set <= grant_tagw ? tag_next_set : grant_scan ? step_set : grant_fill ? fill_set : access_set;
      s0_id <= grant_replay ? wait_head_id : request_id;
      s0_mshr <= fill_mshr;
      s0_tag_index <= tag_next_index;
      s0_tag_macro <= tag_next_macro;
      s0_source <= grant_fill ? {1'b0, fill_line} : request_index;
    end
  end

  // S0 drives the tag macros
  // A tag write leaves its queue at the end of its S0 cycle, and a hold turns it
  // into a bubble because the write has been done.
  assign tag_addr = s0_set;
  assign tag_ce01 = s0_access | s0_scan | (s0_tagw & ~s0_tag_macro);
  assign tag_ce23 = s0_access | s0_scan | (s0_tagw & s0_tag_macro);
  assign tag_we01 = s0_tagw & ~s0_tag_macro;
  assign tag_we23 = s0_tagw & s0_tag_macro;
  assign tag_wdata = tag_write_word;
  assign tag_write_index = s0_tag_index;
  assign tag_retire = s0_tagw;

  // S1
  always @(posedge clk) begin
    if (!rst_n) begin
      s1_fill <= 1'b0;
      s1_access <= 1'b0;
      s1_scan <= 1'b0;
      s1_second <= 1'b0;
    end else if (hold) begin
      s1_fill <= 1'b0;
      s1_access <= 1'b0;
      s1_scan <= 1'b0;
      s1_second <= 1'b1;
    end else begin
      s1_fill <= s0_fill;
      s1_access <= s0_access;
      s1_scan <= s0_scan;
      s1_second <= 1'b0;
    end
  end

  // S1 fields follow S0 even on a hold, which repeats the held operation. The
  // write's second half keeps its own row, group and id.
  always @(posedge clk) begin
    s1_replay <= s0_replay;
    s1_write <= s0_write;
    s1_addr <= s0_addr;
    s1_set <= s0_set;
    s1_id <= s0_id;
    s1_mshr <= s0_mshr;
    second_row <= {s1_set, victim_way[0]};
    second_group <= victim_way[1];
    second_id <= s1_id;
  end

  msc_lookup u_lookup (
    .access           (s1_access),
    .replay           (s1_replay),
    .write            (s1_write),
    .fill             (s1_fill),
    .scan             (s1_scan),
    .second           (s1_second),
    .second_way       ({second_group, second_row[0]}),
    .row              (s1_addr[33:7]),
    .tag_rdata01      (tag_rdata01),
    .tag_rdata23      (tag_rdata23),
    .forward01_valid  (forward01_valid),
    .forward01_word   (forward01_word),
    .forward23_valid  (forward23_valid),
    .forward23_word   (forward23_word),
    .state            (state_read),
    .wait_match       (wait_match),
    .mshr_match       (mshr_match),
    .mshr_idle_any    (mshr_idle_any),
    .fill_way         (mshr_fill_way),
    .state_write      (state_write),
    .state_next       (state_next),
    .hold             (hold),
    .wait_push        (wait_push),
    .wait_push_armed  (wait_push_armed),
    .wait_pop         (wait_pop),
    .wait_disarm      (wait_disarm),
    .wait_arm_all     (wait_arm_all),
    .mshr_alloc       (mshr_alloc),
    .victim_way       (victim_way),
    .mshr_free        (mshr_free),
    .tag_push         (tag_push),
    .tag_push_macro   (tag_push_macro),
    .tag_push_word    (tag_push_word),
    .bank_access      (lookup_bank_access),
    .bank_write       (lookup_bank_write),
    .bank_way         (lookup_bank_way),
    .response         (lookup_response),
    .response_ack     (lookup_response_ack),
    .response_read    (lookup_response_read),
    .response_fill    (lookup_response_fill),
    .writeback        (lookup_writeback),
    .writeback_row    (lookup_writeback_row),
    .miss             (lookup_miss),
    .count_up         (lookup_count_up),
    .event_read_hit   (lookup_event_hit),
    .event_read_miss  (lookup_event_miss),
    .event_scan_clean (lookup_event_clean),
    .release_vwq      (lookup_release_vwq),
    .release_response (lookup_release_response),
    .release_update   (lookup_release_update),
    .release_wait     (lookup_release_wait)
  );

  assign mshr_alloc_way = victim_way;

  // S2
  always @(posedge clk) begin
    if (!rst_n) begin
      bank_ce0 <= 1'b0;
      bank_ce1 <= 1'b0;
      bank_we <= 1'b0;
      s2_fill <= 1'b0;
      s2_response <= 1'b0;
      s2_writeback <= 1'b0;
      s2_miss <= 1'b0;
      s2_count_up <= 1'b0;
      s2_event_hit <= 1'b0;
      s2_event_miss <= 1'b0;
      s2_event_clean <= 1'b0;
      s2_release_vwq <= 2'd0;
      s2_release_update <= 2'd0;
      s2_release_response <= 1'b0;
      s2_release_wait <= 1'b0;
    end else begin
      bank_ce0 <= lookup_bank_access & ~lookup_bank_way[1];
      bank_ce1 <= lookup_bank_access & lookup_bank_way[1];
      bank_we <= lookup_bank_write;
      s2_fill <= lookup_response_fill;
      s2_response <= lookup_response;
      s2_writeback <= lookup_writeback;
      s2_miss <= lookup_miss;
      s2_count_up <= lookup_count_up;
      s2_event_hit <= lookup_event_hit;
      s2_event_miss <= lookup_event_miss;
      s2_event_clean <= lookup_event_clean;
      s2_release_vwq <= lookup_release_vwq;
      s2_release_update <= lookup_release_update;
      s2_release_response <= lookup_release_response;
      s2_release_wait <= lookup_release_wait;
    end
  end

  always @(posedge clk) begin
    bank_addr <= s1_second ? second_row : {s1_set, lookup_bank_way[0]};
    s2_group <= lookup_bank_way[1];
    s2_response_ack <= lookup_response_ack;
    s2_response_read <= lookup_response_read;
    s2_id <= s1_fill ? mshr_fill_id : s1_second ? second_id : s1_id;
    s2_writeback_row <= lookup_writeback_row;
    s2_set_high <= s1_set[6:3];
    s2_addr <= s1_addr;
    s2_mshr <= mshr_idle_index;
  end

  // S3
  always @(posedge clk) begin
    if (!rst_n) begin
      s3_fill <= 1'b0;
      s3_response <= 1'b0;
      s3_writeback <= 1'b0;
      s3_miss <= 1'b0;
      s3_count_up <= 1'b0;
      s3_event_hit <= 1'b0;
      s3_event_miss <= 1'b0;
      s3_event_clean <= 1'b0;
    end else begin
      s3_fill <= s2_fill;
      s3_response <= s2_response;
      s3_writeback <= s2_writeback;
      s3_miss <= s2_miss;
      s3_count_up <= s2_count_up;
      s3_event_hit <= s2_event_hit;
      s3_event_miss <= s2_event_miss;
      s3_event_clean <= s2_event_clean;
    end
  end

  always @(posedge clk) begin
    s3_group <= s2_group;
    s3_response_ack <= s2_response_ack;
    s3_response_read <= s2_response_read;
    s3_id <= s2_id;
    s3_writeback_row <= s2_writeback_row;
    s3_writeback_addr <= {s2_writeback_row, s2_set_high, slice_id ^ fold_slice(s2_writeback_row)};
    s3_addr <= s2_addr;
    s3_mshr <= s2_mshr;
  end

  // S3 pushes
  assign response_push = s3_response;
  assign response_write = s3_response_ack;
  assign response_id = s3_id;
  assign s3_from_read = s3_response_read;
  assign s3_from_fill = s3_fill;
  assign push0_valid = s3_writeback;
  assign push0_addr = s3_writeback_addr;
  assign push1_valid = s3_miss;
  assign push1_addr = s3_addr;
  assign push1_mshr = s3_mshr;
  assign update0_valid = s3_writeback;
  assign update0_row = s3_writeback_row;
  assign update1_valid = s3_count_up;
  assign update1_row = s3_addr[33:7];

  // line data moves
  assign request_read_index = s0_source;
  assign fill_read_line = s0_source[0];
  assign s1_data_load = advance & (s0_fill | (s0_access & s0_write));
  assign s1_data_from_fill = s0_fill;
  assign s1_data_from_replay = s0_replay;
  assign s2_data_load = s1_fill | (s1_access & s1_write) | s1_second;
  assign s3_data_load = s2_fill;

  // events
  always @(posedge clk) begin
    if (!rst_n) begin
      evt_read_hit <= 1'b0;
      evt_read_miss <= 1'b0;
      evt_writeback <= 1'b0;
      evt_scan_clean <= 1'b0;
    end else begin
      evt_read_hit <= s3_event_hit;
      evt_read_miss <= s3_event_miss;
      evt_writeback <= s3_writeback;
      evt_scan_clean <= s3_event_clean;
    end
  end

  // reservation counts
  // Each count is prepared with and without this cycle's admission, and the late
  // hold from S1 picks one.
  assign admit_vwq = grant_access ? 2'd2 : {1'b0, grant_scan};
  assign return_vwq = {1'b0, s2_release_vwq} + {2'b00, s3_writeback} + {2'b00, s3_miss};
  assign return_update = {1'b0, s2_release_update} + {2'b00, s3_writeback} + {2'b00, s3_count_up};
  assign return_response = {1'b0, s2_release_response} + {1'b0, response_popped};
  assign vwq_kept = vwq_reserved - {2'b00, return_vwq};
  assign vwq_admitted = vwq_kept + {3'b000, admit_vwq};
  assign update_kept = update_reserved - {2'b00, return_update};
  assign update_admitted = update_kept + {3'b000, admit_vwq};
  assign response_kept = response_places + {1'b0, return_response};
  assign response_admitted = response_kept - {2'b00, grant_fill | grant_access};
  assign wait_kept = wait_places + {2'b00, s2_release_wait};
  assign wait_admitted = wait_kept - {2'b00, grant_request};

  always @(posedge clk) begin
    if (!rst_n) begin
      vwq_reserved <= 5'd0;
      update_reserved <= 5'd0;
      response_places <= 3'd4;
      wait_places <= 3'd4;
    end else begin
      vwq_reserved <= hold ? vwq_kept : vwq_admitted;
      update_reserved <= hold ? update_kept : update_admitted;
      response_places <= hold ? response_kept : response_admitted;
      wait_places <= hold ? wait_kept : wait_admitted;
    end
  end

endmodule
