// Four-state reset check of the top and of the slice, from X
`timescale 1ns/1ps

// Top
module four_state_top_tb;

  localparam real PERIOD = 1.25;
  localparam int RESET_CYCLES = 16;
  localparam int TIMEOUT = 400;

  // Windows after the reset inputs rise, in clk edges. The core logic leaves reset at the
  // second edge and its ready outputs rise one cycle later. The register logic leaves reset
  // after two synchronizer edges and four reg_clk cycles, and its outputs follow at the next
  // reg_clk edge.
  localparam int CORE_WINDOW = 3;
  localparam int REGISTER_WINDOW = 12;

  localparam logic [33:0] LINE = 34'h0_0000_00CD;

  logic clk = 1'b0;
  always #(PERIOD / 2.0) clk = ~clk;

  // Inputs
  // Every input that a valid qualifies is unknown while that valid is low. The ready inputs
  // stay low for a while after reset, so that a valid flop left at X cannot be hidden by one
  // that reloads every cycle.
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         noc_req_valid = 1'b0;
  logic         noc_req_write = 1'bx;
  logic [33:0]  noc_req_addr = 'x;
  logic [11:0]  noc_req_id = 'x;
  logic [511:0] noc_req_data = 'x;
  logic         noc_rsp_ready = 1'b0;
  logic         mc_tx_credit = 1'b0;
  logic         mc_rx_valid = 1'b0;
  logic [5:0]   mc_rx_tag = 'x;
  logic [511:0] mc_rx_data = 'x;
  logic         axi_awvalid = 1'b0;
  logic [11:0]  axi_awaddr = 'x;
  logic         axi_wvalid = 1'b0;
  logic [31:0]  axi_wdata = 'x;
  logic [3:0]   axi_wstrb = 'x;
  logic         axi_bready = 1'b0;
  logic         axi_arvalid = 1'b0;
  logic [11:0]  axi_araddr = 'x;
  logic         axi_rready = 1'b0;

  wire          reg_phase;
  wire [143:0]  scan_out;
  wire          noc_req_ready;
  wire          noc_rsp_valid;
  wire          noc_rsp_write;
  wire [11:0]   noc_rsp_id;
  wire [511:0]  noc_rsp_data;
  wire          mc_tx_valid;
  wire          mc_tx_write;
  wire [33:0]   mc_tx_addr;
  wire [5:0]    mc_tx_tag;
  wire [511:0]  mc_tx_data;
  wire          mc_rx_credit;
  wire          axi_awready;
  wire          axi_wready;
  wire          axi_bvalid;
  wire [1:0]    axi_bresp;
  wire          axi_arready;
  wire          axi_rvalid;
  wire [31:0]   axi_rdata;
  wire [1:0]    axi_rresp;

  jarrah_msc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_rst_n     (reg_rst_n),
    .reg_phase     (reg_phase),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('x),
    .scan_out      (scan_out),
    .noc_req_valid (noc_req_valid),
    .noc_req_ready (noc_req_ready),
    .noc_req_write (noc_req_write),
    .noc_req_addr  (noc_req_addr),
    .noc_req_id    (noc_req_id),
    .noc_req_data  (noc_req_data),
    .noc_rsp_valid (noc_rsp_valid),
    .noc_rsp_ready (noc_rsp_ready),
    .noc_rsp_write (noc_rsp_write),
    .noc_rsp_id    (noc_rsp_id),
    .noc_rsp_data  (noc_rsp_data),
    .mc_tx_valid   (mc_tx_valid),
    .mc_tx_write   (mc_tx_write),
    .mc_tx_addr    (mc_tx_addr),
    .mc_tx_tag     (mc_tx_tag),
    .mc_tx_data    (mc_tx_data),
    .mc_tx_credit  (mc_tx_credit),
    .mc_rx_valid   (mc_rx_valid),
    .mc_rx_tag     (mc_rx_tag),
    .mc_rx_data    (mc_rx_data),
    .mc_rx_credit  (mc_rx_credit),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp)
  );

  // Control outputs
  wire [7:0] core_controls = {noc_req_ready, noc_rsp_valid, noc_rsp_write, mc_tx_valid,
                              mc_tx_write, mc_rx_credit, reg_phase, 1'b0};
  wire [8:0] register_controls = {axi_awready, axi_wready, axi_bvalid, axi_bresp,
                                  axi_arready, axi_rvalid, axi_rresp};
  string core_names [8] = '{"noc_req_ready", "noc_rsp_valid", "noc_rsp_write", "mc_tx_valid",
                            "mc_tx_write", "mc_rx_credit", "reg_phase", ""};
  string register_names [9] = '{"axi_awready", "axi_wready", "axi_bvalid", "axi_bresp[1]",
                                "axi_bresp[0]", "axi_arready", "axi_rvalid", "axi_rresp[1]",
                                "axi_rresp[0]"};

  // Check from the windows on, at every falling edge
  int cycle = 0;
  int released = -1;
  int checked = 0;
  int core_unknown [8];
  int core_first [8];
  int register_unknown [9];
  int register_first [9];

  always @(posedge clk) cycle <= cycle + 1;

  always @(negedge clk) begin
    if (released >= 0 && cycle >= released + CORE_WINDOW) begin
      checked++;
      foreach (core_names[i]) begin
        if (core_names[i] != "" && $isunknown(core_controls[7 - i])) begin
          if (core_unknown[i] == 0) core_first[i] = cycle - released;
          core_unknown[i]++;
        end
      end
    end
    if (released >= 0 && cycle >= released + REGISTER_WINDOW) begin
      foreach (register_names[i]) begin
        if ($isunknown(register_controls[8 - i])) begin
          if (register_unknown[i] == 0) register_first[i] = cycle - released;
          register_unknown[i]++;
        end
      end
    end
  end

  function automatic int summary();
    int errors = 0;
    foreach (core_names[i]) begin
      if (core_unknown[i] != 0) begin
        errors += core_unknown[i];
        $error("four_state: %s unknown in %0d cycles, the first %0d after the reset release",
               core_names[i], core_unknown[i], core_first[i]);
      end
    end
    foreach (register_names[i]) begin
      if (register_unknown[i] != 0) begin
        errors += register_unknown[i];
        $error("four_state: %s unknown in %0d cycles, the first %0d after the reset release",
               register_names[i], register_unknown[i], register_first[i]);
      end
    end
    return errors;
  endfunction

  // A transfer that never completes ends the run, after the unknowns seen so far.
  task automatic give_up(input string message);
    void'(summary());
    $fatal(1, "%s", message);
  endtask

  // Controller end of the link: one credit back for each flit, and a fill for each read
  logic [5:0] read_tag;
  int         reads = 0;

  always @(negedge clk) begin
    mc_tx_credit <= 1'b0;
    if (mc_tx_valid === 1'b1) begin
      mc_tx_credit <= 1'b1;
      if (mc_tx_write === 1'b0) begin
        read_tag = mc_tx_tag;
        reads++;
      end
    end
  end

  task automatic send_fill(input logic [5:0] tag);
    @(negedge clk);
    mc_rx_valid = 1'b1;
    mc_rx_tag = tag;
    mc_rx_data = {16{32'h5A5A_0000 + tag}};
    @(negedge clk);
    mc_rx_valid = 1'b0;
    mc_rx_tag = 'x;
    mc_rx_data = 'x;
  endtask

  // NoC request and its response
  task automatic noc_request(input logic write, input logic [11:0] id);
    int waited = 0;
    @(negedge clk);
    noc_req_valid = 1'b1;
    noc_req_write = write;
    noc_req_addr = LINE;
    noc_req_id = id;
    noc_req_data = write ? {16{32'hC0DE_0000 + id}} : 'x;
    do begin
      @(posedge clk);
      waited++;
    end while (noc_req_ready !== 1'b1 && waited < TIMEOUT);
    @(negedge clk);
    noc_req_valid = 1'b0;
    noc_req_write = 1'bx;
    noc_req_addr = 'x;
    noc_req_id = 'x;
    noc_req_data = 'x;
    if (waited >= TIMEOUT) give_up($sformatf("four_state: request %0d was never accepted", id));
  endtask

  task automatic noc_response(input logic [11:0] id);
    int waited = 0;
    while (!(noc_rsp_valid === 1'b1 && noc_rsp_id === id) && waited < TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= TIMEOUT) give_up($sformatf("four_state: no response to request %0d", id));
  endtask

  // AXI4-Lite transfers on reg_clk
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int waited = 0;
    @(posedge dut.reg_clk);
    #0.1;
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    while ((axi_awvalid || axi_wvalid) && waited < TIMEOUT) begin
      @(posedge dut.reg_clk);
      waited++;
      if (axi_awready === 1'b1) axi_awvalid <= 1'b0;
      if (axi_wready === 1'b1) axi_wvalid <= 1'b0;
      #0.1;
    end
    axi_awaddr = 'x;
    axi_wdata = 'x;
    axi_wstrb = 'x;
    while (axi_bvalid !== 1'b1 && waited < TIMEOUT) begin
      @(posedge dut.reg_clk);
      waited++;
    end
    if (waited >= TIMEOUT) give_up($sformatf("four_state: register write to %h never completed", address));
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int waited = 0;
    @(posedge dut.reg_clk);
    #0.1;
    axi_arvalid = 1'b1;
    axi_araddr = address;
    while (axi_arvalid && waited < TIMEOUT) begin
      @(posedge dut.reg_clk);
      waited++;
      if (axi_arready === 1'b1) axi_arvalid <= 1'b0;
      #0.1;
    end
    axi_araddr = 'x;
    while (axi_rvalid !== 1'b1 && waited < TIMEOUT) begin
      @(posedge dut.reg_clk);
      #0.1;
      waited++;
    end
    data = axi_rdata;
    if (waited >= TIMEOUT) give_up($sformatf("four_state: register read of %h never completed", address));
  endtask

  // Test
  // Both resets from power-up, then a read miss with its fill, a write and a read hit to
  // the same line, and a register write and read.
  initial begin
    logic [31:0] identity;
    int          errors;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    released = cycle;
    repeat (REGISTER_WINDOW + 4) @(posedge clk);
    @(negedge clk);
    noc_rsp_ready = 1'b1;
    axi_bready = 1'b1;
    axi_rready = 1'b1;

    fork
      begin
        noc_request(1'b0, 12'h001);
        noc_response(12'h001);
      end
      begin
        wait (reads == 1);
        send_fill(read_tag);
      end
    join
    noc_request(1'b1, 12'h002);
    noc_response(12'h002);
    noc_request(1'b0, 12'h003);
    noc_response(12'h003);

    axi_write(12'h004, 32'd8);
    axi_read(12'h00C, identity);
    if (identity !== 32'h4A4D_0001) begin
      give_up($sformatf("four_state: ID reads %h", identity));
    end
    repeat (32) @(posedge clk);

    errors = summary();
    if (errors != 0) begin
      $fatal(1, "four_state: FAIL, %0d unknown control outputs", errors);
    end
    $display("four_state: PASS, jarrah_msc, %0d cycles checked", checked);
    $finish;
  end

  initial begin
    #(4000 * PERIOD);
    $fatal(1, "four_state: watchdog expired");
  end

endmodule

// Slice
module four_state_slice_tb;

  localparam real PERIOD = 1.25;
  localparam int RESET_CYCLES = 8;
  localparam int TIMEOUT = 200;

  // The slice registers its reset once more, so its logic leaves reset one edge after the
  // input rises and its outputs are settled one edge after that.
  localparam int WINDOW = 3;

  localparam logic [33:0] LINE = 34'h0_0000_00CD;

  logic clk = 1'b0;
  always #(PERIOD / 2.0) clk = ~clk;

  logic         rst_n = 1'b0;
  logic         req_valid = 1'b0;
  logic         req_write = 1'bx;
  logic [33:0]  req_addr = 'x;
  logic [11:0]  req_id = 'x;
  logic [511:0] req_data = 'x;
  logic         rsp_ready = 1'b0;
  logic         fill_valid = 1'b0;
  logic [2:0]   fill_mshr = 'x;
  logic         fill_beat = 1'bx;
  logic [255:0] fill_data = 'x;
  logic         out_ready = 1'b0;

  wire          req_credit;
  wire          rsp_valid;
  wire          rsp_write;
  wire [11:0]   rsp_id;
  wire [511:0]  rsp_data;
  wire          fill_credit;
  wire          out_valid;
  wire          out_write;
  wire          out_last;
  wire [33:0]   out_addr;
  wire [5:0]    out_tag;
  wire [255:0]  out_data;
  wire          evt_read_hit;
  wire          evt_read_miss;
  wire          evt_writeback;
  wire          evt_scan_clean;
  wire [15:0]   scan_out;

  msc_slice dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_slice       (3'd4),
    .cfg_scan_enable (1'b1),
    .cfg_threshold   (5'd16),
    .cfg_scan_credit (1'b1),
    .req_valid       (req_valid),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_id          (req_id),
    .req_data        (req_data),
    .req_credit      (req_credit),
    .rsp_valid       (rsp_valid),
    .rsp_ready       (rsp_ready),
    .rsp_write       (rsp_write),
    .rsp_id          (rsp_id),
    .rsp_data        (rsp_data),
    .fill_valid      (fill_valid),
    .fill_mshr       (fill_mshr),
    .fill_beat       (fill_beat),
    .fill_data       (fill_data),
    .fill_credit     (fill_credit),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_write       (out_write),
    .out_last        (out_last),
    .out_addr        (out_addr),
    .out_tag         (out_tag),
    .out_data        (out_data),
    .evt_read_hit    (evt_read_hit),
    .evt_read_miss   (evt_read_miss),
    .evt_writeback   (evt_writeback),
    .evt_scan_clean  (evt_scan_clean),
    .scan_en         (1'b0),
    .scan_in         ('x),
    .scan_out        (scan_out)
  );

  // Control outputs
  wire [10:0] controls = {req_credit, rsp_valid, rsp_write, fill_credit, out_valid, out_write,
                          out_last, evt_read_hit, evt_read_miss, evt_writeback, evt_scan_clean};
  string names [11] = '{"req_credit", "rsp_valid", "rsp_write", "fill_credit", "out_valid",
                        "out_write", "out_last", "evt_read_hit", "evt_read_miss",
                        "evt_writeback", "evt_scan_clean"};

  int cycle = 0;
  int released = -1;
  int checked = 0;
  int unknown [11];
  int first [11];

  always @(posedge clk) cycle <= cycle + 1;

  always @(negedge clk) begin
    if (released >= 0 && cycle >= released + WINDOW) begin
      checked++;
      foreach (names[i]) begin
        if ($isunknown(controls[10 - i])) begin
          if (unknown[i] == 0) first[i] = cycle - released;
          unknown[i]++;
        end
      end
    end
  end

  function automatic int summary();
    int errors = 0;
    foreach (names[i]) begin
      if (unknown[i] != 0) begin
        errors += unknown[i];
        $error("four_state: %s unknown in %0d cycles, the first %0d after the reset release",
               names[i], unknown[i], first[i]);
      end
    end
    return errors;
  endfunction

  // A transfer that never completes ends the run, after the unknowns seen so far.
  task automatic give_up(input string message);
    void'(summary());
    $fatal(1, "%s", message);
  endtask

  // Top's side of the outbound port: the miss of each read gets a fill in two beats
  logic [2:0] miss_mshr;
  int         misses = 0;

  always @(negedge clk) begin
    if (out_valid === 1'b1 && out_write === 1'b0) begin
      miss_mshr = out_tag[2:0];
      misses++;
    end
  end

  task automatic send_fill(input logic [2:0] mshr);
    for (int beat = 0; beat < 2; beat++) begin
      @(negedge clk);
      fill_valid = 1'b1;
      fill_mshr = mshr;
      fill_beat = beat[0];
      fill_data = {8{32'h5A5A_0000 + beat}};
    end
    @(negedge clk);
    fill_valid = 1'b0;
    fill_mshr = 'x;
    fill_beat = 1'bx;
    fill_data = 'x;
  endtask

  task automatic request(input logic write, input logic [11:0] id);
    int waited = 0;
    @(negedge clk);
    req_valid = 1'b1;
    req_write = write;
    req_addr = LINE;
    req_id = id;
    req_data = write ? {16{32'hC0DE_0000 + id}} : 'x;
    @(negedge clk);
    req_valid = 1'b0;
    req_write = 1'bx;
    req_addr = 'x;
    req_id = 'x;
    req_data = 'x;
    while (!(rsp_valid === 1'b1 && rsp_id === id) && waited < TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= TIMEOUT) give_up($sformatf("four_state: no response to request %0d", id));
  endtask

  // Test
  initial begin
    int errors;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    released = cycle;
    repeat (WINDOW + 8) @(posedge clk);
    @(negedge clk);
    rsp_ready = 1'b1;
    out_ready = 1'b1;

    fork
      request(1'b0, 12'h001);
      begin
        wait (misses == 1);
        send_fill(miss_mshr);
      end
    join
    request(1'b1, 12'h002);
    request(1'b0, 12'h003);
    repeat (32) @(posedge clk);

    errors = summary();
    if (errors != 0) begin
      $fatal(1, "four_state: FAIL, %0d unknown control outputs", errors);
    end
    $display("four_state: PASS, msc_slice, %0d cycles checked", checked);
    $finish;
  end

  initial begin
    #(2000 * PERIOD);
    $fatal(1, "four_state: watchdog expired");
  end

endmodule
