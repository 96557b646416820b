// Transaction-level reference model of Jarrah-MSC, with the address hashes
`timescale 1ns/1ps

package msc_ref_model_pkg;

  typedef bit [33:0]  line_addr_t;
  typedef bit [511:0] line_data_t;

  localparam int MC_TX_CREDITS = 8;
  localparam int MC_RX_CREDITS = 2;
  localparam bit [31:0] REG_ID_VALUE = 32'h4A4D_0001;

  // register offsets
  localparam bit [11:0] REG_CTRL        = 12'h000;
  localparam bit [11:0] REG_THRESHOLD   = 12'h004;
  localparam bit [11:0] REG_SCAN_CREDIT = 12'h008;
  localparam bit [11:0] REG_ID          = 12'h00C;
  localparam bit [11:0] REG_STATUS      = 12'h010;
  localparam bit [11:0] REG_READ_HITS   = 12'h020;
  localparam bit [11:0] REG_READ_MISSES = 12'h024;
  localparam bit [11:0] REG_WRITEBACKS  = 12'h028;
  localparam bit [11:0] REG_SCAN_CLEANS = 12'h02C;

  // address map
  function automatic bit [26:0] row_of(line_addr_t line);
    return line[33:7];
  endfunction

  function automatic bit [2:0] hash_f(bit [26:0] row);
    bit [2:0] fold;
    fold = 3'd0;
    for (int i = 0; i < 9; i++) fold ^= row[3*i +: 3];
    return fold;
  endfunction

  function automatic bit [2:0] hash_g(bit [26:0] row);
    return row[2:0] ^ row[8:6] ^ row[14:12] ^ row[20:18] ^ row[26:24];
  endfunction

  function automatic bit [6:0] hash_h(bit [26:0] row);
    return row[6:0] ^ row[13:7] ^ row[20:14] ^ {1'b0, row[26:21]};
  endfunction

  function automatic bit [2:0] slice_of(line_addr_t line);
    return line[2:0] ^ hash_f(line[33:7]);
  endfunction

  function automatic bit [6:0] set_of(line_addr_t line);
    return {line[6:3], hash_g(line[33:7])};
  endfunction

  // line of a row that lies in set {k, g(row)} of the given slice
  function automatic line_addr_t line_at(bit [26:0] row, bit [2:0] slice, bit [3:0] k);
    return {row, k, slice ^ hash_f(row)};
  endfunction

  function automatic bit [63:0] mix64(bit [63:0] x);
    x ^= x >> 33;
    x *= 64'hFF51_AFD7_ED55_8CCD;
    x ^= x >> 33;
    x *= 64'hC4CE_B9FE_1A85_EC53;
    x ^= x >> 33;
    return x;
  endfunction

  // DRAM contents before any writeback
  function automatic line_data_t memory_initial(line_addr_t line);
    line_data_t data;
    for (int i = 0; i < 8; i++) data[64*i +: 64] = mix64({27'd0, line, 3'(i)} ^ 64'h5DEE_CE66_D1CE_4E5B);
    return data;
  endfunction

  // xorshift64* generator, so every simulator draws the same sequence from a seed
  class msc_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = mix64(seed ^ 64'h9E37_79B9_7F4A_7C15);
      if (state == 64'd0) state = 64'd1;
    endfunction

    function bit [63:0] next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int limit);
      if (limit <= 1) return 0;
      return int'(next() % 64'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function line_data_t line_data();
      line_data_t data;
      for (int i = 0; i < 8; i++) data[64*i +: 64] = next();
      return data;
    endfunction
  endclass

  typedef struct {
    longint     seq;
    bit         write;
    line_addr_t line;
    bit [11:0]  id;
    line_data_t expected;
    longint     accept_cycle;
  } request_t;

  typedef struct {
    longint     cycle;
    bit         write;
    line_addr_t line;
    bit [5:0]   tag;
  } flit_t;

  class msc_ref_model;
    // memory side, kept across core resets
    line_data_t memory [line_addr_t];

    // NoC side since the last core reset
    line_data_t image [line_addr_t];
    line_data_t versions [line_addr_t][$];
    int         writeback_floor [line_addr_t];
    bit         written_back [line_addr_t];

    // accepted requests still owed a response
    request_t   outstanding [longint];
    longint     by_id [int][$];
    longint     by_line [line_addr_t][$];
    longint     next_seq;

    // counts since the last core reset
    longint     reads_accepted;
    longint     writes_accepted;
    longint     responses;
    longint     read_flits;
    longint     write_flits;
    longint     fills_sent;

    // flits seen on the link, for directed checks
    flit_t      flit_log[$];

    // controller state that the testbench waits on
    int         reads_at_controller;
    int         credits_owed;
    int         block_tx_credits;
    int         controller_rx_credits;

    function new();
      next_seq = 0;
      block_tx_credits = MC_TX_CREDITS;
      controller_rx_credits = MC_RX_CREDITS;
      core_reset();
    endfunction

    function line_data_t memory_data(line_addr_t line);
      if (memory.exists(line)) return memory[line];
      return memory_initial(line);
    endfunction

    function line_data_t expected_read(line_addr_t line);
      if (image.exists(line)) return image[line];
      return memory_data(line);
    endfunction

    function void core_reset();
      image.delete();
      versions.delete();
      writeback_floor.delete();
      written_back.delete();
      outstanding.delete();
      by_id.delete();
      by_line.delete();
      flit_log.delete();
      reads_accepted = 0;
      writes_accepted = 0;
      responses = 0;
      read_flits = 0;
      write_flits = 0;
      fills_sent = 0;
      reads_at_controller = 0;
      credits_owed = 0;
    endfunction

    function longint accept(bit write, line_addr_t line, bit [11:0] id, line_data_t data, longint cycle);
      request_t request;
      request.seq = next_seq;
      request.write = write;
      request.line = line;
      request.id = id;
      request.accept_cycle = cycle;
      if (write) begin
        request.expected = '0;
        image[line] = data;
        versions[line].push_back(data);
        if (!writeback_floor.exists(line)) writeback_floor[line] = 0;
        writes_accepted++;
      end else begin
        request.expected = expected_read(line);
        reads_accepted++;
      end
      outstanding[next_seq] = request;
      by_id[int'(id)].push_back(next_seq);
      by_line[line].push_back(next_seq);
      next_seq++;
      return request.seq;
    endfunction

    function bit id_in_use(bit [11:0] id);
      if (!by_id.exists(int'(id))) return 1'b0;
      return by_id[int'(id)].size() != 0;
    endfunction

    // Checks one response taken at the NoC port; returns an empty string when it is right.
    function string respond(bit write, bit [11:0] id, line_data_t data, longint cycle, output request_t request);
      longint seq;
      request = '{default: 0};
      if (!id_in_use(id)) return $sformatf("response with id %0d that no outstanding request carries", id);
      seq = by_id[int'(id)][0];
      request = outstanding[seq];
      if (by_line[request.line][0] != seq)
        return $sformatf("response id %0d answers request %0d to line %h out of order (request %0d to that line is older)",
                         id, seq, request.line, by_line[request.line][0]);
      void'(by_id[int'(id)].pop_front());
      if (by_id[int'(id)].size() == 0) by_id.delete(int'(id));
      void'(by_line[request.line].pop_front());
      if (by_line[request.line].size() == 0) by_line.delete(request.line);
      outstanding.delete(seq);
      responses++;
      if (write != request.write)
        return $sformatf("response id %0d line %h: noc_rsp_write %0d, expected %0d", id, request.line, write, request.write);
      if (data != request.expected)
        return $sformatf("response id %0d line %h (%s accepted in cycle %0d): data %h, expected %h", id, request.line,
                         request.write ? "write" : "read", request.accept_cycle, data, request.expected);
      return "";
    endfunction

    // A writeback carries a version of the line newer than its previous writeback, so a line that
    // no accepted write made dirty since its last fill or writeback is never written back.
    function string writeback(line_addr_t line, line_data_t data);
      int found;
      write_flits++;
      if (!versions.exists(line)) begin
        memory[line] = data;
        return $sformatf("writeback of line %h, which no write since the last core reset made dirty", line);
      end
      found = -1;
      for (int j = writeback_floor[line]; j < versions[line].size(); j++) begin
        if (versions[line][j] == data) found = j;
      end
      memory[line] = data;
      if (found >= 0 && written_back.exists(line) && found == writeback_floor[line])
        return $sformatf("writeback of line %h repeats version %0d of its previous writeback: the line was clean",
                         line, found);
      if (found < 0) begin
        for (int j = 0; j < writeback_floor[line]; j++) begin
          if (versions[line][j] == data)
            return $sformatf("writeback of line %h carries version %0d, older than version %0d of its previous writeback",
                             line, j, writeback_floor[line]);
        end
        return $sformatf("writeback of line %h carries data %h that no accepted write gave it", line, data);
      end
      writeback_floor[line] = found;
      written_back[line] = 1'b1;
      return "";
    endfunction

    // the memory holds the line's newest accepted write, once the cache has let go of it
    function string drained(line_addr_t line);
      if (!image.exists(line)) return "";
      if (memory_data(line) != image[line])
        return $sformatf("line %h left the cache, but the memory does not hold its last accepted write", line);
      return "";
    endfunction

    function line_data_t read_request(line_addr_t line);
      read_flits++;
      return memory_data(line);
    endfunction

    function bit read_outstanding(line_addr_t line);
      if (!by_line.exists(line)) return 1'b0;
      for (int i = 0; i < by_line[line].size(); i++) if (!outstanding[by_line[line][i]].write) return 1'b1;
      return 1'b0;
    endfunction

    function int outstanding_count();
      return outstanding.num();
    endfunction
  endclass

  msc_ref_model ref_model;

endpackage
