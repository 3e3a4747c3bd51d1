Release 2.1 STATUS bits 2 and 3: the RTL, model and bench against rtl/, model/ and tb/, generated with diff -u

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
--- a/model/sigatoka_reference.sv
+++ b/model/sigatoka_reference.sv
@@ -14,6 +14,9 @@
   localparam int CREDIT_LOOP_LIMIT = 42;
   localparam int LATENCY_LIMIT = 10;
   localparam int COUNTER_MAX = 32'hFFFF;
+  // Core edges after a pin change in which a STATUS bit may still read its old value, for the pin
+  // sample, the quiet state, the status sample, the reset synchronizer and a read's earlier edge
+  localparam int STATUS_SETTLE = 6;
 
   // Register map
   localparam logic [11:0] ADDRESS_CONFIG = 12'h000;
@@ -313,6 +316,15 @@
     int requests_committed;
     int requests_issued;
 
+    // STATUS bits 2 and 3, a low link_up since the core became quiet and mc_idle
+    bit status_quiet = 1;
+    bit status_low_seen;
+    bit status_idle;
+    bit status_exit_open;
+    longint status_edge_now;
+    longint status_low_changed;
+    longint status_idle_changed;
+
     function new();
       clear_core();
     endfunction
@@ -676,6 +688,9 @@
       for (int k = 0; k < LD_COUNT; k++)
         optional_requests[k] = expected_requests[k];
       clear_core();
+      status_quiet = 1;
+      status_exit_open = 0;
+      set_low_seen(0);
     endfunction
 
     function void core_reset_released();
@@ -690,12 +705,51 @@
       flit_open = 0;
       transit_headers = 0;
       transit_lines = 0;
+      status_quiet = 1;
+      status_exit_open = 0;
     endfunction
 
     // First flit after the quiet state
     function void restart();
       expected_drs.delete();
       expected_ndr.delete();
+      status_quiet = 0;
+      status_exit_open = 0;
+      set_low_seen(0);
+    endfunction
+
+    function void set_low_seen(bit value);
+      if (status_low_seen != value)
+        status_low_changed = status_edge_now;
+      status_low_seen = value;
+    endfunction
+
+    // Follow the pins at one core edge. A low link_up counts once the core samples the pin after rst_n.
+    function void status_edge(longint clock_edge, bit reset_low, bit link_counted, bit link_up, bit mc_idle);
+      bit idle;
+      status_edge_now = clock_edge;
+      if (status_quiet && !reset_low && link_counted && !link_up)
+        set_low_seen(1);
+      idle = mc_idle && !reset_low;
+      if (idle != status_idle)
+        status_idle_changed = clock_edge;
+      status_idle = idle;
+
+      // Once the pins allow the exit, the core may leave the quiet state before the grant shows it
+      if (status_quiet && status_low_seen && link_up && mc_idle && !reset_low)
+        status_exit_open = 1;
+    endfunction
+
+    function logic [3:2] status_expected();
+      return {status_idle, status_low_seen};
+    endfunction
+
+    // Bits that a read at this edge may show either way
+    function logic [3:2] status_unsure(longint clock_edge);
+      logic [3:2] unsure;
+      unsure[2] = clock_edge - status_low_changed <= STATUS_SETTLE || status_exit_open;
+      unsure[3] = clock_edge - status_idle_changed <= STATUS_SETTLE;
+      return unsure;
     endfunction
 
     function void clear_counter(logic [11:0] address);
--- a/tb/sigatoka_tb.sv
+++ b/tb/sigatoka_tb.sv
@@ -209,6 +209,7 @@
   int mc_response_percent = 100;
   int mc_req_ready_percent = 100;
   bit mc_req_ready_low = 0;
+  bit mc_idle_low = 0;
   int mc_poison_percent = 10;
 
   // AXI master
@@ -234,6 +235,8 @@
   logic [1:0] axi_read_resp;
   longint axi_read_accept = -1;
   longint axi_read_accept_cycle = -1;
+  logic [3:2] axi_read_status;
+  logic [3:2] axi_read_unsure;
   int axi_bready_percent = 100;
   int axi_rready_percent = 100;
 
@@ -749,7 +752,7 @@
     mc_ndr_ld_id = mc_ndr_presenting ? mc_ndr_current.ld_id : 4'(random.below(16));
     mc_ndr_tag = mc_ndr_presenting ? mc_ndr_current.tag : 16'(random.below(65536));
     mc_ndr_meta = mc_ndr_presenting ? mc_ndr_current.meta : 4'(random.below(16));
-    mc_idle = controller_idle();
+    mc_idle = controller_idle() && !mc_idle_low;
     mc_req_ready = drive_enabled && !mc_req_ready_low && random.chance(mc_req_ready_percent);
   endfunction
 
@@ -814,6 +817,8 @@
       axi_r_waiting = 1;
       axi_read_accept = axi_edges;
       axi_read_accept_cycle = cycle;
+      axi_read_status = model.status_expected();
+      axi_read_unsure = model.status_unsure(cycle);
     end
   endfunction
 
@@ -869,6 +874,9 @@
         grant_allowed_edge = cycle + 2;
     end
 
+    // Follow the inputs of STATUS bits 2 and 3
+    model.status_edge(cycle, core_pin_low, !core_pin_low && cycle > core_rise_tick + 3, link_up, mc_idle);
+
     // Inbound beat
     if (link_rx_valid) begin
       if (link_rx_sof)
@@ -1220,6 +1228,27 @@
       fail($sformatf("%s reads %h, expected %h", name, value, expected));
   endtask
 
+  // Compare bits 3:2 with the model as it stood at the edge that took the read
+  function automatic bit status_agrees(logic [31:0] value);
+    return value[31:4] === '0 && ((value[3:2] ^ axi_read_status) & ~axi_read_unsure) === 2'b00;
+  endfunction
+
+  function automatic string status_bit_text(int index);
+    return axi_read_unsure[index] ? "0 or 1" : $sformatf("%0d", axi_read_status[index]);
+  endfunction
+
+  // Read STATUS and check bits 1:0 as given and bits 3:2 against the model
+  task automatic expect_status(logic [1:0] active_and_link, string name);
+    logic [31:0] value;
+    logic [1:0] resp;
+    axi_read(ADDRESS_STATUS, value, resp);
+    if (resp !== RESPONSE_OKAY)
+      fail($sformatf("AXI read of %s (%h) answered %b", name, ADDRESS_STATUS, resp));
+    else if (value[1:0] !== active_and_link || !status_agrees(value))
+      fail($sformatf("%s reads %h, expected bits 1:0 %b, bit 2 (link_up low since quiet) %s and bit 3 (mc_idle) %s",
+                     name, value, active_and_link, status_bit_text(2), status_bit_text(3)));
+  endtask
+
   task automatic expect_slverr(logic [11:0] address);
     logic [31:0] value;
     logic [1:0] resp;
@@ -1272,7 +1301,7 @@
     expect_counters("at the end");
     for (int k = 0; k < LD_COUNT; k++)
       expect_register(ADDRESS_INFLIGHT + 12'(4 * k), 0, $sformatf("INFLIGHT[%0d] at the end", k));
-    expect_register(ADDRESS_STATUS, 32'h3, "STATUS at the end");
+    expect_status(2'b11, "STATUS at the end");
     for (int k = 0; k < LD_COUNT; k++)
       if (model.port_outstanding[k] != 0)
         fail($sformatf("LD %0d still has %0d requests without a response", k, model.port_outstanding[k]));
@@ -1886,7 +1915,7 @@
     // Reset values
     expect_register(ADDRESS_CONFIG, CONFIG_VALUE, "CONFIG");
     expect_register(12'h003, CONFIG_VALUE, "CONFIG through address bits 1:0");
-    expect_register(ADDRESS_STATUS, 32'h3, "STATUS after the grant");
+    expect_status(2'b11, "STATUS after the grant");
     for (int k = 0; k < LD_COUNT; k++) begin
       expect_register(ADDRESS_WEIGHT + 12'(4 * k), 1, $sformatf("WEIGHT[%0d] reset", k));
       expect_register(ADDRESS_LIMIT + 12'(4 * k), 255, $sformatf("LIMIT[%0d] reset", k));
@@ -1918,7 +1947,7 @@
     axi_write(ADDRESS_STATUS, 32'h0, resp);
     axi_write(ADDRESS_INFLIGHT, 32'h55, resp);
     expect_register(ADDRESS_CONFIG, CONFIG_VALUE, "CONFIG after a write");
-    expect_register(ADDRESS_STATUS, 32'h3, "STATUS after a write");
+    expect_status(2'b11, "STATUS after a write");
     expect_register(ADDRESS_INFLIGHT, 0, "INFLIGHT[0] after a write");
 
     // Unmapped addresses
@@ -2056,7 +2085,7 @@
     note("rst_n alone for 3 cycles");
     pulse_core_reset(3);
     wait_cycles(20);
-    expect_register(ADDRESS_STATUS, 32'h2, "STATUS after rst_n");
+    expect_status(2'b10, "STATUS after rst_n");
     expect_counters("after rst_n");
     link_cycle(8, 3000);
     wait_cycles(300);
@@ -2128,9 +2157,10 @@
       axi_wait(100, $sformatf("AXI access with rst_n at offset %0d", offset));
       if (axi_write_dropped || axi_write_resp !== RESPONSE_OKAY)
         fail($sformatf("AXI write with rst_n at offset %0d answered %b", offset, axi_write_resp));
-      if (axi_read_dropped || axi_read_resp !== RESPONSE_OKAY || !(axi_read_value inside {32'h0, 32'h2, 32'h3}))
-        fail($sformatf("STATUS read with rst_n at offset %0d answered %b with %h", offset, axi_read_resp,
-                       axi_read_value));
+      if (axi_read_dropped || axi_read_resp !== RESPONSE_OKAY || !(axi_read_value[1:0] inside {2'b00, 2'b10, 2'b11}) ||
+          !status_agrees(axi_read_value))
+        fail($sformatf("STATUS read with rst_n at offset %0d answered %b with %h, expected bits 1:0 00, 10 or 11, bit 2 %s and bit 3 %s",
+                       offset, axi_read_resp, axi_read_value, status_bit_text(2), status_bit_text(3)));
       expect_register(ADDRESS_WEIGHT + 4, 3 + offset, $sformatf("WEIGHT[1] with rst_n at offset %0d", offset));
     end
     note("rst_n at every offset of an AXI write and read done");
@@ -2138,7 +2168,7 @@
     // A long rst_n: core status reads its reset value, then a response right at the release
     core_reset_pin(0);
     wait_cycles(10);
-    expect_register(ADDRESS_STATUS, 32'h0, "STATUS under rst_n");
+    expect_status(2'b00, "STATUS under rst_n");
     expect_register(ADDRESS_ERR_MALFORMED, 32'h0, "ERR_MALFORMED under rst_n");
     inject(0, 0);
     wait_cycles(4);
@@ -2152,32 +2182,157 @@
       end
     end
     expect_register(ADDRESS_ERR_UNEXPECTED, 32'h0, "ERR_UNEXPECTED after a response in the quiet state");
-    expect_register(ADDRESS_STATUS, 32'h2, "STATUS right after rst_n");
+    expect_status(2'b10, "STATUS right after rst_n");
     link_cycle(6, 3000);
 
+    // rst_n while link_up is low, which counts as a low link again once the core samples it after the release
+    note("rst_n with link_up low");
+    traffic_on = 1;
+    wait_cycles(200);
+    traffic_on = 0;
+    drain(3000, "traffic before rst_n with link_up low");
+    host_paused = 1;
+    link_pin(0);
+    wait_cycles(20);
+    expect_status(2'b00, "STATUS with link_up low before rst_n");
+    core_reset_pin(0);
+    wait_cycles(10);
+    expect_status(2'b00, "STATUS under rst_n with link_up low");
+    core_reset_pin(1);
+    wait_cycles(20);
+    expect_status(2'b00, "STATUS after rst_n with link_up low");
+    link_pin(1);
+    wait_for_grant(3000);
+    host_paused = 0;
+    wait_cycles(8);
+    expect_status(2'b11, "STATUS after the grant that follows rst_n with link_up low");
+
     // Traffic after all of it
     traffic_on = 1;
     wait_cycles(400);
     final_checks();
   endtask
 
+  // Read STATUS back to back until the core has left the quiet state. Bits 0 and 2 must change at
+  // one sample, so every read shows the core either quiet with the low link seen or active without it.
+  task automatic status_across_exit(int limit);
+    logic [31:0] value;
+    logic [1:0] resp;
+    longint start;
+    int quiet_reads;
+    int active_reads;
+    quiet_reads = 0;
+    active_reads = 0;
+    start = cycle;
+    while (bench_quiet || active_reads < 2) begin
+      axi_read(ADDRESS_STATUS, value, resp);
+      if (resp !== RESPONSE_OKAY || value[1] !== 1'b1 || value[0] === value[2] || !status_agrees(value))
+        fail($sformatf("STATUS read at edge %0d across the exit from the quiet state answered %b with %h, expected link_up high, bit 0 unlike bit 2 and bit 3 (mc_idle) %s",
+                       axi_read_accept_cycle, resp, value, status_bit_text(3)));
+      else if (value[0])
+        active_reads++;
+      else if (active_reads > 0)
+        fail($sformatf("STATUS read at edge %0d shows the core quiet again (%h) after it read active", axi_read_accept_cycle,
+                       value));
+      else
+        quiet_reads++;
+      if (cycle - start > limit) begin
+        fail($sformatf("no initial grant within %0d cycles of STATUS reads (link_up %0d, mc_idle %0d)", limit, link_up,
+                       mc_idle));
+        return;
+      end
+    end
+    if (quiet_reads == 0)
+      fail("no STATUS read showed the core quiet before it left the quiet state");
+    note($sformatf("%0d STATUS reads quiet and %0d active across the exit from the quiet state", quiet_reads,
+                   active_reads));
+  endtask
+
+  // Take a STATUS read and let link_up fall offset core cycles after the request. Bits 0 and 2 must
+  // change at one sample; bit 1 may fall one sample before them.
+  task automatic status_across_fall(int offset);
+    wait_host_boundary();
+    host_paused = 1;
+    expect_status(2'b11, $sformatf("STATUS before link_up falls (offset %0d)", offset));
+    while (!master_axi_clock)
+      tick();
+    axi_start_read(ADDRESS_STATUS);
+    wait_cycles(offset);
+    link_pin(0);
+    axi_wait(100, $sformatf("STATUS read with link_up falling at offset %0d", offset));
+    if (axi_read_dropped || axi_read_resp !== RESPONSE_OKAY || axi_read_value[0] === axi_read_value[2] ||
+        (axi_read_value[1] && !axi_read_value[0]) || !status_agrees(axi_read_value))
+      fail($sformatf("STATUS read with link_up falling at offset %0d answered %b with %h, expected bits 2:0 011, 001 or 100 and bit 3 (mc_idle) %s",
+                     offset, axi_read_resp, axi_read_value, status_bit_text(3)));
+    else
+      note($sformatf("STATUS read with link_up falling at offset %0d, taken %0d edges after the fall, reads %h", offset,
+                     axi_read_accept_cycle - quiet_start_tick, axi_read_value));
+    wait_cycles(10);
+    expect_status(2'b00, $sformatf("STATUS after link_up fell in operation (offset %0d)", offset));
+    link_pin(1);
+    wait_for_grant(3000);
+    host_paused = 0;
+  endtask
+
+  // Take a STATUS read and let mc_idle rise offset core cycles after the request, which lets the
+  // quiet core leave the quiet state. Bits 0 and 2 must change at one sample.
+  task automatic status_at_exit(int offset);
+    wait_host_boundary();
+    host_paused = 1;
+    mc_idle_low = 1;
+    link_pin(0);
+    wait_cycles(8);
+    link_pin(1);
+    wait_cycles(12);
+    expect_status(2'b10, $sformatf("STATUS while quiet with mc_idle low (offset %0d)", offset));
+    while (!master_axi_clock)
+      tick();
+    axi_start_read(ADDRESS_STATUS);
+    wait_cycles(offset);
+    mc_idle_low = 0;
+    axi_wait(100, $sformatf("STATUS read with mc_idle rising at offset %0d", offset));
+    if (axi_read_dropped || axi_read_resp !== RESPONSE_OKAY || axi_read_value[1] !== 1'b1 ||
+        axi_read_value[0] === axi_read_value[2] || !status_agrees(axi_read_value))
+      fail($sformatf("STATUS read with mc_idle rising at offset %0d answered %b with %h, expected bits 2:0 110 or 011 and bit 3 (mc_idle) %s",
+                     offset, axi_read_resp, axi_read_value, status_bit_text(3)));
+    else
+      note($sformatf("STATUS read with mc_idle rising at offset %0d reads %h", offset, axi_read_value));
+    wait_for_grant(3000);
+    host_paused = 0;
+  endtask
+
   task automatic run_link();
     m2s_header_t saved[$];
     flit_builder builder;
     longint start;
 
-    // rst_n alone without a link_up cycle: no credits
+    // rst_n alone without a link_up cycle: no credits. STATUS reads zero under rst_n with link_up
+    // and mc_idle high.
     traffic_on = 1;
     wait_cycles(300);
     traffic_on = 0;
-    wait_host_boundary();
+    drain(3000, "traffic before rst_n");
     note("rst_n without a link_up cycle");
-    pulse_core_reset(5);
+    core_reset_pin(0);
+    wait_cycles(12);
+    if (!link_up || !mc_idle)
+      fail($sformatf("link_up %0d and mc_idle %0d under rst_n, both must be high for the STATUS check", link_up,
+                     mc_idle));
+    expect_status(2'b00, "STATUS under rst_n with link_up and mc_idle high");
+    core_reset_pin(1);
     wait_cycles(300);
-    expect_register(ADDRESS_STATUS, 32'h2, "STATUS with link_up never low after rst_n");
+    expect_status(2'b10, "STATUS with link_up never low after rst_n");
     if (!bench_quiet)
       fail("credits granted after rst_n without a link_up cycle");
-    link_cycle(6, 3000);
+
+    // Quiet, then link_up low
+    host_paused = 1;
+    link_pin(0);
+    wait_cycles(20);
+    expect_status(2'b00, "STATUS while quiet with link_up low");
+    link_pin(1);
+    wait_for_grant(3000);
+    host_paused = 0;
     traffic_on = 1;
     wait_cycles(300);
 
@@ -2201,14 +2356,15 @@
     wait_host_boundary();
     link_pin(0);
     wait_cycles(10);
+    expect_status(2'b00, "STATUS with link_up low while the controller holds reads");
     link_pin(1);
     wait_cycles(200);
-    expect_register(ADDRESS_STATUS, 32'h2, "STATUS while the controller holds reads");
+    expect_status(2'b10, "STATUS while the controller holds reads");
     if (!bench_quiet)
       fail("credits granted while mc_idle was low");
     note($sformatf("releasing %0d held reads", mc_pending_drs.size()));
     mc_hold_reads = 0;
-    wait_for_grant(3000);
+    status_across_exit(3000);
     expect_register(ADDRESS_ERR_UNEXPECTED, 32'h0, "ERR_UNEXPECTED after discarded responses");
 
     // The restarted host reuses the old tags and addresses
@@ -2221,6 +2377,28 @@
     drain(3000, "reused tags");
     note("reused tags answered with new responses only");
 
+    // mc_idle low and high again while the core is active
+    note("mc_idle low while the core is active");
+    mc_hold_reads = 1;
+    send(request_flit('1, 1, 4));
+    start = cycle;
+    while ((mc_pending_drs.size() < 4 || !host_idle()) && cycle - start < 400)
+      tick();
+    if (mc_pending_drs.size() < 4)
+      fail($sformatf("%0d of 4 reads held at the controller for the mc_idle check", mc_pending_drs.size()));
+    wait_cycles(8);
+    expect_status(2'b11, "STATUS while active with reads held at the controller");
+    mc_hold_reads = 0;
+    drain(2000, "held reads");
+    expect_status(2'b11, "STATUS while active after the held reads");
+
+    // Fall of link_up in operation, and the exit from the quiet state, each with a STATUS read taken
+    // at each core cycle around it
+    for (int offset = 0; offset <= 7; offset++)
+      status_across_fall(offset);
+    for (int offset = 0; offset <= 7; offset++)
+      status_at_exit(offset);
+
     // Fall of link_up in the middle of an outbound flit
     tx_ready_percent = 50;
     traffic_on = 1;
@@ -2573,7 +2751,7 @@
     seen_ndr_ready = mc_ndr_ready;
     seen_drs_ready = mc_drs_ready;
     wait_cycles(4);
-    expect_register(ADDRESS_STATUS, 32'h2, "STATUS after one scan_clk cycle of rst_n");
+    expect_status(2'b10, "STATUS after one scan_clk cycle of rst_n");
     expect_register(ADDRESS_ERR_MALFORMED, 0, "ERR_MALFORMED after one scan_clk cycle of rst_n");
     note("rst_n checked at its fall and rise with no scan_clk edge, and after one scan_clk cycle");
     link_cycle(6, 3000);
