// Unit test of the three SRAM models, through the data, tag and row-table wrappers
module msc_sram_tb;

  localparam int RANDOM_STEPS = 4000;
  localparam int REPORT_LIMIT = 20;

  // clock
  logic clk = 1'b0;
  always #5 clk = ~clk;

  // watchdog
  initial begin
    #1000000;
    $fatal(1, "watchdog expired");
  end

  // An undriven variable reads X only in a four-state simulator.
  logic undriven;
  bit   four_state;

  // results
  int passed = 0;
  int failed = 0;

  task automatic check(input string name, input logic [127:0] actual, input logic [127:0] expected, input logic [127:0] known);
    if (((actual ^ expected) & known) === 128'd0) begin
      passed++;
    end else begin
      failed++;
      if (failed <= REPORT_LIMIT) begin
        $display("FAIL %s at %0t: read %h, expected %h, known bits %h", name, $time, actual, expected, known);
      end
    end
  endtask

  // unknown bits read X
  task automatic check_unknown(input string name, input logic [127:0] actual, input logic [127:0] unknown);
    if ((actual & unknown) === ({128{1'bx}} & unknown)) begin
      passed++;
    end else begin
      failed++;
      if (failed <= REPORT_LIMIT) begin
        $display("FAIL %s at %0t: read %h, expected X in bits %h", name, $time, actual, unknown);
      end
    end
  endtask

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // data bank, fakeram_256x128
  logic         data_ce = 1'b0;
  logic         data_we = 1'b0;
  logic [7:0]   data_addr = 8'd0;
  logic [127:0] data_wdata = 128'd0;
  wire  [127:0] data_rdata;

  msc_sram_data u_data (
    .clk   (clk),
    .ce    (data_ce),
    .we    (data_we),
    .addr  (data_addr),
    .wdata (data_wdata),
    .rdata (data_rdata)
  );

  logic [127:0] data_model [256];
  bit           data_written [256];
  logic [127:0] data_expect;
  bit           data_expect_valid = 1'b0;

  task automatic data_step(input string name, input logic ce, input logic we, input logic [7:0] addr, input logic [127:0] wdata);
    data_ce = ce;
    data_we = we;
    data_addr = addr;
    data_wdata = wdata;
    @(posedge clk);
    #1;
    if (ce && !we) begin
      data_expect = data_model[addr];
      data_expect_valid = data_written[addr];
    end
    if (ce && we) begin
      data_model[addr] = wdata;
      data_written[addr] = 1'b1;
    end
    if (data_expect_valid) begin
      check(name, data_rdata, data_expect, {128{1'b1}});
    end
  endtask

  // tags, fakeram7_128x64
  logic        tag_ce = 1'b0;
  logic        tag_we = 1'b0;
  logic [6:0]  tag_addr = 7'd0;
  logic [63:0] tag_wdata = 64'd0;
  wire  [63:0] tag_rdata;

  msc_sram_tag u_tag (
    .clk   (clk),
    .ce    (tag_ce),
    .we    (tag_we),
    .addr  (tag_addr),
    .wdata (tag_wdata),
    .rdata (tag_rdata)
  );

  logic [63:0] tag_model [128];
  bit          tag_written [128];
  logic [63:0] tag_expect;
  bit          tag_expect_valid = 1'b0;

  task automatic tag_step(input string name, input logic ce, input logic we, input logic [6:0] addr, input logic [63:0] wdata);
    tag_ce = ce;
    tag_we = we;
    tag_addr = addr;
    tag_wdata = wdata;
    @(posedge clk);
    #1;
    if (ce && !we) begin
      tag_expect = tag_model[addr];
      tag_expect_valid = tag_written[addr];
    end
    if (ce && we) begin
      tag_model[addr] = wdata;
      tag_written[addr] = 1'b1;
    end
    if (tag_expect_valid) begin
      check(name, {64'd0, tag_rdata}, {64'd0, tag_expect}, {128{1'b1}});
    end
  endtask

  // two-port macro with its own mask, fakeregfile_128x64
  logic        regfile_ren = 1'b0;
  logic [6:0]  regfile_raddr = 7'd0;
  wire  [63:0] regfile_rdata;
  logic        regfile_wen = 1'b0;
  logic [6:0]  regfile_waddr = 7'd0;
  logic [63:0] regfile_wdata = 64'd0;
  logic [63:0] regfile_wmask = 64'd0;

  fakeregfile_128x64 u_regfile (
    .rclk      (clk),
    .ren_in    (regfile_ren),
    .raddr_in  (regfile_raddr),
    .rdata_out (regfile_rdata),
    .wclk      (clk),
    .wen_in    (regfile_wen),
    .waddr_in  (regfile_waddr),
    .wdata_in  (regfile_wdata),
    .wmask_in  (regfile_wmask)
  );

  logic [63:0] regfile_model [128];
  logic [63:0] regfile_known [128];
  logic [63:0] regfile_expect;
  logic [63:0] regfile_expect_known = 64'd0;

  task automatic regfile_step(input string name, input logic ren, input logic [6:0] raddr, input logic wen, input logic [6:0] waddr, input logic [63:0] wdata, input logic [63:0] wmask);
    regfile_ren = ren;
    regfile_raddr = raddr;
    regfile_wen = wen;
    regfile_waddr = waddr;
    regfile_wdata = wdata;
    regfile_wmask = wmask;
    @(posedge clk);
    #1;
    if (ren) begin
      regfile_expect = regfile_model[raddr];
      regfile_expect_known = regfile_known[raddr];
    end
    if (wen) begin
      regfile_model[waddr] = (wdata & wmask) | (regfile_model[waddr] & ~wmask);
      regfile_known[waddr] = regfile_known[waddr] | wmask;
    end
    if (regfile_expect_known != 64'd0) begin
      check(name, {64'd0, regfile_rdata}, {64'd0, regfile_expect}, {64'd0, regfile_expect_known});
    end
  endtask

  // dirty-row table, the same macro through its wrapper
  logic        row_ren = 1'b0;
  logic [6:0]  row_raddr = 7'd0;
  wire  [63:0] row_rdata;
  logic        row_wen = 1'b0;
  logic [6:0]  row_waddr = 7'd0;
  logic [63:0] row_wdata = 64'd0;

  msc_sram_rowtable u_row (
    .clk   (clk),
    .ren   (row_ren),
    .raddr (row_raddr),
    .rdata (row_rdata),
    .wen   (row_wen),
    .waddr (row_waddr),
    .wdata (row_wdata)
  );

  logic [63:0] row_model [128];
  bit          row_written [128];
  logic [63:0] row_expect;
  bit          row_expect_valid = 1'b0;

  task automatic row_step(input string name, input logic ren, input logic [6:0] raddr, input logic wen, input logic [6:0] waddr, input logic [63:0] wdata);
    row_ren = ren;
    row_raddr = raddr;
    row_wen = wen;
    row_waddr = waddr;
    row_wdata = wdata;
    @(posedge clk);
    #1;
    if (ren) begin
      row_expect = row_model[raddr];
      row_expect_valid = row_written[raddr];
    end
    if (wen) begin
      row_model[waddr] = wdata;
      row_written[waddr] = 1'b1;
    end
    if (row_expect_valid) begin
      check(name, {64'd0, row_rdata}, {64'd0, row_expect}, {128{1'b1}});
    end
  endtask

  // data bank tests
  task automatic test_data();
    logic [7:0] addr;

    // unwritten word
    data_step("data unwritten", 1'b1, 1'b0, 8'hF0, 128'd0);
    if (four_state) begin
      check_unknown("data unwritten", data_rdata, {128{1'b1}});
    end

    // plain overwrite
    data_step("data overwrite", 1'b1, 1'b1, 8'h11, {128{1'b1}});
    data_step("data overwrite", 1'b1, 1'b0, 8'h11, 128'd0);
    data_step("data overwrite", 1'b1, 1'b1, 8'h11, 128'd0);
    data_step("data overwrite", 1'b1, 1'b0, 8'h11, 128'd0);
    data_step("data overwrite", 1'b1, 1'b1, 8'h11, {32{4'hA}});
    data_step("data overwrite", 1'b1, 1'b1, 8'h11, {32{4'h5}});
    data_step("data overwrite", 1'b1, 1'b0, 8'h11, 128'd0);

    // output holds through writes
    data_step("data hold on write", 1'b1, 1'b1, 8'h12, {128{1'b1}});
    data_step("data hold on write", 1'b1, 1'b0, 8'h12, 128'd0);
    data_step("data hold on write", 1'b1, 1'b1, 8'h13, 128'd0);
    data_step("data hold on write", 1'b1, 1'b1, 8'h12, 128'd0);

    // chip enable low
    data_step("data ce low", 1'b1, 1'b1, 8'h14, {128{1'b1}});
    data_step("data ce low", 1'b1, 1'b0, 8'h14, 128'd0);
    data_step("data ce low", 1'b0, 1'b0, 8'h11, 128'd0);
    data_step("data ce low", 1'b0, 1'b1, 8'h14, 128'd0);
    data_step("data ce low", 1'b0, 1'b0, 8'h13, 128'd0);
    data_step("data ce low", 1'b1, 1'b0, 8'h14, 128'd0);

    // random against the scoreboard
    repeat (RANDOM_STEPS) begin
      addr = 8'($urandom);
      data_step("data random", $urandom_range(0, 7) != 0, 1'($urandom), addr, random_word());
    end
  endtask

  // tag tests
  task automatic test_tag();
    logic [6:0] addr;

    // unwritten word
    tag_step("tag unwritten", 1'b1, 1'b0, 7'h70, 64'd0);
    if (four_state) begin
      check_unknown("tag unwritten", {64'd0, tag_rdata}, {64'd0, {64{1'b1}}});
    end

    // plain overwrite
    tag_step("tag overwrite", 1'b1, 1'b1, 7'h21, {64{1'b1}});
    tag_step("tag overwrite", 1'b1, 1'b0, 7'h21, 64'd0);
    tag_step("tag overwrite", 1'b1, 1'b1, 7'h21, 64'd0);
    tag_step("tag overwrite", 1'b1, 1'b0, 7'h21, 64'd0);
    tag_step("tag overwrite", 1'b1, 1'b1, 7'h21, {16{4'hA}});
    tag_step("tag overwrite", 1'b1, 1'b1, 7'h21, {16{4'h5}});
    tag_step("tag overwrite", 1'b1, 1'b0, 7'h21, 64'd0);

    // output holds through writes
    tag_step("tag hold on write", 1'b1, 1'b1, 7'h22, {64{1'b1}});
    tag_step("tag hold on write", 1'b1, 1'b0, 7'h22, 64'd0);
    tag_step("tag hold on write", 1'b1, 1'b1, 7'h23, 64'd0);
    tag_step("tag hold on write", 1'b1, 1'b1, 7'h22, 64'd0);

    // chip enable low
    tag_step("tag ce low", 1'b1, 1'b1, 7'h24, {64{1'b1}});
    tag_step("tag ce low", 1'b1, 1'b0, 7'h24, 64'd0);
    tag_step("tag ce low", 1'b0, 1'b0, 7'h21, 64'd0);
    tag_step("tag ce low", 1'b0, 1'b1, 7'h24, 64'd0);
    tag_step("tag ce low", 1'b0, 1'b0, 7'h23, 64'd0);
    tag_step("tag ce low", 1'b1, 1'b0, 7'h24, 64'd0);

    // random against the scoreboard
    repeat (RANDOM_STEPS) begin
      addr = 7'($urandom);
      tag_step("tag random", $urandom_range(0, 7) != 0, 1'($urandom), addr, 64'(random_word()));
    end
  endtask

  // two-port tests with the bit mask
  task automatic test_regfile();
    logic [6:0]  raddr;
    logic [6:0]  waddr;
    logic [63:0] wmask;

    // unwritten word, then half of it written
    regfile_step("regfile unwritten", 1'b1, 7'h7F, 1'b0, 7'h00, 64'd0, 64'd0);
    if (four_state) begin
      check_unknown("regfile unwritten", {64'd0, regfile_rdata}, {64'd0, {64{1'b1}}});
    end
    regfile_step("regfile partial", 1'b0, 7'h00, 1'b1, 7'h7E, {64{1'b1}}, {{32{1'b0}}, {32{1'b1}}});
    regfile_step("regfile partial", 1'b1, 7'h7E, 1'b0, 7'h00, 64'd0, 64'd0);
    if (four_state) begin
      check_unknown("regfile partial", {64'd0, regfile_rdata}, {64'd0, {32{1'b1}}, {32{1'b0}}});
    end

    // plain overwrite
    regfile_step("regfile overwrite", 1'b0, 7'h00, 1'b1, 7'h31, {64{1'b1}}, {64{1'b1}});
    regfile_step("regfile overwrite", 1'b1, 7'h31, 1'b1, 7'h31, 64'd0, {64{1'b1}});
    regfile_step("regfile overwrite", 1'b1, 7'h31, 1'b0, 7'h00, 64'd0, 64'd0);

    // bit mask
    regfile_step("regfile mask", 1'b0, 7'h00, 1'b1, 7'h32, {64{1'b1}}, {64{1'b1}});
    regfile_step("regfile mask", 1'b0, 7'h00, 1'b1, 7'h32, 64'd0, {4{16'h00FF}});
    regfile_step("regfile mask", 1'b1, 7'h32, 1'b1, 7'h32, {16{4'h6}}, {16{4'hC}});
    regfile_step("regfile mask", 1'b1, 7'h32, 1'b1, 7'h32, 64'd0, 64'd0);
    regfile_step("regfile mask", 1'b1, 7'h32, 1'b0, 7'h00, 64'd0, 64'd0);

    // read during write returns the old word
    regfile_step("regfile read old", 1'b0, 7'h00, 1'b1, 7'h33, {64{1'b1}}, {64{1'b1}});
    regfile_step("regfile read old", 1'b1, 7'h33, 1'b1, 7'h33, 64'h0123_4567_89AB_CDEF, {64{1'b1}});
    regfile_step("regfile read old", 1'b1, 7'h33, 1'b1, 7'h33, 64'd0, {32{2'b01}});
    regfile_step("regfile read old", 1'b1, 7'h33, 1'b0, 7'h00, 64'd0, 64'd0);

    // read enable low
    regfile_step("regfile ren low", 1'b1, 7'h33, 1'b1, 7'h34, {64{1'b1}}, {64{1'b1}});
    regfile_step("regfile ren low", 1'b0, 7'h34, 1'b1, 7'h33, {64{1'b1}}, {64{1'b1}});
    regfile_step("regfile ren low", 1'b0, 7'h33, 1'b0, 7'h00, 64'd0, 64'd0);
    regfile_step("regfile ren low", 1'b1, 7'h33, 1'b0, 7'h00, 64'd0, 64'd0);

    // random against the scoreboard, often on one address
    repeat (RANDOM_STEPS) begin
      raddr = 7'($urandom);
      waddr = ($urandom_range(0, 3) == 0) ? raddr : 7'($urandom);
      case ($urandom_range(0, 3))
        0: wmask = {64{1'b1}};
        1: wmask = 64'd0;
        default: wmask = 64'(random_word());
      endcase
      regfile_step("regfile random", $urandom_range(0, 3) != 0, raddr, $urandom_range(0, 3) != 0, waddr, 64'(random_word()), wmask);
    end
  endtask

  // row-table wrapper tests
  task automatic test_row();
    logic [6:0] raddr;
    logic [6:0] waddr;

    // plain overwrite and read during write
    row_step("row overwrite", 1'b0, 7'h00, 1'b1, 7'h41, {64{1'b1}});
    row_step("row overwrite", 1'b1, 7'h41, 1'b1, 7'h41, 64'd0);
    row_step("row overwrite", 1'b1, 7'h41, 1'b0, 7'h00, 64'd0);

    // read enable low
    row_step("row ren low", 1'b0, 7'h00, 1'b1, 7'h42, {64{1'b1}});
    row_step("row ren low", 1'b0, 7'h42, 1'b0, 7'h00, 64'd0);
    row_step("row ren low", 1'b1, 7'h42, 1'b0, 7'h00, 64'd0);

    // random against the scoreboard, often on one address
    repeat (RANDOM_STEPS) begin
      raddr = 7'($urandom);
      waddr = ($urandom_range(0, 3) == 0) ? raddr : 7'($urandom);
      row_step("row random", $urandom_range(0, 3) != 0, raddr, $urandom_range(0, 3) != 0, waddr, 64'(random_word()));
    end
  endtask

  // sequence
  initial begin
    #1;
    four_state = (undriven === 1'bx);
    if (!four_state) begin
      $display("note: two-state simulator, unknown start of the memories not checked");
    end

    // empty scoreboards
    foreach (data_written[i]) begin
      data_written[i] = 1'b0;
    end
    foreach (tag_written[i]) begin
      tag_written[i] = 1'b0;
    end
    foreach (regfile_known[i]) begin
      regfile_known[i] = 64'd0;
    end
    foreach (row_written[i]) begin
      row_written[i] = 1'b0;
    end

    test_data();
    test_tag();
    test_regfile();
    test_row();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
