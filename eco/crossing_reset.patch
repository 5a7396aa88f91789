--- a/rtl/eq_crossing.sv
+++ b/rtl/eq_crossing.sv
@@ -89,12 +89,11 @@
     .q     (acknowledge_sync)
   );
 
-  // Resets to "running", so an access in the first cycle after hresetn is not refused.
-  eq_sync #(
-    .RESET_VALUE (1'b1)
-  ) u_compute_reset_sync (
+  // Not reset by hresetn: it follows rst_n through either reset, since both clocks run then. A
+  // reset value would report a compute state that nobody saw for two edges after hresetn rises.
+  eq_sync u_compute_reset_sync (
     .clk   (hclk),
-    .rst_n (hresetn),
+    .rst_n (1'b1),
     .d     (rst_n),
     .q     (compute_running)
   );
--- a/tb/trieste_eq_tb.sv
+++ b/tb/trieste_eq_tb.sv
@@ -1361,6 +1361,7 @@
       end
     end
     check_id();
+    reset_order_sweep();
     reset_first_sweep();
   endtask
 
@@ -1545,6 +1546,73 @@
     note($sformatf("%0d resets (%s) swept over transfers", sweeps, reset_kind));
   endtask
 
+  // rst_n falls first and hresetn is held for its minimum inside it. A write or a read is presented in the first
+  // cycle after hresetn rises, with a read right behind it, and rst_n rises in the given clk cycle after the first
+  // address phase is driven. Each transfer is refused or served on its own, and nothing refused acts later.
+  task automatic reset_order_round(input bit write, input int delay);
+    logic [31:0] data;
+    logic [31:0] second_data;
+    logic [2:0] value;
+    outcome_t outcome;
+    outcome_t second_outcome;
+    realtime fall;
+    int phases;
+    string what;
+    value = 3'(1 + random_below(7));
+    @(negedge clk);
+    rst_n = 0;
+    reset_epoch++;
+    fall = $realtime;
+    repeat (5) @(posedge hclk);
+    fabric_reset(4);
+    phases = addr_phases;
+    fork
+      begin
+        if (write)
+          ahb_write(ADDR_MU, 32'(value), outcome, 1, 200);
+        else
+          ahb_read(ADDR_COUNTER, data, outcome, 1, 200);
+        ahb_read(ADDR_ID, second_data, second_outcome, 1, 200);
+      end
+      begin
+        wait (addr_phases != phases);
+        repeat (delay + 1) @(negedge clk);
+        if ($realtime - fall < 16 * clk_period || $realtime - fall < 8 * hclk_period)
+          fail("bench_sequence", "rst_n released before its minimum length");
+        rst_n = 1;
+        reset_epoch++;
+      end
+    join
+    if (write)
+      what = "MU write";
+    else
+      what = "COUNTER read";
+    if (outcome != ERROR)
+      fail("refused_in_reset", $sformatf("%s in the first cycle after hresetn, rst_n low, ended with %s (delay %0d)",
+                                         what, outcome.name(), delay));
+    if (second_outcome == OKAY && second_data != ID_VALUE)
+      fail("read_own_register", $sformatf("ID read behind the %s gave 0x%08h (delay %0d)", what, second_data,
+                                          delay));
+    if (second_outcome != OKAY && second_outcome != ERROR)
+      fail("read_own_register", $sformatf("ID read ended with %s (delay %0d)", second_outcome.name(), delay));
+    wait (rst_n && hresetn && cycle_now >= HOST_START_CYCLE);
+    expect_read("refused_write_effect", ADDR_MU, 32'h0);
+    check_id();
+    expect_read("refused_write_effect", ADDR_EFFECTIVE, 32'h0);
+  endtask
+
+  task automatic reset_order_sweep();
+    traffic = TRAFFIC_IDLE;
+    wait (rst_n && hresetn && cycle_now >= HOST_START_CYCLE);
+    for (int delay = 0; delay <= 20; delay++) begin
+      reset_order_round(1, delay);
+      reset_order_round(0, delay);
+      if (failures > 0)
+        return;
+    end
+    note("42 rounds of hresetn released first with a transfer in its first cycle");
+  endtask
+
   // rst_n alone at its minimum length, then one access sampled at the n-th hclk edge after edge E+1. The slave sees
   // the release at the second or third such edge, so an access at edge 1 or 2 ends with ERROR, one at edge 3 may
   // end either way and a later one is served.
