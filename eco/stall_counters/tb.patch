--- a/model/idu_model.sv
+++ b/model/idu_model.sv
@@ -412,6 +412,47 @@ package idu_model;
       end
     endfunction
 
+    // Stall counters
+    // Engine E is out of credits in cycle t when its issues up to t+1 less
+    // its completions up to t-1 equal its credits: a credit is taken two
+    // cycles before the issue port and comes back in the cycle after the
+    // completion port. The count covers cycles from 'from' up to 'to', not
+    // included, over the operations of this epoch.
+    function int credit_out_cycles(int engine, longint from, longint to);
+      longint issues [$];
+      longint completions [$];
+      int     issued;
+      int     completed;
+      int     count;
+
+      foreach (operations[i]) begin
+        if (operations[i].engine == engine && operations[i].issued) begin
+          issues.push_back(operations[i].issue_cycle);
+          if (operations[i].completed) begin
+            completions.push_back(operations[i].complete_cycle);
+          end
+        end
+      end
+      issues.sort();
+      completions.sort();
+
+      issued    = 0;
+      completed = 0;
+      count     = 0;
+      for (longint t = from; t < to; t++) begin
+        while (issued < issues.size() && issues[issued] <= t + 1) begin
+          issued++;
+        end
+        while (completed < completions.size() && completions[completed] <= t - 1) begin
+          completed++;
+        end
+        if (issued - completed >= ENGINE_CREDITS) begin
+          count++;
+        end
+      end
+      return count;
+    endfunction
+
     // End of program
     function bit drained();
       return accepted_pairs == pair_accept_cycle.size() && completed_count == operations.size();
--- a/tb/idu_reg_master.sv
+++ b/tb/idu_reg_master.sv
@@ -39,10 +39,12 @@ module idu_reg_master (
                         output logic [31:0] rdata, output bit aborted);
     int          waited;
     logic [31:0] held;
+    int          resets_before;
 
-    rdata   = '0;
-    aborted = 0;
-    waited  = 0;
+    rdata         = '0;
+    aborted       = 0;
+    waited        = 0;
+    resets_before = core_resets_seen;
 
     // Request
     @(negedge reg_clk);
@@ -69,6 +71,9 @@ module idu_reg_master (
     if (!aborted && we && reg_rdata != 0) begin
       bench_fail($sformatf("reg_rdata is %h during the acknowledge of a write", reg_rdata));
     end
+    if (!aborted && !we && address[31:8] == '0 && address[7:4] == 4'h3) begin
+      check_stall_read(int'(address[3:2]), reg_rdata, resets_before != core_resets_seen);
+    end
 
     // Optional dwell with the request still high
     if (!aborted) begin
@@ -113,6 +118,24 @@ module idu_reg_master (
     accesses++;
   endtask
 
+  // A stall counter never exceeds the out-of-credit cycles seen at the
+  // ports, counted up to the acknowledge. An access that met a core reset
+  // may have been performed before it took effect.
+  function automatic void check_stall_read(int engine, logic [31:0] value, bit across_reset);
+    longint bound;
+    bound = credit_out[engine];
+    if (across_reset && credit_out_at_reset[engine] > bound) begin
+      bound = credit_out_at_reset[engine];
+    end
+    stall_reads[engine]++;
+
+    // Wrap needs 2^32 cycles, out of reach of any run, so the value is compared as a plain count
+    if ($isunknown(value) || longint'(value) > bound) begin
+      bench_fail($sformatf("engine %0d stall counter read %0d, more than the %0d out-of-credit cycles seen at the ports",
+                           engine, value, bound));
+    end
+  endfunction
+
   task automatic write(input logic [31:0] address, input logic [31:0] wdata);
     logic [31:0] unused;
     bit          aborted;
--- a/tb/idu_tb_pkg.sv
+++ b/tb/idu_tb_pkg.sv
@@ -29,6 +29,13 @@ package idu_tb_pkg;
   int     fill_percent;
   bit     fill_in_reset;
 
+  // Out-of-credit cycles seen at the ports since the core last entered reset,
+  // and their count when it did
+  longint credit_out          [NUM_ENGINES];
+  longint credit_out_at_reset [NUM_ENGINES];
+  int     core_resets_seen;
+  int     stall_reads         [NUM_ENGINES];
+
   // Failures outside the model
   int     bench_errors;
   int     func_serial;
--- a/tb/shikoku_idu_tb.sv
+++ b/tb/shikoku_idu_tb.sv
@@ -24,6 +24,10 @@ module shikoku_idu_tb;
   localparam logic [31:0] SEQ_ROW      = 32'h20;
   localparam logic [31:0] SEQ_DATA_LO  = 32'h24;
   localparam logic [31:0] SEQ_DATA_HI  = 32'h28;
+  localparam logic [31:0] STALL_MAT    = 32'h30;
+  localparam logic [31:0] STALL_VEC    = 32'h34;
+  localparam logic [31:0] STALL_LD     = 32'h38;
+  localparam logic [31:0] STALL_ST     = 32'h3C;
 
   localparam int FREE_AT_IDLE = 192;
 
@@ -279,6 +283,60 @@ module shikoku_idu_tb;
     end
   end
 
+  // ==========================================================================
+  // Out-of-credit cycles at the ports
+  // ==========================================================================
+
+  // Cycle t is judged at the end of cycle t+1, from the issues up to t+1
+  // and the completions up to t-1. The count restarts on the fourth edge
+  // with core_rst_n low, where the reset has taken effect. Completions are
+  // not counted while the pin is low, when the engines may drive junk.
+  longint monitor_issued    [NUM_ENGINES];
+  longint monitor_completed [NUM_ENGINES][3];
+  int     monitor_reset_edges;
+
+  initial begin
+    monitor_reset_edges = 0;
+    core_resets_seen    = 0;
+    for (int e = 0; e < NUM_ENGINES; e++) begin
+      monitor_issued[e]      = 0;
+      credit_out[e]          = 0;
+      credit_out_at_reset[e] = 0;
+      stall_reads[e]         = 0;
+      for (int k = 0; k < 3; k++) begin
+        monitor_completed[e][k] = 0;
+      end
+    end
+  end
+
+  always @(posedge core_clk) begin
+    monitor_reset_edges = core_rst_n ? 0 : monitor_reset_edges + 1;
+    for (int e = 0; e < NUM_ENGINES; e++) begin
+      monitor_completed[e][2] = monitor_completed[e][1];
+      monitor_completed[e][1] = monitor_completed[e][0];
+      if (core_rst_n && cmp_valid[e] === 1'b1) begin
+        monitor_completed[e][0]++;
+      end
+      if (iss_valid[e] === 1'b1) begin
+        monitor_issued[e]++;
+      end
+      if (monitor_issued[e] - monitor_completed[e][2] >= ENGINE_CREDITS) begin
+        credit_out[e]++;
+      end
+    end
+    if (monitor_reset_edges == 4) begin
+      for (int e = 0; e < NUM_ENGINES; e++) begin
+        credit_out_at_reset[e] = credit_out[e];
+        credit_out[e]          = 0;
+        monitor_issued[e]      = 0;
+        for (int k = 0; k < 3; k++) begin
+          monitor_completed[e][k] = 0;
+        end
+      end
+      core_resets_seen++;
+    end
+  end
+
   // ==========================================================================
   // Common steps
   // ==========================================================================
@@ -360,6 +418,32 @@ module shikoku_idu_tb;
     u_reg.expect_read(RETIRE_COUNT, 32'(model.operations.size()));
   endtask
 
+  // Stall counters
+  function automatic logic [31:0] stall_address(int engine);
+    return STALL_MAT + 32'(4 * engine);
+  endfunction
+
+  task automatic read_stalls(output logic [31:0] values [NUM_ENGINES]);
+    for (int e = 0; e < NUM_ENGINES; e++) begin
+      u_reg.read(stall_address(e), values[e]);
+    end
+  endtask
+
+  // Change of each counter over an episode, read once the unit is idle,
+  // against the out-of-credit cycles in which an operation of that engine
+  // is known to have waited ready. Every bound is also checked on the read.
+  task automatic check_stall_change(string what, logic [31:0] start_values [NUM_ENGINES], int expected [NUM_ENGINES]);
+    logic [31:0] after [NUM_ENGINES];
+    check_idle(what);
+    read_stalls(after);
+    for (int e = 0; e < NUM_ENGINES; e++) begin
+      if (after[e] - start_values[e] != 32'(expected[e])) begin
+        bench_fail($sformatf("%s: engine %0d stall counter went from %0d to %0d, expected a change of %0d",
+                             what, e, start_values[e], after[e], expected[e]));
+      end
+    end
+  endtask
+
   // Sequence-table rows through the register window
   task automatic load_rows(int first, template_t rows [$]);
     u_reg.write(SEQ_ROW, 32'(first));
@@ -443,6 +527,148 @@ module shikoku_idu_tb;
     drain(what);
   endtask
 
+  // Operations that wait for a source while their engine has no credit. The
+  // producer's completion in cycle c wakes them in c+1 and sets their stored
+  // ready bits at its end, so they count from c+2. Each returned credit then
+  // selects one of them.
+  task automatic stall_wake(int engine);
+    int          first;
+    int          producer;
+    longint      at;
+    longint      ready_from;
+    logic [31:0] stalls [NUM_ENGINES];
+    int          expected [NUM_ENGINES];
+
+    check_idle("stall wake");
+    read_stalls(stalls);
+    first = model.operations.size();
+    for (int k = 0; k < ENGINE_CREDITS; k += 2) begin
+      void'(push_pair(simple(make_op(engine, 1, 30 + k % 4, 0)), simple(make_op(engine, 0, 0, 1, 20))));
+    end
+    for (int i = first; i < model.operations.size(); i++) begin
+      hold_op(i);
+    end
+    void'(push_pair(simple(make_op((engine + 1) % NUM_ENGINES, 1, 52, 0)), empty(0)));
+    producer = last_op();
+    hold_op(producer);
+    void'(push_pair(simple(make_op(engine, 1, 34, 1, 52)), simple(make_op(engine, 0, 0, 2, 20, 52))));
+    void'(push_pair(empty(1), simple(make_op(engine, 1, 35, 3, 52, 21, 52))));
+    wait_issued(first + ENGINE_CREDITS - 1);
+    wait_issued(producer);
+    core_cycles(30);
+
+    release_op(producer, cycle + 1);
+    core_cycles(20);
+    at = cycle + 1;
+    for (int i = first; i < first + ENGINE_CREDITS; i++) begin
+      release_op(i, at);
+      at += 3;
+    end
+    drain("stall wake", 2000);
+
+    for (int e = 0; e < NUM_ENGINES; e++) begin
+      expected[e] = 0;
+    end
+    ready_from       = model.operations[producer].complete_cycle + 2;
+    expected[engine] = model.credit_out_cycles(engine, ready_from, model.operations[last_op()].issue_cycle - 2);
+    if (expected[engine] < 20) begin
+      bench_fail($sformatf("stall wake: engine %0d was out of credits with work waiting for %0d cycles only",
+                           engine, expected[engine]));
+    end
+    check_stall_change($sformatf("engine %0d, operations woken without a credit", engine), stalls, expected);
+  endtask
+
+  // Every engine takes 15 of its credits with held operations, and then
+  // three pairs of independent ones arrive. The older operation of the first
+  // pair takes the last credit, and the younger one waits beside it from the
+  // same edge, so a ready operation waits in every out-of-credit cycle until
+  // the last of the pairs is selected, two cycles before its issue. The held
+  // operations then complete one at a time, and each returned credit
+  // selects one waiting operation.
+  task automatic stall_exact(string what, bit reg_reset_inside = 0);
+    int          ops [NUM_ENGINES][$];
+    int          last [NUM_ENGINES];
+    longint      start;
+    longint      at;
+    logic [31:0] stalls [NUM_ENGINES];
+    logic [31:0] value_before;
+    logic [31:0] value;
+    int          expected [NUM_ENGINES];
+
+    check_idle(what);
+    read_stalls(stalls);
+    start = cycle;
+
+    // 15 credits held
+    for (int e = 0; e < NUM_ENGINES; e++) begin
+      for (int k = 0; k < ENGINE_CREDITS - 1; k += 2) begin
+        if (k + 1 < ENGINE_CREDITS - 1) begin
+          void'(push_pair(simple(make_op(e, 1, 30 + k % 4, 0)), simple(make_op(e, 0, 0, 1, 20 + k % 3))));
+          ops[e].push_back(last_op() - 1);
+        end else begin
+          void'(push_pair(empty(k % 4 == 2), simple(make_op(e, 1, 30 + k % 4, 0))));
+        end
+        ops[e].push_back(last_op());
+      end
+      foreach (ops[e][k]) begin
+        hold_op(ops[e][k]);
+      end
+    end
+    for (int e = 0; e < NUM_ENGINES; e++) begin
+      wait_issued(ops[e][ENGINE_CREDITS - 2]);
+    end
+
+    // Three pairs, the first taking the last credit
+    for (int e = 0; e < NUM_ENGINES; e++) begin
+      for (int p = 0; p < 3; p++) begin
+        void'(push_pair(simple(make_op(e, 1, 34 + p, 1, 21 + p)), simple(make_op(e, p % 2, 37 + p, 2, 20, 22))));
+        ops[e].push_back(last_op() - 1);
+        ops[e].push_back(last_op());
+        hold_op(last_op() - 1);
+        hold_op(last_op());
+      end
+      last[e] = last_op();
+    end
+    for (int e = 0; e < NUM_ENGINES; e++) begin
+      wait_issued(ops[e][ENGINE_CREDITS - 1]);
+    end
+    core_cycles(30);
+
+    // The counters keep counting through a register reset
+    if (reg_reset_inside) begin
+      for (int e = 0; e < NUM_ENGINES; e++) begin
+        u_reg.read(stall_address(e), value_before);
+        @(negedge reg_clk);
+        reg_rst_n <= 1'b0;
+        reg_cycles(5);
+        @(negedge reg_clk);
+        reg_rst_n <= 1'b1;
+        u_reg.read(stall_address(e), value);
+        if (value <= value_before) begin
+          bench_fail($sformatf("%s: engine %0d stall counter read %0d before a register reset and %0d after it",
+                               what, e, value_before, value));
+        end
+      end
+    end
+
+    at = cycle + 1;
+    for (int e = 0; e < NUM_ENGINES; e++) begin
+      foreach (ops[e][k]) begin
+        release_op(ops[e][k], at + 3 * k);
+      end
+    end
+    drain(what, 2000);
+
+    for (int e = 0; e < NUM_ENGINES; e++) begin
+      expected[e] = model.credit_out_cycles(e, start, model.operations[last[e]].issue_cycle - 2);
+      if (expected[e] < 40) begin
+        bench_fail($sformatf("%s: engine %0d was out of credits with work waiting for %0d cycles only",
+                             what, e, expected[e]));
+      end
+    end
+    check_stall_change(what, stalls, expected);
+  endtask
+
   // One credit against a filling queue. All 16 credits are held, a prefix
   // of pairs takes the lowest rows, and returned credits empty its oldest
   // rows, so that a chosen pair of slots is oldest. Back-to-back pairs then
@@ -1374,6 +1600,11 @@ module shikoku_idu_tb;
       sure_free_select(e);
     end
 
+    // Stall counters of operations woken while their engine has no credit
+    for (int e = 0; e < NUM_ENGINES; e++) begin
+      stall_wake(e);
+    end
+
     check_idle("chain");
     check_counters("chain");
   endtask
@@ -1860,6 +2091,27 @@ module shikoku_idu_tb;
       source_pause = 0;
     end
 
+    // Each stall counter, once it has moved, read by an access that waits
+    // through a core reset and is performed in the first cycle after it
+    for (int e = 0; e < NUM_ENGINES; e++) begin
+      stall_exact($sformatf("stall counters before core reset %0d", e));
+      source_pause = 1;
+      fork
+        core_reset_pulse(40, $sformatf("stall counter %0d across a core reset", e));
+        begin
+          core_cycles(10);
+          u_reg.read(stall_address(e), value);
+          if (value != 0) begin
+            bench_fail($sformatf("engine %0d stall counter read %0d in the first cycle after a core reset", e, value));
+          end
+        end
+      join
+      if (u_reg.ack_time <= release_edge * core_period) begin
+        bench_fail("stall counter read was acknowledged while the core was in reset");
+      end
+      source_pause = 0;
+    end
+
     // An access issued during the reset waits for its end
     source_pause = 1;
     fork
@@ -1877,9 +2129,14 @@ module shikoku_idu_tb;
     end
 
     // Access and command in the first cycle after the reset ends
+    source_pause = 0;
+    stall_exact("stall counters before the last core reset");
     core_reset_pulse(16, "first cycle after reset");
     u_reg.expect_read(CTRL, 32'h1);
     u_reg.expect_read(PAIR_COUNT, 32'h0);
+    for (int e = 0; e < NUM_ENGINES; e++) begin
+      u_reg.expect_read(stall_address(e), 32'h0);
+    end
     void'(push_pair(simple(make_op(ENGINE_LD, 1, 3, 1, 3)), simple(make_op(ENGINE_ST, 0, 0, 1, 3))));
     source_pause = 0;
     drain("first command after reset");
@@ -1949,6 +2206,9 @@ module shikoku_idu_tb;
     drain("traffic across register resets", 60000);
     check_idle("register reset");
     check_counters("register reset");
+
+    // Stall counters across register resets
+    stall_exact("stall counters across register resets", 1);
     fill_enable = 0;
     core_cycles(4);
     $display("fill beats: %0d sent, %0d received, %0d dropped", u_fill.beats_sent, u_fill.beats_received, u_fill.beats_dropped);
@@ -1959,8 +2219,9 @@ module shikoku_idu_tb;
 
   // Every register, unmapped addresses and the sequence-table window
   task automatic run_regport();
-    template_t rows [$];
-    int        pairs;
+    template_t   rows [$];
+    int          pairs;
+    logic [31:0] stalls [NUM_ENGINES];
 
     set_engines(3, 3, 0, 0);
     new_epoch("regport");
@@ -1972,6 +2233,10 @@ module shikoku_idu_tb;
     u_reg.expect_read(RENAME_COUNT, 32'h0);
     u_reg.expect_read(RETIRE_COUNT, 32'h0);
     u_reg.expect_read(HOLD_COUNT,   32'h0);
+    u_reg.expect_read(STALL_MAT,    32'h0);
+    u_reg.expect_read(STALL_VEC,    32'h0);
+    u_reg.expect_read(STALL_LD,     32'h0);
+    u_reg.expect_read(STALL_ST,     32'h0);
     u_reg.expect_read(SEQ_ROW,      32'h0);
     u_reg.expect_read(SEQ_DATA_LO,  32'h0);
     u_reg.expect_read(SEQ_DATA_HI,  32'h0);
@@ -1995,10 +2260,16 @@ module shikoku_idu_tb;
     u_reg.write(RETIRE_COUNT, 32'h55);
     u_reg.write(HOLD_COUNT, 32'h55);
     u_reg.write(STATUS, 32'h0);
+    for (int e = 0; e < NUM_ENGINES; e++) begin
+      u_reg.write(stall_address(e), 32'hffff_ffff);
+    end
     u_reg.expect_read(PAIR_COUNT, 32'h0);
     u_reg.expect_read(RENAME_COUNT, 32'h0);
     u_reg.expect_read(RETIRE_COUNT, 32'h0);
     u_reg.expect_read(HOLD_COUNT, 32'h0);
+    for (int e = 0; e < NUM_ENGINES; e++) begin
+      u_reg.expect_read(stall_address(e), 32'h0);
+    end
 
     // Unmapped addresses read 0 and ignore writes
     u_reg.write(32'h0000_0100, 32'h0);
@@ -2044,6 +2315,9 @@ module shikoku_idu_tb;
     check_idle("regport");
     check_counters("light traffic");
     u_reg.expect_read(HOLD_COUNT, 32'h0);
+    for (int e = 0; e < NUM_ENGINES; e++) begin
+      u_reg.expect_read(stall_address(e), 32'h0);
+    end
 
     // Busy while a pair waits in the instruction buffer
     idle_while_buffered(36);
@@ -2052,6 +2326,18 @@ module shikoku_idu_tb;
     for (int e = 0; e < NUM_ENGINES; e++) begin
       stall_engine(e, $sformatf("stalled engine %0d", e), e == ENGINE_MAT);
     end
+    stall_exact("stall counters of all engines");
+
+    // Stall counters ignore writes of any value, at every byte address
+    read_stalls(stalls);
+    for (int e = 0; e < NUM_ENGINES; e++) begin
+      u_reg.write(stall_address(e), ~stalls[e]);
+      u_reg.write(stall_address(e) + 32'(e % 4), 32'h0);
+    end
+    for (int e = 0; e < NUM_ENGINES; e++) begin
+      u_reg.expect_read(stall_address(e), stalls[e]);
+      u_reg.expect_read(stall_address(e) + 32'(3 - e % 4), stalls[e]);
+    end
 
     // Run bit stops the command port
     u_reg.write(CTRL, 32'h0);
@@ -2219,6 +2505,20 @@ module shikoku_idu_tb;
       default:      bench_fail($sformatf("unknown test %s", test));
     endcase
 
+    // End of the test's own traffic, before the closing counter reads: the
+    // sign-off power window of the ECO level ends here, so that its
+    // activity is that of release 1.0's run and not diluted by the reads
+    $display("FIGURE power_window_end_ns %0.3f", $realtime);
+
+    // Every stall counter against its bound at the end of every run
+    begin
+      logic [31:0] stalls [NUM_ENGINES];
+      read_stalls(stalls);
+      $display("stall counters %0d %0d %0d %0d, out-of-credit cycles at the ports %0d %0d %0d %0d, %0d reads",
+               stalls[0], stalls[1], stalls[2], stalls[3], credit_out[0], credit_out[1], credit_out[2], credit_out[3],
+               stall_reads[0] + stall_reads[1] + stall_reads[2] + stall_reads[3]);
+    end
+
     // Verdict
     core_cycles(8);
     errors = bench_errors + earlier_errors;
