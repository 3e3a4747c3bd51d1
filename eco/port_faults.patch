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
