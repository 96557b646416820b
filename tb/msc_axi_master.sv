// AXI4-Lite master on the register clock, aligned through reg_phase
`timescale 1ns/1ps

module msc_axi_master (
  input  logic        clk,
  input  logic        reg_phase,
  input  logic        reg_rst_n,
  input  longint      cycle,

  output logic        axi_awvalid,
  input  logic        axi_awready,
  output logic [11:0] axi_awaddr,
  output logic        axi_wvalid,
  input  logic        axi_wready,
  output logic [31:0] axi_wdata,
  output logic [3:0]  axi_wstrb,
  input  logic        axi_bvalid,
  output logic        axi_bready,
  input  logic [1:0]  axi_bresp,
  output logic        axi_arvalid,
  input  logic        axi_arready,
  output logic [11:0] axi_araddr,
  input  logic        axi_rvalid,
  output logic        axi_rready,
  input  logic [31:0] axi_rdata,
  input  logic [1:0]  axi_rresp,

  output int          errors
);

  localparam int HANDSHAKE_LIMIT = 64;

  // reg_phase of the cycle before, so that a falling edge can tell whether the next rising edge is a register edge
  logic phase_before;

  // write channel: order 0 address and data together, 1 address first, 2 data first, the other after gap cycles
  int        write_requested;
  int        write_finished;
  bit [11:0] write_address;
  bit [31:0] write_data;
  bit [3:0]  write_strobe;
  int        write_order;
  int        write_gap;
  int        write_bready_delay;
  bit        write_ok;
  int        write_response_cycles;
  int        write_state;
  int        write_count;
  bit        aw_done;
  bit        w_done;
  bit        aw_taken;
  bit        w_taken;
  bit        b_taken;

  // next write's address, offered from the cycle after this write's address is taken
  bit        early_armed;
  bit        early_held;
  bit        early_taken;
  bit [11:0] early_address;

  // read channel
  int        read_requested;
  int        read_finished;
  bit [11:0] read_address;
  int        read_rready_delay;
  bit [31:0] read_data;
  bit        read_ok;
  int        read_response_cycles;
  int        read_state;
  int        read_count;
  bit        ar_taken;
  bit        r_taken;
  bit        r_seen;
  bit [31:0] r_first;

  localparam int IDLE = 0;
  localparam int REQUEST = 1;
  localparam int RESPONSE = 2;

  initial begin
    errors = 0;
    phase_before = 1'b0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b0;
    write_requested = 0;
    write_finished = 0;
    write_state = IDLE;
    read_requested = 0;
    read_finished = 0;
    read_state = IDLE;
    early_armed = 1'b0;
    early_held = 1'b0;
    early_taken = 1'b0;
    early_address = '0;
  end

  always @(posedge clk) phase_before <= reg_phase;

  function automatic void fail(string text);
    errors++;
    $display("ERROR: cycle %0d: register bus: %s", cycle, text);
  endfunction

  task automatic write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe, input int order,
                       input int gap, input int bready_delay, output bit ok, output int response_cycles);
    int ticket;
    while (write_requested != write_finished) @(negedge clk);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_order = order;
    write_gap = gap;
    write_bready_delay = bready_delay;
    write_requested++;
    ticket = write_requested;
    while (write_finished != ticket) @(negedge clk);
    ok = write_ok;
    response_cycles = write_response_cycles;
  endtask

  // Address first, data after gap register cycles, and the address of the next write held valid
  // from the cycle after this address is taken. The caller issues that write next.
  task automatic write_with_next_address(input bit [11:0] address, input bit [31:0] data, input int gap,
                                         input bit [11:0] next_address, output bit ok, output int response_cycles);
    while (write_requested != write_finished) @(negedge clk);
    early_address = next_address;
    early_armed = 1'b1;
    write(address, data, 4'hF, 1, gap, 0, ok, response_cycles);
  endtask

  task automatic read(input bit [11:0] address, input int rready_delay, output bit [31:0] data, output bit ok,
                      output int response_cycles);
    int ticket;
    while (read_requested != read_finished) @(negedge clk);
    read_address = address;
    read_rready_delay = rready_delay;
    read_requested++;
    ticket = read_requested;
    while (read_finished != ticket) @(negedge clk);
    data = read_data;
    ok = read_ok;
    response_cycles = read_response_cycles;
  endtask

  function automatic void end_write(bit ok);
    axi_awvalid = ok && early_armed;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    early_held = ok && early_armed;
    early_taken = 1'b0;
    early_armed = 1'b0;
    write_ok = ok;
    write_state = IDLE;
    write_finished = write_requested;
  endfunction

  function automatic void end_read(bit ok);
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
    read_ok = ok;
    read_state = IDLE;
    read_finished = read_requested;
  endfunction

  // Handshakes are sampled at the falling edge before a register edge, and inputs change at the
  // falling edge after one, so nothing the block samples moves near its clock.
  always @(negedge clk) begin
    bit sample;
    bit drive;
    sample = reg_phase === 1'b0 && phase_before === 1'b1;
    drive = reg_phase === 1'b1;

    if (reg_rst_n !== 1'b1) begin
      // the master is reset with the register logic: a transfer in progress is dropped
      if (early_held) begin
        early_held = 1'b0;
        early_taken = 1'b0;
        axi_awvalid = 1'b0;
      end
      if (write_state != IDLE || write_requested != write_finished) begin
        write_response_cycles = -1;
        end_write(1'b0);
      end
      if (read_state != IDLE || read_requested != read_finished) begin
        read_response_cycles = -1;
        end_read(1'b0);
      end
    end else begin
      // write channel; an address held for the next write may be taken before that write starts
      if (write_state == IDLE && early_held && sample) begin
        if (axi_awvalid && axi_awready === 1'b1) early_taken = 1'b1;
      end else if (write_state == IDLE && write_requested != write_finished && drive) begin
        if (early_held && write_address != early_address)
          fail($sformatf("write to %h follows a held address of %h", write_address, early_address));
        axi_awaddr = write_address;
        axi_wdata = write_data;
        axi_wstrb = write_strobe;
        aw_done = early_held && early_taken;
        w_done = 1'b0;
        write_count = 0;
        write_response_cycles = -1;
        write_state = REQUEST;
        axi_awvalid = !aw_done && (early_held || write_order != 2 || write_gap == 0);
        axi_wvalid = write_order != 1 || write_gap == 0;
        early_held = 1'b0;
        early_taken = 1'b0;
      end else if (write_state == IDLE && early_held && early_taken && drive) begin
        axi_awvalid = 1'b0;
      end else if (write_state == REQUEST && sample) begin
        aw_taken = axi_awvalid && axi_awready === 1'b1;
        w_taken = axi_wvalid && axi_wready === 1'b1;
        if (write_order == 1 && w_taken && !aw_done && !aw_taken)
          fail("write data taken before its address, which came first");
        if (aw_done && aw_taken) begin
          fail($sformatf("address %h of the next write taken while the write to %h waits for its data", axi_awaddr,
                         write_address));
          aw_taken = 1'b0;
        end
      end else if (write_state == REQUEST && drive) begin
        if (aw_taken) aw_done = 1'b1;
        if (w_taken) w_done = 1'b1;
        aw_taken = 1'b0;
        w_taken = 1'b0;
        write_count++;
        if (aw_done && early_armed) axi_awaddr = early_address;
        if (aw_done && w_done) begin
          axi_awvalid = early_armed;
          axi_wvalid = 1'b0;
          write_count = 0;
          b_taken = 1'b0;
          axi_bready = write_bready_delay == 0;
          write_state = RESPONSE;
        end else if (write_count > HANDSHAKE_LIMIT) begin
          fail($sformatf("write to %h: address or data not taken in %0d register cycles", write_address, HANDSHAKE_LIMIT));
          end_write(1'b0);
        end else begin
          axi_awvalid = aw_done ? early_armed : (write_order != 2 || write_count >= write_gap);
          axi_wvalid = !w_done && (write_order != 1 || write_count >= write_gap);
        end
      end else if (write_state == RESPONSE && sample) begin
        if (early_armed && axi_awvalid && axi_awready === 1'b1)
          fail($sformatf("address %h of the next write taken before the response of the write to %h", axi_awaddr,
                         write_address));
        if (axi_bvalid === 1'b1 && write_response_cycles < 0) write_response_cycles = write_count + 1;
        if (axi_bvalid === 1'b1 && axi_bready) begin
          b_taken = 1'b1;
          if (axi_bresp !== 2'b00) fail($sformatf("write to %h: bresp %b, expected OKAY", write_address, axi_bresp));
        end
      end else if (write_state == RESPONSE && drive) begin
        write_count++;
        if (b_taken) end_write(1'b1);
        else if (write_count > HANDSHAKE_LIMIT) begin
          fail($sformatf("write to %h: no response in %0d register cycles", write_address, HANDSHAKE_LIMIT));
          end_write(1'b0);
        end else axi_bready = write_count >= write_bready_delay;
      end

      // read channel; rdata must hold while rvalid waits for rready
      if (read_state == IDLE && read_requested != read_finished && drive) begin
        axi_araddr = read_address;
        axi_arvalid = 1'b1;
        ar_taken = 1'b0;
        read_count = 0;
        read_response_cycles = -1;
        read_state = REQUEST;
      end else if (read_state == REQUEST && sample) begin
        ar_taken = axi_arready === 1'b1;
      end else if (read_state == REQUEST && drive) begin
        read_count++;
        if (ar_taken) begin
          axi_arvalid = 1'b0;
          read_count = 0;
          r_taken = 1'b0;
          r_seen = 1'b0;
          axi_rready = read_rready_delay == 0;
          read_state = RESPONSE;
        end else if (read_count > HANDSHAKE_LIMIT) begin
          fail($sformatf("read of %h: address not taken in %0d register cycles", read_address, HANDSHAKE_LIMIT));
          end_read(1'b0);
        end
      end else if (read_state == RESPONSE && sample) begin
        if (axi_rvalid === 1'b1) begin
          if (!r_seen) begin
            r_seen = 1'b1;
            r_first = axi_rdata;
            read_response_cycles = read_count + 1;
          end else if (axi_rdata !== r_first) begin
            fail($sformatf("read of %h: rdata changed from %h to %h while rvalid waited", read_address, r_first, axi_rdata));
          end
          if (axi_rready) begin
            r_taken = 1'b1;
            read_data = axi_rdata;
            if (axi_rresp !== 2'b00) fail($sformatf("read of %h: rresp %b, expected OKAY", read_address, axi_rresp));
          end
        end else if (r_seen) begin
          fail($sformatf("read of %h: rvalid fell before rready", read_address));
        end
      end else if (read_state == RESPONSE && drive) begin
        read_count++;
        if (r_taken) end_read(1'b1);
        else if (read_count > HANDSHAKE_LIMIT) begin
          fail($sformatf("read of %h: no data in %0d register cycles", read_address, HANDSHAKE_LIMIT));
          end_read(1'b0);
        end else axi_rready = read_count >= read_rready_delay;
      end
    end
  end

  // Port monitor: one write and one read at a time, so each ready stays low from its handshake
  // until the response of that transfer has been taken.
  bit aw_open;
  bit w_open;
  bit ar_open;

  initial begin
    aw_open = 1'b0;
    w_open = 1'b0;
    ar_open = 1'b0;
  end

  always @(negedge clk) begin
    if (reg_rst_n !== 1'b1) begin
      aw_open = 1'b0;
      w_open = 1'b0;
      ar_open = 1'b0;
    end else if (reg_phase === 1'b0 && phase_before === 1'b1) begin
      if (aw_open && axi_awready !== 1'b0)
        fail($sformatf("axi_awready is %b after a write address was taken and before its response", axi_awready));
      if (w_open && axi_wready !== 1'b0)
        fail($sformatf("axi_wready is %b after write data were taken and before the response", axi_wready));
      if (ar_open && axi_arready !== 1'b0)
        fail($sformatf("axi_arready is %b after a read address was taken and before its data", axi_arready));
      if (axi_bvalid === 1'b1 && !(aw_open && w_open)) fail("axi_bvalid with no write address and data taken");
      if (axi_rvalid === 1'b1 && !ar_open) fail("axi_rvalid with no read address taken");
      if (axi_bvalid === 1'b1 && axi_bready) begin
        aw_open = 1'b0;
        w_open = 1'b0;
      end
      if (axi_rvalid === 1'b1 && axi_rready) ar_open = 1'b0;
      if (axi_awvalid && axi_awready === 1'b1) aw_open = 1'b1;
      if (axi_wvalid && axi_wready === 1'b1) w_open = 1'b1;
      if (axi_arvalid && axi_arready === 1'b1) ar_open = 1'b1;
    end
  end

endmodule
