--- a/rtl/msc_link.v
+++ b/rtl/msc_link.v
@@ -3,7 +3,7 @@
 // the lane head, or alone for a read miss. The two lanes take turns on mc_tx while a transmit
 // credit is held, so two busy lanes give one line a cycle. Fills wait in a receive buffer of
 // MC_RX_CREDITS lines and go to their slice as two beats with that slice's fill credit, and the
-// receive credit goes back when the second beat has left.
+// receive credit goes back when the first beat leaves.
 module msc_link #(
   parameter MC_TX_CREDITS = 8,
   parameter MC_RX_CREDITS = 2
@@ -58,6 +58,31 @@
   integer k;
   genvar  e;
 
+  // Landing registers
+  // Every link wire crosses a south slice before it reaches this logic, which leaves no time
+  // for logic behind it in the same cycle, so each input is registered before any use. They
+  // load on clk itself, because the ECO's clock tree is frozen and takes no new gate. The
+  // valid and the credit are reset, so that a core reset drops them as it did at the port.
+  reg         rx_valid_landed;
+  reg [5:0]   rx_tag_landed;
+  reg [511:0] rx_data_landed;
+  reg         tx_credit_landed;
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      rx_valid_landed <= 1'b0;
+      tx_credit_landed <= 1'b0;
+    end else begin
+      rx_valid_landed <= mc_rx_valid;
+      tx_credit_landed <= mc_tx_credit;
+    end
+  end
+
+  always @(posedge clk) begin
+    rx_tag_landed <= mc_rx_tag;
+    rx_data_landed <= mc_rx_data;
+  end
+
   // Lane hold registers
   reg         west_hold_valid;
   reg [297:0] west_hold;
@@ -90,8 +115,8 @@
       west_hold_valid <= west_hold_load | (west_hold_valid & ~west_send);
       east_hold_valid <= east_hold_load | (east_hold_valid & ~east_send);
       turn_east <= west_send | (turn_east & ~east_send);
-      if (line_send != mc_tx_credit) begin
-        tx_credits <= mc_tx_credit ? tx_credits + 1'b1 : tx_credits - 1'b1;
+      if (line_send != tx_credit_landed) begin
+        tx_credits <= tx_credit_landed ? tx_credits + 1'b1 : tx_credits - 1'b1;
       end
     end
   end
@@ -135,8 +160,10 @@
   always @(posedge clk) begin
     if (!rst_n) begin
       tx_valid <= 1'b0;
+      tx_write <= 1'b0;
     end else begin
       tx_valid <= line_send;
+      tx_write <= line_send & send_hold[296];
     end
   end
 
@@ -150,15 +177,16 @@
   );
 
   always @(posedge tx_clock) begin
-    tx_write <= send_hold[296];
     tx_addr <= send_hold[295:262];
     tx_tag <= send_hold[261:256];
     tx_data <= {west_upper | east_upper, send_hold[255:0]};
   end
 
-  assign mc_tx_valid = tx_valid & rst_n;
-  // qualified by the valid, so that the flag is known from reset on (tx_write has no reset)
-  assign mc_tx_write = mc_tx_valid & tx_write;
+  // The valid, write and credit outputs come straight from their flops, because their wires
+  // cross a slice to the pins. A core reset therefore takes them low at E3, one edge after the
+  // other ports, when the controller's end has been in reset since before E1.
+  assign mc_tx_valid = tx_valid;
+  assign mc_tx_write = tx_write;
   assign mc_tx_addr = tx_addr;
   assign mc_tx_tag = tx_tag;
   assign mc_tx_data = tx_data;
@@ -190,14 +218,14 @@
 
       msc_clock_gate u_entry_clock_gate (
         .clk         (clk),
-        .enable      (mc_rx_valid & (write_pointer == e)),
+        .enable      (rx_valid_landed & (write_pointer == e)),
         .test_enable (scan_en),
         .gclk        (entry_clock)
       );
 
       always @(posedge entry_clock) begin
-        tag <= mc_rx_tag;
-        line <= mc_rx_data;
+        tag <= rx_tag_landed;
+        line <= rx_data_landed;
       end
 
       assign entry_tags[e * 6 +: 6] = tag;
@@ -230,7 +258,7 @@
       fill_valid_q <= 8'd0;
       rx_credit <= 1'b0;
     end else begin
-      if (mc_rx_valid) begin
+      if (rx_valid_landed) begin
         entry_valid[write_pointer] <= 1'b1;
         write_pointer <= (write_pointer == LAST_ENTRY) ? {POINTER_WIDTH{1'b0}} : write_pointer + 1'b1;
       end
@@ -242,7 +270,12 @@
       for (k = 0; k < 8; k = k + 1) begin
         fill_valid_q[k] <= fill_load & (head_slice == k[2:0]);
       end
-      rx_credit <= fill_second;
+      // The receive credit goes back as the fill starts to leave its entry, one cycle before the
+      // entry is free: a fill sent on it lands a cycle later and is written into its entry one
+      // cycle after the entry's second beat was read. With the landing registers, returned
+      // after the second beat it would come 4 cycles after the fill, and a controller that
+      // registers the credit before it sends would keep the fill bus only 80% busy.
+      rx_credit <= fill_start;
     end
   end
 
@@ -275,6 +308,6 @@
   assign fill_beat = fill_beat_q;
   assign fill_mshr = fill_mshr_q;
   assign fill_data = fill_data_q;
-  assign mc_rx_credit = rx_credit & rst_n;
+  assign mc_rx_credit = rx_credit;
 
 endmodule
--- a/tb/msc_controller_model.sv
+++ b/tb/msc_controller_model.sv
@@ -28,7 +28,9 @@
   input  bit           hold_fills,
   input  int           hold_slice,          // fills to this slice wait, -1 for none
   input  int           credit_delay_max,
+  input  int           credit_delay_fixed,  // every credit this many cycles after its flit, 0 for none
   input  bit           withhold_credits,
+  input  bit           rx_credit_registered,  // a receive credit is usable from the cycle after it comes
   input  bit           credits_after_fills,
   input  bit           checking,
   input  bit           verbose,
@@ -58,6 +60,17 @@
   bit             fill_isolated;
   int             flit_count;
 
+  // a credit returned to a block that held none, and the flit that it carried
+  longint         starved_credit_cycle;
+  int             starved_credits;
+  int             credit_to_flit_min;
+  int             credit_to_flit_max;
+
+  // fills sent, and the cycles of the first and the last since the count was cleared
+  int             fills_counted;
+  longint         first_counted_fill;
+  longint         last_counted_fill;
+
   initial begin
     random = null;
     errors = 0;
@@ -75,8 +88,23 @@
     rx_credit_worst = 0;
     fill_isolated = 1'b0;
     flit_count = 0;
+    clear_credit_stats();
+    clear_fill_count();
   end
 
+  function automatic void clear_fill_count();
+    fills_counted = 0;
+    first_counted_fill = -1;
+    last_counted_fill = -1;
+  endfunction
+
+  function automatic void clear_credit_stats();
+    starved_credit_cycle = -1;
+    starved_credits = 0;
+    credit_to_flit_min = 0;
+    credit_to_flit_max = 0;
+  endfunction
+
   function automatic void fail(string text);
     errors++;
     $display("ERROR: cycle %0d: controller: %s", cycle, text);
@@ -118,7 +146,16 @@
     flit_count++;
     if (ref_model.block_tx_credits <= 0) fail($sformatf("flit to line %h sent without a transmit credit", mc_tx_addr));
     else ref_model.block_tx_credits--;
-    credit_due.push_back(cycle + 1 + random.below(credit_delay_max < 1 ? 1 : credit_delay_max));
+    if (starved_credit_cycle >= 0) begin
+      int turnaround;
+      turnaround = int'(cycle - starved_credit_cycle);
+      if (starved_credits == 0 || turnaround < credit_to_flit_min) credit_to_flit_min = turnaround;
+      if (turnaround > credit_to_flit_max) credit_to_flit_max = turnaround;
+      starved_credits++;
+      starved_credit_cycle = -1;
+    end
+    if (credit_delay_fixed > 0) credit_due.push_back(cycle + credit_delay_fixed);
+    else credit_due.push_back(cycle + 1 + random.below(credit_delay_max < 1 ? 1 : credit_delay_max));
     entry.cycle = cycle;
     entry.write = mc_tx_write;
     entry.line = mc_tx_addr;
@@ -176,6 +213,7 @@
     if (!rst_n) begin
       pending.delete();
       credit_due.delete();
+      starved_credit_cycle = -1;
       ref_model.block_tx_credits = MC_TX_CREDITS;
       ref_model.controller_rx_credits = MC_RX_CREDITS;
       ref_model.reads_at_controller = 0;
@@ -194,8 +232,9 @@
       end
       else if (mc_tx_valid !== 1'b0) fail("mc_tx_valid is unknown");
       if (mc_rx_credit === 1'b1) begin
-        ref_model.controller_rx_credits++;
-        if (ref_model.controller_rx_credits > MC_RX_CREDITS) fail("mc_rx_credit returns more receive credits than were used");
+        if (!rx_credit_registered) ref_model.controller_rx_credits++;
+        if (ref_model.controller_rx_credits + (rx_credit_registered ? 1 : 0) > MC_RX_CREDITS)
+          fail("mc_rx_credit returns more receive credits than were used");
         if (rx_credit_wait_from >= 0) begin
           if (fill_isolated && cycle - rx_credit_wait_from > rx_credit_worst) rx_credit_worst = int'(cycle - rx_credit_wait_from);
           rx_credit_wait_from = -1;
@@ -208,6 +247,7 @@
           !(credits_after_fills && (pending.size() != 0 || ref_model.controller_rx_credits < MC_RX_CREDITS))) begin
         void'(credit_due.pop_front());
         mc_tx_credit <= 1'b1;
+        if (ref_model.block_tx_credits == 0) starved_credit_cycle = cycle;
         ref_model.block_tx_credits++;
       end
 
@@ -237,9 +277,14 @@
           fill_isolated = (cycle - last_fill_cycle > 16) && ref_model.controller_rx_credits == MC_RX_CREDITS - 1;
           rx_credit_wait_from = fill_isolated ? cycle : -1;
           last_fill_cycle = cycle;
+          if (first_counted_fill < 0) first_counted_fill = cycle;
+          last_counted_fill = cycle;
+          fills_counted++;
           pending.delete(choice);
         end
       end
+      // a registered credit: taken into the count after this cycle's choice, for the next cycle
+      if (rx_credit_registered && mc_rx_credit === 1'b1) ref_model.controller_rx_credits++;
       ref_model.reads_at_controller = pending.size();
       ref_model.credits_owed = credit_due.size();
     end
--- a/tb/jarrah_msc_tb.sv
+++ b/tb/jarrah_msc_tb.sv
@@ -7,8 +7,14 @@
   localparam int ERROR_LIMIT = 20;
   localparam int HIT_LATENCY = 11;
   localparam int RELEASE_EDGES = 5;
-  localparam int LATE_FILL_FIRST_OFFSET = -1;
-  localparam int LATE_FILL_LAST_OFFSET = 6;
+  localparam int LATE_FILL_FIRST_OFFSET = 0;
+  localparam int LATE_FILL_LAST_OFFSET = 7;
+  localparam int RX_CREDIT_CYCLES = 3;
+  localparam int RATE_FILLS = 48;
+  localparam int RATE_SLACK = 6;
+  localparam int CREDIT_TO_FLIT = 3;
+  localparam int LATE_CREDIT_DELAY = 13;
+  localparam int CREDIT_WINDOW = 640;
 
   // clock, resets and run options
   real        period_ns;
@@ -128,7 +134,9 @@
   bit  hold_fills;
   int  hold_slice;
   int  credit_delay_max;
+  int  credit_delay_fixed;
   bit  withhold_credits;
+  bit  rx_credit_registered;
   bit  credits_after_fills;
   bit  checking;
   int  controller_errors;
@@ -156,7 +164,9 @@
     .hold_fills          (hold_fills),
     .hold_slice          (hold_slice),
     .credit_delay_max    (credit_delay_max),
+    .credit_delay_fixed  (credit_delay_fixed),
     .withhold_credits    (withhold_credits),
+    .rx_credit_registered (rx_credit_registered),
     .credits_after_fills (credits_after_fills),
     .checking            (checking),
     .verbose             (verbose),
@@ -355,7 +365,11 @@
     if (in_window(core_fall_cycle, core_rise_cycle, start)) begin
       expect_low(noc_req_ready, "noc_req_ready", "core", core_fall_cycle, core_rise_cycle);
       expect_low(noc_rsp_valid, "noc_rsp_valid", "core", core_fall_cycle, core_rise_cycle);
+    end
+    // the link's valid, write and credit outputs come from flops alone, so they are low from E3
+    if (in_window(core_fall_cycle, core_rise_cycle, 3)) begin
       expect_low(mc_tx_valid, "mc_tx_valid", "core", core_fall_cycle, core_rise_cycle);
+      expect_low(mc_tx_write, "mc_tx_write", "core", core_fall_cycle, core_rise_cycle);
       expect_low(mc_rx_credit, "mc_rx_credit", "core", core_fall_cycle, core_rise_cycle);
     end
     if (core_rise_cycle > core_fall_cycle && cycle == core_rise_cycle + 3 && noc_req_ready !== 1'b1)
@@ -812,7 +826,9 @@
       hold_fills = 1'b0;
       hold_slice = -1;
       credit_delay_max = 1;
+      credit_delay_fixed = 0;
       withhold_credits = 1'b0;
+      rx_credit_registered = 1'b0;
       credits_after_fills = 1'b0;
       request_gap_percent = 0;
       rsp_ready_percent = 100;
@@ -892,8 +908,9 @@
         if (flit_index(mark, 1'b0, line) < 0) fail($sformatf("read miss of line %h sent no read request", line));
         measure_read_hit(line, latency);
       end
-      if (controller.rx_credit_worst > 4)
-        fail($sformatf("a lone fill's receive credit came back %0d cycles after the fill", controller.rx_credit_worst));
+      if (controller.rx_credit_worst > RX_CREDIT_CYCLES)
+        fail($sformatf("a lone fill's receive credit came back %0d cycles after the fill, expected at most %0d",
+                       controller.rx_credit_worst, RX_CREDIT_CYCLES));
       $display("receive credit of a lone fill back within %0d cycles of the fill", controller.rx_credit_worst);
 
       // full-line writes, and the same line back to back with no stall
@@ -1231,7 +1248,7 @@
     endtask
 
     // A read of A misses, and a write of A (D1) waits for its fill, which comes in cycle F. A
-    // second write of A (D2) is accepted in every cycle from F - 12 to F + 4 in turn, so that in
+    // second write of A (D2) is accepted in every cycle from F - 11 to F + 5 in turn, so that in
     // one of them it is in S0 while the fill is in S1. D2 must win, in the cache and in memory.
     task wait_order_case();
       line_addr_t fillers[4];
@@ -1241,7 +1258,7 @@
 
       wait_quiet(16, 2000, "before a core reset");
       core_reset_pulse();
-      for (int offset = -12; offset <= 4; offset++) begin
+      for (int offset = -11; offset <= 5; offset++) begin
         start = cycle + 4;
         hold_fills = 1'b1;
         accept_cycles.delete();
@@ -1814,7 +1831,7 @@
     // A read of line A misses and its fill is held when a core reset comes. The
     // held fill is then sent anyway in cycle F after the reset, while a read of line B, the first
     // miss of slice 4 after the reset, is accepted in cycle F + offset and takes the same MSHR.
-    // The late fill must be dropped, and B must return the memory's data. An offset of -1 puts
+    // The late fill must be dropped, and B must return the memory's data. An offset of 0 puts
     // B's allocation between the late fill's first-beat check and its completion, so only the
     // first-beat check can drop it.
     task late_fill_sweep();
@@ -1870,6 +1887,8 @@
       longint accepted_before;
       longint low_before;
 
+      late_credit_loop();
+      registered_rx_credit_rate();
       make_conflict_pool(6, 3'd2, 3'd7, 4'd3, 4'd4);
       background_write_percent = 60;
       background = 1'b1;
@@ -1919,6 +1938,91 @@
       check_counters("flow run");
     endtask
 
+    // A controller that registers each receive credit before it sends on it. Reads in every
+    // slice in turn wait at the controller, then go back oldest first: with credits returned as
+    // each fill starts to leave, the two credits keep the fill bus full, one fill every 2 cycles.
+    // A write into a receive entry that still held a fill would lose a line, which the reference
+    // model sees in the responses.
+    task registered_rx_credit_rate();
+      bit [26:0] row;
+      int        span;
+      int        limit;
+
+      row = fresh_row(3'd6);
+      rx_credit_registered = 1'b1;
+      fill_order = 2;
+      hold_fills = 1'b1;
+      for (int k = 0; k < RATE_FILLS / 8; k++)
+        for (int slice = 0; slice < 8; slice++) request_read(line_at(row, 3'(slice), 4'(k)));
+      wait_reads_at_controller(RATE_FILLS, 2000, "reads in every slice for the fill rate");
+      wait_cycles(fill_delay_max + 2);
+      controller.clear_fill_count();
+      hold_fills = 1'b0;
+      wait_responses(2000, "fills with registered receive credits");
+      span = int'(controller.last_counted_fill - controller.first_counted_fill);
+      limit = 2 * (RATE_FILLS - 1) + RATE_SLACK;
+      $display("registered receive credits: %0d fills in %0d cycles from the first to the last",
+               controller.fills_counted, span);
+      if (controller.fills_counted != RATE_FILLS)
+        fail($sformatf("%0d fills went with registered receive credits, expected %0d", controller.fills_counted, RATE_FILLS));
+      else if (span > limit)
+        fail($sformatf("%0d fills took %0d cycles with registered receive credits, expected at most %0d (one every 2 cycles)",
+                       RATE_FILLS, span, limit));
+      set_benign();
+      wait_quiet(16, 3000, "after the registered receive credits");
+    endtask
+
+    // Every transmit credit comes back LATE_CREDIT_DELAY cycles after its flit, while write
+    // misses over dirty lines keep both lanes full. The block then spends its credits and waits,
+    // so the link carries MC_TX_CREDITS flits a loop of LATE_CREDIT_DELAY + CREDIT_TO_FLIT cycles,
+    // and each credit that finds the block without one carries a flit CREDIT_TO_FLIT cycles later.
+    task late_credit_loop();
+      bit [26:0] rows[8];
+      int        mark;
+      int        waited;
+      longint    window_start;
+      int        flits;
+      int        expected;
+
+      for (int i = 0; i < 8; i++) rows[i] = fresh_row(3'd5);
+      reg_write(REG_CTRL, 32'd0);
+      for (int i = 0; i < 4; i++) write_row(rows[i], 128);
+      wait_quiet(16, 3000, "four dirty ways in the sets of one g");
+
+      credit_delay_fixed = LATE_CREDIT_DELAY;
+      mark = ref_model.flit_log.size();
+      for (int i = 4; i < 8; i++) write_row(rows[i], 128);
+      waited = 0;
+      while (ref_model.flit_log.size() == mark && waited < 200) begin
+        @(negedge clk);
+        waited++;
+      end
+      wait_cycles(64);
+      window_start = cycle;
+      controller.clear_credit_stats();
+      wait_cycles(CREDIT_WINDOW);
+      flits = 0;
+      for (int i = mark; i < ref_model.flit_log.size(); i++)
+        if (ref_model.flit_log[i].cycle >= window_start && ref_model.flit_log[i].cycle < window_start + CREDIT_WINDOW) flits++;
+      expected = MC_TX_CREDITS * CREDIT_WINDOW / (LATE_CREDIT_DELAY + CREDIT_TO_FLIT);
+      $display("late credits: %0d flits in %0d cycles, %0d credits found the block without one, each carried a flit %0d to %0d cycles later",
+               flits, CREDIT_WINDOW, controller.starved_credits, controller.credit_to_flit_min, controller.credit_to_flit_max);
+      if (flits < expected - MC_TX_CREDITS || flits > expected + MC_TX_CREDITS)
+        fail($sformatf("%0d flits in %0d cycles with credits returned %0d cycles late, expected %0d (%0d credits a loop of %0d cycles)",
+                       flits, CREDIT_WINDOW, LATE_CREDIT_DELAY, expected, MC_TX_CREDITS, LATE_CREDIT_DELAY + CREDIT_TO_FLIT));
+      if (controller.starved_credits < CREDIT_WINDOW / (LATE_CREDIT_DELAY + CREDIT_TO_FLIT) - 2)
+        fail($sformatf("only %0d credits found the block without one in %0d cycles", controller.starved_credits, CREDIT_WINDOW));
+      else if (controller.credit_to_flit_min != CREDIT_TO_FLIT || controller.credit_to_flit_max != CREDIT_TO_FLIT)
+        fail($sformatf("a transmit credit returned to a block without one carried a flit %0d to %0d cycles later, expected %0d",
+                       controller.credit_to_flit_min, controller.credit_to_flit_max, CREDIT_TO_FLIT));
+
+      wait_quiet(16, 4000, "write misses with late credits");
+      credit_delay_fixed = 0;
+      reg_write(REG_CTRL, 32'd1);
+      wait_quiet(64, 3000, "rows queued while scanning was disabled");
+      check_counters("late credits");
+    endtask
+
     //--------------------------------------------------------------------------------------------
     // Test: random traffic with random configuration
 
