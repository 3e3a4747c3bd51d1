// Sigatoka testbench

module sigatoka_tb;

  import sigatoka_reference::*;

  // Clocks, resets and test pins
  logic clk = 1'b0;
  logic scan_clk = 1'b0;
  logic axi_phase = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // West edge
  logic link_rx_valid = 1'b0;
  logic link_rx_sof = 1'b0;
  logic [511:0] link_rx_data = '0;
  logic link_up = 1'b0;
  logic link_tx_valid;
  logic link_tx_ready = 1'b0;
  logic link_tx_sof;
  logic [511:0] link_tx_data;

  // East edge
  logic mc_req_valid;
  logic mc_req_ready = 1'b0;
  logic mc_req_write;
  logic [3:0] mc_req_opcode;
  logic [3:0] mc_req_ld_id;
  logic [15:0] mc_req_tag;
  logic [45:0] mc_req_address;
  logic [3:0] mc_req_meta;
  logic [2:0] mc_req_snoop;
  logic [511:0] mc_req_data;
  logic mc_ndr_valid = 1'b0;
  logic mc_ndr_ready;
  logic [2:0] mc_ndr_opcode = '0;
  logic [3:0] mc_ndr_ld_id = '0;
  logic [15:0] mc_ndr_tag = '0;
  logic [3:0] mc_ndr_meta = '0;
  logic mc_drs_valid = 1'b0;
  logic mc_drs_ready;
  logic [2:0] mc_drs_opcode = '0;
  logic [3:0] mc_drs_ld_id = '0;
  logic [15:0] mc_drs_tag = '0;
  logic [3:0] mc_drs_meta = '0;
  logic mc_drs_poison = 1'b0;
  logic [511:0] mc_drs_data = '0;
  logic mc_idle = 1'b1;

  // AXI4-Lite
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  sigatoka dut (.*);

  // Core clock from +period_ns, scan clock at 10 ns
  real period_ns = 1.0;
  bit clk_running = 1;
  logic master_axi_clock = 1'b0;

  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text))
      period_ns = text.atoreal();
    forever #(period_ns / 2.0) clk = clk_running ? ~clk : 1'b0;
  end

  always #5 scan_clk = ~scan_clk;

  // Follow scan_clk in test mode, as both domains of the block do
  logic bench_clock;
  assign bench_clock = test_mode ? scan_clk : clk;

  // Divide the bench AXI master clock from the same axi_phase as the block, or bypass it in test mode
  always @(posedge bench_clock)
    master_axi_clock <= axi_phase | test_mode;

  // Run state
  string test_name = "workload";
  int seed = 1;
  longint cycle = 0;
  longint watchdog_cycles = 60000;
  int error_count = 0;
  bit drive_enabled = 0;
  random_source random;
  reference_model model;

  // Outputs of the block as seen after the last edge
  logic seen_tx_valid = 1'b0;
  logic seen_tx_sof = 1'b0;
  line_t seen_tx_data;
  logic seen_req_valid = 1'b0;
  request_t seen_request;
  logic seen_ndr_ready = 1'b0;
  logic seen_drs_ready = 1'b0;
  logic seen_awready = 1'b0;
  logic seen_wready = 1'b0;
  logic seen_bvalid = 1'b0;
  logic [1:0] seen_bresp = '0;
  logic seen_arready = 1'b0;
  logic seen_rvalid = 1'b0;
  logic [31:0] seen_rdata = '0;
  logic [1:0] seen_rresp = '0;

  // Reset pins, by the tick at which they changed
  bit core_pin_low = 1;
  longint core_fall_tick = 0;
  longint core_rise_tick = -1;
  bit axi_pin_low = 1;
  longint axi_edges = 0;
  longint axi_fall_mark = 0;
  longint axi_rise_mark = -1;

  // Quiet state as the bench expects it
  bit bench_quiet = 1;
  bit quiet_from_link = 0;
  bit late_beat_taken = 0;
  longint quiet_start_tick = 0;
  bit link_low_seen = 0;
  longint grant_allowed_edge = -1;
  int grant_count = 0;

  // Inbound host
  typedef struct {
    flit_t bits;
    int beats;
    bit stray;
    int gap[4];
    int headers;
    int lines;
  } host_flit_t;

  typedef struct {
    longint usable_edge;
    int headers;
    int lines;
  } credit_return_t;

  host_flit_t host_queue[$];
  host_flit_t host_current;
  bit host_active = 0;
  int host_beat = 0;
  int host_gap = 0;
  bit host_paused = 0;
  int host_gap_percent = 0;
  int host_gap_max = 0;
  int host_usable_headers = 0;
  int host_usable_lines = 0;
  credit_return_t host_returns[$];

  // Outbound host
  flit_t host_rx_flit;
  int host_rx_beats = 0;
  bit host_rx_open = 0;
  bit host_rx_relaxed = 0;
  int tx_ready_percent = 100;

  // Background traffic
  bit traffic_on = 0;
  int traffic_style = 0;
  bit [LD_COUNT-1:0] traffic_ld_mask = '1;
  int traffic_write_percent = 40;
  int traffic_range_percent = 0;
  int traffic_error_percent = 0;
  int traffic_rotation = 0;
  bit traffic_avoid_extremes = 0;

  // Memory controller
  typedef struct {
    response_t response;
    longint ready_edge;
  } scheduled_t;

  scheduled_t mc_pending_drs[$];
  scheduled_t mc_pending_ndr[$];
  response_t mc_inject_drs[$];
  response_t mc_inject_ndr[$];
  bit mc_drs_presenting = 0;
  bit mc_ndr_presenting = 0;
  response_t mc_drs_current;
  response_t mc_ndr_current;
  line_t mc_memory[logic [49:0]];
  int mc_latency_min = 2;
  int mc_latency_max = 6;
  int mc_ld_latency[LD_COUNT] = '{-1, -1, -1, -1};
  bit mc_hold_reads = 0;
  bit mc_hold_ld[LD_COUNT] = '{0, 0, 0, 0};
  int mc_release[LD_COUNT] = '{0, 0, 0, 0};
  int mc_response_percent = 100;
  int mc_req_ready_percent = 100;
  bit mc_req_ready_low = 0;
  int mc_poison_percent = 10;

  // AXI master
  bit axi_write_requested = 0;
  bit axi_write_presenting = 0;
  bit axi_aw_done = 0;
  bit axi_w_done = 0;
  bit axi_b_waiting = 0;
  bit axi_write_complete = 0;
  bit axi_write_dropped = 0;
  logic [11:0] axi_write_address;
  logic [31:0] axi_write_data;
  logic [1:0] axi_write_resp;
  longint axi_write_accept = -1;
  longint axi_write_accept_cycle = -1;
  bit axi_read_requested = 0;
  bit axi_read_presenting = 0;
  bit axi_r_waiting = 0;
  bit axi_read_complete = 0;
  bit axi_read_dropped = 0;
  logic [11:0] axi_read_address;
  logic [31:0] axi_read_value;
  logic [1:0] axi_read_resp;
  longint axi_read_accept = -1;
  longint axi_read_accept_cycle = -1;
  int axi_bready_percent = 100;
  int axi_rready_percent = 100;

  // Register copies and checks that follow them
  int weights[LD_COUNT] = '{1, 1, 1, 1};
  int limit_armed[LD_COUNT] = '{0, 0, 0, 0};

  // Scheduler order check
  bit round_robin_checking = 0;
  int round_robin_skip = 0;
  bit round_robin_synced = 0;
  int round_robin_last = -1;
  int round_robin_current = 0;
  int round_robin_picks = 0;
  int round_robin_checked = 0;

  // Latency and rate statistics
  bit latency_sampling = 0;
  int latency_worst = -1;
  int latency_samples = 0;
  longint head_valid_edge = 0;
  int stat_rx_flits = 0;
  int stat_requests = 0;
  int stat_tx_flits = 0;
  int stat_tx_drs = 0;
  int stat_tx_ndr = 0;
  int stat_tx_full_drs = 0;
  int stat_responses_taken = 0;

  // Unbroken run of edges that each took an NDR
  longint ndr_run_start = -1;
  longint ndr_run_last = -2;

  // NDR packing, by the edges at which the unsent NDRs were taken. A flit owes every NDR taken
  // two or more edges before its beat 0 is first offered (doc/interface.rst, Outbound flits).
  bit ndr_pack_checking = 0;
  bit ndr_pack_trace = 0;
  int ndr_pack_margin = 2;
  longint ndr_take_edges[$];
  longint tx_sof_offer_edge = -1;
  longint ndr_flit_offer_edge = -1;
  int ndr_flit_due = 0;
  int ndr_pack_flits = 0;
  int tx_held_edges[4] = '{0, 0, 0, 0};
  int ndr_pack_most_waiting = 0;
  int ndr_stalls_behind_six = 0;
  int ndr_stalls_behind_one = 0;
  int ndr_taken_behind_beat3 = 0;
  int ndr_stalls_behind_beat3 = 0;

  // Report a mismatch and go on
  function automatic void fail(string text);
    error_count++;
    $display("ERROR [%0d] %s", cycle, text);
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s: %s", cycle, test_name, text);
  endfunction

  task automatic finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

  function automatic bit core_gated(longint clock_edge);
    return clock_edge >= core_fall_tick + 4 && (core_pin_low || clock_edge <= core_rise_tick + 2);
  endfunction

  function automatic bit axi_gated(longint edge_number);
    return edge_number >= axi_fall_mark + 4 && (axi_pin_low || edge_number <= axi_rise_mark + 2);
  endfunction

  function automatic int held_headers();
    int total;
    total = host_usable_headers;
    foreach (host_returns[i])
      total += host_returns[i].headers;
    return total;
  endfunction

  function automatic int held_lines();
    int total;
    total = host_usable_lines;
    foreach (host_returns[i])
      total += host_returns[i].lines;
    return total;
  endfunction

  function automatic bit host_idle();
    return host_queue.size() == 0 && !host_active;
  endfunction

  function automatic bit controller_idle();
    return mc_pending_drs.size() == 0 && mc_pending_ndr.size() == 0 && !mc_drs_presenting && !mc_ndr_presenting &&
           mc_inject_drs.size() == 0 && mc_inject_ndr.size() == 0;
  endfunction

  //--------------------------------------------------------------------------
  // Host side

  function automatic host_flit_t make_host_flit(flit_t bits, int beats);
    host_flit_t item;
    item.bits = bits;
    item.beats = beats;
    item.stray = 0;
    for (int b = 0; b < 4; b++)
      item.gap[b] = (b > 0 && random.chance(host_gap_percent)) ? random.between(1, host_gap_max) : 0;
    item.headers = named_headers(bits[29:0]);
    item.lines = named_lines(bits[29:0]);
    return item;
  endfunction

  function automatic void send(flit_builder builder, int beats = 4);
    host_queue.push_back(make_host_flit(builder.bits, beats));
  endfunction

  // Queue one valid beat that belongs to no flit
  function automatic void send_stray();
    host_flit_t item;
    item = make_host_flit(random.flit(), 1);
    item.stray = 1;
    item.headers = 0;
    item.lines = 0;
    host_queue.push_back(item);
  endfunction

  function automatic int pick_ld(bit [LD_COUNT-1:0] mask);
    int ld;
    if (mask == '0)
      mask = '1;
    do
      ld = random.below(LD_COUNT);
    while (!mask[ld]);
    return ld;
  endfunction

  function automatic m2s_header_t traffic_header(bit [LD_COUNT-1:0] mask);
    if (random.chance(traffic_range_percent))
      return random.header(random.between(LD_COUNT, 15));
    return random.header(pick_ld(mask));
  endfunction

  // Random mix of Req and RwD over the LDs of the mask
  function automatic flit_builder random_flit(bit [LD_COUNT-1:0] mask, int write_percent);
    flit_builder builder;
    int slot;
    builder = new(random);
    slot = 1;
    while (slot <= 15 && builder.header_count < 8) begin
      if (random.chance(10)) begin
        slot++;
      end else if (slot <= 11 && random.chance(write_percent)) begin
        builder.put_write(slot, traffic_header(mask), random.line(traffic_avoid_extremes));
        slot += 5;
      end else begin
        builder.put_request(slot, traffic_header(mask));
        slot++;
      end
      if (random.chance(8))
        break;
    end
    return builder;
  endfunction

  // Three writes, rotating over the LDs of the mask
  function automatic flit_builder write_flit(bit [LD_COUNT-1:0] mask);
    flit_builder builder;
    builder = new(random);
    for (int i = 0; i < 3; i++) begin
      do
        traffic_rotation = (traffic_rotation + 1) % LD_COUNT;
      while (!mask[traffic_rotation]);
      builder.put_write(1 + 5 * i, random.header(traffic_rotation), random.line(traffic_avoid_extremes));
    end
    return builder;
  endfunction

  function automatic flit_builder request_flit(bit [LD_COUNT-1:0] mask, int first_slot, int count);
    flit_builder builder;
    builder = new(random);
    for (int i = 0; i < count; i++)
      builder.put_request(first_slot + i, random.header(pick_ld(mask)));
    return builder;
  endfunction

  // Malformed flit by rule number
  function automatic flit_builder malformed_flit(int rule);
    flit_builder builder;
    builder = new(random);
    builder.put_request(1, random.header(0));
    case (rule)
      0: begin
        builder.put_write(2, random.header(1), random.line(0));
        builder.set_code(6, CODE_EMPTY);
      end
      1: begin
        builder.put_request(2, random.header(2));
        builder.set_code(12, CODE_RWD);
        for (int slot = 13; slot <= 15; slot++)
          builder.set_code(slot, CODE_DATA);
      end
      2: begin
        builder.put_request(2, random.header(3));
        builder.set_code(9, CODE_DATA);
      end
      3: begin
        for (int slot = 2; slot <= 9; slot++)
          builder.put_request(slot, random.header(slot % LD_COUNT));
      end
      4: begin
        builder.put_write(2, random.header(1), random.line(0));
        builder.set_code(4, CODE_REQ);
      end
      default: begin
        builder.put_write(3, random.header(2), random.line(0));
        builder.set_code(2, CODE_DATA);
      end
    endcase
    return builder;
  endfunction

  function automatic void traffic_refill();
    int choice;
    if (!traffic_on || host_queue.size() >= 2)
      return;
    if (traffic_style == 1) begin
      send(write_flit(traffic_ld_mask));
      return;
    end
    choice = random.below(100);
    if (choice < traffic_error_percent) begin
      case (random.below(3))
        0: send(malformed_flit(random.below(6)));
        1: begin
          send(random_flit(traffic_ld_mask, traffic_write_percent), random.between(1, 3));
          send(random_flit(traffic_ld_mask, traffic_write_percent));
        end
        default: begin
          send(random_flit(traffic_ld_mask, traffic_write_percent));
          send_stray();
        end
      endcase
    end else begin
      send(random_flit(traffic_ld_mask, traffic_write_percent));
    end
  endfunction

  function automatic void host_drive();
    bit may_send;
    while (host_returns.size() > 0 && host_returns[0].usable_edge <= cycle + 1) begin
      host_usable_headers += host_returns[0].headers;
      host_usable_lines += host_returns[0].lines;
      void'(host_returns.pop_front());
    end

    may_send = drive_enabled && !host_paused && !bench_quiet && link_up && !core_pin_low;
    if (!host_active && may_send && host_queue.size() > 0) begin
      if (host_queue[0].stray ||
          (host_usable_headers >= host_queue[0].headers && host_usable_lines >= host_queue[0].lines)) begin
        host_current = host_queue.pop_front();
        host_active = 1;
        host_beat = 0;
        host_gap = host_current.gap[0];
        host_usable_headers -= host_current.headers;
        host_usable_lines -= host_current.lines;
        model.host_spent(host_current.headers, host_current.lines);
      end
    end

    if (host_active && host_gap == 0) begin
      link_rx_valid = 1'b1;
      link_rx_sof = host_beat == 0 && !host_current.stray;
      link_rx_data = host_current.bits[512 * host_beat +: 512];
      host_beat++;
      if (host_beat == host_current.beats)
        host_active = 0;
      else
        host_gap = host_current.gap[host_beat];
    end else begin
      if (host_active)
        host_gap--;
      link_rx_valid = 1'b0;
      link_rx_sof = random.chance(50);
      link_rx_data = random.line(0);
    end
  endfunction

  function automatic void enter_quiet(bit from_link);
    bench_quiet = 1;
    quiet_from_link = from_link;
    late_beat_taken = 0;
    quiet_start_tick = cycle;
    link_low_seen = 0;
    grant_allowed_edge = -1;
  endfunction

  // One outbound beat taken by the host
  function automatic void host_receive(bit sof, line_t data);
    int header_credits;
    int data_credits;
    int drs_count;
    int ndr_count;

    // A fall of link_up lets the beat that was waiting for link_tx_ready still go
    if (bench_quiet && cycle >= quiet_start_tick + 4 && quiet_from_link && !late_beat_taken &&
        (grant_allowed_edge < 0 || cycle < grant_allowed_edge)) begin
      late_beat_taken = 1;
      if (link_up)
        fail("beat of an old flit taken after link_up came back");
      return;
    end

    if (bench_quiet && cycle >= quiet_start_tick + 4) begin
      if (!sof) begin
        fail("outbound beat while the core must be quiet");
        return;
      end
      if (grant_allowed_edge < 0 || cycle < grant_allowed_edge)
        fail($sformatf("flit with %0d header and %0d data credits sent while the core must be quiet (link_up %0d, link low seen since rst_n %0d, mc_idle %0d, rst_n fell at %0d and rose at %0d)",
                       data[39:32], data[47:40], link_up, link_low_seen, mc_idle, core_fall_tick, core_rise_tick));
      if (data[39:32] != 8'(INITIAL_HEADER_CREDITS) || data[47:40] != 8'(INITIAL_DATA_CREDITS))
        fail($sformatf("initial grant of %0d header and %0d data credits, expected %0d and %0d", data[39:32],
                       data[47:40], INITIAL_HEADER_CREDITS, INITIAL_DATA_CREDITS));
      if (data[29:0] != '0)
        fail("first flit after the quiet state carries messages");
      bench_quiet = 0;
      model.restart();
      grant_count++;
      note($sformatf("initial grant %0d received", grant_count));
    end

    if (!link_up)
      return;

    if (sof) begin
      if (host_rx_open && !host_rx_relaxed)
        fail($sformatf("outbound flit ended after %0d beats", host_rx_beats));

      // Let a reset or a fall of link_up cut a flit that starts while the core must be quiet
      host_rx_relaxed = bench_quiet;
      host_rx_open = 1;
      host_rx_beats = 1;
      host_rx_flit = '0;
      host_rx_flit[511:0] = data;
      if (ndr_pack_checking)
        ndr_flit_opened();
      if (data[39:32] != 0 || data[47:40] != 0)
        host_returns.push_back('{cycle + HOST_ROUND_TRIP, int'(data[39:32]), int'(data[47:40])});
      return;
    end

    if (!host_rx_open) begin
      fail("outbound beat without a start of flit");
      return;
    end
    host_rx_flit[512 * host_rx_beats +: 512] = data;
    host_rx_beats++;
    if (host_rx_beats == 4) begin
      host_rx_open = 0;
      model.outbound_flit(host_rx_flit, header_credits, data_credits, drs_count, ndr_count);
      stat_tx_flits++;
      stat_tx_drs += drs_count;
      stat_tx_ndr += ndr_count;
      if (ndr_pack_checking && ndr_flit_offer_edge >= 0)
        ndr_flit_closed(ndr_count, drs_count);
      if (drs_count == 3)
        stat_tx_full_drs++;
    end
  endfunction

  // Count the NDRs that a flit must carry, from the edge at which its beat 0 was first offered
  function automatic void ndr_flit_opened();
    ndr_flit_offer_edge = tx_sof_offer_edge;
    ndr_flit_due = 0;
    foreach (ndr_take_edges[i])
      if (ndr_take_edges[i] + ndr_pack_margin <= ndr_flit_offer_edge)
        ndr_flit_due++;
    if (ndr_flit_due > 6)
      ndr_flit_due = 6;
  endfunction

  function automatic void ndr_flit_closed(int carried, int drs_carried);
    string ages;
    string carried_edges;
    string waiting_edges;
    int held;
    int behind;
    ages = "";
    carried_edges = "";
    waiting_edges = "";
    foreach (ndr_take_edges[i]) begin
      ages = {ages, $sformatf(" %0d", ndr_flit_offer_edge - ndr_take_edges[i])};
      if (i < carried)
        carried_edges = {carried_edges, $sformatf(" %0d", ndr_take_edges[i])};
      else
        waiting_edges = {waiting_edges, $sformatf(" %0d", ndr_take_edges[i])};
    end
    held = tx_held_edges[0] + tx_held_edges[1] + tx_held_edges[2] + tx_held_edges[3];
    ndr_pack_flits++;
    if (ndr_pack_trace)
      note($sformatf("flit offered at %0d carried %0d NDR and %0d DRS, due %0d, held %0d edges (beats 0 to 3: %0d %0d %0d %0d), %0d NDR taken behind beat 3, NDRs taken at edges%s carried,%s left waiting",
                     ndr_flit_offer_edge, carried, drs_carried, ndr_flit_due, held, tx_held_edges[0],
                     tx_held_edges[1], tx_held_edges[2], tx_held_edges[3], ndr_taken_behind_beat3,
                     carried_edges.len() > 0 ? carried_edges : " none", waiting_edges.len() > 0 ? waiting_edges : " none"));
    if (carried < ndr_flit_due)
      fail($sformatf("flit offered at edge %0d carried %0d NDR, but %0d had waited %0d edges or more (ages%s)",
                     ndr_flit_offer_edge, carried, ndr_flit_due, ndr_pack_margin, ages));
    repeat (carried)
      if (ndr_take_edges.size() > 0)
        void'(ndr_take_edges.pop_front());

    // Count the stalls that the packing phase must reach
    behind = 0;
    foreach (ndr_take_edges[i])
      if (ndr_take_edges[i] > ndr_flit_offer_edge)
        behind++;
    if (held >= 3 && carried == 6 && behind >= 3)
      ndr_stalls_behind_six++;
    if (held >= 3 && carried == 1 && behind >= 9)
      ndr_stalls_behind_one++;
    if (tx_held_edges[3] >= 3 && ndr_taken_behind_beat3 >= 3)
      ndr_stalls_behind_beat3++;
    ndr_flit_offer_edge = -1;
  endfunction

  //--------------------------------------------------------------------------
  // Memory controller

  function automatic void mc_accept(request_t request);
    scheduled_t item;
    logic [49:0] key;
    int latency;
    key = {request.header.ld_id, request.header.address};
    item.response.drs = !request.write;
    item.response.opcode = 3'(random.below(8));
    item.response.ld_id = request.header.ld_id;
    item.response.tag = request.header.tag;
    item.response.meta = 4'(random.below(16));
    item.response.poison = 0;
    item.response.data = '0;
    if (request.write) begin
      mc_memory[key] = request.data;
    end else begin
      if (!mc_memory.exists(key))
        mc_memory[key] = random.line(traffic_avoid_extremes);
      item.response.data = mc_memory[key];
      item.response.poison = random.chance(mc_poison_percent);
    end
    latency = mc_ld_latency[request.header.ld_id[1:0]];
    if (latency < 0)
      latency = random.between(mc_latency_min, mc_latency_max);
    item.ready_edge = cycle + latency;
    if (request.write)
      mc_pending_ndr.push_back(item);
    else
      mc_pending_drs.push_back(item);
  endfunction

  function automatic bit mc_held(response_t response);
    if (response.drs && mc_hold_reads)
      return 1;
    return mc_hold_ld[response.ld_id[1:0]] && mc_release[response.ld_id[1:0]] == 0;
  endfunction

  function automatic bit mc_choose(ref scheduled_t pending[$], output response_t chosen);
    int ld;
    if (!random.chance(mc_response_percent))
      return 0;
    foreach (pending[i]) begin
      if (pending[i].ready_edge > cycle + 1 || mc_held(pending[i].response))
        continue;
      chosen = pending[i].response;
      ld = chosen.ld_id[1:0];
      if (mc_hold_ld[ld] && mc_release[ld] > 0)
        mc_release[ld]--;
      pending.delete(i);
      return 1;
    end
    return 0;
  endfunction

  function automatic void mc_drive();
    if (!mc_drs_presenting) begin
      if (mc_inject_drs.size() > 0) begin
        mc_drs_current = mc_inject_drs.pop_front();
        mc_drs_presenting = 1;
      end else begin
        mc_drs_presenting = mc_choose(mc_pending_drs, mc_drs_current);
      end
    end
    if (!mc_ndr_presenting) begin
      if (mc_inject_ndr.size() > 0) begin
        mc_ndr_current = mc_inject_ndr.pop_front();
        mc_ndr_presenting = 1;
      end else begin
        mc_ndr_presenting = mc_choose(mc_pending_ndr, mc_ndr_current);
      end
    end

    mc_drs_valid = drive_enabled && mc_drs_presenting;
    mc_drs_opcode = mc_drs_presenting ? mc_drs_current.opcode : 3'(random.below(8));
    mc_drs_ld_id = mc_drs_presenting ? mc_drs_current.ld_id : 4'(random.below(16));
    mc_drs_tag = mc_drs_presenting ? mc_drs_current.tag : 16'(random.below(65536));
    mc_drs_meta = mc_drs_presenting ? mc_drs_current.meta : 4'(random.below(16));
    mc_drs_poison = mc_drs_presenting ? mc_drs_current.poison : random.chance(50);
    mc_drs_data = mc_drs_presenting ? mc_drs_current.data : random.line(0);
    mc_ndr_valid = drive_enabled && mc_ndr_presenting;
    mc_ndr_opcode = mc_ndr_presenting ? mc_ndr_current.opcode : 3'(random.below(8));
    mc_ndr_ld_id = mc_ndr_presenting ? mc_ndr_current.ld_id : 4'(random.below(16));
    mc_ndr_tag = mc_ndr_presenting ? mc_ndr_current.tag : 16'(random.below(65536));
    mc_ndr_meta = mc_ndr_presenting ? mc_ndr_current.meta : 4'(random.below(16));
    mc_idle = controller_idle();
    mc_req_ready = drive_enabled && !mc_req_ready_low && random.chance(mc_req_ready_percent);
  endfunction

  //--------------------------------------------------------------------------
  // AXI master, acting at the edges of its own divided clock

  function automatic void axi_process();
    bit aw_taken;
    bit w_taken;
    bit b_taken;
    bit ar_taken;
    bit r_taken;
    axi_edges++;

    if (axi_gated(axi_edges) && (seen_awready || seen_wready || seen_bvalid || seen_arready || seen_rvalid))
      fail($sformatf("AXI ready or valid high under the AXI reset (awready %0d wready %0d bvalid %0d arready %0d rvalid %0d)",
                     seen_awready, seen_wready, seen_bvalid, seen_arready, seen_rvalid));
    // Skip the power-up edges ahead of the first reset taking effect, whose
    // outputs follow the registers' power-up state (gate-level runs from ones)
    if (seen_bvalid && (seen_awready || seen_wready) && (axi_rise_mark >= 0 || axi_edges >= axi_fall_mark + 4))
      fail("AXI slave ready for a write while a write response waits");

    aw_taken = s_axi_awvalid && seen_awready;
    w_taken = s_axi_wvalid && seen_wready;
    b_taken = seen_bvalid && s_axi_bready;
    ar_taken = s_axi_arvalid && seen_arready;
    r_taken = seen_rvalid && s_axi_rready;

    if (b_taken) begin
      if (!axi_b_waiting) begin
        fail("AXI write response without a write");
      end else begin
        axi_b_waiting = 0;
        axi_write_resp = seen_bresp;
        axi_write_complete = 1;
      end
    end
    if (aw_taken)
      axi_aw_done = 1;
    if (w_taken)
      axi_w_done = 1;
    if (axi_write_presenting && axi_aw_done && axi_w_done) begin
      axi_write_presenting = 0;
      axi_b_waiting = 1;
      axi_write_accept = axi_edges;
      axi_write_accept_cycle = cycle;
      axi_write_taken(axi_write_address, axi_write_data);
    end

    if (r_taken) begin
      if (!axi_r_waiting) begin
        fail("AXI read data without a read");
      end else begin
        axi_r_waiting = 0;
        axi_read_value = seen_rdata;
        axi_read_resp = seen_rresp;
        axi_read_complete = 1;
      end
    end
    if (ar_taken) begin
      axi_read_presenting = 0;
      axi_r_waiting = 1;
      axi_read_accept = axi_edges;
      axi_read_accept_cycle = cycle;
    end
  endfunction

  // Follow a register write as the block should take it
  function automatic void axi_write_taken(logic [11:0] address, logic [31:0] data);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    if (word >= ADDRESS_WEIGHT && word < ADDRESS_WEIGHT + 4 * LD_COUNT)
      weights[(word - ADDRESS_WEIGHT) / 4] = (data[3:0] == 0) ? 1 : int'(data[3:0]);
    model.clear_counter(word);
  endfunction

  function automatic void axi_drive();
    if (axi_write_requested && !axi_write_presenting && !axi_b_waiting) begin
      axi_write_requested = 0;
      axi_write_presenting = 1;
      axi_aw_done = 0;
      axi_w_done = 0;
    end
    if (axi_read_requested && !axi_read_presenting && !axi_r_waiting) begin
      axi_read_requested = 0;
      axi_read_presenting = 1;
    end
    s_axi_awvalid = drive_enabled && axi_write_presenting && !axi_aw_done;
    s_axi_awaddr = axi_write_presenting ? axi_write_address : 12'(random.below(4096));
    s_axi_wvalid = drive_enabled && axi_write_presenting && !axi_w_done;
    s_axi_wdata = axi_write_presenting ? axi_write_data : random.next32();
    s_axi_wstrb = 4'(random.below(16));
    s_axi_bready = drive_enabled && random.chance(axi_bready_percent);
    s_axi_arvalid = drive_enabled && axi_read_presenting;
    s_axi_araddr = axi_read_presenting ? axi_read_address : 12'(random.below(4096));
    s_axi_rready = drive_enabled && random.chance(axi_rready_percent);
  endfunction

  //--------------------------------------------------------------------------
  function automatic void process_edge();
    bit tx_taken;
    bit req_taken;
    bit [LD_COUNT-1:0] eligible;
    longint sof_edge;
    int ld;

    // Check the core ports under reset
    if (core_gated(cycle) && (seen_tx_valid || seen_req_valid || seen_ndr_ready || seen_drs_ready))
      fail($sformatf("core port active under rst_n (link_tx_valid %0d mc_req_valid %0d mc_ndr_ready %0d mc_drs_ready %0d)",
                     seen_tx_valid, seen_req_valid, seen_ndr_ready, seen_drs_ready));

    // Track the conditions for leaving the quiet state
    if (bench_quiet && grant_allowed_edge < 0 && !core_pin_low && cycle > core_rise_tick + 3) begin
      if (!link_up)
        link_low_seen = 1;
      else if (link_low_seen && mc_idle)
        grant_allowed_edge = cycle + 2;
    end

    // Inbound beat
    if (link_rx_valid) begin
      if (link_rx_sof)
        stat_rx_flits++;
      if (!core_pin_low && !bench_quiet)
        model.beat_taken(link_rx_sof, link_rx_data, cycle);
    end

    // Outbound beat
    tx_taken = seen_tx_valid && link_tx_ready;
    if (seen_tx_valid && !link_tx_ready && (seen_tx_sof || host_rx_beats < 4))
      tx_held_edges[seen_tx_sof ? 0 : host_rx_beats]++;
    if (tx_taken)
      host_receive(seen_tx_sof, seen_tx_data);

    // Request to the controller
    req_taken = seen_req_valid && mc_req_ready;
    if (req_taken) begin
      ld = seen_request.header.ld_id;
      for (int k = 0; k < LD_COUNT; k++)
        eligible[k] = model.expected_requests[k].size() > 0;
      if (round_robin_checking && ld < LD_COUNT)
        round_robin_observe(ld, eligible);
      sof_edge = -1;
      if (ld < LD_COUNT && model.expected_requests[ld].size() > 0)
        sof_edge = model.expected_requests[ld][0].sof_edge;
      model.request_issued(seen_request);
      if (latency_sampling && sof_edge >= 0) begin
        latency_samples++;
        if (head_valid_edge - (sof_edge + 3) > latency_worst)
          latency_worst = int'(head_valid_edge - (sof_edge + 3));
      end
      if (ld < LD_COUNT && limit_armed[ld] > 0 && model.port_outstanding[ld] > limit_armed[ld])
        fail($sformatf("LD %0d has %0d requests at the controller, over its limit of %0d", ld,
                       model.port_outstanding[ld], limit_armed[ld]));
      if (ld < LD_COUNT)
        mc_accept(seen_request);
      stat_requests++;
    end

    // Responses from the controller
    if (mc_ndr_valid && seen_ndr_ready) begin
      if (cycle != ndr_run_last + 1)
        ndr_run_start = cycle;
      ndr_run_last = cycle;
      if (ndr_pack_checking) begin
        ndr_take_edges.push_back(cycle);
        if (seen_tx_valid && !seen_tx_sof && !link_tx_ready && host_rx_beats == 3)
          ndr_taken_behind_beat3++;
        if (ndr_take_edges.size() > ndr_pack_most_waiting)
          ndr_pack_most_waiting = ndr_take_edges.size();
      end
      model.response_taken(mc_ndr_current, bench_quiet);
      mc_ndr_presenting = 0;
      stat_responses_taken++;
    end
    if (mc_drs_valid && seen_drs_ready) begin
      model.response_taken(mc_drs_current, bench_quiet);
      mc_drs_presenting = 0;
      stat_responses_taken++;
    end

    if (master_axi_clock)
      axi_process();

    model.check_credit_bound(held_headers(), held_lines());

    // Sample the outputs after this edge
    if (tx_taken && host_rx_open && !bench_quiet && !core_pin_low && !link_tx_valid)
      fail($sformatf("outbound beat %0d not offered in the cycle after beat %0d", host_rx_beats, host_rx_beats - 1));
    if (mc_req_valid && (!seen_req_valid || req_taken))
      head_valid_edge = cycle;
    if (link_tx_valid && link_tx_sof && !(seen_tx_valid && seen_tx_sof && !tx_taken)) begin
      tx_sof_offer_edge = cycle;
      tx_held_edges = '{0, 0, 0, 0};
      ndr_taken_behind_beat3 = 0;
    end
    seen_tx_valid = link_tx_valid;
    seen_tx_sof = link_tx_sof;
    seen_tx_data = link_tx_data;
    seen_req_valid = mc_req_valid;
    seen_request.write = mc_req_write;
    seen_request.header.opcode = mc_req_opcode;
    seen_request.header.ld_id = mc_req_ld_id;
    seen_request.header.tag = mc_req_tag;
    seen_request.header.address = mc_req_address;
    seen_request.header.meta = mc_req_meta;
    seen_request.header.snoop = mc_req_snoop;
    seen_request.data = mc_req_data;
    seen_request.sof_edge = -1;
    seen_ndr_ready = mc_ndr_ready;
    seen_drs_ready = mc_drs_ready;
    if (master_axi_clock) begin
      seen_awready = s_axi_awready;
      seen_wready = s_axi_wready;
      seen_bvalid = s_axi_bvalid;
      seen_bresp = s_axi_bresp;
      seen_arready = s_axi_arready;
      seen_rvalid = s_axi_rvalid;
      seen_rdata = s_axi_rdata;
      seen_rresp = s_axi_rresp;
    end
  endfunction

  function automatic void drive_inputs();
    // Hold axi_phase in test mode, so that only a bypassed divider gives the AXI port a clock
    axi_phase = test_mode ? 1'b0 : ~axi_phase;
    traffic_refill();
    host_drive();
    link_tx_ready = drive_enabled && random.chance(tx_ready_percent);
    mc_drive();
    if (master_axi_clock)
      axi_drive();
    scan_in = 16'(random.below(65536));
  endfunction

  // Settle each rising edge at the falling edge after it, then drive the inputs for the next
  event engine_done;

  always @(negedge bench_clock) begin
    cycle++;
    process_edge();
    drive_inputs();
    while (model.problems.size() > 0)
      fail(model.problems.pop_front());
    if (error_count >= 40) begin
      note("too many errors, run stopped");
      finish_run();
    end
    if (cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", cycle));
      finish_run();
    end
    -> engine_done;
  end

  task automatic tick();
    @(engine_done);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) tick();
  endtask

  function automatic void round_robin_observe(int ld, bit [LD_COUNT-1:0] eligible);
    int predicted;
    if (round_robin_skip > 0) begin
      round_robin_skip--;
      round_robin_last = ld;
      return;
    end
    if (!round_robin_synced) begin
      if (round_robin_last >= 0 && ld != round_robin_last) begin
        round_robin_synced = 1;
        round_robin_current = ld;
        round_robin_picks = 1;
      end
      round_robin_last = ld;
      return;
    end
    predicted = round_robin_pick(round_robin_current, round_robin_picks, eligible, weights);
    if (predicted != ld) begin
      fail($sformatf("scheduler issued LD %0d where weighted round robin picks LD %0d (eligible %b)", ld, predicted,
                     eligible));
      round_robin_current = ld;
      round_robin_picks = 1;
    end
    round_robin_checked++;
  endfunction

  //--------------------------------------------------------------------------
  // Resets and link

  task automatic core_reset_pin(bit level);
    rst_n = level;
    if (!level) begin
      core_pin_low = 1;
      core_fall_tick = cycle;
      model.core_reset();
      host_active = 0;
      host_rx_relaxed = 1;
      for (int k = 0; k < LD_COUNT; k++)
        limit_armed[k] = 0;
      enter_quiet(0);
    end else begin
      core_pin_low = 0;
      core_rise_tick = cycle;
      model.core_reset_released();
    end
  endtask

  task automatic axi_reset_pin(bit level);
    axi_rst_n = level;
    if (!level) begin
      axi_pin_low = 1;
      axi_fall_mark = axi_edges;
      for (int k = 0; k < LD_COUNT; k++) begin
        weights[k] = 1;
        limit_armed[k] = 0;
      end
    end else begin
      axi_pin_low = 0;
      axi_rise_mark = axi_edges;
      if (axi_b_waiting) begin
        axi_b_waiting = 0;
        axi_write_dropped = 1;
        axi_write_complete = 1;
      end
      if (axi_r_waiting) begin
        axi_r_waiting = 0;
        axi_read_dropped = 1;
        axi_read_complete = 1;
      end
    end
  endtask

  task automatic pulse_core_reset(int length);
    core_reset_pin(0);
    wait_cycles(length);
    core_reset_pin(1);
  endtask

  task automatic link_pin(bit level);
    link_up = level;
    if (!level) begin
      host_usable_headers = 0;
      host_usable_lines = 0;
      host_returns.delete();
      host_rx_open = 0;
      host_rx_relaxed = 1;
      host_active = 0;
      model.link_fall();
      enter_quiet(1);
    end
  endtask

  task automatic wait_for_grant(int limit);
    longint start;
    start = cycle;
    while (bench_quiet) begin
      tick();
      if (cycle - start > limit) begin
        fail($sformatf("no initial grant within %0d cycles (link_up %0d, mc_idle %0d)", limit, link_up, mc_idle));
        return;
      end
    end
  endtask

  task automatic wait_host_boundary();
    bit paused;
    paused = host_paused;
    host_paused = 1;
    while (host_active)
      tick();

    // Let the last beat be taken before anything else changes
    tick();
    host_paused = paused;
  endtask

  // Take the link down and up again and wait for the initial grant
  task automatic link_cycle(int down_cycles, int grant_limit);
    bit paused;
    paused = host_paused;
    host_paused = 1;
    while (host_active)
      tick();
    tick();
    link_pin(0);
    wait_cycles(down_cycles);
    link_pin(1);
    wait_for_grant(grant_limit);
    host_paused = paused;
  endtask

  task automatic power_on();
    drive_enabled = 0;
    wait_cycles(10);
    core_reset_pin(1);
    axi_reset_pin(1);
    drive_enabled = 1;
    wait_cycles(8);
    link_pin(1);
    wait_for_grant(400);
  endtask

  //--------------------------------------------------------------------------
  // Register access

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] resp);
    longint start;
    axi_write_address = address;
    axi_write_data = data;
    axi_write_complete = 0;
    axi_write_dropped = 0;
    axi_write_requested = 1;
    start = cycle;
    while (!axi_write_complete) begin
      tick();
      if (cycle - start > 400) begin
        fail($sformatf("AXI write to %h not answered", address));
        axi_write_requested = 0;
        axi_write_presenting = 0;
        axi_b_waiting = 0;
        resp = 2'bxx;
        return;
      end
    end
    resp = axi_write_resp;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] value, output logic [1:0] resp);
    longint start;
    axi_read_address = address;
    axi_read_complete = 0;
    axi_read_dropped = 0;
    axi_read_requested = 1;
    start = cycle;
    while (!axi_read_complete) begin
      tick();
      if (cycle - start > 400) begin
        fail($sformatf("AXI read of %h not answered", address));
        axi_read_requested = 0;
        axi_read_presenting = 0;
        axi_r_waiting = 0;
        value = 'x;
        resp = 2'bxx;
        return;
      end
    end
    value = axi_read_value;
    resp = axi_read_resp;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    logic [1:0] resp;
    axi_write(address, data, resp);
    if (resp !== RESPONSE_OKAY)
      fail($sformatf("AXI write to %h answered %b", address, resp));
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string name);
    logic [31:0] value;
    logic [1:0] resp;
    axi_read(address, value, resp);
    if (resp !== RESPONSE_OKAY)
      fail($sformatf("AXI read of %s (%h) answered %b", name, address, resp));
    else if (value !== expected)
      fail($sformatf("%s reads %h, expected %h", name, value, expected));
  endtask

  task automatic expect_slverr(logic [11:0] address);
    logic [31:0] value;
    logic [1:0] resp;
    axi_read(address, value, resp);
    if (resp !== RESPONSE_SLVERR || value !== '0)
      fail($sformatf("read of unmapped %h answered %b with %h, expected SLVERR and zero", address, resp, value));
    axi_write(address, random.next32(), resp);
    if (resp !== RESPONSE_SLVERR)
      fail($sformatf("write of unmapped %h answered %b, expected SLVERR", address, resp));
  endtask

  task automatic expect_counters(string when);
    expect_register(ADDRESS_ERR_MALFORMED, model.error_malformed, {"ERR_MALFORMED ", when});
    expect_register(ADDRESS_ERR_TRUNCATED, model.error_truncated, {"ERR_TRUNCATED ", when});
    expect_register(ADDRESS_ERR_LD_RANGE, model.error_ld_range, {"ERR_LD_RANGE ", when});
    expect_register(ADDRESS_ERR_UNEXPECTED, model.error_unexpected, {"ERR_UNEXPECTED ", when});
  endtask

  task automatic set_limit(int ld, int value);
    write_register(ADDRESS_LIMIT + 12'(4 * ld), value);
    limit_armed[ld] = (model.port_outstanding[ld] == 0 && value < 255) ? value : 0;
  endtask

  //--------------------------------------------------------------------------
  // Common steps

  // Wait until every message is delivered and the host holds the full grant again
  task automatic drain(int limit, string what);
    longint start;
    start = cycle;
    while (!(host_idle() && model.pending_requests() == 0 && controller_idle() && model.expected_drs.size() == 0 &&
             model.expected_ndr.size() == 0 && !host_rx_open && !seen_tx_valid &&
             held_headers() == INITIAL_HEADER_CREDITS && held_lines() == INITIAL_DATA_CREDITS)) begin
      tick();
      if (cycle - start > limit) begin
        fail($sformatf("%s did not drain in %0d cycles: host queue %0d, requests pending %0d, controller idle %0d, DRS pending %0d, NDR pending %0d, credits held %0d/%0d",
                       what, limit, host_queue.size(), model.pending_requests(), controller_idle(),
                       model.expected_drs.size(), model.expected_ndr.size(), held_headers(), held_lines()));
        return;
      end
    end
  endtask

  task automatic final_checks();
    traffic_on = 0;
    mc_hold_reads = 0;
    for (int k = 0; k < LD_COUNT; k++)
      mc_hold_ld[k] = 0;
    drain(6000, "final traffic");
    expect_counters("at the end");
    for (int k = 0; k < LD_COUNT; k++)
      expect_register(ADDRESS_INFLIGHT + 12'(4 * k), 0, $sformatf("INFLIGHT[%0d] at the end", k));
    expect_register(ADDRESS_STATUS, 32'h3, "STATUS at the end");
    for (int k = 0; k < LD_COUNT; k++)
      if (model.port_outstanding[k] != 0)
        fail($sformatf("LD %0d still has %0d requests without a response", k, model.port_outstanding[k]));
    note($sformatf("%0d requests checked at the controller, %0d responses, %0d outbound flits, %0d grants",
                   model.requests_issued, stat_responses_taken, stat_tx_flits, grant_count));
  endtask

  function automatic void default_knobs();
    tx_ready_percent = 100;
    mc_req_ready_percent = 100;
    mc_req_ready_low = 0;
    mc_response_percent = 100;
    mc_latency_min = 2;
    mc_latency_max = 6;
    host_gap_percent = 0;
    host_gap_max = 0;
    axi_bready_percent = 100;
    axi_rready_percent = 100;
    for (int k = 0; k < LD_COUNT; k++) begin
      mc_ld_latency[k] = -1;
      mc_hold_ld[k] = 0;
    end
  endfunction

  // Read ERR_UNEXPECTED while an unexpected NDR is taken at every edge. The clear zeroes it at a
  // known edge and each later edge adds one, so a read may return only the count after the core edge
  // of its AXI edge or the count one core edge earlier.
  task automatic check_counter_window(string mode);
    logic [31:0] value;
    logic [1:0] resp;
    longint clear_edge;
    longint read_edge;
    int expected;
    int later;
    int earlier;

    // Start the stream well ahead of the clear
    for (int i = 0; i < 240; i++)
      inject(0, 15);
    wait_cycles(24);
    axi_write(ADDRESS_ERR_UNEXPECTED, 0, resp);
    if (resp !== RESPONSE_OKAY)
      fail($sformatf("clear of ERR_UNEXPECTED answered %b", resp));
    clear_edge = axi_write_accept_cycle + 1;

    // Read back to back while the stream lasts
    later = 0;
    earlier = 0;
    for (int i = 0; i < 6; i++) begin
      axi_read(ADDRESS_ERR_UNEXPECTED, value, resp);
      read_edge = axi_read_accept_cycle;
      if (ndr_run_start > axi_write_accept_cycle - 16 || ndr_run_last < read_edge) begin
        fail($sformatf("NDR stream broken between edges %0d and %0d", ndr_run_start, ndr_run_last));
        break;
      end
      expected = int'(read_edge - clear_edge);
      if (resp === RESPONSE_OKAY && value === 32'(expected))
        later++;
      else if (resp === RESPONSE_OKAY && value === 32'(expected - 1))
        earlier++;
      else
        fail($sformatf("ERR_UNEXPECTED read at edge %0d, %0d edges after its clear, returned %0d (%b), expected %0d or %0d",
                       read_edge, expected, value, resp, expected, expected - 1));
    end
    note($sformatf("%s: %0d reads of a counting ERR_UNEXPECTED returned the count after their own core edge, %0d the count one edge earlier",
                   mode, later, earlier));

    // Clear again while idle, so that the model and the counter agree
    drain(2000, "unexpected NDR stream");
    write_register(ADDRESS_ERR_UNEXPECTED, 0);
    expect_counters($sformatf("after the counting reads (%s)", mode));
  endtask

  // Edges from the last beat of a single Req to mc_req_valid
  task automatic single_request_latency(output int edges);
    flit_builder builder;
    latency_worst = -1;
    latency_samples = 0;
    latency_sampling = 1;
    builder = new(random);
    builder.put_request(1, random.header(0));
    send(builder);
    drain(400, "single Req");
    latency_sampling = 0;
    edges = latency_worst;
  endtask

  // AXI edges from a read request to its data
  task automatic axi_read_edges(output int edges);
    longint start;
    logic [31:0] value;
    logic [1:0] resp;
    start = axi_edges;
    axi_read(ADDRESS_CONFIG, value, resp);
    edges = int'(axi_edges - start);
    if (resp !== RESPONSE_OKAY || value !== CONFIG_VALUE)
      fail($sformatf("CONFIG read answered %b with %h", resp, value));
  endtask

  // Stop clk low, then raise test_mode while scan_clk is low, so that neither clock mux output glitches
  task automatic enter_test_mode();
    tick();
    clk_running = 0;
    @(negedge scan_clk);
    test_mode = 1'b1;
  endtask

  //--------------------------------------------------------------------------
  // Runs

  // Peak workload: three-line write flits while a read backlog returns DRS at full rate
  task automatic run_workload();
    int backlog;
    int window;
    real start_ns;
    int rx_flits;
    int tx_drs;
    int tx_ndr;
    int tx_flits;
    int tx_full;
    real rx_figure;
    real tx_figure;

    traffic_avoid_extremes = 1;
    mc_poison_percent = 0;
    mc_latency_min = 3;
    mc_latency_max = 3;

    // Build the read backlog at the controller
    backlog = 4 * 240;
    mc_hold_reads = 1;
    for (int i = 0; i < backlog / 8; i++)
      send(request_flit('1, 1, 8));
    while (model.requests_issued < backlog || !host_idle()) begin
      tick();
      if (cycle > 8000) begin
        fail("read backlog not issued");
        return;
      end
    end
    note($sformatf("%0d reads held at the controller", backlog));

    // Start the write stream and let it settle
    traffic_style = 1;
    traffic_on = 1;
    wait_cycles(300);

    // Release the backlog and let the response path fill before measuring,
    // so that the window sees the sustained rate and not the start-up
    mc_hold_reads = 0;
    wait_cycles(60);

    // Measure while the DRS backlog lasts
    window = 1200;
    start_ns = $realtime;
    rx_flits = stat_rx_flits;
    tx_drs = stat_tx_drs;
    tx_ndr = stat_tx_ndr;
    tx_flits = stat_tx_flits;
    tx_full = stat_tx_full_drs;
    wait_cycles(window);
    rx_flits = stat_rx_flits - rx_flits;
    tx_drs = stat_tx_drs - tx_drs;
    tx_ndr = stat_tx_ndr - tx_ndr;
    tx_flits = stat_tx_flits - tx_flits;
    tx_full = stat_tx_full_drs - tx_full;
    traffic_on = 0;

    rx_figure = (rx_flits > 0) ? real'(window) / real'(rx_flits) : 1.0e9;
    tx_figure = (tx_drs > 0) ? real'(window) / (real'(tx_drs) / 3.0) : 1.0e9;
    note($sformatf("window of %0d cycles: %0d inbound flits, %0d outbound flits (%0d with three DRS), %0d DRS, %0d NDR",
                   window, rx_flits, tx_flits, tx_full, tx_drs, tx_ndr));
    if (tx_ndr + 40 < 3 * rx_flits)
      fail($sformatf("outbound flits carried %0d NDR for about %0d writes", tx_ndr, 3 * rx_flits));
    $display("FIGURE rx_cycles_per_flit %0.3f", rx_figure);
    $display("FIGURE tx_cycles_per_flit %0.3f", tx_figure);
    $display("FIGURE window_start_ns %0.1f", start_ns);
    $display("FIGURE window_end_ns %0.1f", $realtime);
    final_checks();
  endtask

  // Uncontended single requests
  task automatic run_latency();
    flit_builder builder;
    int slots[3];
    latency_sampling = 1;
    mc_latency_min = 2;
    mc_latency_max = 2;
    for (int ld = 0; ld < LD_COUNT; ld++) begin
      slots = '{1, 6, 15};
      foreach (slots[i]) begin
        builder = new(random);
        builder.put_request(slots[i], random.header(ld));
        send(builder);
        drain(400, "single Req");
      end
      slots = '{1, 6, 11};
      foreach (slots[i]) begin
        builder = new(random);
        builder.put_write(slots[i], random.header(ld), random.line(0));
        send(builder);
        drain(400, "single RwD");
      end
    end
    latency_sampling = 0;
    note($sformatf("%0d requests measured, worst %0d cycles from last beat to mc_req_valid", latency_samples,
                   latency_worst));
    if (latency_samples != 6 * LD_COUNT)
      fail($sformatf("%0d latency samples, expected %0d", latency_samples, 6 * LD_COUNT));
    if (latency_worst > LATENCY_LIMIT)
      fail($sformatf("request latency %0d cycles, over the limit of %0d", latency_worst, LATENCY_LIMIT));
    $display("FIGURE request_latency_cycles %0d", latency_worst);
    final_checks();
  endtask

  // The eighth header of a flit can wait seven cycles behind the others at one request a cycle
  function automatic real header_rate_bound();
    return real'(INITIAL_HEADER_CREDITS) / real'(CREDIT_LOOP_LIMIT + 7);
  endfunction

  // Back-to-back eight-header flits
  task automatic run_headers8();
    int flits;
    longint start_cycle;
    int start_rx;
    int start_requests;
    real accept;
    real east;
    flits = 100;
    mc_latency_min = 2;
    mc_latency_max = 4;
    for (int i = 0; i < flits; i++)
      send(request_flit('1, 1, 8));

    // Skip the first flits, which the initial grant carries
    while (stat_rx_flits < 10)
      tick();
    start_cycle = cycle;
    start_rx = stat_rx_flits;
    start_requests = stat_requests;
    while (stat_rx_flits < flits - 5) begin
      tick();
      if (cycle - start_cycle > 4000) begin
        fail("eight-header flits stalled");
        break;
      end
    end
    accept = real'(cycle - start_cycle) / real'(stat_rx_flits - start_rx);
    east = real'(stat_requests - start_requests) / real'(cycle - start_cycle);
    note($sformatf("accept rate %0.2f cycles a flit, east port %0.3f requests a cycle, bound %0.3f", accept, east,
                   header_rate_bound()));
    $display("FIGURE headers8_cycles_per_flit %0.3f", accept);
    $display("FIGURE headers8_requests_per_cycle %0.3f", east);
    if (east > 1.0)
      fail("east port above one request a cycle");
    if (east < header_rate_bound())
      fail($sformatf("east port carries %0.3f requests a cycle, below the header credit bound of %0.3f", east,
                     header_rate_bound()));
    if (accept < 4.0)
      fail("eight-header flits taken faster than one every four cycles");
    final_checks();
  endtask

  // Staging FIFO and bank pressure
  task automatic run_staging();
    flit_builder first;
    flit_builder second;
    longint start;

    // Worst pair, with LD patterns whose bank alternation collides
    for (int round = 0; round < 8; round++) begin
      first = new(random);
      second = new(random);
      for (int i = 0; i < 8; i++) begin
        case (round % 4)
          0: begin
            first.put_request(8 + i, random.header(0));
            second.put_request(1 + i, random.header(0));
          end
          1: begin
            first.put_request(8 + i, random.header(i % 2));
            second.put_request(1 + i, random.header(i % 2));
          end
          2: begin
            first.put_request(8 + i, random.header((i / 2) % LD_COUNT));
            second.put_request(1 + i, random.header((i / 2) % LD_COUNT));
          end
          default: begin
            first.put_request(8 + i, random.header(random.below(LD_COUNT)));
            second.put_request(1 + i, random.header(random.below(LD_COUNT)));
          end
        endcase
      end
      send(first);
      send(second);
    end
    drain(3000, "worst staging pairs");
    note("worst staging pairs delivered");

    // Shift LD 1 by one header so that LD 0 and LD 1 need the same bank in every cycle
    first = new(random);
    first.put_request(1, random.header(1));
    send(first);
    for (int round = 0; round < 6; round++) begin
      first = new(random);
      for (int i = 0; i < 8; i++)
        first.put_request(1 + i, random.header(i % 2));
      send(first);
      first = new(random);
      first.put_write(1, random.header(round % 2), random.line(0));
      first.put_request(6, random.header(1 - round % 2));
      first.put_write(7, random.header(2), random.line(0));
      first.put_request(12, random.header(3));
      first.put_request(13, random.header(0));
      first.put_request(14, random.header(1));
      first.put_request(15, random.header(2));
      send(first);
    end
    drain(3000, "colliding banks");
    note("colliding bank pattern delivered");

    // Bank drift: LD 0 at limit 1, its first response held
    set_limit(0, 1);
    mc_hold_ld[0] = 1;
    mc_release[0] = 0;
    first = new(random);
    first.put_request(1, random.header(0));
    first.put_request(2, random.header(0));
    send(first);
    start = cycle;
    while (model.expected_requests[0].size() != 1 || !host_idle()) begin
      tick();
      if (cycle - start > 300) begin
        fail("h0 of LD 0 never issued");
        break;
      end
    end
    first = new(random);
    first.put_request(1, random.header(0));
    first.put_request(2, random.header(0));
    send(first);
    wait_cycles(40);
    mc_release[0] = 1;
    start = cycle;
    while (model.expected_requests[0].size() != 2) begin
      tick();
      if (cycle - start > 300) begin
        fail("h1 of LD 0 never issued");
        break;
      end
    end
    note("LD 0 issued h0 and h1, filling its share");
    for (int i = 0; i < 16; i++)
      send(request_flit(4'b0001, 1 + i % 8, 8));
    start = cycle;
    while (host_queue.size() > 0 || host_active) begin
      tick();
      if (cycle - start > 800)
        break;
    end
    note($sformatf("LD 0 holds %0d headers with its response held", model.expected_requests[0].size()));
    mc_hold_ld[0] = 0;
    drain(8000, "bank drift");
    set_limit(0, 255);
    final_checks();
  endtask

  // Injected responses, presented together or alone
  function automatic void inject(bit drs, int ld);
    response_t response;
    response.drs = drs;
    response.opcode = 3'(random.below(8));
    response.ld_id = 4'(ld);
    response.tag = 16'(random.below(65536));
    response.meta = 4'(random.below(16));
    response.poison = drs && random.chance(50);
    response.data = drs ? random.line(0) : '0;
    if (drs)
      mc_inject_drs.push_back(response);
    else
      mc_inject_ndr.push_back(response);
  endfunction

  task automatic run_errors();
    flit_builder builder;
    int rule_count;

    // Malformed flits, one for each rule, each followed by a good flit
    rule_count = 6;
    for (int rule = 0; rule < rule_count; rule++) begin
      send(malformed_flit(rule));
      send(random_flit('1, 40));
    end
    drain(2000, "malformed flits");
    expect_counters("after malformed flits");
    note($sformatf("%0d malformed flits dropped", model.error_malformed));

    // Truncated at each beat, with and without gaps
    for (int pass = 0; pass < 2; pass++) begin
      host_gap_percent = pass * 60;
      host_gap_max = 3;
      for (int cut = 1; cut <= 3; cut++) begin
        builder = new(random);
        builder.put_request(1, random.header(cut % LD_COUNT));
        builder.put_write(2, random.header((cut + 1) % LD_COUNT), random.line(0));
        builder.put_write(7, random.header((cut + 2) % LD_COUNT), random.line(0));
        builder.put_request(12, random.header((cut + 3) % LD_COUNT));
        send(builder, cut);
        send(random_flit('1, 40));
      end
    end
    host_gap_percent = 0;
    drain(2000, "truncated flits");
    expect_counters("after truncated flits");

    // Beats without a flit
    for (int i = 0; i < 3; i++) begin
      send(random_flit('1, 30));
      send_stray();
    end
    drain(2000, "beats without a flit");

    // LD-IDs out of range, four in one beat
    builder = new(random);
    builder.put_request(1, random.header(5));
    builder.put_request(2, random.header(0));
    builder.put_write(3, random.header(9), random.line(0));
    builder.put_request(8, random.header(15));
    builder.put_write(9, random.header(2), random.line(0));
    send(builder);
    builder = new(random);
    for (int slot = 4; slot <= 7; slot++)
      builder.put_request(slot, random.header(4 + slot));
    builder.put_request(8, random.header(3));
    send(builder);
    drain(2000, "out-of-range LD-IDs");
    expect_counters("after out-of-range LD-IDs");

    // Responses for LDs with nothing in flight and out of range, two at once
    inject(0, 1);
    inject(1, 2);
    inject(0, 9);
    inject(1, 12);
    wait_cycles(10);
    inject(0, 3);
    inject(1, 3);
    drain(2000, "unexpected responses");
    expect_counters("after unexpected responses");

    // Drive ERR_UNEXPECTED into saturation with out-of-range responses
    watchdog_cycles = 120000;
    for (int i = 0; i < 38000; i++)
      inject(0, 15);
    for (int i = 0; i < 28000; i++)
      inject(1, 15);
    drain(50000, "saturating responses");
    expect_counters("after saturation");
    note($sformatf("ERR_UNEXPECTED saturated at %0d", model.error_unexpected));

    // Drive ERR_LD_RANGE into saturation with eight out-of-range requests a flit
    watchdog_cycles = 260000;
    for (int i = 0; i < 8200; i++) begin
      builder = new(random);
      for (int slot = 1; slot <= 8; slot++)
        builder.put_request(slot, random.header(4 + random.below(12)));
      send(builder);
    end
    drain(150000, "saturating LD-ID errors");
    expect_counters("after LD-ID saturation");
    note($sformatf("ERR_LD_RANGE saturated at %0d", model.error_ld_range));

    // Add single errors to the saturated counter, reading it after each
    for (int i = 0; i < 2; i++) begin
      builder = new(random);
      builder.put_request(1, random.header(4 + random.below(12)));
      send(builder);
      drain(2000, "one more LD-ID error");
      expect_counters("after one more LD-ID error");
    end
    note("counters match, clearing them");

    // Clear every counter
    write_register(ADDRESS_ERR_MALFORMED, 0);
    write_register(ADDRESS_ERR_TRUNCATED, 32'hFFFF_FFFF);
    write_register(ADDRESS_ERR_LD_RANGE, 1);
    write_register(ADDRESS_ERR_UNEXPECTED, 32'h1234);
    expect_counters("after clearing");

    // Errors mixed into traffic
    traffic_error_percent = 25;
    traffic_range_percent = 5;
    traffic_on = 1;
    wait_cycles(1500);
    traffic_on = 0;
    final_checks();
  endtask

  // One LD at limit 1 with slow responses
  task automatic run_limit1();
    longint start;
    int start_requests;
    bit inflight_read;
    real rate;

    set_limit(2, 1);
    mc_ld_latency[2] = 60;
    traffic_ld_mask = '1;
    traffic_write_percent = 30;
    traffic_on = 1;
    inflight_read = 0;
    start = cycle;
    while (cycle - start < 2500) begin
      tick();
      if (!inflight_read && mc_pending_drs.size() + mc_pending_ndr.size() > 0) begin
        foreach (mc_pending_drs[i])
          if (mc_pending_drs[i].response.ld_id == 2 && mc_pending_drs[i].ready_edge > cycle + 30)
            inflight_read = 1;
        foreach (mc_pending_ndr[i])
          if (mc_pending_ndr[i].response.ld_id == 2 && mc_pending_ndr[i].ready_edge > cycle + 30)
            inflight_read = 1;
        if (inflight_read)
          expect_register(ADDRESS_INFLIGHT + 12'(4 * 2), 1, "INFLIGHT[2] with one request held");
      end
    end
    note($sformatf("LD 2 backlog %0d headers after mixed traffic", model.expected_requests[2].size()));
    if (!inflight_read)
      fail("no LD 2 request was ever held long enough to read INFLIGHT[2]");

    // Stop LD 2 traffic and let it drain
    traffic_ld_mask = 4'b1011;
    start = cycle;
    while (model.expected_requests[2].size() > 0) begin
      tick();
      if (cycle - start > 20000) begin
        fail("LD 2 never drained");
        break;
      end
    end
    note("LD 2 drained, measuring the others");

    // The others must run at the header credit rate again
    traffic_on = 0;
    wait_host_boundary();
    host_queue.delete();
    wait_cycles(100);
    for (int i = 0; i < 40; i++)
      send(request_flit(4'b1011, 1, 8));
    while (stat_rx_flits == 0 || host_queue.size() > 30)
      tick();
    start = cycle;
    start_requests = stat_requests;
    while (host_queue.size() > 5) begin
      tick();
      if (cycle - start > 4000) begin
        fail("other LDs did not resume");
        break;
      end
    end
    rate = real'(stat_requests - start_requests) / real'(cycle - start);
    note($sformatf("other LDs carry %0.3f requests a cycle after LD 2 drained", rate));
    if (rate < header_rate_bound())
      fail($sformatf("other LDs at %0.3f requests a cycle, below %0.3f", rate, header_rate_bound()));
    mc_ld_latency[2] = -1;
    drain(4000, "limit run");
    set_limit(2, 255);
    final_checks();
  endtask

  task automatic run_backpressure();
    ndr_packing();

    // Random stalls with traffic, still checking NDR packing
    tx_ready_percent = 60;
    mc_req_ready_percent = 50;
    mc_response_percent = 60;
    mc_latency_min = 1;
    mc_latency_max = 40;
    host_gap_percent = 20;
    host_gap_max = 3;
    traffic_write_percent = 45;
    traffic_on = 1;
    wait_cycles(2500);
    traffic_on = 0;
    drain(6000, "random backpressure");
    note("random backpressure traffic delivered");

    // LD 1 lines full while mc_req_ready falls and the host refills
    default_knobs();
    traffic_style = 1;
    traffic_ld_mask = 4'b0010;
    traffic_on = 1;
    for (int round = 0; round < 6; round++) begin
      mc_req_ready_low = 0;
      wait_cycles(30 + 10 * round);
      mc_req_ready_low = 1;
      wait_cycles(60);
    end
    mc_req_ready_low = 0;
    traffic_on = 0;
    traffic_style = 0;
    note("LD 1 refill pattern done");
    final_checks();
  endtask

  task automatic run_axi();
    logic [1:0] resp;
    int value_written;
    logic [11:0] unmapped[7];
    longint start;

    // Reset values
    expect_register(ADDRESS_CONFIG, CONFIG_VALUE, "CONFIG");
    expect_register(12'h003, CONFIG_VALUE, "CONFIG through address bits 1:0");
    expect_register(ADDRESS_STATUS, 32'h3, "STATUS after the grant");
    for (int k = 0; k < LD_COUNT; k++) begin
      expect_register(ADDRESS_WEIGHT + 12'(4 * k), 1, $sformatf("WEIGHT[%0d] reset", k));
      expect_register(ADDRESS_LIMIT + 12'(4 * k), 255, $sformatf("LIMIT[%0d] reset", k));
      expect_register(ADDRESS_INFLIGHT + 12'(4 * k), 0, $sformatf("INFLIGHT[%0d] reset", k));
    end
    expect_counters("after reset");
    note("reset values read");

    // Weights and limits
    for (int k = 0; k < LD_COUNT; k++) begin
      value_written = random.between(2, 15);
      write_register(ADDRESS_WEIGHT + 12'(4 * k), value_written);
      expect_register(ADDRESS_WEIGHT + 12'(4 * k), value_written, $sformatf("WEIGHT[%0d]", k));
      write_register(ADDRESS_WEIGHT + 12'(4 * k), 0);
      expect_register(ADDRESS_WEIGHT + 12'(4 * k), 1, $sformatf("WEIGHT[%0d] after writing 0", k));
      write_register(ADDRESS_WEIGHT + 12'(4 * k), 32'hFFFF_FFFF);
      expect_register(ADDRESS_WEIGHT + 12'(4 * k), 15, $sformatf("WEIGHT[%0d] after writing ones", k));
      value_written = random.between(2, 254);
      write_register(ADDRESS_LIMIT + 12'(4 * k), value_written);
      expect_register(ADDRESS_LIMIT + 12'(4 * k), value_written, $sformatf("LIMIT[%0d]", k));
      write_register(ADDRESS_LIMIT + 12'(4 * k), 0);
      expect_register(ADDRESS_LIMIT + 12'(4 * k), 1, $sformatf("LIMIT[%0d] after writing 0", k));
      write_register(ADDRESS_LIMIT + 12'(4 * k), 32'hFFFF_FFFF);
      expect_register(ADDRESS_LIMIT + 12'(4 * k), 255, $sformatf("LIMIT[%0d] after writing ones", k));
    end

    // Writes to read-only registers change nothing
    axi_write(ADDRESS_CONFIG, 32'h0, resp);
    axi_write(ADDRESS_STATUS, 32'h0, resp);
    axi_write(ADDRESS_INFLIGHT, 32'h55, resp);
    expect_register(ADDRESS_CONFIG, CONFIG_VALUE, "CONFIG after a write");
    expect_register(ADDRESS_STATUS, 32'h3, "STATUS after a write");
    expect_register(ADDRESS_INFLIGHT, 0, "INFLIGHT[0] after a write");

    // Unmapped addresses
    unmapped = '{12'h008, 12'h00C, 12'h050, 12'h05C, 12'h100, 12'h7FC, 12'hFFC};
    foreach (unmapped[i])
      expect_slverr(unmapped[i]);
    note("register map checked");

    // Counter clear
    send_stray();
    send_stray();
    builder_range();
    drain(1000, "error traffic");
    expect_counters("after errors");
    write_register(ADDRESS_ERR_MALFORMED, 32'h0);
    write_register(ADDRESS_ERR_LD_RANGE, 32'h0);
    expect_counters("after clearing");
    check_counter_window("functional mode");

    // Read and write of one register in one cycle
    write_register(ADDRESS_WEIGHT + 4, 7);
    axi_write_address = ADDRESS_WEIGHT + 4;
    axi_write_data = 3;
    axi_write_complete = 0;
    axi_read_address = ADDRESS_WEIGHT + 4;
    axi_read_complete = 0;
    while (!master_axi_clock)
      tick();
    axi_write_requested = 1;
    axi_read_requested = 1;
    start = cycle;
    while (!(axi_write_complete && axi_read_complete) && cycle - start < 200)
      tick();
    if (!(axi_write_complete && axi_read_complete))
      fail("read and write of WEIGHT[1] in one cycle not answered");
    else if (axi_read_accept <= axi_write_accept && axi_read_value !== 32'd7)
      fail($sformatf("read taken with or before the write returned %h, expected the old value 7", axi_read_value));
    else if (axi_read_accept > axi_write_accept && axi_read_value !== 32'd3)
      fail($sformatf("read taken after the write returned %h, expected 3", axi_read_value));
    note($sformatf("read and write of one register: read at AXI edge %0d, write at %0d", axi_read_accept,
                   axi_write_accept));

    // Slow write responses
    axi_bready_percent = 30;
    axi_rready_percent = 40;
    for (int k = 0; k < LD_COUNT; k++) begin
      write_register(ADDRESS_WEIGHT + 12'(4 * k), k + 1);
      write_register(ADDRESS_LIMIT + 12'(4 * k), 200 + k);
      expect_register(ADDRESS_WEIGHT + 12'(4 * k), k + 1, $sformatf("WEIGHT[%0d] with slow responses", k));
    end
    axi_bready_percent = 100;
    axi_rready_percent = 100;

    // Weighted round robin with every LD backlogged
    write_register(ADDRESS_WEIGHT + 0, 3);
    write_register(ADDRESS_WEIGHT + 4, 1);
    write_register(ADDRESS_WEIGHT + 8, 2);
    write_register(ADDRESS_WEIGHT + 12, 5);
    mc_req_ready_low = 1;
    for (int i = 0; i < 4; i++) begin
      flit_builder builder;
      builder = new(random);
      for (int j = 0; j < 8; j++)
        builder.put_request(1 + j, random.header((i + j) % LD_COUNT));
      send(builder);
    end
    while (!host_idle())
      tick();
    wait_cycles(60);
    round_robin_checking = 1;
    round_robin_skip = OUTPUT_QUEUE_ENTRIES;
    round_robin_synced = 0;
    round_robin_last = -1;
    round_robin_checked = 0;
    mc_req_ready_low = 0;
    drain(2000, "round robin backlog");
    round_robin_checking = 0;
    note($sformatf("%0d picks checked against weighted round robin (weights 3 1 2 5)", round_robin_checked));
    if (round_robin_checked < 10)
      fail($sformatf("only %0d picks could be checked against weighted round robin", round_robin_checked));

    // Weights under random traffic
    traffic_on = 1;
    wait_cycles(800);
    final_checks();
  endtask

  task automatic builder_range();
    flit_builder builder;
    builder = new(random);
    builder.put_request(1, random.header(6));
    builder.put_request(2, random.header(1));
    send(builder);
  endtask

  // Start an AXI access without waiting for it
  task automatic axi_start_write(logic [11:0] address, logic [31:0] data);
    axi_write_address = address;
    axi_write_data = data;
    axi_write_complete = 0;
    axi_write_dropped = 0;
    axi_write_requested = 1;
  endtask

  task automatic axi_start_read(logic [11:0] address);
    axi_read_address = address;
    axi_read_complete = 0;
    axi_read_dropped = 0;
    axi_read_requested = 1;
  endtask

  task automatic axi_wait(int limit, string what);
    longint start;
    start = cycle;
    while (!((axi_write_complete || (!axi_write_requested && !axi_write_presenting && !axi_b_waiting)) &&
             (axi_read_complete || (!axi_read_requested && !axi_read_presenting && !axi_r_waiting)))) begin
      tick();
      if (cycle - start > limit) begin
        fail($sformatf("%s: AXI access not answered", what));
        return;
      end
    end
  endtask

  task automatic run_resets();
    int length;
    int offset;
    longint start;

    traffic_write_percent = 40;
    traffic_on = 1;
    wait_cycles(random.between(100, 300));

    // rst_n alone mid-traffic at its minimum length
    note("rst_n alone for 3 cycles");
    pulse_core_reset(3);
    wait_cycles(20);
    expect_register(ADDRESS_STATUS, 32'h2, "STATUS after rst_n");
    expect_counters("after rst_n");
    link_cycle(8, 3000);
    wait_cycles(300);

    // axi_rst_n alone mid-traffic at its minimum length, with accesses pending
    note("axi_rst_n alone for 3 AXI cycles");
    write_register(ADDRESS_WEIGHT, 5);
    write_register(ADDRESS_LIMIT + 12, 7);
    while (!master_axi_clock)
      tick();
    axi_start_read(ADDRESS_WEIGHT);
    axi_start_write(ADDRESS_LIMIT, 9);
    tick();
    axi_reset_pin(0);
    wait_cycles(6);
    axi_reset_pin(1);
    axi_wait(100, "accesses across axi_rst_n");
    axi_start_write(ADDRESS_WEIGHT + 8, 9);
    axi_wait(100, "write in the first cycle after axi_rst_n");
    if (axi_write_dropped || axi_write_resp !== RESPONSE_OKAY)
      fail("write presented at the release of axi_rst_n not served");
    expect_register(ADDRESS_WEIGHT + 8, 9, "WEIGHT[2] written right after axi_rst_n");
    expect_register(ADDRESS_WEIGHT, 1, "WEIGHT[0] after axi_rst_n");
    expect_register(ADDRESS_LIMIT + 12, 255, "LIMIT[3] after axi_rst_n");
    wait_cycles(300);

    // Both together from a random start
    for (int round = 0; round < 3; round++) begin
      note($sformatf("both resets together, round %0d", round));
      wait_cycles(random.between(50, 400));
      if (random.chance(50)) begin
        axi_reset_pin(0);
        wait_cycles(random.below(3));
        core_reset_pin(0);
      end else begin
        core_reset_pin(0);
        wait_cycles(random.below(3));
        axi_reset_pin(0);
      end
      length = random.between(6, 16);
      wait_cycles(length);
      if (random.chance(50)) begin
        core_reset_pin(1);
        wait_cycles(random.below(4));
        axi_reset_pin(1);
      end else begin
        axi_reset_pin(1);
        wait_cycles(random.below(4));
        core_reset_pin(1);
      end
      axi_wait(100, "accesses across both resets");
      expect_register(ADDRESS_WEIGHT + 8, 1, "WEIGHT[2] after both resets");
      link_cycle(6, 3000);
      wait_cycles(200);
    end

    // rst_n at each core cycle offset of an AXI write and read
    traffic_on = 0;
    wait_host_boundary();
    for (offset = 0; offset <= 7; offset++) begin
      while (!master_axi_clock)
        tick();
      axi_start_write(ADDRESS_WEIGHT + 4, 3 + offset);
      axi_start_read(ADDRESS_STATUS);
      wait_cycles(offset);
      core_reset_pin(0);
      wait_cycles(3);
      core_reset_pin(1);
      axi_wait(100, $sformatf("AXI access with rst_n at offset %0d", offset));
      if (axi_write_dropped || axi_write_resp !== RESPONSE_OKAY)
        fail($sformatf("AXI write with rst_n at offset %0d answered %b", offset, axi_write_resp));
      if (axi_read_dropped || axi_read_resp !== RESPONSE_OKAY || !(axi_read_value inside {32'h0, 32'h2, 32'h3}))
        fail($sformatf("STATUS read with rst_n at offset %0d answered %b with %h", offset, axi_read_resp,
                       axi_read_value));
      expect_register(ADDRESS_WEIGHT + 4, 3 + offset, $sformatf("WEIGHT[1] with rst_n at offset %0d", offset));
    end
    note("rst_n at every offset of an AXI write and read done");

    // A long rst_n: core status reads its reset value, then a response right at the release
    core_reset_pin(0);
    wait_cycles(10);
    expect_register(ADDRESS_STATUS, 32'h0, "STATUS under rst_n");
    expect_register(ADDRESS_ERR_MALFORMED, 32'h0, "ERR_MALFORMED under rst_n");
    inject(0, 0);
    wait_cycles(4);
    core_reset_pin(1);
    start = cycle;
    while (mc_ndr_presenting || mc_inject_ndr.size() > 0) begin
      tick();
      if (cycle - start > 12) begin
        fail("NDR presented at the release of rst_n not taken while quiet");
        break;
      end
    end
    expect_register(ADDRESS_ERR_UNEXPECTED, 32'h0, "ERR_UNEXPECTED after a response in the quiet state");
    expect_register(ADDRESS_STATUS, 32'h2, "STATUS right after rst_n");
    link_cycle(6, 3000);

    // Traffic after all of it
    traffic_on = 1;
    wait_cycles(400);
    final_checks();
  endtask

  task automatic run_link();
    m2s_header_t saved[$];
    flit_builder builder;
    longint start;

    // rst_n alone without a link_up cycle: no credits
    traffic_on = 1;
    wait_cycles(300);
    traffic_on = 0;
    wait_host_boundary();
    note("rst_n without a link_up cycle");
    pulse_core_reset(5);
    wait_cycles(300);
    expect_register(ADDRESS_STATUS, 32'h2, "STATUS with link_up never low after rst_n");
    if (!bench_quiet)
      fail("credits granted after rst_n without a link_up cycle");
    link_cycle(6, 3000);
    traffic_on = 1;
    wait_cycles(300);

    // Fall of link_up with reads held at the controller
    note("link_up falls with reads outstanding at the controller");
    traffic_on = 0;
    wait_host_boundary();
    mc_hold_reads = 1;
    for (int i = 0; i < 4; i++) begin
      builder = new(random);
      for (int j = 0; j < 8; j++) begin
        saved.push_back(random.header((i + j) % LD_COUNT));
        builder.put_request(1 + j, saved[saved.size() - 1]);
      end
      send(builder);
      send(write_flit('1));
    end
    start = cycle;
    while (mc_pending_drs.size() < 20 && cycle - start < 1000)
      tick();
    wait_host_boundary();
    link_pin(0);
    wait_cycles(10);
    link_pin(1);
    wait_cycles(200);
    expect_register(ADDRESS_STATUS, 32'h2, "STATUS while the controller holds reads");
    if (!bench_quiet)
      fail("credits granted while mc_idle was low");
    note($sformatf("releasing %0d held reads", mc_pending_drs.size()));
    mc_hold_reads = 0;
    wait_for_grant(3000);
    expect_register(ADDRESS_ERR_UNEXPECTED, 32'h0, "ERR_UNEXPECTED after discarded responses");

    // The restarted host reuses the old tags and addresses
    while (saved.size() > 0) begin
      builder = new(random);
      for (int j = 0; j < 8 && saved.size() > 0; j++)
        builder.put_request(1 + j, saved.pop_front());
      send(builder);
    end
    drain(3000, "reused tags");
    note("reused tags answered with new responses only");

    // Fall of link_up in the middle of an outbound flit
    tx_ready_percent = 50;
    traffic_on = 1;
    wait_cycles(200);
    traffic_on = 0;
    wait_host_boundary();
    host_paused = 1;
    start = cycle;
    while (!(host_rx_open && host_rx_beats >= 1) && cycle - start < 500)
      tick();
    note($sformatf("link_up falls after outbound beat %0d", host_rx_beats - 1));
    link_pin(0);
    wait_cycles(12);
    link_pin(1);
    tx_ready_percent = 100;
    wait_for_grant(3000);
    host_paused = 0;
    traffic_on = 1;
    wait_cycles(300);
    final_checks();
  endtask

  // Two mixes, each with its own weights, limits, ready patterns and latencies
  task automatic run_random();
    for (int mix = 1; mix <= 2; mix++) begin
      if (mix > 1) begin
        traffic_on = 0;
        drain(6000, "first random mix");
      end
      for (int k = 0; k < LD_COUNT; k++) begin
        write_register(ADDRESS_WEIGHT + 12'(4 * k), random.between(1, 15));
        set_limit(k, random.between(2, 40));
      end
      tx_ready_percent = random.between(50, 100);
      mc_req_ready_percent = random.between(40, 100);
      mc_response_percent = random.between(40, 100);
      mc_latency_min = 1;
      mc_latency_max = random.between(2, 60);
      host_gap_percent = random.between(0, 30);
      host_gap_max = 4;
      traffic_write_percent = random.between(10, 70);
      traffic_error_percent = 4;
      traffic_range_percent = 2;
      traffic_on = 1;
      note($sformatf("mix %0d: tx ready %0d%%, mc_req_ready %0d%%, responses %0d%%, latency up to %0d", mix,
                     tx_ready_percent, mc_req_ready_percent, mc_response_percent, mc_latency_max));
      wait_cycles(4000);
    end
    final_checks();
  endtask

  // Let every injected NDR leave, with link_tx_ready high
  task automatic ndr_outbound_idle(int limit);
    longint start;
    tx_ready_percent = 100;
    start = cycle;
    while (host_rx_open || seen_tx_valid || mc_ndr_presenting || mc_inject_ndr.size() > 0 || mc_drs_presenting ||
           mc_inject_drs.size() > 0 || ndr_take_edges.size() > 0) begin
      tick();
      if (cycle - start > limit) begin
        fail($sformatf("NDR packing: outbound port not idle after %0d cycles, %0d NDR still waiting", limit,
                       ndr_take_edges.size()));
        return;
      end
    end
  endtask

  // Hold a flit that carries one NDR, or the flit with six after it, and take more NDRs and DRS
  // behind it while link_tx_ready stays low for hold edges
  task automatic ndr_stall_round(int first, int behind, int gap, int drs, int hold);
    longint start;
    ndr_outbound_idle(600);
    note($sformatf("flit with %0d NDR held for %0d edges while %0d NDR are taken %0d edges apart and %0d DRS", first,
                   hold, behind, gap, drs));

    // Hold the beat 0 of a flit with one NDR
    tx_ready_percent = 0;
    inject(0, 15);
    start = cycle;
    while (!(seen_tx_valid && seen_tx_sof) && cycle < start + 20)
      tick();
    if (!(seen_tx_valid && seen_tx_sof))
      fail("no flit offered for a single NDR");

    // Gather six behind it, then stall again once the beat 0 with six NDR is on its way
    if (first == 6) begin
      for (int i = 0; i < 6; i++)
        inject(0, 15);
      wait_cycles(20);
      tx_ready_percent = 100;
      start = cycle;
      while (!(seen_tx_valid && seen_tx_sof && seen_tx_data[29:28] != 2'd0 && link_tx_ready) && cycle < start + 20)
        tick();
      if (cycle >= start + 20)
        fail("no flit with more than three NDR after the stall");
      tx_ready_percent = 0;
      wait_cycles(2);
    end

    // Take the NDRs and DRS behind the held flit
    start = cycle;
    for (int i = 0; i < drs; i++)
      inject(1, 15);
    for (int i = 0; i < behind; i++) begin
      inject(0, 15);
      wait_cycles(gap);
    end
    while (cycle < start + hold)
      tick();
    tx_ready_percent = 100;
  endtask

  // Hold beat 3 of a flit for hold edges while NDRs and DRS are taken behind it. Queued NDRs are
  // taken behind the flit's held beat 0, and those that it does not carry wait through the stall.
  task automatic ndr_beat3_round(int queued, int behind, int gap, int drs, int hold);
    longint start;
    ndr_outbound_idle(600);
    note($sformatf("beat 3 held for %0d edges after a flit with %0d NDR queued behind it, while %0d NDR are taken %0d edges apart and %0d DRS",
                   hold, queued, behind, gap, drs));

    // Start a flit, with the queued NDRs behind it
    if (queued > 0)
      tx_ready_percent = 0;
    for (int i = 0; i <= queued; i++)
      inject(0, 15);
    start = cycle;
    while ((mc_ndr_presenting || mc_inject_ndr.size() > 0) && cycle - start < 200)
      tick();
    if (cycle - start >= 200)
      fail($sformatf("%0d NDR not taken in 200 cycles before the beat 3 stall", queued + 1));
    tx_ready_percent = 100;

    // Stop link_tx_ready once beat 2 is on its way
    start = cycle;
    while (!(seen_tx_valid && !seen_tx_sof && host_rx_beats == 2 && link_tx_ready) && cycle - start < 40)
      tick();
    if (cycle - start >= 40) begin
      fail("no beat 2 offered for the beat 3 stall");
      return;
    end
    tx_ready_percent = 0;
    start = cycle;
    tick();

    // Take the NDRs and DRS behind the held beat 3
    for (int i = 0; i < drs; i++)
      inject(1, 15);
    for (int i = 0; i < behind; i++) begin
      inject(0, 15);
      wait_cycles(gap);
    end
    while (cycle < start + hold)
      tick();
    if (!(seen_tx_valid && !seen_tx_sof && host_rx_beats == 3))
      fail("beat 3 not offered at the end of its stall");
    tx_ready_percent = 100;
  endtask

  // One edge of the random stall phase, with an NDR and a DRS each offered at its own rate
  task automatic ndr_random_edge(int ndr_percent, int drs_percent);
    if (mc_inject_ndr.size() < 2 && random.chance(ndr_percent))
      inject(0, 15);
    if (mc_inject_drs.size() < 2 && random.chance(drs_percent))
      inject(1, 15);
    tick();
  endtask

  // NDR packing after link stalls: directed stalls behind flits with six and with one NDR and at
  // beat 3, then random stalls. Every flit must carry the NDRs that had waited, with no cap on how
  // many waited.
  task automatic ndr_packing();
    int first[8] = '{6, 6, 6, 6, 6, 1, 1, 1};
    int behind[8] = '{1, 2, 3, 6, 12, 9, 9, 16};
    int gap[8] = '{4, 4, 4, 1, 2, 1, 3, 1};
    int drs[8] = '{0, 0, 2, 0, 4, 0, 3, 2};
    int hold[8] = '{30, 30, 30, 40, 60, 30, 45, 70};
    int beat3_queued[12] = '{0, 0, 0, 0, 0, 0, 0, 7, 9, 20, 3, 0};
    int beat3_behind[12] = '{1, 2, 1, 3, 3, 6, 6, 4, 9, 6, 12, 7};
    int beat3_gap[12] = '{1, 1, 2, 4, 2, 1, 8, 3, 5, 2, 6, 12};
    int beat3_hold[12] = '{4, 8, 30, 30, 40, 24, 100, 50, 80, 60, 100, 96};
    int beat3_drs[12] = '{0, 0, 0, 0, 2, 0, 0, 0, 3, 1, 4, 2};
    int beat3_directed;
    int beat3_starts = 0;
    bit at_beat3;
    int band;
    int level;
    int stall;
    int ndr_percent;
    int drs_percent;
    int waiting;
    int band_stalls[5] = '{0, 0, 0, 0, 0};
    longint start;

    ndr_take_edges.delete();
    ndr_flit_offer_edge = -1;
    ndr_pack_checking = 1;

    // Directed stalls behind flits with six and with one NDR
    for (int round = 0; round < 8; round++)
      ndr_stall_round(first[round], behind[round], gap[round], drs[round], hold[round]);

    // Directed stalls of beat 3, from a few edges to 100
    for (int round = 0; round < 12; round++)
      ndr_beat3_round(beat3_queued[round], beat3_behind[round], beat3_gap[round], beat3_drs[round],
                      beat3_hold[round]);
    ndr_outbound_idle(600);
    beat3_directed = ndr_stalls_behind_beat3;
    note($sformatf("directed stalls done, %0d flits checked, %0d held at beat 3 with three or more NDR taken behind it",
                   ndr_pack_flits, beat3_directed));

    // Random stalls of 3 to 100 edges, each begun at a fill level of the NDR queue picked from five
    // bands (empty, 1 to 31, 32 to 63, 64 to 95, 96 and more). The bench counts an NDR as queued
    // from its handshake until the flit that carries it has left.
    for (int round = 0; round < 60; round++) begin
      band = random.below(5);
      level = (band == 0) ? 0 : (band == 4) ? random.between(96, 110) : random.between(32 * band - 31, 32 * band);
      stall = random.between(3, 100);
      ndr_percent = random.between(20, 100);
      drs_percent = random.below(30);

      // Drain down to the level with no new NDR, or fill up to it behind a held flit
      start = cycle;
      if (ndr_take_edges.size() > level) begin
        while ((ndr_take_edges.size() > level || (level == 0 && (mc_ndr_presenting || mc_inject_ndr.size() > 0))) &&
               cycle - start < 1000)
          ndr_random_edge(0, drs_percent);
      end else if (ndr_take_edges.size() < level) begin
        tx_ready_percent = 0;
        while (ndr_take_edges.size() < level && cycle - start < 1000)
          ndr_random_edge(100, drs_percent);
        tx_ready_percent = 100;
        repeat (random.between(1, 6))
          ndr_random_edge(ndr_percent, drs_percent);
      end
      if (cycle - start >= 1000)
        fail($sformatf("NDR queue not brought to %0d in 1000 cycles, %0d waiting", level, ndr_take_edges.size()));

      // Start about half of the stalls at beat 3, once beat 2 is on its way
      at_beat3 = 0;
      if (random.chance(50)) begin
        start = cycle;
        while (!(seen_tx_valid && !seen_tx_sof && host_rx_beats == 2 && link_tx_ready) && cycle - start < 40)
          ndr_random_edge(ndr_percent, drs_percent);
        at_beat3 = cycle - start < 40;
        beat3_starts += at_beat3;
      end

      // Hold link_tx_ready low while NDR and DRS arrive at the round's rates
      waiting = ndr_take_edges.size();
      band = (waiting == 0) ? 0 : (waiting >= 96) ? 4 : 1 + (waiting - 1) / 32;
      band_stalls[band]++;
      if (ndr_pack_trace)
        note($sformatf("random stall %0d: link_tx_ready low for %0d edges%s with %0d NDR waiting, NDR %0d%%, DRS %0d%%",
                       round, stall, at_beat3 ? string'(" from beat 3") : string'(""), waiting, ndr_percent,
                       drs_percent));
      tx_ready_percent = 0;
      repeat (stall)
        ndr_random_edge(ndr_percent, drs_percent);
      tx_ready_percent = 100;
      repeat (random.between(0, 8))
        ndr_random_edge(ndr_percent, drs_percent);
    end
    ndr_outbound_idle(2000);
    note($sformatf("60 random stalls began with the NDR queue empty %0d times, 1 to 31 %0d, 32 to 63 %0d, 64 to 95 %0d, 96 or more %0d; at most %0d NDR waited",
                   band_stalls[0], band_stalls[1], band_stalls[2], band_stalls[3], band_stalls[4], ndr_pack_most_waiting));

    // The phase must have reached the stalls that it is written for
    note($sformatf("%0d held flits with six NDR had three or more taken behind them, %0d with one NDR had nine or more",
                   ndr_stalls_behind_six, ndr_stalls_behind_one));
    if (ndr_stalls_behind_six == 0 || ndr_stalls_behind_one == 0)
      fail("NDR packing phase missed a held flit with six NDR and three behind it, or with one NDR and nine behind it");
    note($sformatf("%0d random stalls began at beat 3, and %0d held beats 3 had three or more NDR taken behind them (%0d in the random stalls)",
                   beat3_starts, ndr_stalls_behind_beat3, ndr_stalls_behind_beat3 - beat3_directed));
    if (beat3_directed == 0 || ndr_stalls_behind_beat3 == beat3_directed)
      fail($sformatf("NDR packing phase held %0d beats 3 with three or more NDR taken behind them in its directed stalls and %0d in its random stalls, and needs one of each",
                     beat3_directed, ndr_stalls_behind_beat3 - beat3_directed));
    foreach (band_stalls[i])
      if (band_stalls[i] == 0)
        fail($sformatf("no random stall began in NDR queue band %0d of 0 to 4", i));
    note($sformatf("%0d flits checked for their NDR", ndr_pack_flits));
  endtask

  task automatic run_ndrpack();
    ndr_pack_trace = 1;
    ndr_packing();
    final_checks();
  endtask

  // Test mode: scan_clk for both domains, the divider and the reset synchronizers bypassed
  task automatic run_testmode();
    int functional_latency;
    int functional_axi;
    int test_latency;
    int test_axi;
    longint start;

    // Reference figures on clk
    single_request_latency(functional_latency);
    axi_read_edges(functional_axi);
    note($sformatf("functional mode: single Req valid %0d edges after its last beat, CONFIG read in %0d AXI edges",
                   functional_latency, functional_axi));

    enter_test_mode();
    note("clk stopped, test_mode high, axi_phase held low");

    // Each domain takes one of its cycles per scan_clk cycle
    single_request_latency(test_latency);
    axi_read_edges(test_axi);
    note($sformatf("test mode: single Req valid %0d scan_clk edges after its last beat, CONFIG read in %0d scan_clk edges",
                   test_latency, test_axi));
    if (test_latency != functional_latency)
      fail($sformatf("core pipeline takes %0d scan_clk edges in test mode and %0d clk edges in functional mode",
                     test_latency, functional_latency));
    if (test_axi != functional_axi)
      fail($sformatf("AXI read takes %0d scan_clk edges in test mode and %0d axi_clk edges in functional mode", test_axi,
                     functional_axi));

    // Registers and traffic on scan_clk
    for (int k = 0; k < LD_COUNT; k++) begin
      write_register(ADDRESS_WEIGHT + 12'(4 * k), k + 2);
      expect_register(ADDRESS_WEIGHT + 12'(4 * k), k + 2, $sformatf("WEIGHT[%0d] in test mode", k));
    end
    traffic_write_percent = 40;
    traffic_on = 1;
    wait_cycles(800);
    traffic_on = 0;
    drain(4000, "test-mode traffic");
    check_counter_window("test mode");

    // rst_n acts on the core with no scan_clk edge between pin and port, in both directions
    send_stray();
    drain(400, "stray beat");
    wait_cycles(8);
    expect_register(ADDRESS_ERR_MALFORMED, 1, "ERR_MALFORMED before the one-cycle rst_n");
    if (!(mc_ndr_ready && mc_drs_ready))
      fail("mc_ndr_ready or mc_drs_ready low before the rst_n check");
    core_reset_pin(0);
    #1;
    if (mc_ndr_ready || mc_drs_ready || link_tx_valid || mc_req_valid)
      fail($sformatf("core port active 1 ns after rst_n fell with no scan_clk edge (mc_ndr_ready %0d mc_drs_ready %0d link_tx_valid %0d mc_req_valid %0d)",
                     mc_ndr_ready, mc_drs_ready, link_tx_valid, mc_req_valid));
    seen_ndr_ready = mc_ndr_ready;
    seen_drs_ready = mc_drs_ready;
    tick();
    core_reset_pin(1);
    #1;
    if (!(mc_ndr_ready && mc_drs_ready))
      fail($sformatf("mc_ndr_ready %0d and mc_drs_ready %0d 1 ns after rst_n rose, expected both high", mc_ndr_ready,
                     mc_drs_ready));
    seen_ndr_ready = mc_ndr_ready;
    seen_drs_ready = mc_drs_ready;
    wait_cycles(4);
    expect_register(ADDRESS_STATUS, 32'h2, "STATUS after one scan_clk cycle of rst_n");
    expect_register(ADDRESS_ERR_MALFORMED, 0, "ERR_MALFORMED after one scan_clk cycle of rst_n");
    note("rst_n checked at its fall and rise with no scan_clk edge, and after one scan_clk cycle");
    link_cycle(6, 3000);

    // axi_rst_n drops a waiting response at once, and a write presented at its release is taken
    // at the third scan_clk edge, as with no synchronizer stage
    write_register(ADDRESS_WEIGHT, 5);
    axi_bready_percent = 0;
    axi_start_write(ADDRESS_WEIGHT + 8, 6);
    start = cycle;
    while (!seen_bvalid && cycle - start < 40)
      tick();
    if (!seen_bvalid)
      fail("no write response waiting before the axi_rst_n check");
    axi_reset_pin(0);
    #1;
    if (s_axi_bvalid || s_axi_awready || s_axi_wready || s_axi_arready || s_axi_rvalid)
      fail("AXI port active 1 ns after axi_rst_n fell with no scan_clk edge");
    seen_bvalid = s_axi_bvalid;
    tick();
    axi_reset_pin(1);
    axi_bready_percent = 100;
    axi_start_write(ADDRESS_WEIGHT + 4, 9);
    axi_wait(100, "write at the release of axi_rst_n");
    if (axi_write_dropped || axi_write_resp !== RESPONSE_OKAY)
      fail("write presented at the release of axi_rst_n not served");
    else if (axi_write_accept != axi_rise_mark + 3)
      fail($sformatf("write presented at the release of axi_rst_n taken at scan_clk edge %0d after it, expected 3",
                     axi_write_accept - axi_rise_mark));
    expect_register(ADDRESS_WEIGHT + 4, 9, "WEIGHT[1] written at the release of axi_rst_n");
    expect_register(ADDRESS_WEIGHT, 1, "WEIGHT[0] after one scan_clk cycle of axi_rst_n");
    expect_register(ADDRESS_WEIGHT + 8, 1, "WEIGHT[2] after one scan_clk cycle of axi_rst_n");
    note("axi_rst_n checked at its fall, its release and after one scan_clk cycle");

    traffic_on = 1;
    wait_cycles(300);
    final_checks();
  endtask

  //--------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random = new(64'(seed) * 64'd1000003 + 64'(test_name.len()));
    model = new();
    note($sformatf("seed %0d, clock period %0.3f ns", seed, period_ns));

    power_on();
    note("link up, initial grant taken");

    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "headers8": run_headers8();
      "staging": run_staging();
      "errors": run_errors();
      "limit1": run_limit1();
      "backpressure": run_backpressure();
      "axi": run_axi();
      "resets": run_resets();
      "link": run_link();
      "random": run_random();
      "testmode": run_testmode();
      "ndrpack": run_ndrpack();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
