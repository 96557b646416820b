// Tag macros: ways 0 and 1 in one word, ways 2 and 3 in the other
module msc_tag_store (
  input         clk,
  input         ce01,
  input         ce23,
  input         we01,
  input         we23,
  input  [6:0]  addr,
  input  [63:0] wdata,
  output [63:0] rdata01,
  output [63:0] rdata23
);

  msc_sram_tag u_tag_ways01 (
    .clk   (clk),
    .ce    (ce01),
    .we    (we01),
    .addr  (addr),
    .wdata (wdata),
    .rdata (rdata01)
  );

  msc_sram_tag u_tag_ways23 (
    .clk   (clk),
    .ce    (ce23),
    .we    (we23),
    .addr  (addr),
    .wdata (wdata),
    .rdata (rdata23)
  );

endmodule
