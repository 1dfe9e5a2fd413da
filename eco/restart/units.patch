diff -ruN a/tests/units/core/fde_tail_store_tb.sv b/tests/units/core/fde_tail_store_tb.sv
--- a/tests/units/core/fde_tail_store_tb.sv
+++ b/tests/units/core/fde_tail_store_tb.sv
@@ -12,6 +12,7 @@
   logic [1:0] filter;
   logic [1:0][2*DATA_W-1:0] write_data;
   logic [3:0] mu_high;
+  logic restart;
   logic [1:0][2*DATA_W-1:0] tail;
 
   logic [VECTOR_W-1:0] vectors [DEPTH];
@@ -28,8 +29,8 @@
       checked++;
       if (tail !== vector[47:0]) begin
         if (errors < 20) begin
-          $display("FAIL cycle %0d read %b address %0d filter %0d: %h, expected %h",
-                   count - 1, vector[118], vector[117:114], vector[113:112], tail, vector[47:0]);
+          $display("FAIL cycle %0d read %b address %0d filter %0d restart %b: %h, expected %h",
+                   count - 1, vector[118], vector[117:114], vector[113:112], vector[121], tail, vector[47:0]);
         end
         errors++;
       end
@@ -48,6 +49,7 @@
         check(vectors[count-1]);
       end
       rst_n = !vectors[count][120];
+      restart = vectors[count][121];
       write = vectors[count][119];
       read = vectors[count][118];
       address = vectors[count][117:114];
diff -ruN a/tests/units/core/fde_tap_energy_tb.sv b/tests/units/core/fde_tap_energy_tb.sv
--- a/tests/units/core/fde_tap_energy_tb.sv
+++ b/tests/units/core/fde_tap_energy_tb.sv
@@ -1,7 +1,7 @@
 module fde_tap_energy_tb;
   import fde_pkg::*;
 
-  localparam int VECTOR_W = 120;
+  localparam int VECTOR_W = 128;
   localparam int DEPTH = 32768;
   localparam int LATENCY = 3;
 
@@ -13,37 +13,45 @@
   logic [4:0] lag_index;
   logic [3:0][15:0] energy;
   logic [15:0] threshold;
+  logic restart = 1'b0;
   logic [5:0] length;
   logic length_done;
+  logic [1:0] measured_filter;
 
   logic [VECTOR_W-1:0] vectors [DEPTH];
   int count;
   int errors;
   int sweeps;
+  int restarts;
 
   fde_tap_energy dut (.*);
 
   always #0.5 clk = ~clk;
 
   // vector n holds the outputs expected LATENCY cycles after it is applied
-  task automatic check(input logic [VECTOR_W-1:0] vector);
-    if (length_done !== vector[8] || length !== vector[5:0]) begin
+  task automatic check(input int n);
+    logic [VECTOR_W-1:0] vector;
+    vector = vectors[n];
+    if (length_done !== vector[8] || length !== vector[5:0] || measured_filter !== vector[117:116]) begin
       if (errors < 20) begin
-        $display("FAIL cycle %0d: done %b length %0d, expected %b %0d", count, length_done, length, vector[8], vector[5:0]);
+        $display("FAIL cycle %0d: done %b length %0d filter %0d, expected %b %0d %0d", count, length_done, length,
+                 measured_filter, vector[8], vector[5:0], vector[117:116]);
       end
       errors++;
     end
     sweeps += int'(length_done === 1'b1);
+    restarts += int'(length_done === 1'b1 && n + 2 < count && vectors[n+2][120] === 1'b1);
   endtask
 
   initial begin
     $readmemh("tests/cases/units/tap_energy.hex", vectors);
     errors = 0;
     sweeps = 0;
+    restarts = 0;
     repeat (3) @(negedge clk);
     rst_n = 1'b1;
-    if (length !== 6'd32 || length_done !== 1'b0) begin
-      $display("FAIL after reset: length %0d done %b", length, length_done);
+    if (length !== 6'd32 || length_done !== 1'b0 || measured_filter !== 2'd0) begin
+      $display("FAIL after reset: length %0d done %b filter %0d", length, length_done, measured_filter);
       errors++;
     end
 
@@ -51,7 +59,7 @@
     while (count < DEPTH && vectors[count][VECTOR_W-1 -: 4] === 4'h1) begin
       @(negedge clk);
       if (count >= LATENCY) begin
-        check(vectors[count-LATENCY]);
+        check(count - LATENCY);
       end
       rst_n = vectors[count][115:112] != 4'h1;
       lag_valid = vectors[count][111:108] == 4'h1;
@@ -60,20 +68,26 @@
       lag_index = vectors[count][96:92];
       energy = vectors[count][91:28];
       threshold = vectors[count][27:12];
+      restart = vectors[count][120];
       count++;
     end
     lag_valid = 1'b0;
     for (int n = count - LATENCY; n < count; n++) begin
       @(negedge clk);
-      check(vectors[n]);
+      check(n);
     end
 
     if (count < LATENCY) begin
       $display("FAIL %0d vectors read", count);
       errors++;
     end
+    if (restarts == 0) begin
+      $display("FAIL no sweep with restart");
+      errors++;
+    end
     if (errors == 0) begin
-      $display("PASS fde_tap_energy: %0d sweeps, %0d cycles", sweeps, count);
+      $display("PASS fde_tap_energy: %0d sweeps, %0d cycles, %0d with restart high when sampled", sweeps, count,
+               restarts);
       $finish;
     end else begin
       $display("FAIL fde_tap_energy: %0d errors in %0d cycles", errors, count);
diff -ruN a/tests/units/core/gen_tail_store.py b/tests/units/core/gen_tail_store.py
--- a/tests/units/core/gen_tail_store.py
+++ b/tests/units/core/gen_tail_store.py
@@ -1,5 +1,6 @@
 #!/usr/bin/env python3
-"""Vectors for the tail store: both banks written from read ports 4 and 5, scaled reads for the constraint jobs."""
+"""Vectors for the tail store: both banks written from read ports 4 and 5, scaled reads for the constraint jobs,
+and writes of a restarting adaptation, which leave the store empty."""
 
 import random
 
@@ -36,7 +37,7 @@
     def data():
         return (value(), value())
 
-    def cycle(reset, write, read, address, filt, value, mu):
+    def cycle(reset, write, read, address, filt, value, mu, restart=0):
         nonlocal valid, stored_filter, shift
         expected = list(output)
         if read:
@@ -51,25 +52,25 @@
             valid = False
             stored_filter = 0
         elif write:
-            valid = True
+            valid = not restart
             stored_filter = filt
         shift = tail_shift(mu)
         output[:] = expected
         known = 1 if None not in output else 0
-        fields = [(1, 4), (known, 4), (0, 3), (reset, 1), (write, 1), (read, 1), (address, 4), (filt, 2), (value[1], 24),
+        fields = [(1, 4), (known, 4), (0, 2), (restart, 1), (reset, 1), (write, 1), (read, 1), (address, 4), (filt, 2), (value[1], 24),
                   (value[0], 24), (mu, 16)]
         for bank in (1, 0):
             high, low = output[bank] if output[bank] is not None else (0, 0)
             fields += [(high, 12), (low, 12)]
         words.append(pack(fields))
 
-    def fill(filt, mu):
+    def fill(filt, mu, restart=0):
         for address in rng.sample(range(16), 16):
-            cycle(0, 1, 0, address, filt, data(), mu)
+            cycle(0, 1, 0, address, filt, data(), mu, restart)
 
-    def reads(count, mu, filters=range(4)):
+    def reads(count, mu, filters=range(4), restart=0):
         for _ in range(count):
-            cycle(0, 0, 1, rng.randrange(16), rng.choice(list(filters)), (0, 0), mu)
+            cycle(0, 0, 1, rng.randrange(16), rng.choice(list(filters)), (0, 0), mu, restart)
 
     cycle(1, 0, 0, 0, 0, (0, 0), 0)
     cycle(1, 0, 0, 0, 0, (0, 0), 65535)
@@ -79,17 +80,36 @@
         fill(filt, mu)
         reads(12, mu, [filt])
         reads(6, mu)
+    # a restarting adaptation's writes read as zero until a write without restart, and restart
+    # on reads or idle cycles changes nothing
+    for mu in (65535, 4096, 0):
+        filt = rng.randrange(4)
+        fill(filt, mu)
+        reads(6, mu, [filt], restart=1)
+        cycle(0, 0, 0, 0, filt, data(), mu, 1)
+        reads(6, mu, [filt])
+        cycle(0, 1, 0, rng.randrange(16), filt, data(), mu, 1)
+        reads(12, mu, [filt])
+        fill(rng.randrange(4), mu, restart=1)
+        reads(12, mu)
+        cycle(0, 1, 0, rng.randrange(16), filt, data(), mu)
+        reads(12, mu, [filt])
+    fill(0, 65535)
+    cycle(0, 1, 0, 3, 0, data(), 65535, 1)
+    cycle(1, 0, 0, 0, 0, (0, 0), 65535)
+    reads(8, 65535, [0])
     for _ in range(400):
         mu = rng.choice([65535, 40000, 20000, 9000, 5000, 3000, 0, rng.randrange(65536)])
         kind = rng.random()
         if kind < 0.02:
             cycle(1, 0, 0, 0, 0, (0, 0), mu)
         elif kind < 0.35:
-            cycle(0, 1, 0, rng.randrange(16), rng.randrange(4), data(), mu)
+            cycle(0, 1, 0, rng.randrange(16), rng.randrange(4), data(), mu, int(rng.random() < 0.2))
         elif kind < 0.9:
-            cycle(0, 0, 1, rng.randrange(16), rng.choice([stored_filter, rng.randrange(4)]), (0, 0), mu)
+            cycle(0, 0, 1, rng.randrange(16), rng.choice([stored_filter, rng.randrange(4)]), (0, 0), mu,
+                  int(rng.random() < 0.2))
         else:
-            cycle(0, 0, 0, rng.randrange(16), rng.randrange(4), data(), mu)
+            cycle(0, 0, 0, rng.randrange(16), rng.randrange(4), data(), mu, int(rng.random() < 0.5))
     reads(6, 65535)
 
     write_vectors("tail_store.hex", "gen_tail_store.py", words, 132)
diff -ruN a/tests/units/core/gen_tap_energy.py b/tests/units/core/gen_tap_energy.py
--- a/tests/units/core/gen_tap_energy.py
+++ b/tests/units/core/gen_tap_energy.py
@@ -1,5 +1,5 @@
 #!/usr/bin/env python3
-"""Vectors for the tap-energy unit: summed profiles, threshold and active length."""
+"""Vectors for the tap-energy unit: summed profiles, threshold, active length, adaptation count and restart."""
 
 import random
 
@@ -22,23 +22,36 @@
     words = []
     length = 32
     adaptations = 0
+    restarts = 0
 
-    def cycle(valid, first, last, lag, energy, threshold, done, reset=0):
-        words.append(pack([(1, 4), (reset, 4), (valid, 4), (first, 4), (last, 4), (lag, 8)]
+    # the unit samples restart two cycles after the last lag
+    held_restart = []
+
+    def cycle(valid, first, last, lag, energy, threshold, done, reset=0, restart=0):
+        if held_restart:
+            restart = held_restart.pop(0)
+        words.append(pack([(1, 4), (restart, 4), (adaptations % 4, 4), (reset, 4), (valid, 4), (first, 4), (last, 4),
+                           (lag, 8)]
                           + [(e, 16) for e in reversed(energy)]
                           + [(threshold, 16), (done, 4), (length, 8)]))
 
-    def sweep(profiles, threshold, gaps=0.0):
-        nonlocal length, adaptations
+    def sweep(profiles, threshold, gaps=0.0, restart=0, restart_before=0):
+        nonlocal length, adaptations, restarts
         sums = [sum(p[lag] for p in profiles) for lag in range(32)]
         for lag in range(32):
             while rng.random() < gaps:
-                cycle(0, 0, 0, 0, [0] * 4, threshold, 0)
+                cycle(0, 0, 0, 0, [0] * 4, threshold, 0, restart=restart_before)
             last = lag == 31
             if last:
                 adaptations += 1
                 length = length_in_force(adaptations, active_length(sums, threshold))
-            cycle(1, int(lag == 0), int(last), lag, [p[lag] for p in profiles], threshold, int(last))
+                if restart:
+                    adaptations = 0
+                    length = 32
+                    restarts += 1
+            cycle(1, int(lag == 0), int(last), lag, [p[lag] for p in profiles], threshold, int(last),
+                  restart=restart_before)
+        held_restart[:] = [restart_before, restart]
 
     def flat(value):
         return [[value] * 32 for _ in range(4)]
@@ -57,16 +70,16 @@
             short_sweep()
         sweep(profiles, threshold, gaps)
 
-    def reset():
+    def reset(restart=0):
         nonlocal length, adaptations
         for _ in range(2):
-            cycle(0, 0, 0, 0, [0] * 4, 0, 0)
+            cycle(0, 0, 0, 0, [0] * 4, 0, 0, restart=restart)
         length = 32
         adaptations = 0
         for _ in range(2):
-            cycle(0, 0, 0, 0, [0] * 4, 0, 0)
+            cycle(0, 0, 0, 0, [0] * 4, 0, 0, restart=restart)
         for _ in range(2):
-            cycle(0, 0, 0, 0, [0] * 4, 0, 0, reset=1)
+            cycle(0, 0, 0, 0, [0] * 4, 0, 0, reset=1, restart=restart)
 
     # after reset only a unit tap at lag 16 holds energy: computed 8, in force 32
     unit = flat(0)
@@ -117,8 +130,41 @@
     for _ in range(4):
         cycle(0, 0, 0, 0, [0] * 4, 0, 0)
 
-    write_vectors("tap_energy.hex", "gen_tap_energy.py", words, 120)
-    print(f"tap_energy: {len(words)} cycles, {adaptations} sweeps since the last reset")
+    # restarts: high only in the sampled cycle, from a short length, with a computed length of 32, twice
+    # in a row, at the wrap of the count and from every count modulo 4; high in every cycle but the
+    # sampled one does nothing
+    while not 10 <= (adaptations + 1) % 64 <= 60:
+        short_sweep()
+    short_sweep()
+    sweep(flat(0), 1, restart=1)
+    for _ in range(9):
+        short_sweep()
+    sweep(flat(65535), 0, restart=1, gaps=0.2)
+    sweep(flat(0), 1, restart=1, restart_before=1)
+    for _ in range(7):
+        short_sweep()
+    sweep(flat(0), 1, restart_before=1)
+    short_sweep()
+    for _ in range(9):
+        short_sweep()
+    while (adaptations + 1) % 64 != 0:
+        short_sweep()
+    sweep(flat(0), 1, restart=1)
+    for offset in range(4):
+        for _ in range(8 + offset):
+            short_sweep()
+        sweep(flat(0), 1, restart=1)
+    for _ in range(9):
+        short_sweep()
+
+    # a reset while restart is high
+    reset(restart=1)
+    sweep(unit, 1000, restart_before=1)
+    for _ in range(4):
+        cycle(0, 0, 0, 0, [0] * 4, 0, 0)
+
+    write_vectors("tap_energy.hex", "gen_tap_energy.py", words, 128)
+    print(f"tap_energy: {len(words)} cycles, {adaptations} sweeps since the last reset, {restarts} restarts")
 
 
 if __name__ == "__main__":
diff -ruN a/tests/units/periph/tb_ring_cdc.sv b/tests/units/periph/tb_ring_cdc.sv
--- a/tests/units/periph/tb_ring_cdc.sv
+++ b/tests/units/periph/tb_ring_cdc.sv
@@ -2,8 +2,6 @@
 
   import fde_pkg::*;
 
-  localparam int CONFIG_W = MU_W + R2_W + THRESHOLD_W;
-
   logic clk;
   logic ring_clk;
   logic rst_pin_n;
@@ -31,6 +29,7 @@
   logic [MU_W-1:0] mu;
   logic [R2_W-1:0] r2;
   logic [THRESHOLD_W-1:0] threshold;
+  logic restart;
 
   int errors;
   int phase_ps;
@@ -101,7 +100,8 @@
     .config_valid(config_valid),
     .mu(mu),
     .r2(r2),
-    .threshold(threshold)
+    .threshold(threshold),
+    .restart(restart)
   );
 
   // the core side of the length, as the tap-energy unit drives it
@@ -177,8 +177,14 @@
 
   function automatic logic [RING_W-1:0] ring_word(logic [MU_W-1:0] word_mu, logic [R2_W-1:0] word_r2,
                                                   logic [THRESHOLD_W-1:0] word_t,
-                                                  logic [LENGTH_W-1:0] word_length);
-    return {8'b0, word_length, word_t, word_r2, word_mu};
+                                                  logic [LENGTH_W-1:0] word_length,
+                                                  logic word_restart = 1'b0);
+    return {7'b0, word_restart, word_length, word_t, word_r2, word_mu};
+  endfunction
+
+  // held fields as the ring word carries them, restart in bit 56
+  function automatic logic [RING_W-1:0] ring_config(logic [CONFIG_W-1:0] fields);
+    return {7'b0, fields[CONFIG_W-1], 6'b0, fields[CONFIG_W-2:0]};
   endfunction
 
   task automatic check(string what, logic [RING_W-1:0] seen, logic [RING_W-1:0] expected);
@@ -290,7 +296,7 @@
   endtask
 
   task automatic check_in_force(string what, logic [CONFIG_W-1:0] expected);
-    check({what, " in force"}, RING_W'({threshold, r2, mu}), RING_W'(expected));
+    check({what, " in force"}, RING_W'({restart, threshold, r2, mu}), RING_W'(expected));
   endtask
 
   task automatic core_reset_pulse(int tenths_ns);
@@ -301,11 +307,13 @@
     rst_pin_n = 1'b1;
   endtask
 
-  localparam logic [CONFIG_W-1:0] CONFIG_A = {16'h0456, 18'h2abcd, 16'h1234};
-  localparam logic [CONFIG_W-1:0] CONFIG_B = {16'h7001, 18'h00e11, 16'h0042};
-  localparam logic [CONFIG_W-1:0] CONFIG_C = {16'h0200, 18'h3ffff, 16'hffff};
-  localparam logic [CONFIG_W-1:0] CONFIG_D = {16'h0011, 18'h10000, 16'h0100};
-  localparam logic [CONFIG_W-1:0] CONFIG_E = {16'h0c0c, 18'h0a0a0, 16'h5555};
+  localparam logic [CONFIG_W-1:0] CONFIG_A = {1'b0, 16'h0456, 18'h2abcd, 16'h1234};
+  localparam logic [CONFIG_W-1:0] CONFIG_B = {1'b0, 16'h7001, 18'h00e11, 16'h0042};
+  localparam logic [CONFIG_W-1:0] CONFIG_C = {1'b0, 16'h0200, 18'h3ffff, 16'hffff};
+  localparam logic [CONFIG_W-1:0] CONFIG_D = {1'b0, 16'h0011, 18'h10000, 16'h0100};
+  localparam logic [CONFIG_W-1:0] CONFIG_E = {1'b0, 16'h0c0c, 18'h0a0a0, 16'h5555};
+  localparam logic [CONFIG_W-1:0] CONFIG_R = {1'b1, 16'h0101, 18'h00202, 16'h0303};
+  localparam logic [CONFIG_W-1:0] CONFIG_S = {1'b0, 16'h0101, 18'h00202, 16'h0303};
 
   initial begin
     logic [RING_W-1:0] word;
@@ -377,8 +385,8 @@
     check("readback with L 20", word, ring_word(16'h1234, 18'h2abcd, 16'h0456, 20));
 
     // update while a transfer is in flight: the last one arrives
-    shifted = {CONFIG_B[CONFIG_W-2:0], 1'b1};
-    ring_write(RING_W'(CONFIG_B));
+    shifted = {1'b0, CONFIG_B[CONFIG_W-3:0], 1'b1};
+    ring_write(ring_config(CONFIG_B));
     ring_command(RING_SHIFT, 1'b1);
     ring_command(RING_UPDATE, 1'b0);
     ring_idle(1);
@@ -391,7 +399,7 @@
 
     // update at the edge where a ring reset takes effect: ignored, the core keeps its fields
     kept = u_cdc.staging;
-    ring_write_reset(RING_W'(CONFIG_C), 2);
+    ring_write_reset(ring_config(CONFIG_C), 2);
     ring_read(word);
     check("capture in the first cycle after ring reset", word, '0);
     ring_idle(20);
@@ -399,12 +407,12 @@
     check("config_valid after ring reset", RING_W'(config_valid), 1);
 
     // update one cycle before a ring reset takes effect: the reset clears it before its request
-    ring_write_reset(RING_W'(CONFIG_E), 1);
+    ring_write_reset(ring_config(CONFIG_E), 1);
     ring_idle(20);
     check("staging after an update one cycle before a ring reset", RING_W'(u_cdc.staging), RING_W'(kept));
 
     // update two cycles before: its request is up when the reset takes effect, and the core takes it
-    ring_write_reset(RING_W'(CONFIG_A), 0);
+    ring_write_reset(ring_config(CONFIG_A), 0);
     ring_idle(20);
     check("staging after an update two cycles before a ring reset", RING_W'(u_cdc.staging), RING_W'(CONFIG_A));
     kept = CONFIG_A;
@@ -435,7 +443,7 @@
     end
 
     // ring reset with the request up and the core running: taken whole or not at all
-    ring_write(RING_W'(CONFIG_C));
+    ring_write(ring_config(CONFIG_C));
     wait (config_req === 1'b1);
     @(negedge ring_clk);
     #0.4;
@@ -454,7 +462,7 @@
     end
 
     // core reset after one update, then the reload
-    ring_write(RING_W'(CONFIG_D));
+    ring_write(ring_config(CONFIG_D));
     wait_staging("update D", CONFIG_D, 100);
     apply_config();
     core_reset_pulse(30);
@@ -476,9 +484,9 @@
     wait_ring_length("L after core reset", 6'd32, 400);
 
     // core reset after two updates
-    ring_write(RING_W'(CONFIG_E));
+    ring_write(ring_config(CONFIG_E));
     wait_staging("update E", CONFIG_E, 100);
-    ring_write(RING_W'(CONFIG_A));
+    ring_write(ring_config(CONFIG_A));
     wait_staging("update A again", CONFIG_A, 100);
     @(negedge clk);
     active_length = 6'd14;
@@ -493,7 +501,7 @@
     // update during a core reset
     @(negedge clk);
     rst_pin_n = 1'b0;
-    ring_write(RING_W'(CONFIG_B));
+    ring_write(ring_config(CONFIG_B));
     ring_idle(10);
     check("held during core reset", RING_W'(u_ring.held), RING_W'(CONFIG_B));
     check("request waits for the core", RING_W'(config_req), 1);
@@ -506,7 +514,7 @@
     // ring reset withdraws a request that a core in reset could not take
     @(negedge clk);
     rst_pin_n = 1'b0;
-    ring_write(RING_W'(CONFIG_E));
+    ring_write(ring_config(CONFIG_E));
     ring_idle(3);
     check("request up during core reset", RING_W'(config_req), 1);
     ring_rst_pin_n = 1'b0;
@@ -546,6 +554,107 @@
       end
     end
 
+    // restart: bit 56 of an update, with the other spare bits and L ignored, held, read back,
+    // requested by the transfer and put in force by the next apply, which clears the request
+    wait_length_idle();
+    ring_write(ring_config(CONFIG_R) | {7'h7f, 1'b0, 6'h2a, 50'b0});
+    wait_staging("update with restart", CONFIG_R, 100);
+    check("held restart", RING_W'(u_ring.held), RING_W'(CONFIG_R));
+    check("restart request after its transfer", RING_W'(u_cdc.restart_request), 1);
+    check("restart before its apply", RING_W'(restart), 0);
+    ring_read(word);
+    check("readback of restart", word, ring_word(16'h0303, 18'h00202, 16'h0101, 32, 1'b1));
+    apply_config();
+    check_in_force("restart", CONFIG_R);
+    check("restart request after its apply", RING_W'(u_cdc.restart_request), 0);
+    apply_config();
+    check_in_force("restart still in staging", CONFIG_R);
+
+    // an update that clears restart sets no request and takes effect at the next apply
+    ring_write(ring_config(CONFIG_S));
+    wait_staging("update that clears restart", CONFIG_S, 100);
+    check("no request from a cleared restart", RING_W'(u_cdc.restart_request), 0);
+    check_in_force("restart until the next apply", CONFIG_R);
+    apply_config();
+    check_in_force("cleared restart", CONFIG_S);
+    ring_read(word);
+    check("readback of a cleared restart", word, ring_word(16'h0303, 18'h00202, 16'h0101, 32));
+
+    // set and cleared again before an apply: the request restarts that one adaptation
+    ring_write(ring_config(CONFIG_R));
+    wait_staging("set before the apply", CONFIG_R, 100);
+    ring_write(ring_config(CONFIG_S));
+    wait_staging("cleared before the apply", CONFIG_S, 100);
+    check("request after a set and a clear", RING_W'(u_cdc.restart_request), 1);
+    apply_config();
+    check_in_force("set and cleared before the apply", {1'b1, CONFIG_S[CONFIG_W-2:0]});
+    apply_config();
+    check_in_force("apply after the restarting one", CONFIG_S);
+
+    // a transfer with restart taken at the edge of an apply waits for the next apply
+    ring_write(ring_config(CONFIG_R));
+    @(negedge clk);
+    while (!u_cdc.take) @(negedge clk);
+    apply = 1'b1;
+    @(negedge clk);
+    apply = 1'b0;
+    check_in_force("apply at the edge that takes restart", CONFIG_S);
+    check("request after a restart taken at an apply", RING_W'(u_cdc.restart_request), 1);
+    apply_config();
+    check_in_force("restart taken at an apply", CONFIG_R);
+
+    // a clearing transfer taken at the edge of an apply leaves that apply restarting
+    ring_write(ring_config(CONFIG_S));
+    wait_staging("clear before a set", CONFIG_S, 100);
+    apply_config();
+    ring_write(ring_config(CONFIG_R));
+    wait_staging("set before a clear at an apply", CONFIG_R, 100);
+    ring_write(ring_config(CONFIG_S));
+    @(negedge clk);
+    while (!u_cdc.take) @(negedge clk);
+    apply = 1'b1;
+    @(negedge clk);
+    apply = 1'b0;
+    check_in_force("clear taken at an apply", CONFIG_R);
+    check("request after a clear taken at an apply", RING_W'(u_cdc.restart_request), 0);
+    check("staging after a clear taken at an apply", RING_W'(u_cdc.staging), RING_W'(CONFIG_S));
+    apply_config();
+    check_in_force("after a clear taken at an apply", CONFIG_S);
+
+    // a core reset clears the request and the restart in force, and the reload brings the held restart
+    ring_write(ring_config(CONFIG_R));
+    wait_staging("restart before a core reset", CONFIG_R, 100);
+    core_reset_pulse(30);
+    wait (rst_n === 1'b0);
+    @(negedge clk);
+    check("request in core reset", RING_W'(u_cdc.restart_request), 0);
+    check("restart in force in core reset", RING_W'(restart), 0);
+    wait (rst_n === 1'b1);
+    wait_staging("reload with restart held", CONFIG_R, 200);
+    check("request after the reload", RING_W'(u_cdc.restart_request), 1);
+    apply_config();
+    check_in_force("reload with restart held", CONFIG_R);
+    wait_ring_length("L after the core reset with restart", 6'd32, 400);
+    wait_length_idle();
+
+    // a ring reset that withdraws the clearing update leaves restart in staging and reads zero
+    ring_write_reset(ring_config(CONFIG_S), 2);
+    ring_idle(20);
+    check("staging after a withdrawn clear", RING_W'(u_cdc.staging), RING_W'(CONFIG_R));
+    ring_read(word);
+    check("readback after a withdrawn clear", word, ring_word(0, 0, 0, 32));
+    apply_config();
+    check_in_force("restart after a withdrawn clear", CONFIG_R);
+
+    // the 32 that a restart forces is pushed when it differs from the last pushed length
+    @(negedge clk);
+    active_length = 6'd20;
+    wait_ring_length("L of 20 before a restart", 6'd20, 200);
+    wait_length_idle();
+    @(negedge clk);
+    active_length = 6'd32;
+    wait_ring_length("L of 32 after a restart", 6'd32, 200);
+
     ring_idle(5);
     if (errors == 0) begin
       $display("PASS tb_ring_cdc phase %0d ps", phase_ps);
