diff -ruN a/rtl/fde_coef_store.sv b/rtl/fde_coef_store.sv
--- a/rtl/fde_coef_store.sv
+++ b/rtl/fde_coef_store.sv
@@ -8,6 +8,8 @@
   input  control_t control,
   input  logic [2*LANE_RESULT_W-1:0] step_low,
   input  logic [2*LANE_RESULT_W-1:0] lane_result,
+  input  logic restart,
+  input  logic [1:0] load_k0,
 
   output logic [255:0] distributed,
   output logic [255:0] kept,
@@ -121,6 +123,12 @@
     return word;
   endfunction
 
+  // a restarting adaptation writes the reset state in place of its update: the reset
+  // accumulators of the step's filter, whose rotation is k0 of the step job, and zero energies
+  logic [255:0] restart_word;
+
+  assign restart_word = reset_word(load_k0, 1'b0);
+
   // write data
   always_ff @(posedge clk) begin
     if (control.coef_load) begin
@@ -134,6 +142,9 @@
               write_data[ACC_FIELD*field+ACC_W +: ACC_W] <=
                 subtract(captured[ACC_FIELD*field+ACC_W +: ACC_W],
                          field % 2 == 0 ? step_low[2*LANE_RESULT_W-1:LANE_RESULT_W] : lane_result[2*LANE_RESULT_W-1:LANE_RESULT_W]);
+              if (restart) begin
+                write_data[ACC_FIELD*field +: ACC_FIELD] <= restart_word[ACC_FIELD*field +: ACC_FIELD];
+              end
             end else begin
               write_data[ACC_FIELD*field +: ACC_FIELD] <= captured[ACC_FIELD*field +: ACC_FIELD];
             end
@@ -148,6 +159,9 @@
               write_data[ENERGY_BASE+ENERGY_W*f +: ENERGY_W] <= captured[ENERGY_BASE+ENERGY_W*f +: ENERGY_W];
             end
           end
+          if (restart) begin
+            write_data[255:ENERGY_BASE] <= '0;
+          end
         end
         COEF_ROUND: begin
           write_data <= round_word;
diff -ruN a/rtl/fde_config_cdc.sv b/rtl/fde_config_cdc.sv
--- a/rtl/fde_config_cdc.sv
+++ b/rtl/fde_config_cdc.sv
@@ -5,7 +5,7 @@
   input  logic rst_n,
 
   input  logic config_req,
-  input  logic [MU_W+R2_W+THRESHOLD_W-1:0] config_data,
+  input  logic [CONFIG_W-1:0] config_data,
   output logic config_ack,
   output logic reload_req,
 
@@ -19,10 +19,10 @@
   output logic config_valid,
   output logic [MU_W-1:0] mu,
   output logic [R2_W-1:0] r2,
-  output logic [THRESHOLD_W-1:0] threshold
+  output logic [THRESHOLD_W-1:0] threshold,
+  output logic restart
 );
 
-  localparam int CONFIG_W = MU_W + R2_W + THRESHOLD_W;
   localparam int SETTLE_W = 6;
 
   logic config_req_sync;
@@ -31,6 +31,7 @@
   logic take;
   logic [CONFIG_W-1:0] staging;
   logic [CONFIG_W-1:0] in_force;
+  logic restart_request;
   logic [SETTLE_W-1:0] settle_count;
   logic settled;
   logic length_stale;
@@ -72,18 +73,30 @@
     end
   end
 
+  // a restart that was taken holds until the next adapting window, even if a later update clears it
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      restart_request <= 1'b0;
+    end else if (take && config_data[CONFIG_W-1]) begin
+      restart_request <= 1'b1;
+    end else if (apply) begin
+      restart_request <= 1'b0;
+    end
+  end
+
   // configuration in force
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       in_force <= '0;
     end else if (apply) begin
-      in_force <= staging;
+      in_force <= {staging[CONFIG_W-1] || restart_request, staging[CONFIG_W-2:0]};
     end
   end
 
   assign mu = in_force[MU_W-1:0];
   assign r2 = in_force[MU_W+R2_W-1:MU_W];
-  assign threshold = in_force[CONFIG_W-1:MU_W+R2_W];
+  assign threshold = in_force[CONFIG_W-2:MU_W+R2_W];
+  assign restart = in_force[CONFIG_W-1];
 
   // active length to the ring side
   fde_sync u_length_ack_sync (
diff -ruN a/rtl/fde_engine.sv b/rtl/fde_engine.sv
--- a/rtl/fde_engine.sv
+++ b/rtl/fde_engine.sv
@@ -68,7 +68,7 @@
 
   // configuration ring and its crossings
   logic config_req;
-  logic [MU_W+R2_W+THRESHOLD_W-1:0] config_data;
+  logic [CONFIG_W-1:0] config_data;
   logic config_ack;
   logic reload_req;
   logic length_req;
@@ -80,7 +80,9 @@
   logic [MU_W-1:0] mu;
   logic [R2_W-1:0] r2;
   logic [THRESHOLD_W-1:0] threshold;
+  logic restart;
   logic [LENGTH_W-1:0] active_length;
+  logic [1:0] measured_filter;
 
   fde_ring u_ring (
     .ring_clk      (ring_clk),
@@ -115,7 +117,8 @@
     .config_valid  (config_valid),
     .mu            (mu),
     .r2            (r2),
-    .threshold     (threshold)
+    .threshold     (threshold),
+    .restart       (restart)
   );
 
   // program
@@ -125,6 +128,7 @@
   logic busy;
   logic window_done;
   logic window_bank;
+  logic [1:0] load_k0;
 
   fde_sequencer u_sequencer (
     .clk           (clk),
@@ -133,11 +137,13 @@
     .window_bank   (window_bank),
     .config_valid  (config_valid),
     .active_length (active_length),
+    .measured_filter (measured_filter),
     .ready         (ready),
     .apply         (apply),
     .symbols_begin (symbols_begin),
     .busy          (busy),
-    .control       (control)
+    .control       (control),
+    .load_k0       (load_k0)
   );
 
   // the operand and fold registers hold no state between slots, so their clock stops
@@ -197,6 +203,8 @@
     .control     (control),
     .step_low    (lane_result[LANES-2]),
     .lane_result (lane_result[LANES-1]),
+    .restart     (restart),
+    .load_k0     (load_k0),
     .distributed (coef_distributed),
     .kept        (coef_kept),
     .energy      (energy)
@@ -239,6 +247,7 @@
     .filter     (control.tail_filter),
     .write_data (rf_read_data[5:4]),
     .mu_high    (mu[MU_W-1 -: 4]),
+    .restart    (restart),
     .tail       (tail)
   );
 
@@ -335,8 +344,10 @@
     .lag_index   (control.lag_index),
     .energy      (energy),
     .threshold   (threshold),
+    .restart     (restart),
     .length      (active_length),
-    .length_done ()
+    .length_done (),
+    .measured_filter (measured_filter)
   );
 
   // symbols
diff -ruN a/rtl/fde_job_drain.sv b/rtl/fde_job_drain.sv
--- a/rtl/fde_job_drain.sv
+++ b/rtl/fde_job_drain.sv
@@ -10,7 +10,8 @@
   input  logic [1:0] filter,
   input  logic [1:0] k0,
 
-  output control_t control
+  output control_t control,
+  output logic [1:0] load_k0
 );
 
   // forward (step) or energy sub-transform k0 in one register block, drained by the
@@ -196,5 +197,16 @@
       end
     end
   end
+
+  // No control field carries k0 to the coefficient unit, so the job's k0 is taken from the
+  // token whose load, set one cycle ago, is in this cycle. Loads never meet, so one token matches.
+  always_comb begin
+    load_k0 = '0;
+    for (int p = LEAD + 19; p < DEPTH; p += 2) begin
+      if (token[p].valid) begin
+        load_k0 = load_k0 | token[p].k0;
+      end
+    end
+  end
 
 endmodule
diff -ruN a/rtl/fde_pkg.sv b/rtl/fde_pkg.sv
--- a/rtl/fde_pkg.sv
+++ b/rtl/fde_pkg.sv
@@ -89,4 +89,8 @@
   parameter int LENGTH_W = 6;
   parameter int RING_W = 64;
 
+  // held fields, with restart above mu, R2 and T
+  parameter int CONFIG_W = MU_W + R2_W + THRESHOLD_W + 1;
+  parameter int RESTART_BIT = 56;
+
 endpackage
diff -ruN a/rtl/fde_ring.sv b/rtl/fde_ring.sv
--- a/rtl/fde_ring.sv
+++ b/rtl/fde_ring.sv
@@ -10,7 +10,7 @@
   output logic [1:0] ring_out_cmd,
 
   output logic config_req,
-  output logic [MU_W+R2_W+THRESHOLD_W-1:0] config_data,
+  output logic [CONFIG_W-1:0] config_data,
   input  logic config_ack,
   input  logic reload_req,
 
@@ -20,7 +20,6 @@
   output logic length_valid
 );
 
-  localparam int CONFIG_W = MU_W + R2_W + THRESHOLD_W;
   localparam int PAD_W = RING_W - LENGTH_W - CONFIG_W;
 
   logic shift;
@@ -46,7 +45,7 @@
     if (!ring_rst_n) begin
       shift_reg <= '0;
     end else if (capture) begin
-      shift_reg <= {{PAD_W{1'b0}}, length_copy, held};
+      shift_reg <= {{PAD_W{1'b0}}, held[CONFIG_W-1], length_copy, held[CONFIG_W-2:0]};
     end else if (shift) begin
       shift_reg <= {shift_reg[RING_W-2:0], ring_in_data};
     end
@@ -68,7 +67,7 @@
     if (!ring_rst_n) begin
       held <= '0;
     end else if (update) begin
-      held <= shift_reg[CONFIG_W-1:0];
+      held <= {shift_reg[RESTART_BIT], shift_reg[CONFIG_W-2:0]};
     end
   end
 
diff -ruN a/rtl/fde_sequencer.sv b/rtl/fde_sequencer.sv
--- a/rtl/fde_sequencer.sv
+++ b/rtl/fde_sequencer.sv
@@ -10,12 +10,14 @@
   input  logic window_bank,
   input  logic config_valid,
   input  logic [LENGTH_W-1:0] active_length,
+  input  logic [1:0] measured_filter,
 
   output logic ready,
   output logic apply,
   output logic symbols_begin,
   output logic busy,
-  output control_t control
+  output control_t control,
+  output logic [1:0] load_k0
 );
 
   localparam logic [3:0] NO_CHUNK = 4'd8;
@@ -87,7 +89,6 @@
 
   // window and adaptation cadence
   logic [2:0] window_phase;
-  logic [1:0] period;
   logic slot_window;
   logic slot_bank;
   logic slot_adapting;
@@ -111,7 +112,6 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       window_phase <= '0;
-      period <= '0;
       slot_window <= 1'b0;
       slot_chunk <= NO_CHUNK;
       next_chunk <= NO_CHUNK;
@@ -127,11 +127,10 @@
           window_phase <= window_phase + 3'd1;
         end
         if (start_window && window_phase == 3'd0) begin
-          period <= period + 2'd1;
           next_chunk <= 4'd1;
           apply <= 1'b1;
           length_in_force <= active_length;
-          energy_filter <= period;
+          energy_filter <= measured_filter;
         end else if (chunk_now != NO_CHUNK) begin
           next_chunk <= chunk_now == 4'd7 ? NO_CHUNK : chunk_now + 4'd1;
         end
@@ -287,7 +286,8 @@
     .energy  (entry.kind == JOB_ENERGY),
     .filter  (entry.kind == JOB_ENERGY ? energy_filter : entry.filter),
     .k0      (entry.index[1:0]),
-    .control (drain_control)
+    .control (drain_control),
+    .load_k0 (load_k0)
   );
 
   fde_job_energy_pass u_energy_pass (
diff -ruN a/rtl/fde_tail_store.sv b/rtl/fde_tail_store.sv
--- a/rtl/fde_tail_store.sv
+++ b/rtl/fde_tail_store.sv
@@ -10,6 +10,7 @@
   input  logic [1:0] filter,
   input  logic [1:0][2*DATA_W-1:0] write_data,
   input  logic [3:0] mu_high,
+  input  logic restart,
 
   output logic [1:0][2*DATA_W-1:0] tail
 );
@@ -35,7 +36,8 @@
       valid <= 1'b0;
       stored_filter <= '0;
     end else if (write) begin
-      valid <= 1'b1;
+      // a restarting adaptation stores no tail
+      valid <= !restart;
       stored_filter <= filter;
     end
   end
@@ -70,7 +72,7 @@
     return wide[DATA_W-1:0];
   endfunction
 
-  // scaled read, a cycle ahead of the operand cycle; zero for the other filters or before the first write
+  // scaled read, a cycle ahead of the operand cycle; zero for the other filters or while no tail is stored
   always_ff @(posedge clk) begin
     if (read) begin
       for (int bank = 0; bank < 2; bank++) begin
diff -ruN a/rtl/fde_tap_energy.sv b/rtl/fde_tap_energy.sv
--- a/rtl/fde_tap_energy.sv
+++ b/rtl/fde_tap_energy.sv
@@ -10,9 +10,11 @@
   input  logic [LAG_W-1:0] lag_index,
   input  logic [3:0][ENERGY_W-1:0] energy,
   input  logic [THRESHOLD_W-1:0] threshold,
+  input  logic restart,
 
   output logic [LENGTH_W-1:0] length,
-  output logic length_done
+  output logic length_done,
+  output logic [1:0] measured_filter
 );
 
   localparam int NEED_W = 5;
@@ -81,7 +83,7 @@
 
   assign clamped = widest < NEED_W'(4) ? NEED_W'(4) : widest > NEED_W'(16) ? NEED_W'(16) : widest;
 
-  // adaptations since reset, counted modulo 64
+  // adaptations since reset or restart, counted modulo 64
   logic [ADAPTATION_W-1:0] adaptations;
   logic [ADAPTATION_W-1:0] adaptations_next;
 
@@ -99,8 +101,15 @@
       if (done_2) begin
         adaptations <= adaptations_next;
         length <= adaptations_next[5:3] == 3'd0 ? LENGTH_W'(32) : {clamped, 1'b0};
+        if (restart) begin
+          adaptations <= '0;
+          length <= LENGTH_W'(32);
+        end
       end
     end
   end
 
+  // the next adaptation measures filter a mod 4
+  assign measured_filter = adaptations[1:0];
+
 endmodule
