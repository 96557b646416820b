// Dirty-row table SRAM, one 128x64 two-port macro on a single clock
module msc_sram_rowtable (
  input         clk,
  input         ren,
  input  [6:0]  raddr,
  output [63:0] rdata,
  input         wen,
  input  [6:0]  waddr,
  input  [63:0] wdata
);

  // The table writes whole entries, and the bit mask is tied high.
  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}})
  );

endmodule
