// Register-clock divider and reset synchronizers.
// The register clock is clk through a clock gate that a toggle flop opens every other cycle, and
// reg_phase is a flopped copy of the gate's enable. The toggle is cleared only while both
// synchronized resets are asserted, so a core reset alone leaves the register clock running.
// The register logic stays in reset until the register clock has pulsed four times with
// reg_rst_n released.
module msc_clock_reset (
  input  clk,
  input  rst_n,
  input  reg_rst_n,
  input  test_mode,
  input  scan_en,
  output reg_clk,
  output reg_phase,
  output core_reset_n,
  output slice_reset_n,
  output reg_reset_n
);

  wire core_sync_n;
  wire reg_sync_n;

  msc_sync u_core_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_sync_n)
  );

  msc_sync u_reg_reset_sync (
    .clk (clk),
    .d   (reg_rst_n),
    .q   (reg_sync_n)
  );

  // Divider
  reg  toggle;
  reg  phase;
  reg  both_in_reset;
  wire both_reset = ~core_sync_n & ~reg_sync_n;
  wire divider_enable = toggle | test_mode;

  // The toggle runs one cycle into a reset of both domains, so the register clock pulses once
  // with the register reset asserted before it stops. Otherwise the register logic would keep
  // its ready outputs from before the reset until the clock starts again.
  always @(posedge clk) begin
    both_in_reset <= both_reset;
    if (both_reset && both_in_reset) begin
      toggle <= 1'b0;
    end else begin
      toggle <= ~toggle;
    end
  end

  always @(posedge clk) begin
    phase <= divider_enable;
  end

  msc_clock_gate u_reg_clock_gate (
    .clk         (clk),
    .enable      (divider_enable),
    .test_enable (scan_en),
    .gclk        (reg_clk)
  );

  // Register reset extension
  reg       reg_hold;
  reg [1:0] reg_pulses;

  always @(posedge clk) begin
    if (!reg_sync_n) begin
      reg_hold <= 1'b1;
      reg_pulses <= 2'd0;
    end else if (reg_hold && divider_enable) begin
      reg_pulses <= reg_pulses + 2'd1;
      if (reg_pulses == 2'd3) begin
        reg_hold <= 1'b0;
      end
    end
  end

  // Slice reset
  reg slice_reset;

  always @(posedge clk) begin
    slice_reset <= core_sync_n;
  end

  assign reg_phase = phase;
  assign core_reset_n = core_sync_n;
  assign slice_reset_n = slice_reset;
  assign reg_reset_n = reg_sync_n & ~reg_hold;

endmodule
