// AXI4-Lite register block on the register clock.
// Write address and data are taken in either order and held. The write lands on the edge after
// both are held, and the response rises one cycle later. A read returns the value that the
// register or counter had at the edge that took its address, and one write and one read are
// served at a time.
module msc_registers (
  input             reg_clk,
  input             rst_n,
  input             scan_en,
  input             axi_awvalid,
  output            axi_awready,
  input      [11:0] axi_awaddr,
  input             axi_wvalid,
  output            axi_wready,
  input      [31:0] axi_wdata,
  input      [3:0]  axi_wstrb,
  output            axi_bvalid,
  input             axi_bready,
  output     [1:0]  axi_bresp,
  input             axi_arvalid,
  output            axi_arready,
  input      [11:0] axi_araddr,
  output            axi_rvalid,
  input             axi_rready,
  output     [31:0] axi_rdata,
  output     [1:0]  axi_rresp,
  input      [3:0]  tx_credits,
  input      [31:0] read_hits,
  input      [31:0] read_misses,
  input      [31:0] writebacks,
  input      [31:0] scan_cleans,
  output            scan_enable,
  output     [4:0]  threshold,
  output     [3:0]  scan_credit_level
);

  localparam [9:0] CTRL = 10'h000;
  localparam [9:0] THRESHOLD = 10'h001;
  localparam [9:0] SCAN_CREDIT = 10'h002;
  localparam [9:0] ID = 10'h003;
  localparam [9:0] STATUS = 10'h004;
  localparam [9:0] READ_HITS = 10'h008;
  localparam [9:0] READ_MISSES = 10'h009;
  localparam [9:0] WRITEBACKS = 10'h00A;
  localparam [9:0] SCAN_CLEANS = 10'h00B;
  localparam [31:0] ID_VALUE = 32'h4A4D_0001;

  reg        awready;
  reg        wready;
  reg        address_held;
  reg        data_held;
  reg        written;
  reg        bvalid;
  reg [2:0]  write_select;
  reg [4:0]  write_data;
  reg        write_strobe;
  reg        arready;
  reg        rvalid;
  reg [31:0] rdata;
  reg        scan_enable_q;
  reg [4:0]  threshold_q;
  reg [3:0]  scan_credit_level_q;

  // Address bits 1:0 and the data bits above the writable fields are not read.
  wire [33:0] unused_axi_bits = {axi_awaddr[1:0], axi_araddr[1:0], axi_wdata[31:5], axi_wstrb[3:1]};

  // Write channel
  wire aw_take = axi_awvalid & awready;
  wire w_take = axi_wvalid & wready;
  wire write_now = address_held & data_held;
  wire address_held_next = ~write_now & (address_held | aw_take);
  wire data_held_next = ~write_now & (data_held | w_take);
  wire bvalid_next = written | (bvalid & ~axi_bready);
  wire write_busy_next = write_now | bvalid_next;

  always @(posedge reg_clk) begin
    if (!rst_n) begin
      awready <= 1'b0;
      wready <= 1'b0;
      address_held <= 1'b0;
      data_held <= 1'b0;
      written <= 1'b0;
      bvalid <= 1'b0;
    end else begin
      awready <= ~address_held_next & ~write_busy_next;
      wready <= ~data_held_next & ~write_busy_next;
      address_held <= address_held_next;
      data_held <= data_held_next;
      written <= write_now;
      bvalid <= bvalid_next;
    end
  end

  always @(posedge reg_clk) begin
    if (aw_take) begin
      write_select[0] <= axi_awaddr[11:2] == CTRL;
      write_select[1] <= axi_awaddr[11:2] == THRESHOLD;
      write_select[2] <= axi_awaddr[11:2] == SCAN_CREDIT;
    end
    if (w_take) begin
      write_data <= axi_wdata[4:0];
      write_strobe <= axi_wstrb[0];
    end
  end

  // Configuration
  always @(posedge reg_clk) begin
    if (!rst_n) begin
      scan_enable_q <= 1'b1;
      threshold_q <= 5'd16;
      scan_credit_level_q <= 4'd2;
    end else if (write_now && write_strobe) begin
      if (write_select[0]) begin
        scan_enable_q <= write_data[0];
      end
      if (write_select[1]) begin
        threshold_q <= write_data;
      end
      if (write_select[2]) begin
        scan_credit_level_q <= write_data[3:0];
      end
    end
  end

  // Read channel
  wire ar_take = axi_arvalid & arready;
  wire rvalid_next = ar_take | (rvalid & ~axi_rready);

  always @(posedge reg_clk) begin
    if (!rst_n) begin
      arready <= 1'b0;
      rvalid <= 1'b0;
    end else begin
      arready <= ~rvalid_next;
      rvalid <= rvalid_next;
    end
  end

  reg [31:0] read_value;

  always @(*) begin
    case (axi_araddr[11:2])
      CTRL:        read_value = {31'd0, scan_enable_q};
      THRESHOLD:   read_value = {27'd0, threshold_q};
      SCAN_CREDIT: read_value = {28'd0, scan_credit_level_q};
      ID:          read_value = ID_VALUE;
      STATUS:      read_value = {28'd0, tx_credits};
      READ_HITS:   read_value = read_hits;
      READ_MISSES: read_value = read_misses;
      WRITEBACKS:  read_value = writebacks;
      SCAN_CLEANS: read_value = scan_cleans;
      default:     read_value = 32'd0;
    endcase
  end

  wire rdata_clock;

  msc_clock_gate u_rdata_clock_gate (
    .clk         (reg_clk),
    .enable      (ar_take),
    .test_enable (scan_en),
    .gclk        (rdata_clock)
  );

  always @(posedge rdata_clock) begin
    rdata <= read_value;
  end

  assign axi_awready = awready;
  assign axi_wready = wready;
  assign axi_bvalid = bvalid;
  assign axi_bresp = 2'b00;
  assign axi_arready = arready;
  assign axi_rvalid = rvalid;
  assign axi_rdata = rdata;
  assign axi_rresp = 2'b00;
  assign scan_enable = scan_enable_q;
  assign threshold = threshold_q;
  assign scan_credit_level = scan_credit_level_q;

endmodule
