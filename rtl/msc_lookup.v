// S1 decision: compares the tags of the set with the operation's row, chooses
// the outcome and the victim, and computes the set's new state. Tags come from
// the newest pending tag write of the set where one exists, else from the
// macros. Everything here is combinational and settles within S1.
module msc_lookup (
  input         access,
  input         replay,
  input         write,
  input         fill,
  input         scan,
  input         second,
  input  [1:0]  second_way,
  input  [26:0] row,
  input  [63:0] tag_rdata01,
  input  [63:0] tag_rdata23,
  input         forward01_valid,
  input  [63:0] forward01_word,
  input         forward23_valid,
  input  [63:0] forward23_word,
  input  [14:0] state,
  input         wait_match,
  input         mshr_match,
  input         mshr_idle_any,
  input  [1:0]  fill_way,
  output        state_write,
  output [14:0] state_next,
  output        hold,
  output        wait_push,
  output        wait_push_armed,
  output        wait_pop,
  output        wait_disarm,
  output        wait_arm_all,
  output        mshr_alloc,
  output [1:0]  victim_way,
  output        mshr_free,
  output        tag_push,
  output        tag_push_macro,
  output [63:0] tag_push_word,
  output        bank_access,
  output        bank_write,
  output [1:0]  bank_way,
  output        response,
  output        response_ack,
  output        response_read,
  output        response_fill,
  output        writeback,
  output [26:0] writeback_row,
  output        miss,
  output        count_up,
  output        event_read_hit,
  output        event_read_miss,
  output        event_scan_clean,
  output [1:0]  release_vwq,
  output        release_response,
  output [1:0]  release_update,
  output        release_wait
);

  wire [63:0] word01;
  wire [63:0] word23;
  wire [26:0] tag0;
  wire [26:0] tag1;
  wire [26:0] tag2;
  wire [26:0] tag3;
  wire [3:0]  valid;
  wire [3:0]  dirty;
  wire [3:0]  pending;
  wire        p0;
  wire        p1;
  wire        p2;
  wire [3:0]  tag_equal;
  wire [3:0]  hit_vector;
  wire        hit;
  wire [1:0]  hit_way;
  wire [3:0]  empty;
  wire [1:0]  empty_way;
  wire [1:0]  tree_way;
  wire [1:0]  partner_way;
  wire [1:0]  other_low;
  wire [1:0]  other_high;
  wire [1:0]  other_way;
  wire [1:0]  full_way;
  wire [1:0]  victim;
  wire        victim_ok;
  wire        victim_dirty;
  wire [26:0] victim_tag;
  wire [3:0]  clean_vector;
  wire [1:0]  clean_way;
  wire        join_armed;
  wire        line_pending;
  wire        lookup;
  wire        read_hit;
  wire        write_hit;
  wire        read_alloc;
  wire        write_alloc;
  wire        allocate;
  wire        must_wait;
  wire        clean;
  wire [1:0]  update_way;
  wire [3:0]  update_select;
  wire        touch;
  wire        set_valid;
  wire        set_dirty;
  wire        clear_dirty;
  wire [3:0]  valid_next;
  wire [3:0]  dirty_next;
  wire [3:0]  pending_next;
  wire [2:0]  plru_next;
  wire [63:0] victim_word;
  wire [31:0] new_tag_field;
  wire [1:0]  vwq_used;
  wire [1:0]  update_used;

  // tags
  assign word01 = forward01_valid ? forward01_word : tag_rdata01;
  assign word23 = forward23_valid ? forward23_word : tag_rdata23;
  assign tag0 = word01[26:0];
  assign tag1 = word01[58:32];
  assign tag2 = word23[26:0];
  assign tag3 = word23[58:32];

  // state fields
  assign valid = state[3:0];
  assign dirty = state[7:4];
  assign pending = state[11:8];
  assign p0 = state[12];
  assign p1 = state[13];
  assign p2 = state[14];

  // compare
  assign tag_equal[0] = tag0 == row;
  assign tag_equal[1] = tag1 == row;
  assign tag_equal[2] = tag2 == row;
  assign tag_equal[3] = tag3 == row;
  assign hit_vector = valid & tag_equal;
  assign hit = |hit_vector;
  assign hit_way = {hit_vector[3] | hit_vector[2], hit_vector[3] | hit_vector[1]};

  // victim choice
  assign empty = ~valid & ~pending;
  assign empty_way = empty[0] ? 2'd0 : empty[1] ? 2'd1 : empty[2] ? 2'd2 : 2'd3;
  assign tree_way = p0 ? {1'b1, p2} : {1'b0, p1};
  assign partner_way = {tree_way[1], ~tree_way[0]};
  assign other_low = {~p0, 1'b0};
  assign other_high = {~p0, 1'b1};
  assign other_way = pending[other_low] ? other_high : other_low;
  assign full_way = !pending[tree_way] ? tree_way : !pending[partner_way] ? partner_way : other_way;
  assign victim = (|empty) ? empty_way : full_way;
  assign victim_ok = ~&pending;
  assign victim_dirty = valid[victim] & dirty[victim];
  assign victim_way = victim;
  assign victim_tag = (victim == 2'd0) ? tag0 : (victim == 2'd1) ? tag1 : (victim == 2'd2) ? tag2 : tag3;

  // scan clean in the LRU pair
  assign clean_vector = valid & dirty & tag_equal & (p0 ? 4'b1100 : 4'b0011);
  assign clean_way = {clean_vector[3] | clean_vector[2], clean_vector[3] | clean_vector[1]};
  assign clean = scan & (|clean_vector);

  // outcome
  assign join_armed = access & ~replay & wait_match;
  assign line_pending = access & ~join_armed & mshr_match;
  assign lookup = access & ~join_armed & ~mshr_match;
  assign read_hit = lookup & ~write & hit;
  assign write_hit = lookup & write & hit;
  assign read_alloc = lookup & ~write & ~hit & victim_ok & mshr_idle_any;
  assign write_alloc = lookup & write & ~hit & victim_ok;
  assign allocate = read_alloc | write_alloc;
  assign must_wait = line_pending | (lookup & ~hit & ~allocate);
  assign hold = write_alloc & victim_dirty;

  // wait queue
  assign wait_push = ~replay & (join_armed | must_wait);
  assign wait_push_armed = join_armed;
  assign wait_pop = access & replay & ~must_wait;
  assign wait_disarm = replay & must_wait;
  assign wait_arm_all = fill;

  // MSHRs and tag writes
  assign mshr_alloc = read_alloc;
  assign mshr_free = fill;
  assign tag_push = allocate;
  assign tag_push_macro = victim[1];
  assign victim_word = victim[1] ? word23 : word01;
  assign new_tag_field = {5'd0, row};
  assign tag_push_word = victim[0] ? {new_tag_field, victim_word[31:0]} : {victim_word[63:32], new_tag_field};

  // state update
  assign update_way = (read_hit | write_hit) ? hit_way : allocate ? victim : fill ? fill_way : clean_way;
  assign update_select = 4'b0001 << update_way;
  assign touch = read_hit | write_hit | allocate | fill;
  assign state_write = touch | clean;
  assign set_valid = write_alloc | fill;
  assign set_dirty = write_hit | write_alloc;
  assign clear_dirty = read_alloc | clean;
  assign valid_next = read_alloc ? (valid & ~update_select) : set_valid ? (valid | update_select) : valid;
  assign dirty_next = set_dirty ? (dirty | update_select) : clear_dirty ? (dirty & ~update_select) : dirty;
  assign pending_next = read_alloc ? (pending | update_select) : fill ? (pending & ~update_select) : pending;
  assign plru_next[0] = touch ? ~update_way[1] : p0;
  assign plru_next[1] = (touch & ~update_way[1]) ? ~update_way[0] : p1;
  assign plru_next[2] = (touch & update_way[1]) ? ~update_way[0] : p2;
  assign state_next = {plru_next[2], plru_next[1], plru_next[0], pending_next, dirty_next, valid_next};

  // data bank access in S2
  assign bank_access = read_hit | write_hit | write_alloc | (read_alloc & victim_dirty) | fill | clean | second;
  assign bank_write = write_hit | (write_alloc & ~victim_dirty) | fill | second;
  assign bank_way = second ? second_way : update_way;

  // S3 pushes
  assign response = read_hit | write_hit | (write_alloc & ~victim_dirty) | fill | second;
  assign response_ack = write_hit | write_alloc | second;
  assign response_read = read_hit;
  assign response_fill = fill;
  assign writeback = (allocate & victim_dirty) | clean;
  assign writeback_row = scan ? row : victim_tag;
  assign miss = read_alloc;
  assign count_up = (write_hit & ~|(dirty & hit_vector)) | write_alloc;
  assign event_read_hit = read_hit;
  assign event_read_miss = read_alloc;
  assign event_scan_clean = clean;

  // places reserved at S0 entry and not used
  assign vwq_used = {1'b0, writeback} + {1'b0, miss};
  assign update_used = {1'b0, writeback} + {1'b0, count_up};
  assign release_vwq = access ? (2'd2 - vwq_used) : {1'b0, scan & ~clean};
  assign release_update = access ? (2'd2 - update_used) : {1'b0, scan & ~clean};
  assign release_response = access & ~(read_hit | write_hit | write_alloc);
  assign release_wait = (access & ~replay & ~wait_push) | wait_pop;

endmodule
