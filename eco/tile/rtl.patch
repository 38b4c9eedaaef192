diff --git a/rtl/snook_bwd_bmu.sv b/rtl/snook_bwd_bmu.sv
--- a/rtl/snook_bwd_bmu.sv
+++ b/rtl/snook_bwd_bmu.sv
@@ -4,6 +4,8 @@ module snook_bwd_bmu
   input  logic                         clk,
   input  logic [SAMPLE_BITS-1:0]       sample,
   input  logic [TAP_BITS-1:0]          tap,
+  input  logic                         store_read,
+  input  logic [3:0]                   store_surv,
   output logic [3:0][7:0][BM_BITS-1:0] rbm,
   output logic [3:0][7:0]              dec,
   output logic [7:0][7:0][BM_BITS-1:0] bm
@@ -60,10 +62,16 @@ module snook_bwd_bmu
   end
 
   // reduce over the two previous symbols of each subset
+  // In the stored span the forward survivor of s at k-1, read from the store
+  // in this cycle, names the previous symbol instead of the compare.
   always_comb begin
     for (int s = 0; s < 4; s++) begin
       for (int iv = 0; iv < 8; iv++) begin
-        dec_next[s][iv] = bm_next[iv][s + 4] < bm_next[iv][s];
+        if (store_read) begin
+          dec_next[s][iv] = store_surv[s];
+        end else begin
+          dec_next[s][iv] = bm_next[iv][s + 4] < bm_next[iv][s];
+        end
         if (dec_next[s][iv]) begin
           rbm_next[s][iv] = bm_next[iv][s + 4];
         end else begin
diff --git a/rtl/snook_regfile.sv b/rtl/snook_regfile.sv
--- a/rtl/snook_regfile.sv
+++ b/rtl/snook_regfile.sv
@@ -34,7 +34,8 @@ module snook_regfile
   input  logic [STORE_BITS-1:0]            store_write_data,
   input  logic                             store_read,
   input  logic [ENTRY_BITS-1:0]            store_read_addr,
-  output logic [STORE_BITS-1:0]            store_read_data
+  output logic [STORE_BITS-1:0]            store_read_data,
+  output logic [3:0]                       store_next_surv
 );
 
   logic [1:0][WINDOW_SAMPLES-1:0][SAMPLE_BITS-1:0] samples;
@@ -169,6 +170,9 @@ module snook_regfile
     store_read_data <= store_next;
   end
 
+  // survivor bits of the entry being read, for the backward branch metrics
+  assign store_next_surv = store_next[STORE_BITS-1 -: 4];
+
   // entries written by the forward pass and not yet read by the backward pass,
   // kept for the assertions only
   always_ff @(posedge clk) begin
diff --git a/rtl/snook_tile.sv b/rtl/snook_tile.sv
--- a/rtl/snook_tile.sv
+++ b/rtl/snook_tile.sv
@@ -55,6 +55,7 @@ module snook_tile
   logic store_read;
   logic [ENTRY_BITS-1:0] store_read_addr;
   logic [STORE_BITS-1:0] store_read_data;
+  logic [3:0] store_next_surv;
 
   logic bwd_read;
   logic bwd_bank;
@@ -148,7 +149,8 @@ module snook_tile
     .store_write_data ({fwd_norm_surv, fwd_norm}),
     .store_read       (store_read),
     .store_read_addr  (store_read_addr),
-    .store_read_data  (store_read_data)
+    .store_read_data  (store_read_data),
+    .store_next_surv  (store_next_surv)
   );
 
   snook_fwd_bmu u_fwd_bmu (
@@ -173,12 +175,14 @@ module snook_tile
   );
 
   snook_bwd_bmu u_bwd_bmu (
-    .clk    (core_clk),
-    .sample (bwd_sample),
-    .tap    (bwd_tap),
-    .rbm    (bwd_rbm),
-    .dec    (bwd_dec),
-    .bm     (bwd_bm)
+    .clk        (core_clk),
+    .sample     (bwd_sample),
+    .tap        (bwd_tap),
+    .store_read (store_read),
+    .store_surv (store_next_surv),
+    .rbm        (bwd_rbm),
+    .dec        (bwd_dec),
+    .bm         (bwd_bm)
   );
 
   snook_bwd_acs u_bwd_acs (
