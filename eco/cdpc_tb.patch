--- a/tb/cdpc_tb.sv
+++ b/tb/cdpc_tb.sv
@@ -455,6 +455,32 @@
     end
   end
 
+  // SLIP PLAYER
+  logic [63:0] slip_span [0:4095];           // {first edge, last edge} with slip high
+  int slip_spans = 0;
+  int next_slip = 0;
+  int slip_takes = 0;                        // takes made with slip high
+
+  task automatic load_slips();
+    need_file(case_file("slip"));
+    for (int index = 0; index < 4096; index++) begin
+      slip_span[index] = '1;
+    end
+    $readmemh(case_file("slip"), slip_span);
+    slip_spans = 0;
+    while (slip_spans < 4096 && slip_span[slip_spans] !== '1) begin
+      slip_spans = slip_spans + 1;
+    end
+    next_slip = 0;
+  endtask
+
+  function automatic bit slip_listed(input int tick);
+    while (next_slip < slip_spans && at(int'(slip_span[next_slip][31:0])) < tick) begin
+      next_slip = next_slip + 1;
+    end
+    return traffic_on && next_slip < slip_spans && at(int'(slip_span[next_slip][63:32])) <= tick;
+  endfunction
+
   // TAKE PLAYER
   int  next_take = 0;
   bit  check_valid [0:31];
@@ -474,7 +500,7 @@
   bit  gain_alternate [0:15];
   int  gain_changes = 0;
   int  normal_takes [0:3];
-  bit  slip_wiggle = 1'b0;                   // slip is not read in the base revision
+  bit  slip_wiggle = 1'b0;                   // slip without take
 
   initial begin
     for (int slot = 0; slot < 32; slot++) begin
@@ -523,7 +549,7 @@
     offset = word % WORDS;
     late_all = WRITE_START + FRAME * (block + 4);
     late_tail = WRITE_START + FRAME * (block + 3);
-    if (relative <= WRITE_DONE + FRAME * block) begin
+    if (relative <= WRITE_DONE + FRAME * block || block >= stream_frames(stream)) begin
       check_class[slot] = ZERO;
       early_takes = early_takes + 1;
       note_event(OUT_UNDERRUN, tick);
@@ -543,12 +569,13 @@
   always @(negedge clk) begin
     if (traffic_on && next_take < takes && at(take_edge(next_take)) == cycle + 1) begin
       take = 1'b1;
-      slip = slip_wiggle && (take_word(next_take) % 7 == 3);
+      slip = slip_listed(cycle + 1);
+      slip_takes = slip_takes + (slip ? 1 : 0);
       schedule_check(next_take, cycle + 1);
       next_take = next_take + 1;
     end else begin
       take = 1'b0;
-      slip = slip_wiggle && (cycle % 5 == 0);
+      slip = slip_listed(cycle + 1) || (slip_wiggle && cycle % 5 == 0);
     end
   end
 
@@ -2186,6 +2213,104 @@
              blocks, last_output - 8, last_output + 8, last_output, engine_samples);
   endtask
 
+  // SLIP REVISION
+  function automatic int last_take_of(input int stream);
+    int edge_found;
+    edge_found = NONE;
+    for (int index = 0; index < takes; index++) begin
+      if (take_stream(index) == stream) begin
+        edge_found = take_edge(index);
+      end
+    end
+    return edge_found;
+  endfunction
+
+  function automatic bit slip_take_at(input int tick);
+    bit listed;
+    bit taken;
+    listed = 1'b0;
+    taken = 1'b0;
+    for (int index = 0; index < slip_spans; index++) begin
+      listed = listed || (tick >= int'(slip_span[index][63:32]) && tick <= int'(slip_span[index][31:0]));
+    end
+    for (int index = 0; index < takes; index++) begin
+      taken = taken || take_edge(index) == tick;
+    end
+    return listed && taken;
+  endfunction
+
+  // Each stream's flags are read once its last take is out, then cleared for the next stream.
+  task automatic judge_stream_flags();
+    int last;
+    for (int stream = 0; stream < streams; stream++) begin
+      last = last_take_of(stream);
+      if (last == NONE) begin
+        fail($sformatf("bench: stream %0d of %s has no take", stream, test_name));
+        continue;
+      end
+      wait_edge(last + TAKE_LATENCY + 2);
+      status_expect($sformatf("STATUS after the last take of stream %0d", stream));
+      status_clear(32'h3F);
+    end
+  endtask
+
+  // The ring domain's first cycle after ring_rst_n must find a slip take among the core edges it spans.
+  task automatic ring_reset_around_slips();
+    int first_edge;
+    wait_edge(plan[PLAN_RESET_ASSERT] - 1);
+    #(period_ns * 0.2);
+    ring_rst_n = 1'b0;
+    wait_edge(plan[PLAN_RESET_RELEASE]);
+    @(posedge ring_clk);
+    #(1.0);
+    ring_rst_n = 1'b1;
+    repeat (3) @(posedge ring_clk);
+    first_edge = cycle + 1 - origin;
+    $display("%s: ring_rst_n from edge %0d, first ring cycle after it from core edge %0d", test_name,
+             plan[PLAN_RESET_ASSERT], first_edge);
+    if (!slip_take_at(first_edge)) begin
+      fail($sformatf("bench: no slip take at edge %0d, the first after the ring reset", first_edge));
+    end
+    ring_free = 0;
+    reg_expect(REG_RING_STATUS, 32'd0, "RING_STATUS after ring reset");
+    status_expect("STATUS after ring reset");
+  endtask
+
+  task automatic test_slip();
+    load_slips();
+
+    // A core reset makes table 0 active, so it must hold the same table as the one swapped in.
+    if (test_name == "sl_core_reset") begin
+      prepare_same_tables();
+    end else begin
+      prepare_tables(1'b0);
+    end
+    start_traffic();
+    if (test_name == "sl_core_reset") begin
+      reset_from = at(plan[PLAN_RESET_ASSERT]);
+      reset_to = at(plan[PLAN_RESET_RELEASE]);
+      fork
+        core_reset_pulse(1'b0);
+      join_none
+      wait_edge(plan[PLAN_RESET_RELEASE] + 60);
+      reg_expect(REG_GAIN_X, UNITY_GAIN, "GAIN_X after core reset");
+      reg_expect(REG_TABLE, 32'd0, "TABLE after core reset");
+      status_expect("STATUS after core reset");
+      status_clear(32'h3F);
+    end
+    if (test_name == "sl_ring_reset") begin
+      ring_reset_around_slips();
+    end
+    judge_stream_flags();
+    finish_traffic();
+    status_expect("STATUS at the end");
+    expect_every_word(test_name);
+    $display("%s: %0d takes with slip high, %0d early takes, %0d late takes", test_name, slip_takes, early_takes, late_takes);
+    if (slip_takes == 0) begin
+      fail("bench: no take was made with slip high");
+    end
+  endtask
+
   // Clears what one test leaves behind, so that the next test of a run starts as in a run of its own.
   task automatic clear_test_state();
     traffic_on = 1'b0;
@@ -2214,6 +2339,9 @@
       good_words[stream] = 0;
     end
     slip_wiggle = 1'b0;
+    slip_spans = 0;
+    next_slip = 0;
+    slip_takes = 0;
     data_good_words = 0;
     words_compared = 0;
     zero_words = 0;
@@ -2270,6 +2398,8 @@
       "ring_reset_pending": test_ring_reset_pending();
       "early_takes": test_early_takes();
       "engine_direct": test_engine_direct();
+      "sl_word55", "sl_low_words", "sl_before_e", "sl_no_take", "sl_word10_plan", "sl_eight", "sl_ninth", "sl_boundary",
+      "sl_stream_start", "sl_core_reset", "sl_ring_reset", "sl_close", "sl_late": test_slip();
       default: fail({"unknown test ", test_name});
     endcase
     repeat (4) @(negedge ring_clk);
