// Virtual write queue and the slice's outbound port.
// Read misses and writebacks wait here in the order the pipeline queued them. Each entry is a
// bank of flops on its own gated clock, which pulses only when the entry is written. The output
// register takes the next beat from the head entry whenever it is empty or its beat is taken,
// so beats leave back to back while out_ready stays high.
module msc_vwq #(
  parameter VWQ_DEPTH = 16
) (
  input              clk,
  input              rst_n,
  input              scan_en,
  input              push0_valid,
  input              push0_write,
  input      [33:0]  push0_addr,
  input      [2:0]   push0_mshr,
  input      [511:0] push0_data,
  input              push1_valid,
  input      [33:0]  push1_addr,
  input      [2:0]   push1_mshr,
  input      [2:0]   cfg_slice,
  input              out_ready,
  output     [5:0]   free_count,
  output reg         out_valid,
  output reg         out_write,
  output reg         out_last,
  output reg [33:0]  out_addr,
  output reg [5:0]   out_tag,
  output reg [255:0] out_data
);

  localparam POINTER_WIDTH = (VWQ_DEPTH > 16) ? 5 : (VWQ_DEPTH > 8) ? 4 : 3;
  localparam COUNT_WIDTH = (VWQ_DEPTH > 31) ? 6 : (VWQ_DEPTH > 15) ? 5 : 4;
  localparam integer LAST_INDEX = VWQ_DEPTH - 1;
  localparam integer DEPTH_VALUE = VWQ_DEPTH;
  localparam [POINTER_WIDTH-1:0] LAST_ENTRY = LAST_INDEX[POINTER_WIDTH-1:0];
  localparam [COUNT_WIDTH-1:0] FULL_COUNT = DEPTH_VALUE[COUNT_WIDTH-1:0];

  integer i;
  genvar  e;

  reg  [POINTER_WIDTH-1:0] write_pointer;
  reg  [POINTER_WIDTH-1:0] read_pointer;
  reg                      read_beat;
  reg  [COUNT_WIDTH-1:0]   free_places;

  // Write pointers
  wire [1:0]               push_count = {1'b0, push0_valid} + {1'b0, push1_valid};
  wire [POINTER_WIDTH-1:0] write_plus1 = (write_pointer == LAST_ENTRY) ? {POINTER_WIDTH{1'b0}} : write_pointer + 1'b1;
  wire [POINTER_WIDTH-1:0] write_plus2 = (write_plus1 == LAST_ENTRY) ? {POINTER_WIDTH{1'b0}} : write_plus1 + 1'b1;
  wire [POINTER_WIDTH-1:0] push1_pointer = push0_valid ? write_plus1 : write_pointer;
  wire [POINTER_WIDTH-1:0] write_pointer_next = push_count[1] ? write_plus2 : push_count[0] ? write_plus1 : write_pointer;

  // Entries
  wire [VWQ_DEPTH-1:0]     entry_write;
  wire [VWQ_DEPTH*34-1:0]  entry_addr;
  wire [VWQ_DEPTH*3-1:0]   entry_mshr;
  wire [VWQ_DEPTH*512-1:0] entry_data;

  generate
    for (e = 0; e < VWQ_DEPTH; e = e + 1) begin : g_entry
      wire        load0 = push0_valid & (write_pointer == e);
      wire        load1 = push1_valid & (push1_pointer == e);
      wire        entry_clock;
      reg         write;
      reg [33:0]  addr;
      reg [2:0]   mshr;
      reg [511:0] data;

      msc_clock_gate u_gate (
        .clk         (clk),
        .enable      (load0 | load1),
        .test_enable (scan_en),
        .gclk        (entry_clock)
      );

      // A read from push1 also takes push0_data, which is never sent.
      always @(posedge entry_clock) begin
        write <= push0_write & ~load1;
        addr <= load1 ? push1_addr : push0_addr;
        mshr <= load1 ? push1_mshr : push0_mshr;
        data <= push0_data;
      end

      assign entry_write[e] = write;
      assign entry_addr[e*34 +: 34] = addr;
      assign entry_mshr[e*3 +: 3] = mshr;
      assign entry_data[e*512 +: 512] = data;
    end
  endgenerate

  // Head entry and its next beat
  reg                      head_write;
  reg  [33:0]              head_addr;
  reg  [2:0]               head_mshr;
  reg  [255:0]             beat_data;

  always @* begin
    head_write = 1'b0;
    head_addr = 34'd0;
    head_mshr = 3'd0;
    beat_data = 256'd0;
    for (i = 0; i < VWQ_DEPTH; i = i + 1) begin
      if (read_pointer == i[POINTER_WIDTH-1:0]) begin
        head_write = head_write | entry_write[i];
        head_addr = head_addr | entry_addr[i*34 +: 34];
        head_mshr = head_mshr | entry_mshr[i*3 +: 3];
        beat_data = beat_data | ({256{entry_write[i] & ~read_beat}} & entry_data[i*512 +: 256]);
        beat_data = beat_data | ({256{read_beat}} & entry_data[i*512+256 +: 256]);
      end
    end
  end

  // Beat sequencing
  wire                     queue_busy = (free_places != FULL_COUNT);
  wire                     advance = ~out_valid | out_ready;
  wire                     load_beat = advance & queue_busy;
  wire                     beat_last = ~head_write | read_beat;
  wire                     entry_done = load_beat & beat_last;
  wire [POINTER_WIDTH-1:0] read_pointer_next = (read_pointer == LAST_ENTRY) ? {POINTER_WIDTH{1'b0}} : read_pointer + 1'b1;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= {POINTER_WIDTH{1'b0}};
      read_pointer <= {POINTER_WIDTH{1'b0}};
      read_beat <= 1'b0;
      free_places <= FULL_COUNT;
      out_valid <= 1'b0;
      out_write <= 1'b0;
      out_last <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next;
      free_places <= free_places - {{(COUNT_WIDTH-2){1'b0}}, push_count} + {{(COUNT_WIDTH-1){1'b0}}, entry_done};
      if (entry_done) begin
        read_pointer <= read_pointer_next;
      end
      if (load_beat) begin
        read_beat <= ~beat_last;
        out_write <= head_write;
        out_last <= beat_last;
      end
      if (advance) begin
        out_valid <= queue_busy;
      end
    end
  end

  always @(posedge clk) begin
    if (load_beat) begin
      out_addr <= head_addr;
      out_tag <= {cfg_slice, head_mshr & {3{~head_write}}};
      out_data <= beat_data;
    end
  end

  generate
    if (COUNT_WIDTH < 6) begin : g_free_pad
      assign free_count = {{(6-COUNT_WIDTH){1'b0}}, free_places};
    end else begin : g_free_full
      assign free_count = free_places;
    end
  endgenerate

endmodule
