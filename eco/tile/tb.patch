diff --git a/tb/snook_sod_tb.sv b/tb/snook_sod_tb.sv
--- a/tb/snook_sod_tb.sv
+++ b/tb/snook_sod_tb.sv
@@ -174,7 +174,7 @@ module snook_sod_tb;
   task automatic load_vectors();
     string folder;
     int file;
-    folder = (L == 48) ? "tests/cases/l48" : "tests/cases/l64";
+    folder = (L == 48) ? "tests/cases/v2/l48" : "tests/cases/v2/l64";
     foreach (taps[i]) taps[i] = '0;
     foreach (scales[i]) scales[i] = '0;
     foreach (windows[i]) windows[i] = '0;
diff --git a/tb/snook_tile_tb.sv b/tb/snook_tile_tb.sv
--- a/tb/snook_tile_tb.sv
+++ b/tb/snook_tile_tb.sv
@@ -111,7 +111,7 @@ module snook_tile_tb;
   task automatic load_vectors();
     string folder;
     int file;
-    folder = (L == 48) ? "tests/cases/l48" : "tests/cases/l64";
+    folder = (L == 48) ? "tests/cases/v2/l48" : "tests/cases/v2/l64";
     foreach (windows[i]) windows[i] = '0;
     foreach (llr_lines[i]) llr_lines[i] = '0;
     file = $fopen({folder, "/llr.hex"}, "r");
@@ -495,11 +495,29 @@ module snook_tile_tb;
     end
   endtask
 
+  // Bits 13:12 of a sweep setting say how the two backward survivor rules compare on the window: 1 they
+  // differ, 2 they part at the first stored step, 3 they part only at the last step that an LLR reads. Cases 2
+  // and 3 must each run as an even and an odd window since reset, which use the two store orders, right after a
+  // window of another tap.
   task automatic run_tap_sweep();
+    int previous_c;
+    int rule_case;
+    int differ = 0;
+    bit [1:0] orders [4] = '{default: 2'b00};
     for (int k = 0; k < SWEEP; k++) begin
       keep_planned(3 * SPACING);
+      previous_c = plan_last_c;
       plan_window(k % 3, 0, 0, 0, POOL + k);
+      rule_case = int'(sweep_settings[k][13:12]);
+      if (rule_case != 0)
+        differ++;
+      if (k > 0 && plan_last_c == previous_c + SPACING && sweep_settings[k][4:0] != sweep_settings[k-1][4:0])
+        orders[rule_case][(plan_count - 1) % 2] = 1'b1;
     end
+    $display("%s: %0d windows on which the rules differ; back to back after another tap, first stored step in orders %b, last observable step in orders %b",
+             test_name, differ, orders[2], orders[3]);
+    if (orders[2] != 2'b11 || orders[3] != 2'b11)
+      fail("the 2.0 windows do not meet both store orders back to back after a tap change");
   endtask
 
   // windows that complete before the previous forward pass ends, with a reset now and then while one waits
