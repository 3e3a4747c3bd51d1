diff --git a/tb/sigatoka_tb.sv b/tb/sigatoka_tb.sv
index 35652ae..59b32a8 100644
--- a/tb/sigatoka_tb.sv
+++ b/tb/sigatoka_tb.sv
@@ -2627,6 +2627,39 @@ module sigatoka_tb;
     mc_req_ready_low = 0;
   endtask
 
+  // Let link_up fall some edges after the last beat of a flit whose last beat commits a write and,
+  // in a flit cut to two beats, requests as well. With no edge between them the block allocates
+  // those entries after the fall has zeroed the credits owed to the host, and the owed counts must
+  // stay at zero for the initial grant to be 32 and 32 again.
+  task automatic fall_behind_flit(int beats, int edges);
+    flit_builder builder;
+
+    // Build the flit
+    builder = new(random);
+    if (beats == 4) begin
+      for (int slot = 1; slot <= 7; slot++)
+        builder.put_request(slot, random.header(slot % LD_COUNT));
+      builder.put_write(11, random.header(edges % LD_COUNT), random.line(0));
+    end else begin
+      builder.put_write(1, random.header(edges % LD_COUNT), random.line(0));
+      for (int slot = 6; slot <= 10; slot++)
+        builder.put_request(slot, random.header(slot % LD_COUNT));
+    end
+
+    // Send it and drop link_up behind its last beat
+    wait_host_boundary();
+    send(builder, beats);
+    while (!host_idle())
+      tick();
+    wait_cycles(1 + edges);
+    note($sformatf("link_up falls %0d edges after beat %0d of a flit", edges, beats - 1));
+    link_pin(0);
+    wait_cycles(8);
+    link_pin(1);
+    wait_for_grant(3000);
+    drain(2000, $sformatf("requests of the flit ahead of the fall (%0d beats, %0d edges)", beats, edges));
+  endtask
+
   task automatic run_link();
     m2s_header_t saved[$];
     flit_builder builder;
@@ -2730,6 +2763,12 @@ module sigatoka_tb;
       for (int offset = -1; offset <= 6; offset++)
         handover_round(offset, latency);
 
+    // Fall of link_up right behind an inbound flit, whole or cut after beat 1
+    for (int edges = 0; edges <= 2; edges++) begin
+      fall_behind_flit(4, edges);
+      fall_behind_flit(2, edges);
+    end
+
     // Fall of link_up in the middle of an outbound flit
     tx_ready_percent = 50;
     traffic_on = 1;
