--- a/rtl/axi_registers.sv
+++ b/rtl/axi_registers.sv
@@ -31,6 +31,8 @@
     input  logic [8*LD_COUNT-1:0]   inflight,
     input  logic                    core_active,
     input  logic                    link_up_seen,
+    input  logic                    low_seen,
+    input  logic                    mc_idle_seen,
     input  logic                    count_malformed,
     input  logic                    count_truncated,
     input  logic [2:0]              count_ld_range,
@@ -179,7 +181,7 @@
 
     logic [15:0]           error_count [COUNTERS];
     logic [2:0]            error_increment [COUNTERS];
-    logic [1:0]            status_sample;
+    logic [3:0]            status_sample;
     logic [8*LD_COUNT-1:0] inflight_sample;
 
     assign error_increment[0] = {2'd0, count_malformed};
@@ -205,10 +207,10 @@
     // Sample status and in-flight counts
     always_ff @(posedge core_clk) begin
         if (core_reset) begin
-            status_sample <= 2'd0;
+            status_sample <= 4'd0;
             inflight_sample <= '0;
         end else begin
-            status_sample <= {link_up_seen, core_active};
+            status_sample <= {mc_idle_seen, low_seen, link_up_seen, core_active};
             inflight_sample <= inflight;
         end
     end
@@ -247,7 +249,7 @@
             read_listed = 1'b1;
         end
         if (read_address == ADDRESS_STATUS) begin
-            read_value = {30'd0, status_sample};
+            read_value = {28'd0, status_sample};
             read_listed = 1'b1;
         end
         for (int ld = 0; ld < MAPPED; ld++) begin
--- a/rtl/credit_pool.sv
+++ b/rtl/credit_pool.sv
@@ -29,7 +29,9 @@
     output logic [7:0]                       credit_data_available,
     output logic                             quiet,
     output logic                             flush,
-    output logic                             link_up_seen
+    output logic                             link_up_seen,
+    output logic                             low_seen,
+    output logic                             mc_idle_seen
 );
 
     localparam int LD_BITS = $clog2(LD_COUNT);
@@ -61,7 +63,6 @@
     // Sample the link and the controller
     logic link_up_previous;
     logic link_sampled;
-    logic mc_idle_seen;
     logic link_fell;
 
     always_ff @(posedge clk) begin
@@ -126,7 +127,6 @@
 
     // Quiet state
     logic quiet_next;
-    logic low_seen;
 
     always_comb begin
         quiet_next = quiet;
--- a/rtl/sigatoka.sv
+++ b/rtl/sigatoka.sv
@@ -122,6 +122,8 @@
     logic quiet;
     logic flush;
     logic link_up_seen;
+    logic low_seen;
+    logic mc_idle_seen;
 
     // Unpacker to crossbar and line assembler
     logic [511:0]           lane_data;
@@ -329,7 +331,9 @@
         .credit_data_available   (credit_data_available),
         .quiet                   (quiet),
         .flush                   (flush),
-        .link_up_seen            (link_up_seen)
+        .link_up_seen            (link_up_seen),
+        .low_seen                (low_seen),
+        .mc_idle_seen            (mc_idle_seen)
     );
 
     // Responses and outbound flits
@@ -399,6 +403,8 @@
         .inflight         (inflight),
         .core_active      (!quiet),
         .link_up_seen     (link_up_seen),
+        .low_seen         (low_seen),
+        .mc_idle_seen     (mc_idle_seen),
         .count_malformed  (count_malformed),
         .count_truncated  (count_truncated),
         .count_ld_range   (count_ld_range),
