// Unit test of the clock gate wrapper with the kit's cell model
module msc_clock_gate_tb;

  localparam int HALF_PERIOD = 5;
  localparam int RANDOM_CYCLES = 4000;
  localparam int REPORT_LIMIT = 20;

  // clock
  logic clk = 1'b0;
  always #HALF_PERIOD clk = ~clk;

  // watchdog
  initial begin
    #1000000;
    $fatal(1, "watchdog expired");
  end

  logic enable = 1'b0;
  logic test_enable = 1'b0;
  wire  gclk;

  msc_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gclk        (gclk)
  );

  // results
  int passed = 0;
  int failed = 0;
  int pulses = 0;
  logic expected_gclk;

  task automatic report(input bit good, input string message);
    if (good) begin
      passed++;
    end else begin
      failed++;
      if (failed <= REPORT_LIMIT) begin
        $display("FAIL at %0t: %s", $time, message);
      end
    end
  endtask

  // pulse per enabled rising edge
  always @(posedge clk) begin
    expected_gclk = enable | test_enable;
    #1;
    report(gclk === expected_gclk, $sformatf("gclk is %b after a rising edge with enable %b, test_enable %b", gclk, enable, test_enable));
    if (gclk === 1'b1) begin
      pulses++;
    end
  end

  // low while clk is low
  always @(negedge clk) begin
    #1;
    report(gclk === 1'b0, $sformatf("gclk is %b after a falling edge", gclk));
  end

  // Edges fall on multiples of the half period, and a gclk change anywhere else is a glitch.
  always @(gclk) begin
    if ($time % 64'(HALF_PERIOD) != 0) begin
      report(1'b0, $sformatf("gclk moved to %b between clock edges", gclk));
    end
  end

  // Inputs change at a chosen offset into the cycle that starts at a falling edge, never on an edge.
  task automatic drive(input int offset, input logic new_enable, input logic new_test_enable);
    repeat (offset) begin
      #1;
    end
    enable = new_enable;
    test_enable = new_test_enable;
  endtask

  // Second gate with its enable from a flop on clk, as in the design. Data captured on the
  // gated clock must be the value from before the edge, the same as a flop with an enable.
  logic [15:0] lfsr = 16'hACE1;
  wire         flop_gclk;
  logic [15:0] gated_data = 16'd0;
  logic [15:0] reference_data = 16'd0;

  msc_clock_gate u_gate_flop (
    .clk         (clk),
    .enable      (lfsr[0]),
    .test_enable (1'b0),
    .gclk        (flop_gclk)
  );

  always @(posedge clk) begin
    lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
  end

  always @(posedge flop_gclk) begin
    gated_data <= lfsr;
  end

  always @(posedge clk) begin
    if (lfsr[0]) begin
      reference_data <= lfsr;
    end
  end

  always @(negedge clk) begin
    report(gated_data === reference_data, $sformatf("gated flop holds %h, enabled flop %h", gated_data, reference_data));
  end

  // sequence
  initial begin
    int low_offset;
    int high_offset;

    @(negedge clk);

    // gate closed
    repeat (4) begin
      @(negedge clk);
    end

    // gate open
    drive(2, 1'b1, 1'b0);
    repeat (4) begin
      @(negedge clk);
    end

    // enable falls in the high phase, and the pulse must finish
    drive(HALF_PERIOD + 2, 1'b0, 1'b0);
    @(negedge clk);

    // enable rises in the high phase, and no pulse may start
    drive(HALF_PERIOD + 2, 1'b1, 1'b0);
    @(negedge clk);
    drive(HALF_PERIOD + 2, 1'b0, 1'b0);
    @(negedge clk);

    // test enable alone
    drive(3, 1'b0, 1'b1);
    repeat (4) begin
      @(negedge clk);
    end
    drive(HALF_PERIOD + 3, 1'b0, 1'b0);
    @(negedge clk);

    // random changes in both phases
    repeat (RANDOM_CYCLES) begin
      low_offset = $urandom_range(1, HALF_PERIOD - 1);
      high_offset = $urandom_range(1, HALF_PERIOD - 1);
      drive(low_offset, 1'($urandom), ($urandom_range(0, 7) == 0));
      drive(HALF_PERIOD - low_offset + high_offset, 1'($urandom), ($urandom_range(0, 7) == 0));
      @(negedge clk);
    end

    // Both values must have been seen, or the checks above could pass on a stuck output.
    report(pulses > RANDOM_CYCLES / 4, $sformatf("only %0d gated pulses", pulses));
    report(pulses < RANDOM_CYCLES, $sformatf("%0d gated pulses, the gate never closed", pulses));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
