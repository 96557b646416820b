// Data macros in two groups of four, the group chosen by way[1]
module msc_data_bank (
  input          clk,
  input          ce0,
  input          ce1,
  input          we,
  input  [7:0]   addr,
  input  [511:0] wdata,
  output [511:0] rdata0,
  output [511:0] rdata1
);

  msc_sram_data u_group0_word0 (
    .clk   (clk),
    .ce    (ce0),
    .we    (we),
    .addr  (addr),
    .wdata (wdata[127:0]),
    .rdata (rdata0[127:0])
  );

  msc_sram_data u_group0_word1 (
    .clk   (clk),
    .ce    (ce0),
    .we    (we),
    .addr  (addr),
    .wdata (wdata[255:128]),
    .rdata (rdata0[255:128])
  );

  msc_sram_data u_group0_word2 (
    .clk   (clk),
    .ce    (ce0),
    .we    (we),
    .addr  (addr),
    .wdata (wdata[383:256]),
    .rdata (rdata0[383:256])
  );

  msc_sram_data u_group0_word3 (
    .clk   (clk),
    .ce    (ce0),
    .we    (we),
    .addr  (addr),
    .wdata (wdata[511:384]),
    .rdata (rdata0[511:384])
  );

  msc_sram_data u_group1_word0 (
    .clk   (clk),
    .ce    (ce1),
    .we    (we),
    .addr  (addr),
    .wdata (wdata[127:0]),
    .rdata (rdata1[127:0])
  );

  msc_sram_data u_group1_word1 (
    .clk   (clk),
    .ce    (ce1),
    .we    (we),
    .addr  (addr),
    .wdata (wdata[255:128]),
    .rdata (rdata1[255:128])
  );

  msc_sram_data u_group1_word2 (
    .clk   (clk),
    .ce    (ce1),
    .we    (we),
    .addr  (addr),
    .wdata (wdata[383:256]),
    .rdata (rdata1[383:256])
  );

  msc_sram_data u_group1_word3 (
    .clk   (clk),
    .ce    (ce1),
    .we    (we),
    .addr  (addr),
    .wdata (wdata[511:384]),
    .rdata (rdata1[511:384])
  );

endmodule
