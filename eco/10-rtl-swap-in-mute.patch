diff -ruN a/rtl/top/timc.sv b/rtl/top/timc.sv
--- a/rtl/top/timc.sv
+++ b/rtl/top/timc.sv
@@ -83,6 +83,7 @@
   logic [WORD_BITS-1:0]                  word_previous;
   logic [LANES-1:0][2*SAMPLE_BITS-1:0]   lane_data;
   logic [LANES-1:0]                      lane_valid;
+  logic                                  muted;
 
   timc_distributor u_distributor (
     .clk_dac_free  (clk_dac_free),
@@ -93,7 +94,8 @@
     .window_data   (window_data),
     .window_valid  (window_valid),
     .word_current  (word_current),
-    .word_previous (word_previous)
+    .word_previous (word_previous),
+    .muted         (muted)
   );
 
   timc_output u_output (
@@ -118,6 +120,7 @@
   logic                                  capture_toggle;
   logic                                  clear_toggle;
   logic                                  engine_done_toggle;
+  logic                                  swap_clear_toggle;
   logic [LANES-1:0]                      rep_valid;
   logic                                  rep_clear;
   logic [LANES-1:0][1:0]                 rep_phase;
@@ -157,6 +160,7 @@
     .level_tol             (level_tol),
     .capture_toggle        (capture_toggle),
     .clear_toggle          (clear_toggle),
+    .swap_clear_toggle     (swap_clear_toggle),
     .engine_done_toggle    (engine_done_toggle),
     .rep_valid             (rep_valid),
     .rep_clear             (rep_clear),
@@ -186,6 +190,7 @@
   logic                                  acc_reading;
   logic [3:0]                            mu;
   logic                                  auto_commit;
+  logic                                  swap_in_mute;
   logic [5:0]                            bank_set;
   logic                                  commit_toggle;
   logic                                  swap_toggle;
@@ -198,6 +203,8 @@
   logic [1:0]                            coef_index;
   logic                                  coef_write;
   logic                                  coef_swap;
+  logic                                  swap_wait;
+  logic                                  swap_held;
   logic [COEF_BITS-1:0]                  tap_read_data;
   logic                                  engine_busy;
   logic [4:0]                            pending;
@@ -216,6 +223,10 @@
     .acc_reading        (acc_reading),
     .mu                 (mu),
     .auto_commit        (auto_commit),
+    .swap_in_mute       (swap_in_mute),
+    .capture_busy       (capture_busy),
+    .replay_busy        (replay_busy),
+    .muted              (muted),
     .bank_set           (bank_set),
     .commit_toggle      (commit_toggle),
     .swap_toggle        (swap_toggle),
@@ -229,6 +240,9 @@
     .coef_index         (coef_index),
     .coef_write         (coef_write),
     .coef_swap          (coef_swap),
+    .swap_wait          (swap_wait),
+    .swap_held          (swap_held),
+    .swap_clear_toggle  (swap_clear_toggle),
     .engine_done_toggle (engine_done_toggle),
     .tap_read_data      (tap_read_data),
     .engine_busy        (engine_busy),
@@ -304,6 +318,8 @@
     .ignored_toggle        (ignored_toggle),
     .engine_busy           (engine_busy),
     .pending               (pending),
+    .swap_wait             (swap_wait),
+    .swap_held             (swap_held),
     .tap_locked            (tap_locked),
     .update_pulse          (update_pulse),
     .hold_pulse            (hold_pulse),
@@ -317,6 +333,7 @@
     .level_tol             (level_tol),
     .bank_set              (bank_set),
     .auto_commit           (auto_commit),
+    .swap_in_mute          (swap_in_mute),
     .tap_index             (tap_index),
     .tap_write             (tap_write),
     .tap_write_data        (tap_write_data),
diff -ruN a/rtl/top/timc_capture.sv b/rtl/top/timc_capture.sv
--- a/rtl/top/timc_capture.sv
+++ b/rtl/top/timc_capture.sv
@@ -27,6 +27,7 @@
   input  logic [2:0]                            level_tol,
   input  logic                                  capture_toggle,
   input  logic                                  clear_toggle,
+  input  logic                                  swap_clear_toggle,
   input  logic                                  engine_done_toggle,
 
   output logic [LANES-1:0]                      rep_valid,
@@ -88,6 +89,7 @@
   // ==========================================================================
   logic capture_seen;
   logic clear_seen;
+  logic swap_clear_seen;
   logic engine_done_seen;
   logic capture_event;
   logic clear_event;
@@ -97,17 +99,20 @@
     if (!half_reset_n) begin
       capture_seen     <= 1'b0;
       clear_seen       <= 1'b0;
+      swap_clear_seen  <= 1'b0;
       engine_done_seen <= 1'b0;
     end
     else begin
       capture_seen     <= capture_toggle;
       clear_seen       <= clear_toggle;
+      swap_clear_seen  <= swap_clear_toggle;
       engine_done_seen <= engine_done_toggle;
     end
   end
 
+  // A held swap clears the sweep as the clear-sweep command does
   assign capture_event     = capture_toggle != capture_seen;
-  assign clear_event       = clear_toggle != clear_seen;
+  assign clear_event       = (clear_toggle != clear_seen) || (swap_clear_toggle != swap_clear_seen);
   assign engine_done_event = engine_done_toggle != engine_done_seen;
 
   // ==========================================================================
diff -ruN a/rtl/top/timc_distributor.sv b/rtl/top/timc_distributor.sv
--- a/rtl/top/timc_distributor.sv
+++ b/rtl/top/timc_distributor.sv
@@ -13,7 +13,8 @@
   output logic [LANES-1:0][WINDOW_BITS-1:0]    window_data,
   output logic [LANES-1:0]                     window_valid,
   output logic [WORD_BITS-1:0]                 word_current,
-  output logic [WORD_BITS-1:0]                 word_previous
+  output logic [WORD_BITS-1:0]                 word_previous,
+  output logic                                 muted
 );
 
   // ==========================================================================
@@ -39,6 +40,31 @@
   end
 
   // ==========================================================================
+  // Mute count
+  // ==========================================================================
+
+  // A cycle is muted when the port register and the nine cycles before it
+  // held no valid word, so that no valid word is left up to the DAC port.
+  // Reset empties the whole path, so the count starts full.
+  localparam int MUTE_FULL = 9;
+
+  logic [3:0] mute_count;
+
+  always_ff @(posedge clk_dac_free) begin
+    if (!dac_reset_n) begin
+      mute_count <= 4'(MUTE_FULL);
+    end
+    else if (input_valid) begin
+      mute_count <= 4'd0;
+    end
+    else if (mute_count != 4'(MUTE_FULL)) begin
+      mute_count <= mute_count + 4'd1;
+    end
+  end
+
+  assign muted = !input_valid && (mute_count == 4'(MUTE_FULL));
+
+  // ==========================================================================
   // History gate
   // ==========================================================================
 
diff -ruN a/rtl/top/timc_engine.sv b/rtl/top/timc_engine.sv
--- a/rtl/top/timc_engine.sv
+++ b/rtl/top/timc_engine.sv
@@ -17,6 +17,10 @@
 
   input  logic [3:0]                          mu,
   input  logic                                auto_commit,
+  input  logic                                swap_in_mute,
+  input  logic                                capture_busy,
+  input  logic                                replay_busy,
+  input  logic                                muted,
   input  logic [5:0]                          bank_set,
   input  logic                                commit_toggle,
   input  logic                                swap_toggle,
@@ -31,6 +35,9 @@
   output logic [1:0]                          coef_index,
   output logic                                coef_write,
   output logic                                coef_swap,
+  output logic                                swap_wait,
+  output logic                                swap_held,
+  output logic                                swap_clear_toggle,
 
   output logic                                engine_done_toggle,
   output logic [COEF_BITS-1:0]                tap_read_data,
@@ -98,6 +105,8 @@
   logic load_valid;
   logic word_stepping;
   logic idle;
+  logic commit_held;
+  logic load_held;
 
   assign idle = !acc_reading && !loading && !word_stepping;
 
@@ -106,7 +115,8 @@
                      | update_request | commit_request | swap_request | store_request | load_request
                      | pending_update | pending_commit | pending_swap | pending_store | pending_load
                      | !idle
-                     | update_pulse | hold_pulse;
+                     | update_pulse | hold_pulse
+                     | ((commit_held | load_held) & !swap_held);
 
   timc_clock_gate u_gate (
     .clock       (clk_qtr),
@@ -147,10 +157,10 @@
     end
     else begin
       pending_update <= (pending_update | update_request) & !start_update;
-      pending_commit <= (pending_commit | commit_request | auto_queue) & !start_commit;
-      pending_swap   <= (pending_swap | swap_request | auto_queue) & !start_swap;
+      pending_commit <= (pending_commit | ((commit_request | commit_held) & !swap_held) | auto_queue) & !start_commit;
+      pending_swap   <= (pending_swap | (swap_request & !swap_wait) | auto_queue) & !start_swap;
       pending_store  <= (pending_store | store_request) & !start_store;
-      pending_load   <= (pending_load | load_request) & !start_load;
+      pending_load   <= (pending_load | ((load_request | load_held) & !swap_held)) & !start_load;
     end
   end
 
@@ -394,24 +404,64 @@
   logic swap_flag;
   logic swap_flag_seen;
 
+  logic swap_ready;
+  logic swap_taken;
+  logic swap_quiet;
+  logic swap_fire;
+
   always_ff @(posedge engine_clock) begin
     if (!qtr_reset_n) begin
       swap_flag <= 1'b0;
     end
-    else if (start_swap) begin
+    else if (start_swap && !swap_in_mute && !swap_wait) begin
       swap_flag <= !swap_flag;
     end
   end
 
-  // One clk_dac cycle per flip of the engine's swap flag
+  // Held swap, commit and load
+  // A swap taken with swap_in_mute set waits here for a muted slot. These
+  // registers stay on the free-running clock, so the engine gate can stay
+  // closed while a swap waits through a long burst.
+  assign swap_held  = swap_wait | (pending_swap & swap_in_mute);
+  assign swap_quiet = !capture_busy && !replay_busy && !update_request && !pending[0]
+                   && !pending_commit && !committing && !pending_swap;
+
+  always_ff @(posedge clk_qtr) begin
+    if (!qtr_reset_n) begin
+      swap_wait         <= 1'b0;
+      swap_ready        <= 1'b0;
+      commit_held       <= 1'b0;
+      load_held         <= 1'b0;
+      swap_clear_toggle <= 1'b0;
+    end
+    else begin
+      swap_wait         <= (swap_wait | (start_swap & swap_in_mute)) & !swap_taken;
+      swap_ready        <= swap_wait & !swap_taken & swap_quiet;
+      commit_held       <= swap_held & (commit_held | commit_request);
+      load_held         <= swap_held & (load_held | load_request);
+      swap_clear_toggle <= swap_clear_toggle ^ (swap_wait & swap_taken);
+    end
+  end
+
+  // Fire in a muted slot, or at once when swap_in_mute is cleared. A commit
+  // still writing the shadow set holds the release back, so the active set
+  // never loads a half-written shadow set.
+  assign swap_fire = !swap_taken
+                   & ((swap_ready & muted)
+                    | (swap_wait & !swap_in_mute & !pending_commit & !committing));
+
+  // One clk_dac cycle per flip of the engine's swap flag or per held swap.
+  // swap_taken stays set until the engine has dropped swap_wait.
   always_ff @(posedge clk_dac_free) begin
     if (!dac_reset_n) begin
       swap_flag_seen <= 1'b0;
       coef_swap      <= 1'b0;
+      swap_taken     <= 1'b0;
     end
     else begin
       swap_flag_seen <= swap_flag;
-      coef_swap      <= swap_flag ^ swap_flag_seen;
+      coef_swap      <= (swap_flag ^ swap_flag_seen) | swap_fire;
+      swap_taken     <= swap_fire | (swap_taken & swap_wait);
     end
   end
 
@@ -419,12 +469,13 @@
   // Status
   // ===========================================================================
   assign pending[0] = pending_update | acc_reading;
-  assign pending[1] = pending_commit | committing;
-  assign pending[2] = pending_swap;
+  assign pending[1] = pending_commit | committing | commit_held;
+  assign pending[2] = pending_swap | swap_wait;
   assign pending[3] = pending_store | storing;
-  assign pending[4] = pending_load | loading;
+  assign pending[4] = pending_load | loading | load_held;
 
-  assign engine_busy = !idle | pending_update | pending_commit | pending_swap | pending_store | pending_load;
+  assign engine_busy = !idle | pending_update | pending_commit | pending_swap | pending_store | pending_load
+                     | swap_wait | commit_held | load_held;
   assign tap_locked  = pending[0] | pending[4] | update_request | load_request;
 
 endmodule
diff -ruN a/rtl/top/timc_regs.sv b/rtl/top/timc_regs.sv
--- a/rtl/top/timc_regs.sv
+++ b/rtl/top/timc_regs.sv
@@ -34,6 +34,8 @@
 
   input  logic                 engine_busy,
   input  logic [4:0]           pending,
+  input  logic                 swap_wait,
+  input  logic                 swap_held,
   input  logic                 tap_locked,
   input  logic                 update_pulse,
   input  logic                 hold_pulse,
@@ -48,6 +50,7 @@
   output logic [2:0]           level_tol,
   output logic [5:0]           bank_set,
   output logic                 auto_commit,
+  output logic                 swap_in_mute,
   output logic [5:0]           tap_index,
   output logic                 tap_write,
   output logic [COEF_BITS-1:0] tap_write_data,
@@ -83,7 +86,7 @@
   localparam logic [7:0]  ADDRESS_TAP_INDEX       = 8'h18;
   localparam logic [7:0]  ADDRESS_TAP_DATA        = 8'h19;
 
-  localparam logic [15:0] IDENTIFIER              = 16'h7C01;
+  localparam logic [15:0] IDENTIFIER              = 16'h7C02;
 
   localparam logic [7:0]  COMMAND_WRITE           = 8'h01;
   localparam logic [7:0]  COMMAND_READ            = 8'h02;
@@ -203,8 +206,8 @@
       ADDRESS_ID              : read_value = IDENTIFIER;
       ADDRESS_CONFIG          : read_value = 16'(TAPS);
       ADDRESS_COMMAND         : read_value = {11'd0, pending[4:1], capture_running};
-      ADDRESS_MODE            : read_value = {15'd0, auto_commit};
-      ADDRESS_STATUS          : read_value = {filled_mask, 5'd0, engine_busy, replay_busy, capture_busy};
+      ADDRESS_MODE            : read_value = {14'd0, swap_in_mute, auto_commit};
+      ADDRESS_STATUS          : read_value = {filled_mask, 4'd0, swap_wait, engine_busy, replay_busy, capture_busy};
       ADDRESS_PHI             : read_value = {14'd0, phi};
       ADDRESS_DELAY           : read_value = {8'd0, delay};
       ADDRESS_MU              : read_value = {12'd0, mu};
@@ -256,6 +259,7 @@
   always_ff @(posedge register_clock) begin
     if (!qtr_reset_n) begin
       auto_commit    <= 1'b0;
+      swap_in_mute   <= 1'b0;
       phi            <= 2'd0;
       delay          <= 8'd0;
       mu             <= 4'd12;
@@ -273,7 +277,10 @@
 
       if (write_enable) begin
         case (request_address)
-          ADDRESS_MODE          : auto_commit    <= request_data[0];
+          ADDRESS_MODE          : begin
+            auto_commit  <= request_data[0];
+            swap_in_mute <= request_data[1];
+          end
           ADDRESS_PHI           : phi            <= request_data[1:0];
           ADDRESS_DELAY         : delay          <= request_data[7:0];
           ADDRESS_MU            : mu             <= request_data[3:0];
@@ -292,8 +299,10 @@
 
   // Command toggles
   logic command_write;
+  logic capture_refused;
 
-  assign command_write = write_enable && request_address == ADDRESS_COMMAND;
+  assign command_write   = write_enable && request_address == ADDRESS_COMMAND;
+  assign capture_refused = request_data[0] && (swap_held || (swap_in_mute && request_data[2]));
 
   always_ff @(posedge register_clock) begin
     if (!qtr_reset_n) begin
@@ -305,7 +314,7 @@
       clear_toggle   <= 1'b0;
     end
     else if (command_write) begin
-      capture_toggle <= capture_toggle ^ request_data[0];
+      capture_toggle <= capture_toggle ^ (request_data[0] && !capture_refused);
       commit_toggle  <= commit_toggle ^ request_data[1];
       swap_toggle    <= swap_toggle ^ request_data[2];
       store_toggle   <= store_toggle ^ request_data[3];
@@ -323,6 +332,8 @@
   logic discard_seen;
   logic ignored_seen;
 
+  // A refused capture leaves ignored_seen one flip behind ignored_toggle,
+  // so IGNORED_COUNT sees one event in the next cycle.
   always_ff @(posedge register_clock) begin
     if (!qtr_reset_n) begin
       freeze_seen  <= 1'b0;
@@ -336,7 +347,7 @@
       level_seen   <= level_toggle;
       repeat_seen  <= repeat_toggle;
       discard_seen <= discard_toggle;
-      ignored_seen <= ignored_toggle;
+      ignored_seen <= ignored_toggle ^ (command_write && capture_refused);
     end
   end
 
