diff --git a/rtl/credit_pool.sv b/rtl/credit_pool.sv
--- a/rtl/credit_pool.sv
+++ b/rtl/credit_pool.sv
@@ -18,6 +18,7 @@
     input  logic                             line_release,
     input  logic [$clog2(LD_COUNT)-1:0]      release_ld,
     input  logic [$clog2(STAGING_DEPTH):0]   staging_occupancy,
+    input  logic [3:0]                       decoded_valid,
     input  logic [4:0]                       return_header_count,
     input  logic [4:0]                       return_data_count,
 
@@ -104,8 +105,12 @@
     logic [LD_COUNT-1:0][7:0]  line_free;
     logic       all_free;
 
+    // Every header and line that the block has taken is in one of these
+    // terms: the unpacker's decoded lanes (a write's finish always sets the
+    // lane of its header, so its line is counted there too) until the edge
+    // that allocates them, then the staging FIFO and the free counts.
     always_comb begin
-        all_free = staging_occupancy == '0;
+        all_free = staging_occupancy == '0 && decoded_valid == '0;
         for (int ld = 0; ld < LD_COUNT; ld++) begin
             if (header_free[ld] != 8'(HEADER_SHARE) || line_free[ld] != 8'(LINE_SHARE)) begin
                 all_free = 1'b0;
diff --git a/rtl/sigatoka.sv b/rtl/sigatoka.sv
--- a/rtl/sigatoka.sv
+++ b/rtl/sigatoka.sv
@@ -322,6 +322,7 @@
         .line_release            (line_read),
         .release_ld              (pick_ld),
         .staging_occupancy       (staging_occupancy),
+        .decoded_valid           (header_valid),
         .return_header_count     (return_header_count),
         .return_data_count       (return_data_count),
         .credit_take             (credit_take),
