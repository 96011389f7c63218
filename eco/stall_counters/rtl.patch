--- a/rtl/idu_credit.sv
+++ b/rtl/idu_credit.sv
@@ -9,7 +9,8 @@
   input  logic rst,
   input  logic take,
   input  logic give,
-  output logic available
+  output logic available,
+  output logic empty
 );
 
   localparam int COUNT_BITS = $clog2(CREDITS + 1);
@@ -23,6 +24,9 @@
   // credit comes back three cycles plus the engine latency after it was taken.
   assign available = (count != '0) | give;
 
+  // No credit held, for the stall flag
+  assign empty = (count == '0);
+
   // Count update
   // take arrives late from the select, so both neighbours of the count are
   // formed from the register and take only steers the final multiplexer.
--- a/rtl/idu_queue.sv
+++ b/rtl/idu_queue.sv
@@ -19,7 +19,8 @@
   output logic                       space_ok,
   output logic                       empty,
   output logic                       iss_valid,
-  output logic [69:0]                iss_op
+  output logic [69:0]                iss_op,
+  output logic                       stall
 );
 
   import idu_pkg::*;
@@ -287,6 +288,7 @@
   logic                      select_any;
   logic [QUEUE_ENTRIES-1:0]  entry_bank_grant;
   logic [QUEUE_ENTRIES-1:0]  entry_oldest;
+  logic                      credit_empty;
 
   idu_age_matrix #(
     .ENTRIES (QUEUE_ENTRIES)
@@ -311,7 +313,8 @@
     .rst       (rst),
     .take      (select_any),
     .give      (completion_valid[0][ENGINE]),
-    .available (credit_available)
+    .available (credit_available),
+    .empty     (credit_empty)
   );
 
   // ==========================================================================
@@ -472,6 +475,27 @@
   assign empty = ~|entry_valid & ~read_valid & ~iss_valid;
 
   // ==========================================================================
+  // Stall flag
+  // ==========================================================================
+
+  // A ready operation waits with no credit held or returning. The stored
+  // ready bits are read, not the wake terms, so the flag adds no comparators
+  // and an operation woken in cycle t counts from t+1.
+  logic [QUEUE_ENTRIES-1:0] entry_stored_ready;
+
+  for (genvar i = 0; i < QUEUE_ENTRIES; i++) begin : g_stored_ready
+    assign entry_stored_ready[i] = entry_valid[i] & (&entry_ready[i]);
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      stall <= 1'b0;
+    end else begin
+      stall <= (|entry_stored_ready) & credit_empty & ~completion_valid[0][ENGINE];
+    end
+  end
+
+  // ==========================================================================
   // Checks
   // ==========================================================================
 
--- a/rtl/idu_regport.sv
+++ b/rtl/idu_regport.sv
@@ -26,6 +26,7 @@
   input  logic [1:0]               renamed_count,
   input  logic [1:0]               retired_count,
   input  logic                     hold_cycle,
+  input  logic [3:0]               engine_stall,
 
   // Control and table loading
   output logic                     run,
@@ -79,6 +80,7 @@
     .renamed_count   (renamed_count),
     .retired_count   (retired_count),
     .hold_cycle      (hold_cycle),
+    .engine_stall    (engine_stall),
     .run             (run),
     .seq_write_valid (seq_write_valid),
     .seq_write_row   (seq_write_row),
--- a/rtl/idu_regport_core.sv
+++ b/rtl/idu_regport_core.sv
@@ -25,6 +25,7 @@
   input  logic [1:0]               renamed_count,
   input  logic [1:0]               retired_count,
   input  logic                     hold_cycle,
+  input  logic [3:0]               engine_stall,
 
   // Control and table loading
   output logic                     run,
@@ -43,6 +44,10 @@
   localparam logic [5:0] WORD_SEQ_ROW      = 6'h08;
   localparam logic [5:0] WORD_SEQ_DATA_LO  = 6'h09;
   localparam logic [5:0] WORD_SEQ_DATA_HI  = 6'h0A;
+  localparam logic [5:0] WORD_STALL_MAT    = 6'h0C;
+  localparam logic [5:0] WORD_STALL_VEC    = 6'h0D;
+  localparam logic [5:0] WORD_STALL_LD     = 6'h0E;
+  localparam logic [5:0] WORD_STALL_ST     = 6'h0F;
 
   logic                    request;
   logic                    access;
@@ -59,6 +64,10 @@
   logic [31:0]             rename_counter;
   logic [31:0]             retire_counter;
   logic [31:0]             hold_counter;
+  logic [3:0]              stall_sampled;
+  logic [3:0][31:0]        stall_counter;
+  logic [3:0][2:0]         stall_byte_full;
+  logic [3:0][3:0]         stall_carry;
   logic                    status_idle;
   logic [8:0]              status_free_count;
 
@@ -106,6 +115,10 @@
         WORD_SEQ_ROW:      read_value = {23'd0, seq_row};
         WORD_SEQ_DATA_LO:  read_value = seq_data_low;
         WORD_SEQ_DATA_HI:  read_value = seq_data_high;
+        WORD_STALL_MAT:    read_value = stall_counter[ENGINE_MAT];
+        WORD_STALL_VEC:    read_value = stall_counter[ENGINE_VEC];
+        WORD_STALL_LD:     read_value = stall_counter[ENGINE_LD];
+        WORD_STALL_ST:     read_value = stall_counter[ENGINE_ST];
         default:           read_value = '0;
       endcase
     end
@@ -185,4 +198,49 @@
     end
   end
 
+  // Engine stall flags, registered ahead of the counters
+  always_ff @(posedge clk) begin
+    if (core_rst) begin
+      stall_sampled <= '0;
+    end else begin
+      stall_sampled <= engine_stall;
+    end
+  end
+
+  // Stall counters, wrapping. Each counter counts in four bytes. A
+  // registered flag per lower byte holds (byte == 8'hFF), so the carry into
+  // a byte is the sampled flag ANDed with the flags below it, and no carry
+  // ripples through more than one byte in a cycle: the 32-bit ripple carry
+  // took ten levels of logic and missed setup at SS (run record r17). The
+  // count read is the same in every cycle.
+  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_stall
+    for (genvar b = 0; b < 4; b++) begin : g_byte
+      if (b == 0) begin : g_first
+        assign stall_carry[e][b] = stall_sampled[e];
+      end else begin : g_next
+        assign stall_carry[e][b] = stall_carry[e][b-1] & stall_byte_full[e][b-1];
+      end
+
+      always_ff @(posedge clk) begin
+        if (core_rst) begin
+          stall_counter[e][8*b +: 8] <= '0;
+        end else begin
+          stall_counter[e][8*b +: 8] <= stall_counter[e][8*b +: 8] + {7'd0, stall_carry[e][b]};
+        end
+      end
+
+      if (b < 3) begin : g_full
+        always_ff @(posedge clk) begin
+          if (core_rst) begin
+            stall_byte_full[e][b] <= 1'b0;
+          end else if (stall_carry[e][b]) begin
+            stall_byte_full[e][b] <= (stall_counter[e][8*b +: 8] == 8'hFE);
+          end else begin
+            stall_byte_full[e][b] <= (stall_counter[e][8*b +: 8] == 8'hFF);
+          end
+        end
+      end
+    end
+  end
+
 endmodule
--- a/rtl/shikoku_idu.sv
+++ b/rtl/shikoku_idu.sv
@@ -87,6 +87,7 @@
   logic [NUM_ENGINES-1:0][7:0]   cmp_region;
   logic [NUM_ENGINES-1:0]        space_ok;
   logic [NUM_ENGINES-1:0]        queue_empty;
+  logic [NUM_ENGINES-1:0]        engine_stall;
   logic                          unit_idle;
 
   logic                          fill_middle_valid;
@@ -180,7 +181,8 @@
     .space_ok       (space_ok[ENGINE_MAT]),
     .empty          (queue_empty[ENGINE_MAT]),
     .iss_valid      (iss_mat_valid),
-    .iss_op         (iss_mat_op)
+    .iss_op         (iss_mat_op),
+    .stall          (engine_stall[ENGINE_MAT])
   );
 
   idu_queue #(
@@ -200,7 +202,8 @@
     .space_ok       (space_ok[ENGINE_VEC]),
     .empty          (queue_empty[ENGINE_VEC]),
     .iss_valid      (iss_vec_valid),
-    .iss_op         (iss_vec_op)
+    .iss_op         (iss_vec_op),
+    .stall          (engine_stall[ENGINE_VEC])
   );
 
   idu_queue #(
@@ -220,7 +223,8 @@
     .space_ok       (space_ok[ENGINE_LD]),
     .empty          (queue_empty[ENGINE_LD]),
     .iss_valid      (iss_ld_valid),
-    .iss_op         (iss_ld_op)
+    .iss_op         (iss_ld_op),
+    .stall          (engine_stall[ENGINE_LD])
   );
 
   idu_queue #(
@@ -240,7 +244,8 @@
     .space_ok       (space_ok[ENGINE_ST]),
     .empty          (queue_empty[ENGINE_ST]),
     .iss_valid      (iss_st_valid),
-    .iss_op         (iss_st_op)
+    .iss_op         (iss_st_op),
+    .stall          (engine_stall[ENGINE_ST])
   );
 
   // Status
@@ -265,6 +270,7 @@
     .renamed_count   (renamed_count),
     .retired_count   (retired_count),
     .hold_cycle      (hold_cycle),
+    .engine_stall    (engine_stall),
     .run             (run),
     .seq_write_valid (seq_write_valid),
     .seq_write_row   (seq_write_row),
