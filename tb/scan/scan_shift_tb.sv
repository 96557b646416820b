// Scan shift test of a level's netlist, with every chain listed in a chain file
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 144;
`else
  localparam int CHAINS = 16;
`endif
  localparam real CORE_PERIOD = 1.25;
  localparam int MIN_CORE_CYCLES = 8;
  localparam int REPORT_LIMIT = 5;

  // Patterns
  localparam int FLUSH = 0;
  localparam int WALK = 1;
  localparam int LOAD = 2;
  localparam int UNLOAD = 3;

  // Shift clock
  // clk runs at the 10 ns shift clock, eight core periods. +shift_core_cycles=N changes that,
  // so that the protocol monitor below can be seen to fire.
  int shift_core_cycles = MIN_CORE_CYCLES;
  int seed = 1;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("shift_core_cycles=%d", shift_core_cycles));
    void'($value$plusargs("seed=%d", seed));
    forever begin
      #(shift_core_cycles * CORE_PERIOD / 2.0);
      clk = ~clk;
    end
  end

  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Design
`ifdef SCAN_TOP
  jarrah_msc dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .reg_rst_n     (1'b1),
    .reg_phase     (),
    .test_mode     (1'b1),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .noc_req_valid (1'b0),
    .noc_req_ready (),
    .noc_req_write (1'b0),
    .noc_req_addr  ('0),
    .noc_req_id    ('0),
    .noc_req_data  ('0),
    .noc_rsp_valid (),
    .noc_rsp_ready (1'b1),
    .noc_rsp_write (),
    .noc_rsp_id    (),
    .noc_rsp_data  (),
    .mc_tx_valid   (),
    .mc_tx_write   (),
    .mc_tx_addr    (),
    .mc_tx_tag     (),
    .mc_tx_data    (),
    .mc_tx_credit  (1'b0),
    .mc_rx_valid   (1'b0),
    .mc_rx_tag     ('0),
    .mc_rx_data    ('0),
    .mc_rx_credit  (),
    .axi_awvalid   (1'b0),
    .axi_awready   (),
    .axi_awaddr    ('0),
    .axi_wvalid    (1'b0),
    .axi_wready    (),
    .axi_wdata     ('0),
    .axi_wstrb     ('0),
    .axi_bvalid    (),
    .axi_bready    (1'b1),
    .axi_bresp     (),
    .axi_arvalid   (1'b0),
    .axi_arready   (),
    .axi_araddr    ('0),
    .axi_rvalid    (),
    .axi_rready    (1'b1),
    .axi_rdata     (),
    .axi_rresp     ()
  );
`else
  msc_slice dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .cfg_slice       (3'd0),
    .cfg_scan_enable (1'b0),
    .cfg_threshold   (5'd16),
    .cfg_scan_credit (1'b0),
    .req_valid       (1'b0),
    .req_write       (1'b0),
    .req_addr        ('0),
    .req_id          ('0),
    .req_data        ('0),
    .req_credit      (),
    .rsp_valid       (),
    .rsp_ready       (1'b1),
    .rsp_write       (),
    .rsp_id          (),
    .rsp_data        (),
    .fill_valid      (1'b0),
    .fill_mshr       ('0),
    .fill_beat       (1'b0),
    .fill_data       ('0),
    .fill_credit     (),
    .out_valid       (),
    .out_ready       (1'b1),
    .out_write       (),
    .out_last        (),
    .out_addr        (),
    .out_tag         (),
    .out_data        (),
    .evt_read_hit    (),
    .evt_read_miss   (),
    .evt_writeback   (),
    .evt_scan_clean  (),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );
`endif

  // Shift protocol
  // The layout constraints give scan_en and scan_in paths eight core periods, so neither
  // may change again within eight core cycles of its last change.
  logic core_clk = 1'b0;
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  longint            core_cycle = 0;
  longint            enable_changed = -MIN_CORE_CYCLES;
  longint            input_changed = -MIN_CORE_CYCLES;
  logic              last_enable = 1'b1;
  logic [CHAINS-1:0] last_input = '0;
  int                protocol_errors = 0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (scan_en !== last_enable) begin
      if (core_cycle - enable_changed < MIN_CORE_CYCLES) begin
        protocol_errors++;
        $error("scan_en changed %0d core cycles after its last change, at %0t",
               core_cycle - enable_changed, $time);
      end
      enable_changed <= core_cycle;
    end
    if (scan_in !== last_input) begin
      if (core_cycle - input_changed < MIN_CORE_CYCLES) begin
        protocol_errors++;
        $error("scan_in changed %0d core cycles after its last change, at %0t",
               core_cycle - input_changed, $time);
      end
      input_changed <= core_cycle;
    end
    last_enable <= scan_en;
    last_input <= scan_in;
  end

  // Chains under test, from the stitch report: index and length
  int length [CHAINS];
  int tested [$];
  int longest = 0;

  initial begin
    string file_name;
    int    file;
    int    index;
    int    flops;
    foreach (length[i]) length[i] = -1;
    if (!$value$plusargs("chains=%s", file_name)) begin
      $fatal(1, "no +chains=FILE given");
    end
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", file_name);
    end
    while ($fscanf(file, "%d %d\n", index, flops) == 2) begin
      if (index < 0 || index >= CHAINS || flops < 1 || length[index] != -1) begin
        $fatal(1, "bad chain line: %0d %0d", index, flops);
      end
      length[index] = flops;
      tested.push_back(index);
      if (flops > longest) longest = flops;
    end
    if (!$feof(file)) begin
      $fatal(1, "unreadable line in %s", file_name);
    end
    $fclose(file);
    if (tested.size() == 0) begin
      $fatal(1, "no chains in %s", file_name);
    end
  end

  // Pattern bit of a chain at a shift cycle
  function automatic bit pattern(int kind, int chain, int cycle);
    int unsigned mix;
    case (kind)
      FLUSH:   return cycle % 4 >= 2;
      WALK:    return cycle == longest + 8 + chain;
      default: begin
        mix = cycle * 32'h9E37_79B1 ^ (chain + 1) * 32'h85EB_CA77 ^ (seed + kind) * 32'hC2B2_AE3D;
        mix = mix ^ (mix >> 15);
        mix = mix * 32'h2C1B_3C6D;
        return mix[17];
      end
    endcase
  endfunction

  // Output check
  // After k edges, the last flop of a chain of n holds the bit shifted in n edges earlier,
  // inverted once by each flop's QN.
  int errors = 0;
  int chain_errors [CHAINS];
  string names [4] = '{"flush", "walking one", "load", "unload"};

  task automatic check_outputs(int kind, int cycle);
    bit expected;
    foreach (tested[t]) begin
      int chain = tested[t];
      int flops = length[chain];
      if (cycle < flops) continue;
      expected = pattern(kind, chain, cycle - flops) ^ flops[0];
      if (scan_out[chain] !== expected) begin
        errors++;
        chain_errors[chain]++;
        if (chain_errors[chain] <= REPORT_LIMIT) begin
          $display("scan_shift: chain %0d, %s pattern, cycle %0d: scan_out %b, expected %b",
                   chain, names[kind], cycle, scan_out[chain], expected);
        end
      end
    end
  endtask

  // Shift for a number of edges, driving after each falling edge
  int edges = 0;

  task automatic shift(int kind, int cycles, bit check);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (check && cycle > 0) check_outputs(kind, cycle);
      foreach (tested[t]) scan_in[tested[t]] = pattern(kind, tested[t], cycle);
      @(negedge clk);
      edges++;
    end
    if (check) check_outputs(kind, cycles);
  endtask

  // Walking one
  // Each chain gets a single one after a run of zeros, at a cycle of its own, so a chain
  // joined to another shows up too. Where it comes out gives the length as measured.
  task automatic measure_lengths(int cycles);
    int arrival [CHAINS];
    foreach (arrival[i]) arrival[i] = -1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle > 0) begin
        check_outputs(WALK, cycle);
        foreach (tested[t]) begin
          int chain = tested[t];
          if (arrival[chain] < 0 && cycle > longest + 8 + chain
              && scan_out[chain] !== length[chain][0]) begin
            arrival[chain] = cycle - longest - 8 - chain;
          end
        end
      end
      foreach (tested[t]) scan_in[tested[t]] = pattern(WALK, tested[t], cycle);
      @(negedge clk);
      edges++;
    end
    foreach (tested[t]) begin
      int chain = tested[t];
      if (arrival[chain] < 0) begin
        errors++;
        $display("scan_shift: chain %0d never passed the walking one", chain);
      end else if (arrival[chain] != length[chain]) begin
        errors++;
        $display("scan_shift: chain %0d measures %0d flops, the stitch report gives %0d",
                 chain, arrival[chain], length[chain]);
      end
    end
  endtask

  // Watchdog
  initial begin
    #10ms;
    $fatal(1, "scan_shift: watchdog expired");
  end

  // Test
  initial begin
    #1;
    @(negedge clk);

    shift(FLUSH, longest + 16, 1'b1);
    measure_lengths(2 * longest + CHAINS + 16);

    // Capture: the load is shifted in, scan_en falls for one edge, and the unload shifts out
    // the captured state ahead of a new pattern, which must follow it intact.
    shift(LOAD, longest, 1'b1);
    scan_en = 1'b0;
    @(negedge clk);
    edges++;
    scan_en = 1'b1;
    shift(UNLOAD, longest + 16, 1'b1);

    if (errors != 0 || protocol_errors != 0) begin
      $fatal(1, "scan_shift: FAIL, %0d output mismatches, %0d protocol violations",
             errors, protocol_errors);
    end
    $display("scan_shift: PASS, %0d chains, longest %0d flops, %0d clock cycles",
             tested.size(), longest, edges);
    $finish;
  end

endmodule
