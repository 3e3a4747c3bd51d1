NDR packing after link stalls, release 1.1: the response merger's NDR fetch and
count, and the bench's full stall case in the backpressure run. eco/eco.mk
applies it to a copy of the sources under build/eco/source.

diff --git a/rtl/response_merger.sv b/rtl/response_merger.sv
index 1d07a6f..95e3359 100644
--- a/rtl/response_merger.sv
+++ b/rtl/response_merger.sv
@@ -116,6 +116,7 @@ module response_merger #(
     logic [3:0]  window_count;
     logic [3:0]  window_keep;
     logic [3:0]  window_reserved;
+    logic [3:0]  window_held;
     logic [3:0]  window_space;
     logic [2:0]  window_shift;
     logic [2:0]  window_shift_next;
@@ -146,9 +147,10 @@ module response_merger #(
     // Read only entries written before this cycle, so that no entry is read as it is written
     assign ndr_stored = ndr_write_pointer - ndr_read_pointer;
 
-    // Reserve window room for reads in flight. Packed entries free their room a cycle late.
+    // Reserve window room for reads in flight. Packed entries free their room as they shift out.
     assign window_reserved = window_count + {2'b00, ndr_arrivals};
-    assign window_space = 4'(WINDOW) - window_reserved;
+    assign window_held = window_reserved - {1'b0, window_shift};
+    assign window_space = 4'(WINDOW) - window_held;
 
     // Fetch up to two entries, one from each bank
     always_comb begin
@@ -232,8 +234,8 @@ module response_merger #(
             window_keep <= 4'd0;
             window_shift <= 3'd0;
         end else begin
-            window_count <= window_reserved - {1'b0, window_shift};
-            window_keep <= window_reserved - {1'b0, window_shift} - {1'b0, window_shift_next};
+            window_count <= window_held;
+            window_keep <= window_held - {1'b0, window_shift_next};
             window_shift <= window_shift_next;
         end
     end
@@ -323,11 +325,14 @@ module response_merger #(
     logic [LINES-1:0] plan_line [3];
     logic [2:0]       drs_present;
     logic [2:0]       ndr_count;
+    logic [2:0]       flit_ndr_count;
     logic [3:0]       window_unclaimed;
+    logic [3:0]       ndr_reachable;
     logic             credits_waiting;
     logic             flit_start;
     logic             flit_active;
     logic             spare_valid;
+    logic             spare_sof;
     logic             beat_advance;
     logic             beat_zero;
     logic             packer_write;
@@ -339,16 +344,20 @@ module response_merger #(
         assign drs_present[place] = |plan_line[place];
     end
 
-    // Count the window entries that no flit has claimed yet
+    // Count the NDRs that are in the window by beat 3. Besides the entries held for this flit or
+    // unclaimed, the fetch brings up to four more from the queue in this cycle and the next.
+    assign ndr_reachable = window_held + ((ndr_stored > 8'd4) ? 4'd4 : ndr_stored[3:0]);
+    assign ndr_count = (ndr_reachable > 4'd6) ? 3'd6 : ndr_reachable[2:0];
+
+    // Count the window entries that no finished flit has claimed. The flit being sent stays in the
+    // count until its beat 3, which is harmless because flit_start matters only between flits.
     always_ff @(posedge clk) begin
         if (reset || flush)
             window_unclaimed <= 4'd0;
         else
-            window_unclaimed <= window_unclaimed + {2'd0, ndr_arrivals} - (beat_zero ? {1'b0, ndr_count} : 4'd0);
+            window_unclaimed <= window_unclaimed + {2'd0, ndr_arrivals} - {1'b0, window_shift_next};
     end
 
-    assign ndr_count = (window_unclaimed > 4'd6) ? 3'd6 : window_unclaimed[2:0];
-
     // Register the credit test to keep the credit pool off the start path. The pool lowers its
     // counts only at a take or while quiet, and no flit starts within three cycles of a take.
     always_ff @(posedge clk) begin
@@ -372,7 +381,6 @@ module response_merger #(
     logic [LINES-1:0] lower_select;
     logic [LINES-1:0] pending_line;
     logic             ndr_select;
-    logic [2:0]       flit_ndr_count;
 
     assign drs_release = beat_advance ? upper_select : '0;
 
@@ -412,6 +420,9 @@ module response_merger #(
                 flit_active <= 1'b0;
                 flit_ndr_count <= 3'd0;
             end
+        end else if (spare_valid && spare_sof) begin
+            // Top up the NDR count while beat 0 waits in the spare, since the link has not seen it
+            flit_ndr_count <= ndr_count;
         end
     end
 
@@ -486,8 +497,8 @@ module response_merger #(
     logic         head_open;
     logic         head_enable;
     logic         head_clk;
-    logic         spare_sof;
     logic [511:0] spare_data;
+    logic [511:0] spare_beat;
     logic         spare_clk;
 
     assign link_tx_valid = head_valid & ~reset;
@@ -511,9 +522,18 @@ module response_merger #(
         .gated_clk   (spare_clk)
     );
 
+    // Give a waiting beat 0 the codes of slots 14 and 15 for its latest NDR count
+    always_comb begin
+        spare_beat = spare_data;
+        if (spare_sof) begin
+            spare_beat[26] = ndr_count >= 3'd1;
+            spare_beat[28] = ndr_count >= 3'd4;
+        end
+    end
+
     always_ff @(posedge head_clk) begin
         head_sof <= spare_valid ? spare_sof : ~flit_active;
-        head_data <= spare_valid ? spare_data : beat_data;
+        head_data <= spare_valid ? spare_beat : beat_data;
     end
 
     always_ff @(posedge spare_clk) begin
diff --git a/tb/sigatoka_tb.sv b/tb/sigatoka_tb.sv
index 1066fb8..8bbf269 100644
--- a/tb/sigatoka_tb.sv
+++ b/tb/sigatoka_tb.sv
@@ -267,16 +267,22 @@ module sigatoka_tb;
   longint ndr_run_start = -1;
   longint ndr_run_last = -2;
 
-  // NDR packing, by the edges at which the unsent NDRs were taken. The interface gives no time
-  // for a taken NDR to start waiting, so a flit owes only those taken 16 edges (four flits) before.
+  // NDR packing, by the edges at which the unsent NDRs were taken. A flit owes every NDR taken
+  // two or more edges before its beat 0 is first offered (doc/interface.rst, Outbound flits).
   bit ndr_pack_checking = 0;
   bit ndr_pack_trace = 0;
-  int ndr_pack_margin = 16;
+  int ndr_pack_margin = 2;
   longint ndr_take_edges[$];
   longint tx_sof_offer_edge = -1;
   longint ndr_flit_offer_edge = -1;
   int ndr_flit_due = 0;
   int ndr_pack_flits = 0;
+  int tx_held_edges[4] = '{0, 0, 0, 0};
+  int ndr_pack_most_waiting = 0;
+  int ndr_stalls_behind_six = 0;
+  int ndr_stalls_behind_one = 0;
+  int ndr_taken_behind_beat3 = 0;
+  int ndr_stalls_behind_beat3 = 0;
 
   // Report a mismatch and go on
   function automatic void fail(string text);
@@ -596,7 +602,7 @@ module sigatoka_tb;
       stat_tx_drs += drs_count;
       stat_tx_ndr += ndr_count;
       if (ndr_pack_checking && ndr_flit_offer_edge >= 0)
-        ndr_flit_closed(ndr_count);
+        ndr_flit_closed(ndr_count, drs_count);
       if (drs_count == 3)
         stat_tx_full_drs++;
     end
@@ -613,21 +619,47 @@ module sigatoka_tb;
       ndr_flit_due = 6;
   endfunction
 
-  function automatic void ndr_flit_closed(int carried);
+  function automatic void ndr_flit_closed(int carried, int drs_carried);
     string ages;
+    string carried_edges;
+    string waiting_edges;
+    int held;
+    int behind;
     ages = "";
-    foreach (ndr_take_edges[i])
+    carried_edges = "";
+    waiting_edges = "";
+    foreach (ndr_take_edges[i]) begin
       ages = {ages, $sformatf(" %0d", ndr_flit_offer_edge - ndr_take_edges[i])};
+      if (i < carried)
+        carried_edges = {carried_edges, $sformatf(" %0d", ndr_take_edges[i])};
+      else
+        waiting_edges = {waiting_edges, $sformatf(" %0d", ndr_take_edges[i])};
+    end
+    held = tx_held_edges[0] + tx_held_edges[1] + tx_held_edges[2] + tx_held_edges[3];
     ndr_pack_flits++;
     if (ndr_pack_trace)
-      note($sformatf("flit offered at %0d carried %0d NDR, due %0d, waiting ages%s", ndr_flit_offer_edge, carried,
-                     ndr_flit_due, ages));
+      note($sformatf("flit offered at %0d carried %0d NDR and %0d DRS, due %0d, held %0d edges (beats 0 to 3: %0d %0d %0d %0d), %0d NDR taken behind beat 3, NDRs taken at edges%s carried,%s left waiting",
+                     ndr_flit_offer_edge, carried, drs_carried, ndr_flit_due, held, tx_held_edges[0],
+                     tx_held_edges[1], tx_held_edges[2], tx_held_edges[3], ndr_taken_behind_beat3,
+                     carried_edges.len() > 0 ? carried_edges : " none", waiting_edges.len() > 0 ? waiting_edges : " none"));
     if (carried < ndr_flit_due)
       fail($sformatf("flit offered at edge %0d carried %0d NDR, but %0d had waited %0d edges or more (ages%s)",
                      ndr_flit_offer_edge, carried, ndr_flit_due, ndr_pack_margin, ages));
     repeat (carried)
       if (ndr_take_edges.size() > 0)
         void'(ndr_take_edges.pop_front());
+
+    // Count the stalls that the packing phase must reach
+    behind = 0;
+    foreach (ndr_take_edges[i])
+      if (ndr_take_edges[i] > ndr_flit_offer_edge)
+        behind++;
+    if (held >= 3 && carried == 6 && behind >= 3)
+      ndr_stalls_behind_six++;
+    if (held >= 3 && carried == 1 && behind >= 9)
+      ndr_stalls_behind_one++;
+    if (tx_held_edges[3] >= 3 && ndr_taken_behind_beat3 >= 3)
+      ndr_stalls_behind_beat3++;
     ndr_flit_offer_edge = -1;
   endfunction
 
@@ -847,6 +879,8 @@ module sigatoka_tb;
 
     // Outbound beat
     tx_taken = seen_tx_valid && link_tx_ready;
+    if (seen_tx_valid && !link_tx_ready && (seen_tx_sof || host_rx_beats < 4))
+      tx_held_edges[seen_tx_sof ? 0 : host_rx_beats]++;
     if (tx_taken)
       host_receive(seen_tx_sof, seen_tx_data);
 
@@ -880,8 +914,13 @@ module sigatoka_tb;
       if (cycle != ndr_run_last + 1)
         ndr_run_start = cycle;
       ndr_run_last = cycle;
-      if (ndr_pack_checking)
+      if (ndr_pack_checking) begin
         ndr_take_edges.push_back(cycle);
+        if (seen_tx_valid && !seen_tx_sof && !link_tx_ready && host_rx_beats == 3)
+          ndr_taken_behind_beat3++;
+        if (ndr_take_edges.size() > ndr_pack_most_waiting)
+          ndr_pack_most_waiting = ndr_take_edges.size();
+      end
       model.response_taken(mc_ndr_current, bench_quiet);
       mc_ndr_presenting = 0;
       stat_responses_taken++;
@@ -902,8 +941,11 @@ module sigatoka_tb;
       fail($sformatf("outbound beat %0d not offered in the cycle after beat %0d", host_rx_beats, host_rx_beats - 1));
     if (mc_req_valid && (!seen_req_valid || req_taken))
       head_valid_edge = cycle;
-    if (link_tx_valid && link_tx_sof && !(seen_tx_valid && seen_tx_sof && !tx_taken))
+    if (link_tx_valid && link_tx_sof && !(seen_tx_valid && seen_tx_sof && !tx_taken)) begin
       tx_sof_offer_edge = cycle;
+      tx_held_edges = '{0, 0, 0, 0};
+      ndr_taken_behind_beat3 = 0;
+    end
     seen_tx_valid = link_tx_valid;
     seen_tx_sof = link_tx_sof;
     seen_tx_data = link_tx_data;
@@ -1802,6 +1844,7 @@ module sigatoka_tb;
   task automatic run_backpressure();
     ndr_packing();
 
+    // Random stalls with traffic, still checking NDR packing
     tx_ready_percent = 60;
     mc_req_ready_percent = 50;
     mc_response_percent = 60;
@@ -2229,29 +2272,44 @@ module sigatoka_tb;
     final_checks();
   endtask
 
-  // Hold link_tx_ready low behind the beat 0 of a flit carrying six NDR and take one or two more.
-  // Take no more than two there, because the block then carries only two in the next flit.
-  task automatic ndr_packing();
+  // Let every injected NDR leave, with link_tx_ready high
+  task automatic ndr_outbound_idle(int limit);
     longint start;
-    ndr_take_edges.delete();
-    ndr_flit_offer_edge = -1;
-    ndr_pack_checking = 1;
-    for (int behind = 1; behind <= 2; behind++) begin
-      note($sformatf("six NDR, then %0d taken while the flit waits for link_tx_ready", behind));
+    tx_ready_percent = 100;
+    start = cycle;
+    while (host_rx_open || seen_tx_valid || mc_ndr_presenting || mc_inject_ndr.size() > 0 || mc_drs_presenting ||
+           mc_inject_drs.size() > 0 || ndr_take_edges.size() > 0) begin
+      tick();
+      if (cycle - start > limit) begin
+        fail($sformatf("NDR packing: outbound port not idle after %0d cycles, %0d NDR still waiting", limit,
+                       ndr_take_edges.size()));
+        return;
+      end
+    end
+  endtask
 
-      // Gather six NDR behind a stalled flit
-      while (host_rx_open || seen_tx_valid)
-        tick();
-      tx_ready_percent = 0;
-      inject(0, 15);
-      start = cycle;
-      while (!(seen_tx_valid && seen_tx_sof) && cycle < start + 20)
-        tick();
+  // Hold a flit that carries one NDR, or the flit with six after it, and take more NDRs and DRS
+  // behind it while link_tx_ready stays low for hold edges
+  task automatic ndr_stall_round(int first, int behind, int gap, int drs, int hold);
+    longint start;
+    ndr_outbound_idle(600);
+    note($sformatf("flit with %0d NDR held for %0d edges while %0d NDR are taken %0d edges apart and %0d DRS", first,
+                   hold, behind, gap, drs));
+
+    // Hold the beat 0 of a flit with one NDR
+    tx_ready_percent = 0;
+    inject(0, 15);
+    start = cycle;
+    while (!(seen_tx_valid && seen_tx_sof) && cycle < start + 20)
+      tick();
+    if (!(seen_tx_valid && seen_tx_sof))
+      fail("no flit offered for a single NDR");
+
+    // Gather six behind it, then stall again once the beat 0 with six NDR is on its way
+    if (first == 6) begin
       for (int i = 0; i < 6; i++)
         inject(0, 15);
       wait_cycles(20);
-
-      // Stall again once the beat 0 with six NDR is on its way
       tx_ready_percent = 100;
       start = cycle;
       while (!(seen_tx_valid && seen_tx_sof && seen_tx_data[29:28] != 2'd0 && link_tx_ready) && cycle < start + 20)
@@ -2260,17 +2318,188 @@ module sigatoka_tb;
         fail("no flit with more than three NDR after the stall");
       tx_ready_percent = 0;
       wait_cycles(2);
+    end
 
-      // Take the NDRs one at a time
-      for (int i = 0; i < behind; i++) begin
-        inject(0, 15);
-        wait_cycles(4);
+    // Take the NDRs and DRS behind the held flit
+    start = cycle;
+    for (int i = 0; i < drs; i++)
+      inject(1, 15);
+    for (int i = 0; i < behind; i++) begin
+      inject(0, 15);
+      wait_cycles(gap);
+    end
+    while (cycle < start + hold)
+      tick();
+    tx_ready_percent = 100;
+  endtask
+
+  // Hold beat 3 of a flit for hold edges while NDRs and DRS are taken behind it. Queued NDRs are
+  // taken behind the flit's held beat 0, and those that it does not carry wait through the stall.
+  task automatic ndr_beat3_round(int queued, int behind, int gap, int drs, int hold);
+    longint start;
+    ndr_outbound_idle(600);
+    note($sformatf("beat 3 held for %0d edges after a flit with %0d NDR queued behind it, while %0d NDR are taken %0d edges apart and %0d DRS",
+                   hold, queued, behind, gap, drs));
+
+    // Start a flit, with the queued NDRs behind it
+    if (queued > 0)
+      tx_ready_percent = 0;
+    for (int i = 0; i <= queued; i++)
+      inject(0, 15);
+    start = cycle;
+    while ((mc_ndr_presenting || mc_inject_ndr.size() > 0) && cycle - start < 200)
+      tick();
+    if (cycle - start >= 200)
+      fail($sformatf("%0d NDR not taken in 200 cycles before the beat 3 stall", queued + 1));
+    tx_ready_percent = 100;
+
+    // Stop link_tx_ready once beat 2 is on its way
+    start = cycle;
+    while (!(seen_tx_valid && !seen_tx_sof && host_rx_beats == 2 && link_tx_ready) && cycle - start < 40)
+      tick();
+    if (cycle - start >= 40) begin
+      fail("no beat 2 offered for the beat 3 stall");
+      return;
+    end
+    tx_ready_percent = 0;
+    start = cycle;
+    tick();
+
+    // Take the NDRs and DRS behind the held beat 3
+    for (int i = 0; i < drs; i++)
+      inject(1, 15);
+    for (int i = 0; i < behind; i++) begin
+      inject(0, 15);
+      wait_cycles(gap);
+    end
+    while (cycle < start + hold)
+      tick();
+    if (!(seen_tx_valid && !seen_tx_sof && host_rx_beats == 3))
+      fail("beat 3 not offered at the end of its stall");
+    tx_ready_percent = 100;
+  endtask
+
+  // One edge of the random stall phase, with an NDR and a DRS each offered at its own rate
+  task automatic ndr_random_edge(int ndr_percent, int drs_percent);
+    if (mc_inject_ndr.size() < 2 && random.chance(ndr_percent))
+      inject(0, 15);
+    if (mc_inject_drs.size() < 2 && random.chance(drs_percent))
+      inject(1, 15);
+    tick();
+  endtask
+
+  // NDR packing after link stalls: directed stalls behind flits with six and with one NDR and at
+  // beat 3, then random stalls. Every flit must carry the NDRs that had waited, with no cap on how
+  // many waited.
+  task automatic ndr_packing();
+    int first[8] = '{6, 6, 6, 6, 6, 1, 1, 1};
+    int behind[8] = '{1, 2, 3, 6, 12, 9, 9, 16};
+    int gap[8] = '{4, 4, 4, 1, 2, 1, 3, 1};
+    int drs[8] = '{0, 0, 2, 0, 4, 0, 3, 2};
+    int hold[8] = '{30, 30, 30, 40, 60, 30, 45, 70};
+    int beat3_queued[12] = '{0, 0, 0, 0, 0, 0, 0, 7, 9, 20, 3, 0};
+    int beat3_behind[12] = '{1, 2, 1, 3, 3, 6, 6, 4, 9, 6, 12, 7};
+    int beat3_gap[12] = '{1, 1, 2, 4, 2, 1, 8, 3, 5, 2, 6, 12};
+    int beat3_hold[12] = '{4, 8, 30, 30, 40, 24, 100, 50, 80, 60, 100, 96};
+    int beat3_drs[12] = '{0, 0, 0, 0, 2, 0, 0, 0, 3, 1, 4, 2};
+    int beat3_directed;
+    int beat3_starts = 0;
+    bit at_beat3;
+    int band;
+    int level;
+    int stall;
+    int ndr_percent;
+    int drs_percent;
+    int waiting;
+    int band_stalls[5] = '{0, 0, 0, 0, 0};
+    longint start;
+
+    ndr_take_edges.delete();
+    ndr_flit_offer_edge = -1;
+    ndr_pack_checking = 1;
+
+    // Directed stalls behind flits with six and with one NDR
+    for (int round = 0; round < 8; round++)
+      ndr_stall_round(first[round], behind[round], gap[round], drs[round], hold[round]);
+
+    // Directed stalls of beat 3, from a few edges to 100
+    for (int round = 0; round < 12; round++)
+      ndr_beat3_round(beat3_queued[round], beat3_behind[round], beat3_gap[round], beat3_drs[round],
+                      beat3_hold[round]);
+    ndr_outbound_idle(600);
+    beat3_directed = ndr_stalls_behind_beat3;
+    note($sformatf("directed stalls done, %0d flits checked, %0d held at beat 3 with three or more NDR taken behind it",
+                   ndr_pack_flits, beat3_directed));
+
+    // Random stalls of 3 to 100 edges, each begun at a fill level of the NDR queue picked from five
+    // bands (empty, 1 to 31, 32 to 63, 64 to 95, 96 and more). The bench counts an NDR as queued
+    // from its handshake until the flit that carries it has left.
+    for (int round = 0; round < 60; round++) begin
+      band = random.below(5);
+      level = (band == 0) ? 0 : (band == 4) ? random.between(96, 110) : random.between(32 * band - 31, 32 * band);
+      stall = random.between(3, 100);
+      ndr_percent = random.between(20, 100);
+      drs_percent = random.below(30);
+
+      // Drain down to the level with no new NDR, or fill up to it behind a held flit
+      start = cycle;
+      if (ndr_take_edges.size() > level) begin
+        while ((ndr_take_edges.size() > level || (level == 0 && (mc_ndr_presenting || mc_inject_ndr.size() > 0))) &&
+               cycle - start < 1000)
+          ndr_random_edge(0, drs_percent);
+      end else if (ndr_take_edges.size() < level) begin
+        tx_ready_percent = 0;
+        while (ndr_take_edges.size() < level && cycle - start < 1000)
+          ndr_random_edge(100, drs_percent);
+        tx_ready_percent = 100;
+        repeat (random.between(1, 6))
+          ndr_random_edge(ndr_percent, drs_percent);
+      end
+      if (cycle - start >= 1000)
+        fail($sformatf("NDR queue not brought to %0d in 1000 cycles, %0d waiting", level, ndr_take_edges.size()));
+
+      // Start about half of the stalls at beat 3, once beat 2 is on its way
+      at_beat3 = 0;
+      if (random.chance(50)) begin
+        start = cycle;
+        while (!(seen_tx_valid && !seen_tx_sof && host_rx_beats == 2 && link_tx_ready) && cycle - start < 40)
+          ndr_random_edge(ndr_percent, drs_percent);
+        at_beat3 = cycle - start < 40;
+        beat3_starts += at_beat3;
       end
-      wait_cycles(30);
+
+      // Hold link_tx_ready low while NDR and DRS arrive at the round's rates
+      waiting = ndr_take_edges.size();
+      band = (waiting == 0) ? 0 : (waiting >= 96) ? 4 : 1 + (waiting - 1) / 32;
+      band_stalls[band]++;
+      if (ndr_pack_trace)
+        note($sformatf("random stall %0d: link_tx_ready low for %0d edges%s with %0d NDR waiting, NDR %0d%%, DRS %0d%%",
+                       round, stall, at_beat3 ? string'(" from beat 3") : string'(""), waiting, ndr_percent,
+                       drs_percent));
+      tx_ready_percent = 0;
+      repeat (stall)
+        ndr_random_edge(ndr_percent, drs_percent);
       tx_ready_percent = 100;
-      wait_cycles(20);
-    end
-    ndr_pack_checking = 0;
+      repeat (random.between(0, 8))
+        ndr_random_edge(ndr_percent, drs_percent);
+    end
+    ndr_outbound_idle(2000);
+    note($sformatf("60 random stalls began with the NDR queue empty %0d times, 1 to 31 %0d, 32 to 63 %0d, 64 to 95 %0d, 96 or more %0d; at most %0d NDR waited",
+                   band_stalls[0], band_stalls[1], band_stalls[2], band_stalls[3], band_stalls[4], ndr_pack_most_waiting));
+
+    // The phase must have reached the stalls that it is written for
+    note($sformatf("%0d held flits with six NDR had three or more taken behind them, %0d with one NDR had nine or more",
+                   ndr_stalls_behind_six, ndr_stalls_behind_one));
+    if (ndr_stalls_behind_six == 0 || ndr_stalls_behind_one == 0)
+      fail("NDR packing phase missed a held flit with six NDR and three behind it, or with one NDR and nine behind it");
+    note($sformatf("%0d random stalls began at beat 3, and %0d held beats 3 had three or more NDR taken behind them (%0d in the random stalls)",
+                   beat3_starts, ndr_stalls_behind_beat3, ndr_stalls_behind_beat3 - beat3_directed));
+    if (beat3_directed == 0 || ndr_stalls_behind_beat3 == beat3_directed)
+      fail($sformatf("NDR packing phase held %0d beats 3 with three or more NDR taken behind them in its directed stalls and %0d in its random stalls, and needs one of each",
+                     beat3_directed, ndr_stalls_behind_beat3 - beat3_directed));
+    foreach (band_stalls[i])
+      if (band_stalls[i] == 0)
+        fail($sformatf("no random stall began in NDR queue band %0d of 0 to 4", i));
     note($sformatf("%0d flits checked for their NDR", ndr_pack_flits));
   endtask
 
