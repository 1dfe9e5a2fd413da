--- a/design.json
+++ b/design.json
@@ -69,7 +69,8 @@
     ],
     "inc": [],
     "data": [
-      "tests/cases/bench"
+      "tests/cases/bench",
+      "tests/cases/restart"
     ],
     "seconds": 40,
     "timescale": "1ns/1ps",
@@ -83,7 +84,9 @@
       "+test=window_errors",
       "+test=saturation",
       "+test=active_length",
-      "+test=step_size"
+      "+test=step_size",
+      "+test=restart",
+      "+test=restart_requests"
     ]
   },
   "spec": "doc/specification.rst",
--- a/tb/fde_tb.sv
+++ b/tb/fde_tb.sv
@@ -28,6 +28,8 @@
   localparam int OP_IDLE = 4;
   localparam int OP_RESET = 5;
 
+  localparam int RESTART_BIT = 56;
+
   logic clk = 1'b0;
   logic rst_n = 1'b1;
   logic ring_clk = 1'b0;
@@ -79,6 +81,7 @@
   int reset_count = 0;
   int symbol_base = 0;
   int block_count = 0;
+  bit restart_field = 1'b0;
 
   int cycle = 0;
   int errors = 0;
@@ -113,10 +116,11 @@
   realtime pin_rise = 0.0;
   bit pin_request = 1'b0;
 
-  // expected ring side
+  // expected ring side; the held fields are restart over T, R2 and mu
   logic [63:0] ring_register = '0;
-  logic [49:0] ring_held = '0;
+  logic [50:0] ring_held = '0;
   logic [5:0] capture_length = '0;
+  logic [5:0] capture_other = '0;
   logic [1:0] expected_out_cmd = CMD_IDLE;
   logic expected_out_data = 1'b0;
   bit ring_checking = 1'b0;
@@ -124,6 +128,7 @@
   bit readback_shift = 1'b0;
   int readback_bits = 0;
   logic [63:0] readback_expected = '0;
+  logic [63:0] readback_other = '0;
   logic [63:0] readback_got = '0;
   int readbacks_checked = 0;
 
@@ -293,9 +298,11 @@
           ring_drive(CMD_UPDATE, noise[0]);
         end
         OP_CAPTURE: begin
+          // while a push of L may be landing, bits 13:8 give the other value allowed
           @(negedge ring_clk);
           ring_drive(CMD_CAPTURE, noise[0]);
           capture_length = data[5:0];
+          capture_other = data[14] ? data[13:8] : data[5:0];
         end
         OP_IDLE: begin
           repeat (count) begin
@@ -327,6 +334,59 @@
     ring_drive(CMD_IDLE, 1'b0);
   endtask
 
+  // The data of release 1.1 shift noise into bit 56, which an update takes as restart
+  // from release 1.2. Each bit of theirs that an update would take there is driven as
+  // zero, so those runs never set restart. The commands are followed as the ring side
+  // takes them, including the three around the fall of a ring reset.
+  int restart_origin [64];
+
+  task automatic take_command(input int index, input logic [1:0] command, input int bit_index);
+    int origin;
+    case (command)
+      CMD_SHIFT: begin
+        for (int position = 63; position > 0; position--)
+          restart_origin[position] = restart_origin[position - 1];
+        restart_origin[0] = 64 * index + bit_index;
+      end
+      CMD_UPDATE: begin
+        origin = restart_origin[RESTART_BIT];
+        if (origin >= 0)
+          vectors[ring_base + 2 * (origin / 64) + 1][origin % 64] = 1'b0;
+      end
+      CMD_CAPTURE: begin
+        for (int position = 0; position < 64; position++)
+          restart_origin[position] = -1;
+      end
+      default: ;
+    endcase
+  endtask
+
+  task automatic clear_restart_bits();
+    for (int position = 0; position < 64; position++)
+      restart_origin[position] = -1;
+    for (int index = 0; index < ring_count; index++) begin
+      logic [63:0] head;
+      logic [63:0] data;
+      head = vectors[ring_base + 2 * index];
+      data = vectors[ring_base + 2 * index + 1];
+      case (int'(head[63:56]))
+        OP_SHIFT: begin
+          for (int bit_index = int'(head[55:32]) - 1; bit_index >= 0; bit_index--)
+            take_command(index, CMD_SHIFT, bit_index);
+        end
+        OP_UPDATE: take_command(index, CMD_UPDATE, 0);
+        OP_CAPTURE: take_command(index, CMD_CAPTURE, 0);
+        OP_RESET: begin
+          for (int command = 0; command < 3; command++)
+            take_command(index, data[3 * command +: 2], 3 * command + 2);
+          for (int position = 0; position < 64; position++)
+            restart_origin[position] = -1;
+        end
+        default: ;
+      endcase
+    end
+  endtask
+
   // ring reset pin, moved apart from the commands
   initial begin
     forever begin
@@ -448,11 +508,12 @@
           readback_shift = readback_active;
         end
         CMD_UPDATE: begin
-          ring_held = ring_register[49:0];
+          ring_held = {ring_register[RESTART_BIT], ring_register[49:0]};
         end
         CMD_CAPTURE: begin
-          ring_register = {8'h00, capture_length, ring_held};
+          ring_register = {7'h00, ring_held[50], capture_length, ring_held[49:0]};
           readback_expected = ring_register;
+          readback_other = {7'h00, ring_held[50], capture_other, ring_held[49:0]};
           readback_active = 1'b1;
           readback_bits = 0;
         end
@@ -473,11 +534,12 @@
         if (readback_bits == 64) begin
           readback_active = 1'b0;
           readbacks_checked++;
-          if (readback_got !== readback_expected)
-            fail($sformatf("readback: expected %h got %h", readback_expected, readback_got));
+          if (readback_got !== readback_expected && readback_got !== readback_other)
+            fail($sformatf("readback: expected %h%s got %h", readback_expected,
+                           readback_other != readback_expected ? $sformatf(" or %h", readback_other) : "", readback_got));
           else
-            $display("cycle %0d: readback L %0d, mu %0d, R2 %0d, T %0d", cycle, readback_got[55:50],
-                     readback_got[15:0], readback_got[33:16], readback_got[49:34]);
+            $display("cycle %0d: readback L %0d, mu %0d, R2 %0d, T %0d, restart %0b", cycle, readback_got[55:50],
+                     readback_got[15:0], readback_got[33:16], readback_got[49:34], readback_got[RESTART_BIT]);
         end
       end
     end
@@ -485,13 +547,23 @@
 
   // run
   initial begin
+    string data_path;
+    int data_file;
     if (!$value$plusargs("test=%s", test_name)) begin
       fail("no run given, use +test=NAME");
       finish_run();
     end
-    $readmemh({"tests/cases/bench/", test_name, ".hex"}, vectors);
+
+    // the runs of release 1.2 have their own folder
+    data_path = {"tests/cases/restart/", test_name, ".hex"};
+    data_file = $fopen(data_path, "r");
+    if (data_file == 0)
+      data_path = {"tests/cases/bench/", test_name, ".hex"};
+    else
+      $fclose(data_file);
+    $readmemh(data_path, vectors);
     if (vectors[0] !== FORMAT) begin
-      fail($sformatf("no data for run %s in tests/cases/bench", test_name));
+      fail($sformatf("no data for run %s in tests/cases/restart or tests/cases/bench", test_name));
       finish_run();
     end
     print_figures = vectors[2][0];
@@ -505,12 +577,15 @@
     reset_count = int'(vectors[11]);
     symbol_base = int'(vectors[12]);
     block_count = int'(vectors[13]);
+    restart_field = vectors[14][0];
+    if (!restart_field)
+      clear_restart_bits();
     if (!$value$plusargs("window_cycles=%d", window_period))
       window_period = int'(vectors[1]);
     if (window_period > int'(vectors[1]))
       watchdog_cycle = watchdog_cycle + (window_period - int'(vectors[1])) * segment_count;
-    $display("run %s: window period %0d cycles, %0.3f ns clock, %0d windows expected",
-             test_name, window_period, period_ns, block_count);
+    $display("run %s: window period %0d cycles, %0.3f ns clock, %0d windows expected, data %s",
+             test_name, window_period, period_ns, block_count, data_path);
 
     stimulus_start = 1'b1;
     wait (windows_done && ring_done && resets_done);
--- a/tests/run_bench.sh
+++ b/tests/run_bench.sh
@@ -4,7 +4,7 @@
 
 root=$(cd "$(dirname "$0")/.." && pwd)
 out=${BENCH_OUT:-$root/build/bench}
-runs=${*:-workload core_reset ring_reset ring_drop updates spacing window_errors saturation active_length step_size}
+runs=${*:-workload core_reset ring_reset ring_drop updates spacing window_errors saturation active_length step_size restart restart_requests}
 cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
 cd "$root" || exit 1
 mkdir -p "$out/gate"
