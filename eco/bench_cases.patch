diff --git a/model/sigatoka_reference.sv b/model/sigatoka_reference.sv
index f127722..e840e8b 100644
--- a/model/sigatoka_reference.sv
+++ b/model/sigatoka_reference.sv
@@ -321,6 +321,10 @@ package sigatoka_reference;
 
     // Totals for progress lines
     int requests_committed;
+
+    // Headers of each LD that entered the staging FIFO since the core reset, whose parity gives
+    // the bank of the LD's next header
+    int staged_headers[LD_COUNT];
     int requests_issued;
 
     // STATUS bits 2 and 3, a low link_up since the core became quiet and mc_idle
@@ -345,6 +349,7 @@ package sigatoka_reference;
         expected_requests[k].delete();
         charged_headers[k] = 0;
         charged_lines[k] = 0;
+        staged_headers[k] = 0;
       end
       for (int k = 0; k < 16; k++)
         port_outstanding[k] = 0;
@@ -451,6 +456,7 @@ package sigatoka_reference;
             expected_requests[header.ld_id].push_back(request);
             note_commit(header);
             charged_headers[header.ld_id]++;
+            staged_headers[header.ld_id]++;
             requests_committed++;
           end
         end
@@ -479,6 +485,7 @@ package sigatoka_reference;
             note_commit(write_header);
             charged_headers[write_header.ld_id]++;
             charged_lines[write_header.ld_id]++;
+            staged_headers[write_header.ld_id]++;
             requests_committed++;
           end
         end
diff --git a/tb/sigatoka_tb.sv b/tb/sigatoka_tb.sv
index 35652ae..d60bcbf 100644
--- a/tb/sigatoka_tb.sv
+++ b/tb/sigatoka_tb.sv
@@ -174,6 +174,7 @@ module sigatoka_tb;
   int host_usable_headers = 0;
   int host_usable_lines = 0;
   credit_return_t host_returns[$];
+  int host_round_trip = HOST_ROUND_TRIP;
 
   // Outbound host
   flit_t host_rx_flit;
@@ -613,7 +614,7 @@ module sigatoka_tb;
         ndr_flit_opened();
       drs_flit_opened();
       if (data[39:32] != 0 || data[47:40] != 0)
-        host_returns.push_back('{cycle + HOST_ROUND_TRIP, int'(data[39:32]), int'(data[47:40])});
+        host_returns.push_back('{cycle + host_round_trip, int'(data[39:32]), int'(data[47:40])});
       return;
     end
 
@@ -1773,9 +1774,127 @@ module sigatoka_tb;
     mc_hold_ld[0] = 0;
     drain(8000, "bank drift");
     set_limit(0, 255);
+
+    // LD 2's queue full, with writes to two LDs in one cycle
+    for (int room = 12; room <= 18; room++)
+      full_queue_round(room);
     final_checks();
   endtask
 
+  // Fill LD 2's 64 header entries behind its held first request, with a host that spends each
+  // credit at the edge after it arrives. LD 2's 63rd waiting header fills its share of one bank, and
+  // a header X of another LD follows it into that bank. The staging FIFO is kept deep with runs of
+  // headers that name one bank, so that X reaches its head only as LD 2's 64th header enters
+  // behind it, and both are written to the banks in one cycle while LD 2's first waiting header,
+  // a RwD, still holds its entry in X's bank.
+  task automatic full_queue_round(int room);
+    int staged[LD_COUNT];
+    int waiting;
+    int x_bank;
+    int x_ld;
+    int run_bank;
+    bit [LD_COUNT-1:0] run_used;
+    int usable;
+    int ld;
+    bit x_sent;
+    bit filling;
+    flit_builder builder;
+    longint start;
+
+    // Hold LD 2 at its limit of 1 with its first request
+    for (int k = 0; k < LD_COUNT; k++)
+      staged[k] = model.staged_headers[k];
+    x_bank = (staged[2] + 63) % 2;
+    host_round_trip = 1;
+    set_limit(2, 1);
+    mc_hold_ld[2] = 1;
+    mc_release[2] = 0;
+    builder = new(random);
+    builder.put_request(1, random.header(2));
+    send(builder);
+    staged[2]++;
+    start = cycle;
+    while (model.port_outstanding[2] == 0 && cycle - start < 300)
+      tick();
+    if (model.port_outstanding[2] == 0)
+      fail("first request of LD 2 not issued for the full queue");
+
+    // Its first waiting header carries a line
+    builder = new(random);
+    builder.put_write(1, random.header(2), random.line(0));
+    send(builder);
+    staged[2]++;
+    waiting = 1;
+    while (!host_idle())
+      tick();
+
+    // Fill with runs of one bank, one header of each LD, LD 2 first, until LD 2 has room left for
+    // room headers; then LD 2 alone up to its 63rd waiting header, and X in the same flit
+    run_bank = 0;
+    run_used = '0;
+    x_sent = 0;
+    x_ld = -1;
+    while (!x_sent) begin
+      tick();
+      if (!host_idle() || host_usable_headers == 0)
+        continue;
+      usable = host_usable_headers < 6 ? host_usable_headers : 6;
+      filling = waiting < 64 - room;
+      builder = new(random);
+      for (int slot = 1; slot <= usable && !x_sent; slot++) begin
+        ld = -1;
+        if (filling) begin
+          for (int attempt = 0; attempt < 2 && ld < 0; attempt++) begin
+            if (!run_used[2] && staged[2] % 2 == run_bank && waiting < 64 - room)
+              ld = 2;
+            for (int k = 0; k < LD_COUNT && ld < 0; k++)
+              if (k != 2 && !run_used[k] && staged[k] % 2 == run_bank)
+                ld = k;
+            if (ld < 0) begin
+              run_bank = 1 - run_bank;
+              run_used = '0;
+            end
+          end
+          if (ld < 0)
+            ld = 0;
+        end else begin
+          for (int k = 0; k < LD_COUNT; k++)
+            if (x_ld < 0 && k != 2 && staged[k] % 2 == x_bank)
+              x_ld = k;
+          if (x_ld < 0) begin
+            ld = 0;
+          end else if (waiting < 63) begin
+            ld = 2;
+          end else begin
+            ld = x_ld;
+            x_sent = 1;
+          end
+        end
+        builder.put_request(slot, random.header(ld));
+        run_used[ld] = 1;
+        staged[ld]++;
+        if (ld == 2)
+          waiting++;
+      end
+      send(builder);
+    end
+
+    // Queue LD 2's 64th waiting header behind X
+    while (!host_idle())
+      tick();
+    builder = new(random);
+    builder.put_request(1, random.header(2));
+    send(builder);
+    note($sformatf("LD 2 queue filled with room %0d, X of LD %0d in bank %0d", room, x_ld, x_bank));
+
+    // Release LD 2 and let everything drain
+    wait_cycles(30);
+    mc_hold_ld[2] = 0;
+    set_limit(2, 255);
+    host_round_trip = HOST_ROUND_TRIP;
+    drain(6000, $sformatf("full LD 2 queue (room %0d)", room));
+  endtask
+
   // Injected responses, presented together or alone
   function automatic void inject(bit drs, int ld);
     response_t response;
@@ -2627,6 +2746,39 @@ module sigatoka_tb;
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
@@ -2730,6 +2882,12 @@ module sigatoka_tb;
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
