diff -ruN a/rtl/kanyakumari.sv b/rtl/kanyakumari.sv
--- a/rtl/kanyakumari.sv	2026-12-23 09:10:54.138655318 +0000
+++ b/rtl/kanyakumari.sv	2026-12-23 09:10:54.436253087 +0000
@@ -186,6 +186,8 @@
     .ifft_busy        (ifft_busy),
     .detector_busy    (detector_busy),
     .det_valid        (det_valid),
+    .det_ready        (det_ready),
+    .det_flag         (det_flag),
     .transform_cycles (transform_cycles),
     .framing_error    (framing_error),
     .dropped_result   (dropped_result),
diff -ruN a/rtl/kk_registers.sv b/rtl/kk_registers.sv
--- a/rtl/kk_registers.sv	2026-12-23 09:10:54.139199276 +0000
+++ b/rtl/kk_registers.sv	2026-12-23 09:10:54.435986899 +0000
@@ -29,6 +29,8 @@
   input  logic         ifft_busy,
   input  logic         detector_busy,
   input  logic         det_valid,
+  input  logic         det_ready,
+  input  logic         det_flag,
   input  logic [10:0]  transform_cycles,
   input  logic         framing_error,
   input  logic         dropped_result,
@@ -160,6 +162,23 @@
 
   assign register_write = decode && command_write && !window && !command_error;
 
+  // a result taken with its flag set stays visible until ENABLE rises; the
+  // clear wins over a take in the cycle of the rise, as for the counters
+  logic detected;
+  logic detected_take;
+
+  assign detected_take = det_valid && det_ready && det_flag;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      detected <= 1'b0;
+    end else if (enable_set) begin
+      detected <= 1'b0;
+    end else if (detected_take) begin
+      detected <= 1'b1;
+    end
+  end
+
   // read data
   logic [15:0] framing_errors;
   logic [15:0] dropped_results;
@@ -169,7 +188,7 @@
     read_data = '0;
     case (command_word)
       WORD_CTRL:             read_data[0] = enable;
-      WORD_STATUS:           read_data[5:0] = {det_valid, mbist_failed, mbist_done, mbist_busy, idle, enable};
+      WORD_STATUS:           read_data[6:0] = {detected, det_valid, mbist_failed, mbist_done, mbist_busy, idle, enable};
       WORD_ENERGY_LIMIT:     read_data = energy_limit;
       WORD_LANE_CONFIG:      read_data = {19'd0, gain_shift, 5'd0, noise_shift};
       WORD_THRESHOLD:        read_data[15:0] = threshold;
@@ -347,6 +366,16 @@
     ack && ack_error |-> ack_rdata == '0
   );
 
+  detected_cleared_on_rise : assert property (
+    @(posedge clk) disable iff (!rst_n)
+    enable_set |=> !detected
+  );
+
+  detected_set_on_take : assert property (
+    @(posedge clk) disable iff (!rst_n)
+    detected_take && !enable_set |=> detected
+  );
+
   enable_rise_pulse : assert property (
     @(posedge clk) disable iff (!rst_n)
     enable_rise |-> enable && !$past(enable)
diff -ruN a/tb/kanyakumari_tb.sv b/tb/kanyakumari_tb.sv
--- a/tb/kanyakumari_tb.sv	2026-12-23 09:10:54.139624352 +0000
+++ b/tb/kanyakumari_tb.sv	2026-12-23 09:46:07.793719068 +0000
@@ -98,7 +98,7 @@
   string test_name = "workload";
   int seed = 1;
   real period_ns = 7.042;
-  real watchdog_ns = 1500000.0;
+  real watchdog_ns = 2000000.0;
   kk_random stimulus = new(1);
   kk_random pass_random = new(2);
   kk_random ready_random = new(3);
@@ -235,13 +235,15 @@
     end
   end
 
-  // result sink
+  // result sink, where mode 3 raises det_ready in cycle ready_cycle alone
   int ready_mode = 1;
+  longint ready_cycle = -1;
 
   always @(posedge clk) begin
     case (ready_mode)
       0: det_ready <= #(DRIVE_NS) 1'b0;
       1: det_ready <= #(DRIVE_NS) 1'b1;
+      3: det_ready <= #(DRIVE_NS) (cycle + 1 == ready_cycle);
       default: det_ready <= #(DRIVE_NS) ready_random.chance(50);
     endcase
   end
@@ -250,7 +252,11 @@
   logic [8:0] held_lag = '0;
   logic [15:0] held_metric = '0;
   logic held_flag = 1'b0;
+  bit presented_flag = 1'b0;
   longint held_since = 0;
+  longint last_take_cycle = -1;
+  int flagged_takes = 0;
+  int flagged_drops = 0;
   int results_seen = 0;
   int results_dropped = 0;
   longint result_cycles[$];
@@ -263,9 +269,11 @@
     if (model.expected.size() == 0) begin
       fail($sformatf("unexpected result: lag %0d metric %0d flag %0d", det_lag, det_metric,
                      det_flag));
+      presented_flag = (det_flag === 1'b1);
       return;
     end
     item = model.expected.pop_front();
+    presented_flag = item.result.flag;
     latency = cycle - item.complete_cycle;
     results_seen++;
     result_cycles.push_back(cycle);
@@ -302,6 +310,11 @@
           end else begin
             present_result();
           end
+          if (det_ready === 1'b1) begin
+            model.take_result(presented_flag, cycle);
+            last_take_cycle = cycle;
+            if (presented_flag) flagged_takes++;
+          end
           result_held = (det_ready !== 1'b1);
           held_lag = det_lag;
           held_metric = det_metric;
@@ -315,6 +328,7 @@
           if (result_held && held_since < item.complete_cycle) begin
             model.count_drop();
             results_dropped++;
+            if (item.result.flag) flagged_drops++;
             note($sformatf("block %0d result dropped behind the held one", item.block));
           end else begin
             fail($sformatf("no result for block %0d, complete at cycle %0d", item.block,
@@ -327,6 +341,123 @@
     end
   end
 
+  // bridge timing seen from the ports. The slave raises its request at the first hclk edge of the
+  // data phase, or later while it still sees the acknowledge of the previous transfer, and the core
+  // decodes the request in the cycle that begins at the third clk edge after that hclk edge. A clk
+  // edge closer than EDGE_GUARD_PS to an hclk edge is taken to fall on either side of it.
+  localparam longint HCLK_PS = 16025;
+  localparam longint EDGE_GUARD_PS = 500;
+
+  longint lowered_ps = -1;
+  bit lowered_sure = 1'b0;
+  longint last_address_ps = -1;
+  longint reset_event_ps = 0;
+  longint decode_first = 0;
+  longint decode_last = 0;
+
+  // the time goes through a variable, because the simulator rounds $realtime to the time unit
+  // inside a cast
+  function automatic longint now_ps();
+    realtime now;
+    now = $realtime;
+    return longint'(now * 1000.0);
+  endfunction
+
+  always begin
+    @(rst_n or hresetn);
+    reset_event_ps = now_ps();
+  end
+
+  // clk edges up to time t, where edge k ends cycle k
+  function automatic longint clk_edges_upto(longint t);
+    longint half;
+    half = longint'(period_ns * 500.0);
+    if (t < half) return 0;
+    return (t - half) / (2 * half) + 1;
+  endfunction
+
+  function automatic longint clk_edge_ps(longint k);
+    return longint'(period_ns * 500.0) * (2 * k + 1);
+  endfunction
+
+  function automatic longint latest(longint a, longint b);
+    return (a > b) ? a : b;
+  endfunction
+
+  // first hclk edge at which the slave can raise a request again after it lowered one at edge
+  // lowered: the core lowers its acknowledge at the third clk edge after that, and the slave sees
+  // it low through two flops
+  function automatic longint next_request_ps(longint lowered, longint guard);
+    longint acknowledge_low;
+    longint sampled;
+    acknowledge_low = clk_edge_ps(clk_edges_upto(lowered + guard) + 2) + guard;
+    sampled = (acknowledge_low - lowered) / HCLK_PS + 1;
+    return lowered + (sampled + 2) * HCLK_PS;
+  endfunction
+
+  // cycles in which the core can decode a transfer whose address phase ends at the hclk edge
+  // address_edge. After a reset the bench knows only that it falls within the transfer, and the
+  // function returns 0 with last left open.
+  function automatic bit decode_window(longint address_edge, output longint first,
+                                       output longint last);
+    longint raise_first;
+    longint raise_last;
+    first = clk_edges_upto(address_edge);
+    last = -1;
+    if (last_address_ps < 0 || reset_event_ps >= last_address_ps - HCLK_PS || rst_n !== 1'b1)
+      return 1'b0;
+    raise_first = address_edge + HCLK_PS;
+    raise_last = raise_first;
+    if (lowered_ps >= 0) begin
+      if (lowered_sure)
+        raise_first = latest(raise_first, next_request_ps(lowered_ps, -EDGE_GUARD_PS));
+      raise_last = latest(raise_last, next_request_ps(lowered_ps, EDGE_GUARD_PS));
+    end
+    first = clk_edges_upto(raise_first - EDGE_GUARD_PS) + 3;
+    last = clk_edges_upto(raise_last + EDGE_GUARD_PS) + 3;
+    return 1'b1;
+  endfunction
+
+  function automatic bit word_transfer(logic [11:0] address, logic [2:0] size);
+    return size == 3'd2 && (address[11] || address[10:2] <= 9'd10);
+  endfunction
+
+`ifdef KK_WHITE_BOX
+  // the rule above against the core's own decode cycle
+  longint decoded_cycle = -1;
+  int decodes_exact = 0;
+  int decodes_ranged = 0;
+  int decodes_open = 0;
+
+  always @(posedge clk) if (dut.u_registers.decode === 1'b1) decoded_cycle = cycle;
+
+  function automatic void check_decode_rule(logic [11:0] address, bit bounded, longint first,
+                                            longint last);
+    if (decoded_cycle < first || decoded_cycle > last)
+      fail($sformatf("transfer to %h decoded in cycle %0d, the port rule gives %0d to %0d",
+                     address, decoded_cycle, first, last));
+    if (!bounded) decodes_open++;
+    else if (first == last) decodes_exact++;
+    else decodes_ranged++;
+  endfunction
+`endif
+
+  // every STATUS read against the model's DETECTED bit
+  function automatic void check_detected(logic [31:0] data, longint first, longint last,
+                                         int clears);
+    int expected;
+    if ($isunknown(data[STATUS_DETECTED])) begin
+      fail("STATUS.DETECTED reads unknown");
+      return;
+    end
+    if (model.detected_clears != clears) return;
+    expected = model.detected_at(first, last);
+    if (expected != 2 && data[STATUS_DETECTED] !== expected[0])
+      fail($sformatf("STATUS.DETECTED reads %b, expected %0d (decode in cycle %0d to %0d)",
+                     data[STATUS_DETECTED], expected, first, last));
+    model.detected_seen(first, last, data[STATUS_DETECTED]);
+  endfunction
+
   // ahb master
   realtime transfer_error_time = 0.0;
   int transfers = 0;
@@ -342,6 +473,11 @@
                               output int status);
     int waits;
     bit error_seen;
+    longint address_ps;
+    longint span_first;
+    longint span_last;
+    bit bounded;
+    int clears;
     read_data = '0;
     status = XFER_HUNG;
     transfer_error_time = 0.0;
@@ -368,6 +504,11 @@
       idle_bus();
       return;
     end
+    address_ps = now_ps();
+    bounded = decode_window(address_ps, span_first, span_last);
+    last_address_ps = address_ps;
+    lowered_ps = -1;
+    clears = model.detected_clears;
     idle_bus();
     hwdata <= #(DRIVE_NS) write ? data : junk_random.word();
     transfers++;
@@ -392,6 +533,22 @@
           read_data = hrdata;
           status = XFER_OKAY;
         end
+
+        // decode cycle and the edge at which the slave lowered its request
+        if (reset_event_ps >= address_ps - HCLK_PS || rst_n !== 1'b1) bounded = 1'b0;
+        if (!bounded) span_last = cycle;
+        decode_first = span_first;
+        decode_last = span_last;
+        // an ERROR from the core lowers the request one edge before its second cycle, and one
+        // from the slave raises none
+        lowered_sure = (status == XFER_OKAY);
+        if (status == XFER_OKAY) lowered_ps = now_ps() - HCLK_PS;
+        else if (word_transfer(address, size)) lowered_ps = now_ps() - 2 * HCLK_PS;
+`ifdef KK_WHITE_BOX
+        if (status == XFER_OKAY) check_decode_rule(address, bounded, span_first, span_last);
+`endif
+        if (status == XFER_OKAY && !write && (address & 12'hFFC) == REG_STATUS)
+          check_detected(read_data, span_first, span_last, clears);
         return;
       end
       if (hresp === 1'b1) begin
@@ -445,7 +602,7 @@
       return;
     end
     case (address & 12'hFFC)
-      REG_CTRL: model.set_enable(data[0], cycle);
+      REG_CTRL: model.set_enable(data[0], cycle, decode_first, decode_last);
       REG_ENERGY_LIMIT: model.energy_limit = data;
       REG_LANE_CONFIG: model.write_lane_config(data);
       REG_THRESHOLD: model.threshold = data[15:0];
@@ -1079,6 +1236,8 @@
     if (det_valid !== 1'b0) fail("det_valid survives the core reset");
     repeat (8) @(posedge hclk);
     check_register(REG_STATUS, 32'h02, 32'h23, "STATUS after a core reset cleared the result");
+
+    detected_checks();
   endtask
 
   logic [11:0] unmapped[7] = '{12'h02C, 12'h030, 12'h040, 12'h100, 12'h3FC, 12'h400, 12'h7FC};
@@ -1865,6 +2024,195 @@
     queue_block(lag, 0.4, 1.0);
     wait_results();
     disable_core();
+
+    detected_edge_checks();
+  endtask
+
+  // STATUS.DETECTED
+
+  function automatic string cycle_name(string base, int offset);
+    if (offset == 0) return base;
+    return $sformatf("%s%s%0d", base, offset > 0 ? "+" : "-", offset > 0 ? offset : -offset);
+  endfunction
+
+  task automatic hold_flagged(int lag);
+    ready_mode = 3;
+    ready_cycle = -1;
+    queue_block(lag, 0.4, 1.0);
+    wait_results();
+    check_stimulus(det_valid === 1'b1 && presented_flag, "a flagged result held at the east port");
+  endtask
+
+  // waits for an hclk edge from which a transfer started at once has one decode cycle by the port
+  // rule, and returns that cycle
+  task automatic exact_decode_edge(output longint decode);
+    longint first;
+    longint last;
+    forever begin
+      @(posedge hclk);
+      if (decode_window(now_ps() + HCLK_PS, first, last) && first == last) begin
+        decode = first;
+        return;
+      end
+    end
+  endtask
+
+  // from a core reset, with the macros lost
+  task automatic detected_checks();
+    int lag;
+    int takes;
+    int seen;
+    int dropped;
+    int flagged_dropped;
+    check_register(REG_STATUS, 32'h2, '1, "STATUS after a core reset");
+    write_templates(0);
+    write_register(REG_THRESHOLD, 32'h0000_1800);
+    lag = stimulus.between(0, 511);
+    enable_core();
+
+    // a result taken with det_flag low
+    seen = results_seen;
+    takes = flagged_takes;
+    ready_mode = 1;
+    queue_block(-1, 0.0, 1.0);
+    wait_results();
+    check_stimulus(results_seen == seen + 1 && flagged_takes == takes,
+                   "noise alone gives an unflagged result");
+    check_register(REG_STATUS, 32'h01, 32'h61, "STATUS after an unflagged result was taken");
+
+    // flagged results dropped behind an unflagged held one
+    dropped = results_dropped;
+    flagged_dropped = flagged_drops;
+    ready_mode = 0;
+    queue_block(-1, 0.0, 1.0);
+    queue_block(lag, 0.4, 1.0);
+    queue_block(lag, 0.4, 1.0);
+    wait_results();
+    check_stimulus(!presented_flag && results_dropped == dropped + 2
+                   && flagged_drops == flagged_dropped + 2,
+                   "two flagged results dropped behind an unflagged held one");
+    check_register(REG_STATUS, 32'h21, 32'h61, "STATUS with two flagged results dropped");
+    check_model_register(REG_DROPPED_RESULTS, "dropped flagged results");
+    ready_mode = 1;
+    wait_cycles(4);
+    check_register(REG_STATUS, 32'h01, 32'h61, "STATUS after the unflagged held result was taken");
+
+    // a flagged result presented and not taken
+    ready_mode = 0;
+    queue_block(lag, 0.4, 1.0);
+    wait_results();
+    check_stimulus(det_valid === 1'b1 && presented_flag, "a flagged result held at the east port");
+    check_register(REG_STATUS, 32'h21, 32'h61, "STATUS with a flagged result presented");
+    wait_cycles(500);
+    check_register(REG_STATUS, 32'h21, 32'h61, "STATUS with a flagged result held 500 cycles");
+
+    // the take sets it
+    takes = flagged_takes;
+    ready_mode = 1;
+    wait_cycles(4);
+    check_stimulus(flagged_takes == takes + 1, "the held flagged result is taken");
+    check_register(REG_STATUS, 32'h41, 32'h61, "STATUS after a flagged result was taken");
+
+    // it holds across reads, writes, later results and the fall of ENABLE
+    for (int n = 0; n < 3; n++) check_register(REG_STATUS, 32'h41, 32'h61, "STATUS read again");
+    write_register(REG_STATUS, 32'h0);
+    write_register(REG_CTRL, 32'h1);
+    check_register(REG_STATUS, 32'h41, 32'h61, "STATUS after writes of STATUS and of ENABLE again");
+    ready_mode = 2;
+    queue_block(-1, 0.0, 1.0);
+    queue_block(lag, 0.4, 1.0);
+    wait_results();
+    while (det_valid !== 1'b0) @(posedge clk);
+    check_stimulus(flagged_takes == takes + 2, "an unflagged and a flagged result follow");
+    check_register(REG_STATUS, 32'h41, 32'h41, "STATUS after two later results");
+    disable_core();
+    wait_cycles(200);
+    check_register(REG_STATUS, 32'h42, 32'h43, "STATUS 200 cycles after ENABLE fell");
+
+    // ENABLE rising clears it
+    enable_core();
+    check_register(REG_STATUS, 32'h01, 32'h41, "STATUS after ENABLE rose");
+
+    // a core reset clears it
+    ready_mode = 1;
+    queue_block(lag, 0.4, 1.0);
+    wait_results();
+    check_register(REG_STATUS, 32'h41, 32'h41, "STATUS before a core reset");
+    pulse_core_reset(CORE_RESET_NS);
+    repeat (8) @(posedge hclk);
+    check_register(REG_STATUS, 32'h2, '1, "STATUS after a core reset");
+
+    // a core reset in the cycle of a take, asserted before and after the edge that takes it
+    for (int after = 0; after < 2; after++) begin
+      write_templates(0);
+      write_register(REG_THRESHOLD, 32'h0000_1800);
+      enable_core();
+      hold_flagged(lag);
+      takes = flagged_takes;
+      ready_cycle = cycle + 4;
+      wait (cycle == ready_cycle + after);
+      #(after == 1 ? DRIVE_NS : period_ns / 2.0);
+      pulse_core_reset(CORE_RESET_NS);
+      ready_mode = 0;
+      check_stimulus(flagged_takes == takes + after,
+                     after == 1 ? "a take just before the core reset" : "no take under the reset");
+      repeat (8) @(posedge hclk);
+      check_register(REG_STATUS, 32'h2, '1,
+                     after == 1 ? "STATUS after a core reset after the take"
+                                : "STATUS after a core reset in the cycle of the take");
+    end
+  endtask
+
+  // with ENABLE clear and templates written
+  task automatic detected_edge_checks();
+    int lag;
+    longint decode;
+    logic [31:0] data;
+    ready_mode = 1;
+    while (det_valid !== 1'b0) @(posedge clk);
+    lag = stimulus.between(0, 511);
+
+    // a flagged result of the previous run, held across the restart and taken in a cycle from S-3
+    // to S+3, where S decodes the write that sets ENABLE. Only a take after S sets the bit.
+    for (int offset = -3; offset <= 3; offset++) begin
+      enable_core();
+      hold_flagged(lag);
+      disable_core();
+      check_register(REG_STATUS, 32'h22, 32'h63, "STATUS with a result held across the restart");
+      exact_decode_edge(decode);
+      ready_cycle = decode + offset;
+      write_expect(REG_CTRL, 32'h1, XFER_OKAY,
+                   {"enable with a take in cycle ", cycle_name("S", offset)});
+      check_stimulus(decode_first == decode && decode_last == decode,
+                     "the write is decoded in the cycle the port rule gave before it");
+      wait (cycle > ready_cycle + 1);
+      check_stimulus(last_take_cycle == decode + offset, "the take falls in its cycle");
+      check_register(REG_STATUS, offset >= 1 ? 32'h41 : 32'h01, 32'h61,
+                     {"STATUS after a take in cycle ", cycle_name("S", offset)});
+      note($sformatf("take in cycle %s of the rise in cycle %0d: DETECTED %0d",
+                     cycle_name("S", offset), decode, model.detected_now()));
+      disable_core();
+    end
+
+    // a STATUS read decoded in cycle T, with a take in T-1, T or T+1
+    for (int offset = -1; offset <= 1; offset++) begin
+      enable_core();
+      hold_flagged(lag);
+      exact_decode_edge(decode);
+      ready_cycle = decode + offset;
+      read_register(REG_STATUS, data, "STATUS read beside a take");
+      check_stimulus(decode_first == decode && decode_last == decode,
+                     "the read is decoded in the cycle the port rule gave before it");
+      check_stimulus(last_take_cycle == decode + offset, "the take falls in its cycle");
+      if (offset < 0 && data[STATUS_DETECTED] !== 1'b1)
+        fail("a STATUS read decoded the cycle after a take misses the set");
+      if (offset > 0 && data[STATUS_DETECTED] !== 1'b0)
+        fail("a STATUS read decoded the cycle before a take shows the set");
+      note($sformatf("STATUS read in cycle %0d with a take in %s: DETECTED %b", decode,
+                     cycle_name("T", offset), data[STATUS_DETECTED]));
+      check_register(REG_STATUS, 32'h41, 32'h61, "STATUS read after the take");
+      disable_core();
+    end
   endtask
 
 `ifdef KK_WHITE_BOX
@@ -1898,6 +2246,10 @@
       fail($sformatf("%0d results still expected at the end", model.expected.size()));
     note($sformatf("%0d results, %0d dropped, %0d transfers, %0d pass-through cycles checked",
                    results_seen, results_dropped, transfers, pass_checked));
+`ifdef KK_WHITE_BOX
+    note($sformatf("decode cycles by the port rule: %0d exact, %0d within two or more, %0d %s",
+                   decodes_exact, decodes_ranged, decodes_open, "after a reset"));
+`endif
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL with %0d errors", errors);
     $finish;
diff -ruN a/tb/kk_model_pkg.sv b/tb/kk_model_pkg.sv
--- a/tb/kk_model_pkg.sv	2026-12-23 09:10:54.139738666 +0000
+++ b/tb/kk_model_pkg.sv	2026-12-23 09:46:07.794369135 +0000
@@ -26,6 +26,7 @@
   localparam int STATUS_MBIST_DONE = 3;
   localparam int STATUS_MBIST_FAIL = 4;
   localparam int STATUS_RESULT_PENDING = 5;
+  localparam int STATUS_DETECTED = 6;
 
   // reset values
   localparam logic [31:0] RESET_ENERGY_LIMIT = 32'hFFFF_FFFF;
@@ -229,6 +230,14 @@
     int framing_errors;
     int dropped_results;
 
+    // sticky detection bit: the flagged takes since the last clear, and the cycles in which the
+    // core may have decoded the write that cleared it
+    longint detection_takes[$];
+    longint clear_first;
+    longint clear_last;
+    longint detected_from;
+    int detected_clears;
+
     // macro contents
     int template_i[BINS];
     int template_q[BINS];
@@ -282,6 +291,7 @@
         sin_table[m] = twiddle_sin(m);
       end
       result_deadline = 2312;
+      detected_clears = 0;
       blocks = 0;
       symbols = 0;
       gated_symbols = 0;
@@ -300,6 +310,8 @@
       mean_floor = RESET_MEAN_FLOOR;
       framing_errors = 0;
       dropped_results = 0;
+      detection_takes.delete();
+      clear_detected(-1, -1);
       templates_known = 0;
       noise_known = 0;
       noise_init = 1;
@@ -334,10 +346,12 @@
       noise_known = 0;
     endfunction
 
-    function void set_enable(bit value, longint cycle);
+    // rise_first and rise_last bound the cycle in which the core decoded the write
+    function void set_enable(bit value, longint cycle, longint rise_first, longint rise_last);
       if (value && !enable) begin
         framing_errors = 0;
         dropped_results = 0;
+        clear_detected(rise_first, rise_last);
         noise_init = 1;
         clear_framing();
       end
@@ -358,6 +372,58 @@
       if (dropped_results < 65535) dropped_results++;
     endfunction
 
+    // detection bit
+
+    // a take in the clearing cycle itself is lost, as a counter increment is
+    function void clear_detected(longint first, longint last);
+      longint kept[$];
+      foreach (detection_takes[i])
+        if (detection_takes[i] > first) kept.push_back(detection_takes[i]);
+      detection_takes = kept;
+      clear_first = first;
+      clear_last = last;
+      detected_from = -1;
+      detected_clears++;
+    endfunction
+
+    function void take_result(bit flag, longint cycle);
+      if (flag) detection_takes.push_back(cycle);
+    endfunction
+
+    // the bit as a STATUS read decoded in a cycle from first to last returns it, which shows the
+    // takes up to the cycle before: 0, 1, or 2 where either value is allowed
+    function int detected_at(longint first, longint last);
+      bit surely;
+      bit maybe;
+      if (detected_from >= 0 && first >= detected_from) return 1;
+      surely = 0;
+      maybe = 0;
+      foreach (detection_takes[i]) begin
+        if (detection_takes[i] > clear_last && detection_takes[i] < first) surely = 1;
+        if (detection_takes[i] > clear_first && detection_takes[i] < last) maybe = 1;
+      end
+      if (surely) return 1;
+      return maybe ? 2 : 0;
+    endfunction
+
+    function int detected_now();
+      return detected_at(64'h7FFF_FFFF_FFFF_FFFF, 64'h7FFF_FFFF_FFFF_FFFF);
+    endfunction
+
+    // a read narrows an uncertain clear: a 1 holds from then on, and a 0 shows that every earlier
+    // take fell before the clear
+    function void detected_seen(longint first, longint last, bit value);
+      longint latest;
+      if (value) begin
+        if (detected_from < 0 || last < detected_from) detected_from = last;
+        return;
+      end
+      latest = clear_first;
+      foreach (detection_takes[i])
+        if (detection_takes[i] < first && detection_takes[i] > latest) latest = detection_takes[i];
+      clear_first = latest;
+    endfunction
+
     // one clk cycle of the west inputs, as the core samples them
     function void clock(longint cycle, bit valid, bit sos, logic [127:0] data);
       bit early;
