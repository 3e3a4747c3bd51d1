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
diff --git a/model/sigatoka_reference.sv b/model/sigatoka_reference.sv
--- a/model/sigatoka_reference.sv
+++ b/model/sigatoka_reference.sv
@@ -745,18 +745,22 @@
         optional_requests[k].delete();
     endfunction
 
-    // Fall of link_up drops the responses queued for the old host
+    // Fall of link_up drops the responses queued for the old host. The flit on the link ends at the
+    // first edge that samples the low level, which still takes its beat (flit_cut).
     function void link_fall();
       expected_drs.delete();
       expected_ndr.delete();
       drs_taken_edges.delete();
-      flit_open = 0;
       transit_headers = 0;
       transit_lines = 0;
       status_quiet = 1;
       status_exit_open = 0;
     endfunction
 
+    function void flit_cut();
+      flit_open = 0;
+    endfunction
+
     // First flit after the quiet state
     function void restart();
       expected_drs.delete();
diff --git a/tb/sigatoka_tb.sv b/tb/sigatoka_tb.sv
--- a/tb/sigatoka_tb.sv
+++ b/tb/sigatoka_tb.sv
@@ -146,6 +146,18 @@
   longint idle_last_edge = -1;
   bit exit_pending = 1;
   longint exit_offer_edge = -1;
+  int exit_header_grant = -1;
+  int exit_data_grant = -1;
+
+  // Requests committed by the beat taken at the edge that first samples link_up low. They belong to
+  // the old host, so they must reach the controller before the initial grant and their answers must
+  // never reach the host.
+  longint fall_take_edge = -1;
+  longint fall_beat_edge = -1;
+  m2s_header_t cut_requests[$];
+  int cut_handovers = 0;
+  longint cut_last_handover = -1;
+  int cut_discards = 0;
 
   // Inbound host
   typedef struct {
@@ -591,6 +603,8 @@
                        data[47:40], INITIAL_HEADER_CREDITS, INITIAL_DATA_CREDITS));
       if (data[29:0] != '0)
         fail("first flit after the quiet state carries messages");
+      exit_header_grant = data[39:32];
+      exit_data_grant = data[47:40];
       bench_quiet = 0;
       model.restart();
       grant_count++;
@@ -626,6 +640,8 @@
     host_rx_beats++;
     if (host_rx_beats == 4) begin
       host_rx_open = 0;
+      if (cut_requests.size() > 0)
+        cut_answers_sent(host_rx_flit);
       model.outbound_flit(host_rx_flit, header_credits, data_credits, drs_count, ndr_count);
       stat_tx_flits++;
       stat_tx_drs += drs_count;
@@ -639,6 +655,40 @@
     end
   endfunction
 
+  function automatic bit cut_request(m2s_header_t header);
+    foreach (cut_requests[i])
+      if (cut_requests[i] == header)
+        return 1;
+    return 0;
+  endfunction
+
+  function automatic bit cut_answer(response_t response);
+    foreach (cut_requests[i])
+      if (cut_requests[i].ld_id == response.ld_id && cut_requests[i].tag == response.tag)
+        return 1;
+    return 0;
+  endfunction
+
+  // Report every answer to a cut request in the header slots of an outbound flit
+  function automatic void cut_answers_sent(flit_t flit);
+    int header_slots[3] = '{1, 14, 15};
+    logic [39:0] header;
+    response_t response;
+    foreach (header_slots[s]) begin
+      if (slot_code(flit, header_slots[s]) != 2'd1)
+        continue;
+      for (int i = 0; i < 3; i++) begin
+        header = flit[128 * header_slots[s] + 40 * i +: 40];
+        response.drs = header[1];
+        response.ld_id = header[8:5];
+        response.tag = header[24:9];
+        if (header[0] && cut_answer(response))
+          fail($sformatf("%s for LD %0d tag %h reached the host after the exit, but it answers a request of the flit cut at the fall of link_up at edge %0d",
+                         response.drs ? "DRS" : "NDR", response.ld_id, response.tag, fall_take_edge));
+      end
+    end
+  endfunction
+
   // Count the NDRs that a flit must carry, from the edge at which its beat 0 was first offered
   function automatic void ndr_flit_opened();
     ndr_flit_offer_edge = tx_sof_offer_edge;
@@ -961,13 +1011,20 @@
     // Follow the inputs of STATUS bits 2 and 3
     model.status_edge(cycle, core_pin_low, !core_pin_low && cycle > core_rise_tick + 3, link_up, mc_idle);
 
-    // Inbound beat
+    // Inbound beat. The edge that first samples link_up low still takes a beat for an active core,
+    // and the fall then ends the flit, so the next start of flit is no truncation.
     if (link_rx_valid) begin
       if (link_rx_sof)
         stat_rx_flits++;
-      if (!core_pin_low && !bench_quiet)
+      if (!core_pin_low && !bench_quiet) begin
         model.beat_taken(link_rx_sof, link_rx_data, cycle);
+      end else if (!core_pin_low && cycle == fall_take_edge) begin
+        model.beat_taken(link_rx_sof, link_rx_data, cycle);
+        fall_beat_edge = cycle;
+      end
     end
+    if (cycle == fall_take_edge)
+      model.flit_cut();
 
     // Outbound beat
     tx_taken = seen_tx_valid && link_tx_ready;
@@ -1000,6 +1057,15 @@
         mc_accept(seen_request);
       stat_requests++;
 
+      // Check that a cut request leaves before the initial grant is offered
+      if (cut_request(seen_request.header)) begin
+        cut_handovers++;
+        cut_last_handover = cycle;
+        if (exit_offer_edge >= 0)
+          fail($sformatf("%s of the flit cut at the fall of link_up at edge %0d handed to the controller at edge %0d, after the initial grant was first offered after edge %0d",
+                         describe_request(seen_request), fall_take_edge, cycle, exit_offer_edge));
+      end
+
       // A request still in the block keeps a core that has not yet granted credits quiet
       request_last_edge = cycle;
       if (bench_quiet && exit_offer_edge < 0)
@@ -1018,11 +1084,15 @@
         if (ndr_take_edges.size() > ndr_pack_most_waiting)
           ndr_pack_most_waiting = ndr_take_edges.size();
       end
+      if (cut_answer(mc_ndr_current) && (bench_quiet || exit_pending))
+        cut_discards++;
       model.response_taken(mc_ndr_current, bench_quiet || exit_pending, cycle);
       mc_ndr_presenting = 0;
       stat_responses_taken++;
     end
     if (mc_drs_valid && seen_drs_ready) begin
+      if (cut_answer(mc_drs_current) && (bench_quiet || exit_pending))
+        cut_discards++;
       model.response_taken(mc_drs_current, bench_quiet || exit_pending, cycle);
       mc_drs_presenting = 0;
       stat_responses_taken++;
@@ -1210,6 +1280,7 @@
   task automatic link_pin(bit level);
     link_up = level;
     if (!level) begin
+      fall_take_edge = bench_quiet ? -1 : cycle + 1;
       host_usable_headers = 0;
       host_usable_lines = 0;
       host_returns.delete();
@@ -2779,6 +2850,89 @@
     drain(2000, $sformatf("requests of the flit ahead of the fall (%0d beats, %0d edges)", beats, edges));
   endtask
 
+  // Take link_up low for down_cycles cycles from the edge that takes one beat of a flit, with the
+  // controller always ready. The beat is beat 0 with a Req of LDs 0 to 2 in slots 1 to 3, or beat 1
+  // with the last data slot of a write of LD 0. The core must stay quiet until those requests are
+  // handed over and answered, then grant 32 and 32. Their answers are discarded.
+  task automatic fall_at_beat(bit write_cut, int down_cycles);
+    flit_builder builder;
+    m2s_header_t header;
+    string what;
+    string beat_text;
+    int cut_beat;
+    longint start;
+
+    // Build the flit, with a Req in beat 2 that never comes
+    builder = new(random);
+    cut_requests.delete();
+    if (write_cut) begin
+      header = random.header(0);
+      builder.put_write(1, header, random.line(0));
+      cut_requests.push_back(header);
+      cut_beat = 1;
+      beat_text = "write ending in beat 1";
+    end else begin
+      for (int slot = 1; slot <= 3; slot++) begin
+        header = random.header(slot - 1);
+        builder.put_request(slot, header);
+        cut_requests.push_back(header);
+      end
+      cut_beat = 0;
+      beat_text = "3 Req in beat 0";
+    end
+    builder.put_request(9, random.header(3));
+    what = $sformatf("%s, link_up low for %0d cycle", beat_text, down_cycles);
+    if (down_cycles > 1)
+      what = {what, "s"};
+    cut_handovers = 0;
+    cut_last_handover = -1;
+    cut_discards = 0;
+    fall_beat_edge = -1;
+
+    // Start from an active core and an idle controller
+    drain(2000, {"traffic before the flit cut by link_up (", what, ")"});
+    note({"link_up falls at the edge that takes the cut beat: ", what});
+
+    // Send the flit and drop link_up while the cut beat is on the pins
+    send(builder);
+    start = cycle;
+    while (!(host_active && host_beat == cut_beat + 1) && cycle - start < 200)
+      tick();
+    if (!(host_active && host_beat == cut_beat + 1)) begin
+      fail($sformatf("beat %0d of the flit to be cut never driven (%s)", cut_beat, what));
+      cut_requests.delete();
+      return;
+    end
+    link_pin(0);
+    wait_cycles(down_cycles);
+    link_pin(1);
+    if (fall_beat_edge != fall_take_edge)
+      fail($sformatf("beat %0d not taken at edge %0d, the first to sample link_up low (%s)", cut_beat, fall_take_edge,
+                     what));
+
+    // Wait for the exit and let every answer come back
+    wait_for_grant(3000);
+    drain(2000, {"requests of the flit cut by link_up (", what, ")"});
+    if (cut_handovers != cut_requests.size())
+      fail($sformatf("%0d of the %0d requests committed at the fall of link_up handed to the controller (%s)",
+                     cut_handovers, cut_requests.size(), what));
+    if (cut_discards != cut_requests.size())
+      fail($sformatf("%0d of the %0d answers to requests committed at the fall of link_up discarded in the quiet state (%s)",
+                     cut_discards, cut_requests.size(), what));
+    note($sformatf("link_up low from edge %0d, %0d requests handed over by edge %0d, %0d answers discarded, initial grant %0d and %0d offered after edge %0d",
+                   fall_take_edge, cut_handovers, cut_last_handover, cut_discards, exit_header_grant,
+                   exit_data_grant, exit_offer_edge));
+    cut_requests.delete();
+
+    // Check that the next flit is no truncation and the cut flit counted no error
+    send(request_flit('1, 1, 4));
+    drain(2000, {"flit after the cut one (", what, ")"});
+    expect_counters({"after the flit cut by link_up (", what, ")"});
+    for (int k = 0; k < LD_COUNT; k++)
+      expect_register(ADDRESS_INFLIGHT + 12'(4 * k), 0, $sformatf("INFLIGHT[%0d] after the flit cut by link_up (%s)", k,
+                                                                  what));
+  endtask
+
   task automatic run_link();
     m2s_header_t saved[$];
     flit_builder builder;
@@ -2888,6 +3042,12 @@
       fall_behind_flit(2, edges);
     end
 
+    // Fall of link_up at the edge that takes a beat committing requests, for one cycle and for two
+    for (int down = 1; down <= 2; down++) begin
+      fall_at_beat(0, down);
+      fall_at_beat(1, down);
+    end
+
     // Fall of link_up in the middle of an outbound flit
     tx_ready_percent = 50;
     traffic_on = 1;
