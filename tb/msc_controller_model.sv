// Memory-controller end of the link: DRAM image, credits and fills in random order
`timescale 1ns/1ps

module msc_controller_model
  import msc_ref_model_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  longint       cycle,
  input  bit [63:0]    seed,

  // link
  input  logic         mc_tx_valid,
  input  logic         mc_tx_write,
  input  logic [33:0]  mc_tx_addr,
  input  logic [5:0]   mc_tx_tag,
  input  logic [511:0] mc_tx_data,
  output logic         mc_tx_credit,
  output logic         mc_rx_valid,
  output logic [5:0]   mc_rx_tag,
  output logic [511:0] mc_rx_data,
  input  logic         mc_rx_credit,

  // behaviour
  input  int           fill_delay_min,
  input  int           fill_delay_max,
  input  int           fill_order,          // 0 random, 1 newest first, 2 oldest first
  input  bit           hold_fills,
  input  int           hold_slice,          // fills to this slice wait, -1 for none
  input  int           credit_delay_max,
  input  bit           withhold_credits,
  input  bit           credits_after_fills,
  input  bit           checking,
  input  bit           verbose,

  output int           errors
);

  typedef struct {
    bit [5:0]   tag;
    line_addr_t line;
    line_data_t data;
    longint     ready_cycle;
    longint     arrival;
  } pending_fill_t;

  msc_random      random;
  pending_fill_t  pending[$];
  longint         credit_due[$];
  bit             stale_request;
  bit [5:0]       stale_tag;
  line_data_t     stale_data;
  longint         stale_cycle;
  longint         stale_sent_cycle;
  longint         last_fill_cycle;
  longint         rx_credit_wait_from;
  int             rx_credit_worst;
  bit             fill_isolated;
  int             flit_count;

  initial begin
    random = null;
    errors = 0;
    mc_tx_credit = 1'b0;
    mc_rx_valid = 1'b0;
    mc_rx_tag = '0;
    mc_rx_data = '0;
    stale_request = 1'b0;
    stale_tag = '0;
    stale_data = '0;
    stale_cycle = 0;
    stale_sent_cycle = -1;
    last_fill_cycle = -1000;
    rx_credit_wait_from = -1;
    rx_credit_worst = 0;
    fill_isolated = 1'b0;
    flit_count = 0;
  end

  function automatic void fail(string text);
    errors++;
    $display("ERROR: cycle %0d: controller: %s", cycle, text);
  endfunction

  // Sends a fill whose tag names no read in flight, as a fill from before a core reset would.
  task automatic send_stale_fill(input bit [5:0] tag);
    stale_tag = tag;
    stale_data = ~memory_initial({28'h0, tag});
    stale_cycle = 0;
    stale_request = 1'b1;
    while (stale_request) @(negedge clk);
  endtask

  // Schedules such a fill with the given data for the given cycle, or the first later one with a
  // receive credit, and returns at once. stale_sent_cycle records when it went.
  function automatic void schedule_stale_fill(bit [5:0] tag, line_data_t data, longint at);
    stale_tag = tag;
    stale_data = data;
    stale_cycle = at;
    stale_sent_cycle = -1;
    stale_request = 1'b1;
  endfunction

  function automatic int reads_to_set(bit [2:0] slice, bit [6:0] set);
    int count;
    count = 0;
    foreach (pending[i]) begin
      if (slice_of(pending[i].line) == slice && set_of(pending[i].line) == set) count++;
    end
    return count;
  endfunction

  function automatic void take_flit();
    bit [2:0] slice;
    string    message;
    flit_t    entry;
    slice = slice_of(mc_tx_addr);
    flit_count++;
    if (ref_model.block_tx_credits <= 0) fail($sformatf("flit to line %h sent without a transmit credit", mc_tx_addr));
    else ref_model.block_tx_credits--;
    credit_due.push_back(cycle + 1 + random.below(credit_delay_max < 1 ? 1 : credit_delay_max));
    entry.cycle = cycle;
    entry.write = mc_tx_write;
    entry.line = mc_tx_addr;
    entry.tag = mc_tx_tag;
    ref_model.flit_log.push_back(entry);
    if (verbose)
      $display("cycle %0d: link %s line %h slice %0d set %0d tag %h", cycle, mc_tx_write ? "writeback" : "read",
               mc_tx_addr, slice, set_of(mc_tx_addr), mc_tx_tag);
    if (mc_tx_write) begin
      if (mc_tx_tag != {slice, 3'b000})
        fail($sformatf("writeback of line %h has tag %h, expected %h", mc_tx_addr, mc_tx_tag, {slice, 3'b000}));
      message = ref_model.writeback(mc_tx_addr, mc_tx_data);
      if (message != "") fail(message);
    end else begin
      pending_fill_t fill;
      if (mc_tx_data != '0) fail($sformatf("read request for line %h carries nonzero data", mc_tx_addr));
      if (!ref_model.read_outstanding(mc_tx_addr))
        fail($sformatf("read request for line %h, which no NoC read still waiting for its response asked for", mc_tx_addr));
      if (mc_tx_tag[5:3] != slice)
        fail($sformatf("read request for line %h has tag %h, but the line is in slice %0d", mc_tx_addr, mc_tx_tag, slice));
      foreach (pending[i]) begin
        if (pending[i].tag == mc_tx_tag)
          fail($sformatf("read request for line %h reuses tag %h of the read of line %h still in flight",
                         mc_tx_addr, mc_tx_tag, pending[i].line));
        if (pending[i].line == mc_tx_addr)
          fail($sformatf("second read request for line %h while its first is in flight", mc_tx_addr));
      end
      if (reads_to_set(slice, set_of(mc_tx_addr)) >= 4)
        fail($sformatf("fifth read in flight to set %0d of slice %0d (line %h)", set_of(mc_tx_addr), slice, mc_tx_addr));
      fill.tag = mc_tx_tag;
      fill.line = mc_tx_addr;
      fill.data = ref_model.read_request(mc_tx_addr);
      fill.arrival = cycle;
      fill.ready_cycle = cycle + random.range(fill_delay_min, fill_delay_max);
      pending.push_back(fill);
    end
  endfunction

  function automatic int choose_fill();
    int candidates[$];
    foreach (pending[i]) begin
      if (pending[i].ready_cycle <= cycle && int'(pending[i].tag[5:3]) != hold_slice) candidates.push_back(i);
    end
    if (candidates.size() == 0) return -1;
    case (fill_order)
      1: return candidates[candidates.size() - 1];
      2: return candidates[0];
      default: return candidates[random.below(candidates.size())];
    endcase
  endfunction

  // All link activity is sampled and driven at the falling edge, away from the block's clock edge.
  always @(negedge clk) begin
    if (random == null) random = new(seed ^ 64'hC0DE_0000_0000_0001);
    if (!rst_n) begin
      pending.delete();
      credit_due.delete();
      ref_model.block_tx_credits = MC_TX_CREDITS;
      ref_model.controller_rx_credits = MC_RX_CREDITS;
      ref_model.reads_at_controller = 0;
      ref_model.credits_owed = 0;
      mc_tx_credit <= 1'b0;
      mc_rx_valid <= 1'b0;
      mc_rx_tag <= '0;
      mc_rx_data <= '0;
      rx_credit_wait_from = -1;
    end else if (checking) begin
      // flits and credits of the cycle now ending
      if (mc_tx_valid === 1'b1) begin
        if ($isunknown({mc_tx_write, mc_tx_addr, mc_tx_tag, mc_tx_data}))
          fail($sformatf("flit with unknown bits: write %b addr %h tag %h", mc_tx_write, mc_tx_addr, mc_tx_tag));
        take_flit();
      end
      else if (mc_tx_valid !== 1'b0) fail("mc_tx_valid is unknown");
      if (mc_rx_credit === 1'b1) begin
        ref_model.controller_rx_credits++;
        if (ref_model.controller_rx_credits > MC_RX_CREDITS) fail("mc_rx_credit returns more receive credits than were used");
        if (rx_credit_wait_from >= 0) begin
          if (fill_isolated && cycle - rx_credit_wait_from > rx_credit_worst) rx_credit_worst = int'(cycle - rx_credit_wait_from);
          rx_credit_wait_from = -1;
        end
      end else if (mc_rx_credit !== 1'b0) fail("mc_rx_credit is unknown");

      // transmit credit return
      mc_tx_credit <= 1'b0;
      if (credit_due.size() != 0 && credit_due[0] <= cycle && !withhold_credits &&
          !(credits_after_fills && (pending.size() != 0 || ref_model.controller_rx_credits < MC_RX_CREDITS))) begin
        void'(credit_due.pop_front());
        mc_tx_credit <= 1'b1;
        ref_model.block_tx_credits++;
      end

      // one fill a cycle while a receive credit is held
      mc_rx_valid <= 1'b0;
      mc_rx_tag <= '0;
      mc_rx_data <= '0;
      if (ref_model.controller_rx_credits > 0) begin
        int choice;
        choice = hold_fills ? -1 : choose_fill();
        if (stale_request && cycle >= stale_cycle) begin
          mc_rx_valid <= 1'b1;
          mc_rx_tag <= stale_tag;
          mc_rx_data <= stale_data;
          ref_model.controller_rx_credits--;
          stale_request = 1'b0;
          stale_sent_cycle = cycle;
          fill_isolated = 1'b0;
          rx_credit_wait_from = -1;
          last_fill_cycle = cycle;
        end else if (choice >= 0) begin
          mc_rx_valid <= 1'b1;
          mc_rx_tag <= pending[choice].tag;
          mc_rx_data <= pending[choice].data;
          ref_model.controller_rx_credits--;
          ref_model.fills_sent++;
          fill_isolated = (cycle - last_fill_cycle > 16) && ref_model.controller_rx_credits == MC_RX_CREDITS - 1;
          rx_credit_wait_from = fill_isolated ? cycle : -1;
          last_fill_cycle = cycle;
          pending.delete(choice);
        end
      end
      ref_model.reads_at_controller = pending.size();
      ref_model.credits_owed = credit_due.size();
    end
  end

endmodule
