diff --git a/model/sigatoka_reference.sv b/model/sigatoka_reference.sv
index d5e1b47..f127722 100644
--- a/model/sigatoka_reference.sv
+++ b/model/sigatoka_reference.sv
@@ -281,6 +281,13 @@ package sigatoka_reference;
     response_t expected_ndr[$];
     string problems[$];
 
+    // Edges at which the DRS of expected_drs were taken
+    longint drs_taken_edges[$];
+
+    // Latest responses discarded in the quiet state, with the edges that took them
+    response_t discarded[$];
+    longint discarded_edges[$];
+
     // Error counters as the registers should read
     int error_malformed;
     int error_truncated;
@@ -528,31 +535,64 @@ package sigatoka_reference;
     endfunction
 
     // One NDR or DRS handshake; quiet means that the block discards it
-    function void response_taken(response_t response, bit quiet);
+    function void response_taken(response_t response, bit quiet, longint clock_edge = -1);
       if (response.ld_id >= LD_COUNT || port_outstanding[response.ld_id] == 0) begin
         if (!quiet)
           error_unexpected = saturate(error_unexpected + 1);
       end else begin
         port_outstanding[response.ld_id]--;
       end
-      if (quiet)
+
+      // Keep the discarded ones to name them if they reach the host
+      if (quiet) begin
+        discarded.push_back(response);
+        discarded_edges.push_back(clock_edge);
+        if (discarded.size() > 64) begin
+          void'(discarded.pop_front());
+          void'(discarded_edges.pop_front());
+        end
         return;
-      if (response.drs)
+      end
+
+      if (response.drs) begin
         expected_drs.push_back(response);
-      else
+        drs_taken_edges.push_back(clock_edge);
+      end else begin
         expected_ndr.push_back(response);
+      end
+    endfunction
+
+    function bit same_response(response_t expected, response_t actual);
+      return expected.drs == actual.drs && expected.opcode == actual.opcode && expected.ld_id == actual.ld_id &&
+             expected.tag == actual.tag && expected.meta == actual.meta && expected.poison == actual.poison &&
+             (!actual.drs || expected.data == actual.data);
+    endfunction
+
+    // Report an outbound response that the block had to discard in the quiet state
+    function bit discarded_sent(response_t actual);
+      foreach (discarded[i])
+        if (same_response(discarded[i], actual)) begin
+          problem($sformatf("outbound %s was taken at edge %0d while the core had to be quiet, so it must have been discarded",
+                            describe_response(actual), discarded_edges[i]));
+          return 1;
+        end
+      return 0;
     endfunction
 
     function void check_response(response_t actual);
       response_t expected;
       bit found;
       found = actual.drs ? expected_drs.size() > 0 : expected_ndr.size() > 0;
+      if (!(found && same_response(actual.drs ? expected_drs[0] : expected_ndr[0], actual)) && discarded_sent(actual))
+        return;
       if (!found) begin
         problem($sformatf("outbound %s that the controller never gave or that was already sent",
                           describe_response(actual)));
         return;
       end
       expected = actual.drs ? expected_drs.pop_front() : expected_ndr.pop_front();
+      if (actual.drs)
+        void'(drs_taken_edges.pop_front());
       if (expected.opcode != actual.opcode || expected.ld_id != actual.ld_id || expected.tag != actual.tag ||
           expected.meta != actual.meta || expected.poison != actual.poison)
         problem($sformatf("outbound response out of order or corrupted: expected %s, got %s",
@@ -702,6 +742,7 @@ package sigatoka_reference;
     function void link_fall();
       expected_drs.delete();
       expected_ndr.delete();
+      drs_taken_edges.delete();
       flit_open = 0;
       transit_headers = 0;
       transit_lines = 0;
@@ -713,6 +754,7 @@ package sigatoka_reference;
     function void restart();
       expected_drs.delete();
       expected_ndr.delete();
+      drs_taken_edges.delete();
       status_quiet = 0;
       status_exit_open = 0;
       set_low_seen(0);
diff --git a/rtl/axi_registers.sv b/rtl/axi_registers.sv
index 1386c5a..1f03242 100644
--- a/rtl/axi_registers.sv
+++ b/rtl/axi_registers.sv
@@ -73,6 +73,7 @@ module axi_registers #(
     logic [1:0]  write_counter_index;
 
     logic        write_response;
+    logic        write_handshake;
 
     // Gate the handshake outputs with the reset, so that none is high in a reset cycle
     assign s_axi_awready = write_accept & ~axi_reset;
@@ -94,6 +95,10 @@ module axi_registers #(
             write_accept <= s_axi_awvalid & s_axi_wvalid & write_idle;
     end
 
+    // The write happens only at an edge where both valids are still high with
+    // the readies: a master whose reset falls meanwhile drops them
+    assign write_handshake = write_accept & s_axi_awvalid & s_axi_wvalid;
+
     // Decode the write address
     always_comb begin
         write_listed = 1'b0;
@@ -121,7 +126,7 @@ module axi_registers #(
         end else if (write_response) begin
             write_response <= ~s_axi_bready;
         end else if (write_accept) begin
-            write_response <= 1'b1;
+            write_response <= write_handshake;
             s_axi_bresp <= write_listed ? OKAY : SLVERR;
         end
     end
@@ -141,7 +146,7 @@ module axi_registers #(
                 if (axi_reset) begin
                     weight[4*ld +: 4] <= 4'd1;
                     limit[8*ld +: 8] <= 8'd255;
-                end else if (write_accept) begin
+                end else if (write_handshake) begin
                     if (write_address == ADDRESS_WEIGHT + 10'(ld))
                         weight[4*ld +: 4] <= weight_value;
                     if (write_address == ADDRESS_LIMIT + 10'(ld))
@@ -164,7 +169,7 @@ module axi_registers #(
     always_ff @(posedge axi_clk) begin
         if (axi_reset)
             clear_toggle <= '0;
-        else if (write_accept && write_counter)
+        else if (write_handshake && write_counter)
             clear_toggle[write_counter_index] <= ~clear_toggle[write_counter_index];
     end
 
@@ -224,6 +229,7 @@ module axi_registers #(
     logic        read_listed;
 
     logic        read_response;
+    logic        read_handshake;
 
     assign s_axi_arready = read_accept & ~axi_reset;
     assign s_axi_rvalid = read_response & ~axi_reset;
@@ -240,6 +246,9 @@ module axi_registers #(
             read_accept <= s_axi_arvalid & read_idle;
     end
 
+    // As for writes, a read is answered only if ARVALID is still high at the edge of ARREADY
+    assign read_handshake = read_accept & s_axi_arvalid;
+
     // Select the register; an unlisted address reads zero
     always_comb begin
         read_value = 32'd0;
@@ -283,7 +292,7 @@ module axi_registers #(
         end else if (read_response) begin
             read_response <= ~s_axi_rready;
         end else if (read_accept) begin
-            read_response <= 1'b1;
+            read_response <= read_handshake;
             s_axi_rresp <= read_listed ? OKAY : SLVERR;
             s_axi_rdata <= read_value;
         end
diff --git a/rtl/credit_pool.sv b/rtl/credit_pool.sv
index 5f3c4b6..16b720b 100644
--- a/rtl/credit_pool.sv
+++ b/rtl/credit_pool.sv
@@ -125,14 +125,27 @@ module credit_pool #(
         end
     end
 
-    // Quiet state
+    // Quiet state. mc_idle_seen is the pin as it was before this cycle's
+    // edge, while scheduler_idle already counts the handshake at that edge, so
+    // the exit also needs the scheduler idle one edge earlier: the mc_idle
+    // sample then shows the controller after the last request handshake.
     logic quiet_next;
+    logic scheduler_idle_seen;
+
+    always_ff @(posedge clk) begin
+        if (reset) begin
+            scheduler_idle_seen <= 1'b0;
+        end else begin
+            scheduler_idle_seen <= scheduler_idle;
+        end
+    end
 
     always_comb begin
         quiet_next = quiet;
         if (link_fell) begin
             quiet_next = 1'b1;
-        end else if (quiet && low_seen && link_up_seen && mc_idle_seen && all_free && merger_empty && scheduler_idle) begin
+        end else if (quiet && low_seen && link_up_seen && mc_idle_seen && all_free && merger_empty && scheduler_idle
+                     && scheduler_idle_seen) begin
             quiet_next = 1'b0;
         end
     end
diff --git a/rtl/response_merger.sv b/rtl/response_merger.sv
index a9b5c98..31ec62c 100644
--- a/rtl/response_merger.sv
+++ b/rtl/response_merger.sv
@@ -333,10 +333,16 @@ module response_merger #(
     logic             flit_active;
     logic             spare_valid;
     logic             spare_sof;
+    logic [511:0]     spare_data;
     logic             beat_advance;
     logic             beat_zero;
     logic             packer_write;
     logic [1:0]       beat_index;
+    logic             zero_waiting;
+    logic             zero_forming;
+    logic [LINES-1:0] zero_line [3];
+    logic [2:0]       zero_present;
+    logic [1:0]       zero_added;
 
     // Name the lines of up to three DRS. Full lines follow the read line without a gap.
     for (genvar place = 0; place < 3; place++) begin : g_plan
@@ -373,7 +379,6 @@ module response_merger #(
     assign beat_zero = ~spare_valid & ~flit_active & flit_start;
     assign packer_write = beat_advance | beat_zero;
     assign credit_take = beat_zero & ~flush;
-    assign drs_assign = beat_zero ? (plan_line[0] | plan_line[1] | plan_line[2]) : '0;
 
     // Packer state for beats 1 to 3
 
@@ -382,6 +387,35 @@ module response_merger #(
     logic [LINES-1:0] pending_line;
     logic             ndr_select;
 
+    // A beat 0 that waits in the spare has not reached the link, so its DRS
+    // plan grows while it waits: the lines that filled since take the places
+    // that it left empty. Its places are the packer's selects, which are zero
+    // between flits, so at beat_zero the plan is the full lines alone.
+    assign zero_waiting = spare_valid & spare_sof;
+    assign zero_forming = ~flit_active | zero_waiting;
+
+    assign zero_line[0] = (|upper_select) ? upper_select : plan_line[0];
+    assign zero_line[1] = (|lower_select) ? lower_select : ((|upper_select) ? plan_line[0] : plan_line[1]);
+    assign zero_line[2] = (|pending_line) ? pending_line
+                        : ((|lower_select) ? plan_line[0] : ((|upper_select) ? plan_line[1] : plan_line[2]));
+
+    for (genvar place = 0; place < 3; place++) begin : g_zero
+        assign zero_present[place] = |zero_line[place];
+    end
+
+    // Lines added to the plan in this cycle, which follow the read line
+    always_comb begin
+        zero_added = 2'd0;
+        if (!(|upper_select) && drs_present[2])
+            zero_added = 2'd3;
+        else if (!(|lower_select) && drs_present[1])
+            zero_added = 2'd2;
+        else if (!(|pending_line) && drs_present[0])
+            zero_added = 2'd1;
+    end
+
+    assign drs_assign = (beat_zero | zero_waiting) ? (zero_line[0] | zero_line[1] | zero_line[2]) : '0;
+
     assign drs_release = beat_advance ? upper_select : '0;
 
     // Shift the packed NDRs out of the window in the cycle after beat 3
@@ -397,19 +431,21 @@ module response_merger #(
             ndr_select <= 1'b0;
             flit_ndr_count <= 3'd0;
             drs_read_line <= LINES'(1);
-        end else if (beat_zero) begin
+        end else if (beat_zero || zero_waiting) begin
+            // Take the plan at beat 0, and grow it while beat 0 waits in the spare
             flit_active <= 1'b1;
             beat_index <= 2'd1;
-            upper_select <= plan_line[0];
-            lower_select <= plan_line[1];
-            pending_line <= plan_line[2];
+            upper_select <= zero_line[0];
+            lower_select <= zero_line[1];
+            pending_line <= zero_line[2];
+            // Top up the NDR count while beat 0 waits in the spare, since the link has not seen it
             flit_ndr_count <= ndr_count;
-            if (drs_present[2])
-                drs_read_line <= rotate_line(drs_read_line, 3);
-            else if (drs_present[1])
-                drs_read_line <= rotate_line(drs_read_line, 2);
-            else if (drs_present[0])
-                drs_read_line <= rotate_line(drs_read_line, 1);
+            case (zero_added)
+                2'd1: drs_read_line <= rotate_line(drs_read_line, 1);
+                2'd2: drs_read_line <= rotate_line(drs_read_line, 2);
+                2'd3: drs_read_line <= rotate_line(drs_read_line, 3);
+                default: drs_read_line <= drs_read_line;
+            endcase
         end else if (beat_advance) begin
             beat_index <= beat_index + 2'd1;
             upper_select <= lower_select;
@@ -420,9 +456,6 @@ module response_merger #(
                 flit_active <= 1'b0;
                 flit_ndr_count <= 3'd0;
             end
-        end else if (spare_valid && spare_sof) begin
-            // Top up the NDR count while beat 0 waits in the spare, since the link has not seen it
-            flit_ndr_count <= ndr_count;
         end
     end
 
@@ -443,14 +476,18 @@ module response_merger #(
     // Set the slot codes of beat 0
     always_comb begin
         slot_codes = '0;
-        slot_codes[1:0] = {1'b0, drs_present[0]};
+        slot_codes[1:0] = {1'b0, zero_present[0]};
         for (int slot = 2; slot <= 13; slot++)
-            slot_codes[2*(slot-1) +: 2] = {2{drs_present[(slot - 2) / 4]}};
+            slot_codes[2*(slot-1) +: 2] = {2{zero_present[(slot - 2) / 4]}};
         slot_codes[27:26] = {1'b0, ndr_count >= 3'd1};
         slot_codes[29:28] = {1'b0, ndr_count >= 3'd4};
     end
 
-    assign flit_header_slot = {80'd0, credit_data_available, credit_header_available, 2'd0, slot_codes};
+    // A waiting beat 0 keeps the credits that it took at beat_zero
+    logic [15:0] flit_credits;
+
+    assign flit_credits = zero_waiting ? spare_data[47:32] : {credit_data_available, credit_header_available};
+    assign flit_header_slot = {80'd0, flit_credits, 2'd0, slot_codes};
 
     // Form the DRS headers of slot 1
     for (genvar place = 0; place < 3; place++) begin : g_drs_header
@@ -459,10 +496,10 @@ module response_merger #(
         always_comb begin
             selected = '0;
             for (int line = 0; line < LINES; line++)
-                selected = selected | ({(FIELD_WIDTH + 1){plan_line[place][line]}} & line_header[line]);
+                selected = selected | ({(FIELD_WIDTH + 1){zero_line[place][line]}} & line_header[line]);
         end
 
-        assign drs_header[place] = s2m_header(drs_present[place], 1'b1, selected[FIELD_WIDTH], selected[FIELD_WIDTH-1:0]);
+        assign drs_header[place] = s2m_header(zero_present[place], 1'b1, selected[FIELD_WIDTH], selected[FIELD_WIDTH-1:0]);
     end
 
     assign drs_header_slot = {8'd0, drs_header[2], drs_header[1], drs_header[0]};
@@ -475,14 +512,18 @@ module response_merger #(
     assign ndr_slot_14 = {8'd0, ndr_header[2], ndr_header[1], ndr_header[0]};
     assign ndr_slot_15 = {8'd0, ndr_header[5], ndr_header[4], ndr_header[3]};
 
-    // Pick each half of the beat, with a zero select where no line belongs
-    assign lower_effective = flit_active ? lower_select : plan_line[0];
+    // Pick each half of the beat, with a zero select where no line belongs.
+    // Beat 0 is formed again in every cycle in which it waits in the spare.
+    logic [LINES-1:0] upper_effective;
+
+    assign upper_effective = zero_forming ? '0 : upper_select;
+    assign lower_effective = zero_forming ? zero_line[0] : lower_select;
 
     always_comb begin
-        beat_low = flit_active ? 256'd0 : {drs_header_slot, flit_header_slot};
+        beat_low = zero_forming ? {drs_header_slot, flit_header_slot} : 256'd0;
         beat_high = ndr_select ? {ndr_slot_15, ndr_slot_14} : 256'd0;
         for (int line = 0; line < LINES; line++) begin
-            beat_low = beat_low | ({256{upper_select[line]}} & line_data[line][511:256]);
+            beat_low = beat_low | ({256{upper_effective[line]}} & line_data[line][511:256]);
             beat_high = beat_high | ({256{lower_effective[line]}} & line_data[line][255:0]);
         end
     end
@@ -497,7 +538,6 @@ module response_merger #(
     logic         head_open;
     logic         head_enable;
     logic         head_clk;
-    logic [511:0] spare_data;
     logic [511:0] spare_beat;
     logic         spare_clk;
 
@@ -529,14 +569,9 @@ module response_merger #(
         .gated_clk   (spare_clk)
     );
 
-    // Give a waiting beat 0 the codes of slots 14 and 15 for its latest NDR count
-    always_comb begin
-        spare_beat = spare_data;
-        if (spare_sof) begin
-            spare_beat[26] = ndr_count >= 3'd1;
-            spare_beat[28] = ndr_count >= 3'd4;
-        end
-    end
+    // A waiting beat 0 leaves the spare as formed in this cycle, with its
+    // grown DRS plan and the codes of slots 14 and 15 for its latest NDR count
+    assign spare_beat = spare_sof ? beat_data : spare_data;
 
     always_ff @(posedge head_clk) begin
         head_sof <= spare_valid ? spare_sof : ~flit_active;
diff --git a/tb/sigatoka_tb.sv b/tb/sigatoka_tb.sv
index 8f4f1cf..35652ae 100644
--- a/tb/sigatoka_tb.sv
+++ b/tb/sigatoka_tb.sv
@@ -140,6 +140,13 @@ module sigatoka_tb;
   longint grant_allowed_edge = -1;
   int grant_count = 0;
 
+  // Exit from the quiet state. It needs an mc_idle sample taken after the last request handshake,
+  // with link_up high after a low, and a response taken before that sample must be discarded.
+  longint request_last_edge = -1;
+  longint idle_last_edge = -1;
+  bit exit_pending = 1;
+  longint exit_offer_edge = -1;
+
   // Inbound host
   typedef struct {
     flit_t bits;
@@ -239,6 +246,9 @@ module sigatoka_tb;
   logic [3:2] axi_read_unsure;
   int axi_bready_percent = 100;
   int axi_rready_percent = 100;
+  bit axi_master_reset = 0;
+  logic axi_bvalid_last = 1'b0;
+  logic axi_rvalid_last = 1'b0;
 
   // Register copies and checks that follow them
   int weights[LD_COUNT] = '{1, 1, 1, 1};
@@ -287,6 +297,18 @@ module sigatoka_tb;
   int ndr_taken_behind_beat3 = 0;
   int ndr_stalls_behind_beat3 = 0;
 
+  // DRS packing, counted when a flit's beat 0 is first offered: every DRS taken two or more edges
+  // before, up to three, and perhaps one taken an edge before
+  bit drs_pack_trace = 0;
+  longint drs_flit_offer_edge = -1;
+  int drs_flit_due = 0;
+  int drs_flit_most = 0;
+  string drs_flit_edges = "";
+  int drs_flits_checked = 0;
+  int drs_stalls_reached = 0;
+  int tx_beat3_held_last = 0;
+  int drs_flit_beat3_held = 0;
+
   // Report a mismatch and go on
   function automatic void fail(string text);
     error_count++;
@@ -535,6 +557,8 @@ module sigatoka_tb;
     quiet_start_tick = cycle;
     link_low_seen = 0;
     grant_allowed_edge = -1;
+    exit_pending = 1;
+    exit_offer_edge = -1;
   endfunction
 
   // One outbound beat taken by the host
@@ -587,6 +611,7 @@ module sigatoka_tb;
       host_rx_flit[511:0] = data;
       if (ndr_pack_checking)
         ndr_flit_opened();
+      drs_flit_opened();
       if (data[39:32] != 0 || data[47:40] != 0)
         host_returns.push_back('{cycle + HOST_ROUND_TRIP, int'(data[39:32]), int'(data[47:40])});
       return;
@@ -606,6 +631,8 @@ module sigatoka_tb;
       stat_tx_ndr += ndr_count;
       if (ndr_pack_checking && ndr_flit_offer_edge >= 0)
         ndr_flit_closed(ndr_count, drs_count);
+      if (drs_flit_offer_edge >= 0)
+        drs_flit_closed(drs_count);
       if (drs_count == 3)
         stat_tx_full_drs++;
     end
@@ -666,6 +693,46 @@ module sigatoka_tb;
     ndr_flit_offer_edge = -1;
   endfunction
 
+  // Count the DRS that a flit must carry, and may carry, from the first offer of its beat 0. The
+  // model holds the DRS that the host has not yet received, oldest first.
+  function automatic void drs_flit_opened();
+    drs_flit_offer_edge = tx_sof_offer_edge;
+    drs_flit_beat3_held = tx_beat3_held_last;
+    drs_flit_due = 0;
+    drs_flit_most = 0;
+    drs_flit_edges = "";
+    foreach (model.drs_taken_edges[i]) begin
+      if (model.drs_taken_edges[i] + 2 <= drs_flit_offer_edge)
+        drs_flit_due++;
+      if (model.drs_taken_edges[i] + 1 <= drs_flit_offer_edge)
+        drs_flit_most++;
+      if (i < 4)
+        drs_flit_edges = {drs_flit_edges, $sformatf(" %0d", model.drs_taken_edges[i])};
+    end
+    if (drs_flit_due > 3)
+      drs_flit_due = 3;
+    if (drs_flit_most > 3)
+      drs_flit_most = 3;
+    if (drs_flit_edges.len() == 0)
+      drs_flit_edges = " none";
+  endfunction
+
+  function automatic void drs_flit_closed(int carried);
+    drs_flits_checked++;
+    if (drs_flit_beat3_held >= 2 && drs_flit_due >= 2)
+      drs_stalls_reached++;
+    if (drs_pack_trace)
+      note($sformatf("flit first offered after edge %0d behind a beat 3 held %0d edges carried %0d DRS, due %0d, at most %0d (oldest DRS taken at edges%s)",
+                     drs_flit_offer_edge, drs_flit_beat3_held, carried, drs_flit_due, drs_flit_most, drs_flit_edges));
+    if (carried < drs_flit_due)
+      fail($sformatf("flit first offered after edge %0d carried %0d DRS, but %0d had been taken two or more edges before (oldest DRS taken at edges%s)",
+                     drs_flit_offer_edge, carried, drs_flit_due, drs_flit_edges));
+    else if (carried > drs_flit_most)
+      fail($sformatf("flit first offered after edge %0d carried %0d DRS, but only %0d owed to the host had been taken before it (oldest DRS taken at edges%s)",
+                     drs_flit_offer_edge, carried, drs_flit_most, drs_flit_edges));
+    drs_flit_offer_edge = -1;
+  endfunction
+
   //--------------------------------------------------------------------------
   // Memory controller
 
@@ -775,6 +842,16 @@ module sigatoka_tb;
     if (seen_bvalid && (seen_awready || seen_wready) && (axi_rise_mark >= 0 || axi_edges >= axi_fall_mark + 4))
       fail("AXI slave ready for a write while a write response waits");
 
+    // Check that each response follows a handshake of its own
+    if (axi_rise_mark >= 0 || axi_edges >= axi_fall_mark + 4) begin
+      if (seen_bvalid && !axi_bvalid_last && !axi_b_waiting)
+        fail($sformatf("BVALID rose before AXI edge %0d, but no write handshake waits for a response", axi_edges));
+      if (seen_rvalid && !axi_rvalid_last && !axi_r_waiting)
+        fail($sformatf("RVALID rose before AXI edge %0d, but no read handshake waits for data", axi_edges));
+    end
+    axi_bvalid_last = seen_bvalid;
+    axi_rvalid_last = seen_rvalid;
+
     aw_taken = s_axi_awvalid && seen_awready;
     w_taken = s_axi_wvalid && seen_wready;
     b_taken = seen_bvalid && s_axi_bready;
@@ -832,6 +909,12 @@ module sigatoka_tb;
   endfunction
 
   function automatic void axi_drive();
+    if (axi_master_reset) begin
+      s_axi_awvalid = 1'b0;
+      s_axi_wvalid = 1'b0;
+      s_axi_arvalid = 1'b0;
+      return;
+    end
     if (axi_write_requested && !axi_write_presenting && !axi_b_waiting) begin
       axi_write_requested = 0;
       axi_write_presenting = 1;
@@ -915,6 +998,11 @@ module sigatoka_tb;
       if (ld < LD_COUNT)
         mc_accept(seen_request);
       stat_requests++;
+
+      // A request still in the block keeps a core that has not yet granted credits quiet
+      request_last_edge = cycle;
+      if (bench_quiet && exit_offer_edge < 0)
+        exit_pending = 1;
     end
 
     // Responses from the controller
@@ -929,12 +1017,12 @@ module sigatoka_tb;
         if (ndr_take_edges.size() > ndr_pack_most_waiting)
           ndr_pack_most_waiting = ndr_take_edges.size();
       end
-      model.response_taken(mc_ndr_current, bench_quiet);
+      model.response_taken(mc_ndr_current, bench_quiet || exit_pending, cycle);
       mc_ndr_presenting = 0;
       stat_responses_taken++;
     end
     if (mc_drs_valid && seen_drs_ready) begin
-      model.response_taken(mc_drs_current, bench_quiet);
+      model.response_taken(mc_drs_current, bench_quiet || exit_pending, cycle);
       mc_drs_presenting = 0;
       stat_responses_taken++;
     end
@@ -951,8 +1039,17 @@ module sigatoka_tb;
       head_valid_edge = cycle;
     if (link_tx_valid && link_tx_sof && !(seen_tx_valid && seen_tx_sof && !tx_taken)) begin
       tx_sof_offer_edge = cycle;
+      tx_beat3_held_last = tx_held_edges[3];
       tx_held_edges = '{0, 0, 0, 0};
       ndr_taken_behind_beat3 = 0;
+
+      // Check the first offer of the initial grant against the exit conditions
+      if (bench_quiet && exit_offer_edge < 0 && cycle >= quiet_start_tick + 3 && !core_pin_low) begin
+        exit_offer_edge = cycle;
+        if (exit_pending)
+          fail($sformatf("initial grant first offered after edge %0d, but mc_idle was not sampled high with link_up high between the last request handshake at edge %0d and that edge (mc_idle last high at edge %0d, link_up %0d, link_up low seen %0d)",
+                         cycle, request_last_edge, idle_last_edge, link_up, link_low_seen));
+      end
     end
     seen_tx_valid = link_tx_valid;
     seen_tx_sof = link_tx_sof;
@@ -969,6 +1066,16 @@ module sigatoka_tb;
     seen_request.sof_edge = -1;
     seen_ndr_ready = mc_ndr_ready;
     seen_drs_ready = mc_drs_ready;
+
+    // Let the core leave the quiet state after the first edge that samples mc_idle high after the
+    // last request handshake, with link_up high after a low. A response or an offer at that edge
+    // still belongs to the quiet state.
+    if (mc_idle)
+      idle_last_edge = cycle;
+    if (exit_pending && link_low_seen && link_up && mc_idle && cycle > request_last_edge && !core_pin_low &&
+        cycle > core_rise_tick + 3)
+      exit_pending = 0;
+
     if (master_axi_clock) begin
       seen_awready = s_axi_awready;
       seen_wready = s_axi_wready;
@@ -1305,8 +1412,8 @@ module sigatoka_tb;
     for (int k = 0; k < LD_COUNT; k++)
       if (model.port_outstanding[k] != 0)
         fail($sformatf("LD %0d still has %0d requests without a response", k, model.port_outstanding[k]));
-    note($sformatf("%0d requests checked at the controller, %0d responses, %0d outbound flits, %0d grants",
-                   model.requests_issued, stat_responses_taken, stat_tx_flits, grant_count));
+    note($sformatf("%0d requests checked at the controller, %0d responses, %0d outbound flits, %0d grants, %0d flits checked for their DRS",
+                   model.requests_issued, stat_responses_taken, stat_tx_flits, grant_count, drs_flits_checked));
   endtask
 
   function automatic void default_knobs();
@@ -1870,7 +1977,63 @@ module sigatoka_tb;
     final_checks();
   endtask
 
+  // Hold beat 3 of a flit with one DRS for hold edges, and offer DRS at the given edges from the
+  // start of the hold, so that the next beat 0 waits behind beat 3 while its DRS arrive
+  task automatic drs_beat3_round(int hold, int arrivals[4]);
+    longint start;
+    int last;
+    ndr_outbound_idle(600);
+    note($sformatf("beat 3 held for %0d edges while DRS are offered at edges %0d %0d %0d %0d of the hold", hold,
+                   arrivals[0], arrivals[1], arrivals[2], arrivals[3]));
+
+    // Start a flit with one DRS and stop link_tx_ready once its beat 2 is on its way
+    inject(1, 15);
+    start = cycle;
+    while (!(seen_tx_valid && !seen_tx_sof && host_rx_beats == 2 && link_tx_ready) && cycle - start < 40)
+      tick();
+    if (cycle - start >= 40) begin
+      fail("no beat 2 offered for the DRS stall");
+      return;
+    end
+    tx_ready_percent = 0;
+
+    // Offer the DRS and release beat 3
+    last = hold;
+    foreach (arrivals[i])
+      if (arrivals[i] > last)
+        last = arrivals[i];
+    for (int step = 0; step <= last; step++) begin
+      foreach (arrivals[i])
+        if (arrivals[i] == step)
+          inject(1, 15);
+      if (step == hold)
+        tx_ready_percent = 100;
+      tick();
+    end
+  endtask
+
+  // DRS packing behind a held beat 3, with holds of 2 to 40 edges. Each DRS is offered at its edge
+  // of the hold (-1 for none) and taken two edges later.
+  task automatic drs_packing();
+    int hold[11] = '{2, 3, 4, 6, 8, 10, 12, 13, 14, 20, 40};
+    int arrivals[11][4] = '{'{0, -1, -1, -1}, '{0, 1, -1, -1}, '{0, 1, 2, -1}, '{0, 3, 4, -1}, '{1, 5, 6, -1},
+                            '{1, 8, 9, -1}, '{1, 2, 3, 4}, '{4, 8, 9, -1}, '{2, 6, 7, 12}, '{3, 9, 17, -1},
+                            '{2, 20, 38, 39}};
+    int reached;
+    drs_pack_trace = 1;
+    reached = drs_stalls_reached;
+    for (int round = 0; round < 11; round++)
+      drs_beat3_round(hold[round], arrivals[round]);
+    ndr_outbound_idle(600);
+    drs_pack_trace = 0;
+    note($sformatf("%0d flits behind a beat 3 held two or more edges had two or more DRS due", drs_stalls_reached - reached));
+    if (drs_stalls_reached - reached < 8)
+      fail($sformatf("DRS packing rounds gave only %0d flits with two or more DRS due behind a held beat 3",
+                     drs_stalls_reached - reached));
+  endtask
+
   task automatic run_backpressure();
+    drs_packing();
     ndr_packing();
 
     // Random stalls with traffic, still checking NDR packing
@@ -2032,9 +2195,119 @@ module sigatoka_tb;
     // Weights under random traffic
     traffic_on = 1;
     wait_cycles(800);
+    traffic_on = 0;
+    drain(4000, "random traffic with weights");
+    accesses_abandoned_in_reset();
     final_checks();
   endtask
 
+  // Present a write and a read together, and put the master and the block in AXI reset delay core
+  // cycles after the AXI edge at which the slave first sees the valids. The master drops its
+  // valids at once, so an access that it has not handed over by then must not take place.
+  task automatic abandon_in_reset(logic [11:0] write_address, logic [31:0] data, logic [11:0] read_address,
+                                  int delay);
+    longint start;
+    while (!master_axi_clock)
+      tick();
+    axi_start_write(write_address, data);
+    axi_start_read(read_address);
+    start = cycle;
+    do
+      tick();
+    while (!(master_axi_clock && s_axi_awvalid && s_axi_arvalid && seen_awready && seen_arready) && cycle - start < 20);
+    if (cycle - start >= 20) begin
+      fail($sformatf("write to %h and read of %h not seen by the slave before the AXI reset", write_address,
+                     read_address));
+      return;
+    end
+    wait_cycles(delay);
+
+    // Drop the valids with the master's reset and abandon what was not handed over
+    axi_master_reset = 1;
+    s_axi_awvalid = 1'b0;
+    s_axi_wvalid = 1'b0;
+    s_axi_arvalid = 1'b0;
+    if (axi_write_presenting) begin
+      axi_write_presenting = 0;
+      axi_write_dropped = 1;
+      axi_write_complete = 1;
+    end
+    if (axi_read_presenting) begin
+      axi_read_presenting = 0;
+      axi_read_dropped = 1;
+      axi_read_complete = 1;
+    end
+    axi_reset_pin(0);
+    wait_cycles(6);
+    axi_reset_pin(1);
+    axi_master_reset = 0;
+    axi_wait(100, "accesses abandoned in the AXI reset");
+    note($sformatf("write to %h and read of %h with the AXI reset %0d core cycles after the slave saw them: write %s, read %s",
+                   write_address, read_address, delay, axi_write_dropped ? "abandoned" : "answered",
+                   axi_read_dropped ? "abandoned" : "answered"));
+  endtask
+
+  // Start a backlog on LD 0 and LD 1 at weight 1, check the scheduler order while it drains, and
+  // abandon a write of the named register in an AXI reset during the drain
+  task automatic round_robin_across_reset(logic [11:0] address, logic [31:0] data);
+    flit_builder builder;
+    mc_req_ready_low = 1;
+    for (int i = 0; i < 4; i++) begin
+      builder = new(random);
+      for (int j = 0; j < 8; j++)
+        builder.put_request(1 + j, random.header(j % 2));
+      send(builder);
+    end
+    while (!host_idle())
+      tick();
+    wait_cycles(60);
+    round_robin_checking = 1;
+    round_robin_skip = OUTPUT_QUEUE_ENTRIES;
+    round_robin_synced = 0;
+    round_robin_last = -1;
+    round_robin_checked = 0;
+    mc_req_ready_low = 0;
+    wait_cycles(8);
+    abandon_in_reset(address, data, address, 0);
+    drain(2000, "backlog across an abandoned write");
+    round_robin_checking = 0;
+    note($sformatf("%0d picks checked against round robin at weight 1 across a write to %h abandoned in reset",
+                   round_robin_checked, address));
+    if (round_robin_checked < 10)
+      fail($sformatf("only %0d picks checked across a write to %h abandoned in reset", round_robin_checked, address));
+  endtask
+
+  // Accesses that the master abandons in its reset. ERR_MALFORMED is in the core domain, so a clear
+  // that did not take place shows after the reset, and the weights and limits are at their
+  // defaults on both sides of it, so the scheduler order shows a write that did.
+  task automatic accesses_abandoned_in_reset();
+    for (int k = 0; k < LD_COUNT; k++) begin
+      write_register(ADDRESS_WEIGHT + 12'(4 * k), 1);
+      write_register(ADDRESS_LIMIT + 12'(4 * k), 255);
+    end
+
+    // Clear of ERR_MALFORMED, with the reset before and after the handshake edge
+    for (int delay = 0; delay <= 3; delay++) begin
+      send_stray();
+      send_stray();
+      drain(1000, "stray beats before an abandoned clear");
+      wait_cycles(8);
+      expect_counters($sformatf("before a clear with the AXI reset %0d core cycles after its valids were seen", delay));
+      abandon_in_reset(ADDRESS_ERR_MALFORMED, 0, ADDRESS_ERR_MALFORMED, delay);
+      wait_cycles(8);
+      expect_counters($sformatf("after a clear with the AXI reset %0d core cycles after its valids were seen", delay));
+      expect_register(ADDRESS_WEIGHT, 1, "WEIGHT[0] after an abandoned clear");
+    end
+
+    // WEIGHT[0] and LIMIT[0] while the scheduler alternates between LD 0 and LD 1
+    round_robin_across_reset(ADDRESS_WEIGHT, 15);
+    mc_ld_latency[0] = 40;
+    round_robin_across_reset(ADDRESS_LIMIT, 1);
+    mc_ld_latency[0] = -1;
+    expect_register(ADDRESS_WEIGHT, 1, "WEIGHT[0] after abandoned writes");
+    expect_register(ADDRESS_LIMIT, 255, "LIMIT[0] after abandoned writes");
+  endtask
+
   task automatic builder_range();
     flit_builder builder;
     builder = new(random);
@@ -2301,6 +2574,59 @@ module sigatoka_tb;
     host_paused = 0;
   endtask
 
+  // Park one Req of LD 2 in the mc_req_ output queue, take link_up low for two edges, and let the
+  // controller take the Req offset edges after the first edge that samples link_up high. The
+  // controller lowers mc_idle after the handshake and answers latency edges later with a DRS, which
+  // the quiet core must discard before it grants credits.
+  task automatic handover_round(int offset, int latency);
+    flit_builder builder;
+    longint start;
+    longint rise_edge;
+    longint handover_edge;
+
+    // Park the Req and let the outbound port settle
+    wait_host_boundary();
+    mc_ld_latency[2] = latency;
+    mc_req_ready_low = 1;
+    builder = new(random);
+    builder.put_request(1, random.header(2));
+    send(builder);
+    start = cycle;
+    while (!(seen_req_valid && host_idle() && cycle - start > 30 && !host_rx_open && !seen_tx_valid && controller_idle()) &&
+           cycle - start < 300)
+      tick();
+    if (!seen_req_valid || !controller_idle()) begin
+      fail($sformatf("Req of LD 2 not parked in the output queue for the handover at offset %0d", offset));
+      mc_req_ready_low = 0;
+      return;
+    end
+
+    // Cycle link_up and open mc_req_ready for the handover edge alone
+    host_paused = 1;
+    link_pin(0);
+    rise_edge = cycle + 3;
+    handover_edge = rise_edge + offset;
+    while (cycle < rise_edge || cycle < handover_edge) begin
+      if (cycle == handover_edge - 2)
+        mc_req_ready_low = 0;
+      if (cycle == handover_edge - 1)
+        mc_req_ready_low = 1;
+      if (cycle == rise_edge - 1)
+        link_pin(1);
+      tick();
+    end
+    if (request_last_edge != handover_edge)
+      fail($sformatf("Req of LD 2 handed over at edge %0d, expected %0d", request_last_edge, handover_edge));
+
+    wait_for_grant(400);
+    note($sformatf("Req handed over at edge %0d, %0d from the first edge with link_up high, DRS %0d edges later: initial grant offered after edge %0d",
+                   handover_edge, offset, latency, exit_offer_edge));
+    host_paused = 0;
+    drain(400, "Req handed over around the rise of link_up");
+    mc_ld_latency[2] = -1;
+    mc_req_ready_low = 0;
+  endtask
+
   task automatic run_link();
     m2s_header_t saved[$];
     flit_builder builder;
@@ -2399,6 +2725,11 @@ module sigatoka_tb;
     for (int offset = 0; offset <= 7; offset++)
       status_at_exit(offset);
 
+    // Hand a waiting Req to the controller around the rise of link_up
+    for (int latency = 1; latency <= 4; latency++)
+      for (int offset = -1; offset <= 6; offset++)
+        handover_round(offset, latency);
+
     // Fall of link_up in the middle of an outbound flit
     tx_ready_percent = 50;
     traffic_on = 1;
