// Sigatoka reference model

package sigatoka_reference;

  // Block sizes
  localparam int LD_COUNT = 4;
  localparam int HEADER_ENTRIES = 64;
  localparam int LINES_PER_LD = 32;
  localparam int STAGING_ENTRIES = 32;
  localparam int OUTPUT_QUEUE_ENTRIES = 5;
  localparam int INITIAL_HEADER_CREDITS = 32;
  localparam int INITIAL_DATA_CREDITS = 32;
  localparam int HOST_ROUND_TRIP = 26;
  localparam int CREDIT_LOOP_LIMIT = 42;
  localparam int LATENCY_LIMIT = 10;
  localparam int COUNTER_MAX = 32'hFFFF;

  // Register map
  localparam logic [11:0] ADDRESS_CONFIG = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_WEIGHT = 12'h010;
  localparam logic [11:0] ADDRESS_LIMIT = 12'h020;
  localparam logic [11:0] ADDRESS_INFLIGHT = 12'h030;
  localparam logic [11:0] ADDRESS_ERR_MALFORMED = 12'h040;
  localparam logic [11:0] ADDRESS_ERR_TRUNCATED = 12'h044;
  localparam logic [11:0] ADDRESS_ERR_LD_RANGE = 12'h048;
  localparam logic [11:0] ADDRESS_ERR_UNEXPECTED = 12'h04C;
  localparam logic [31:0] CONFIG_VALUE = 32'h0020_4004;
  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  // Inbound slot codes
  localparam logic [1:0] CODE_EMPTY = 2'd0;
  localparam logic [1:0] CODE_REQ = 2'd1;
  localparam logic [1:0] CODE_RWD = 2'd2;
  localparam logic [1:0] CODE_DATA = 2'd3;

  typedef logic [2047:0] flit_t;
  typedef logic [511:0] line_t;
  typedef logic [127:0] slot_t;

  // M2S header, opcode in bits 3:0
  typedef struct packed {
    logic [2:0] snoop;
    logic [3:0] meta;
    logic [45:0] address;
    logic [15:0] tag;
    logic [3:0] ld_id;
    logic [3:0] opcode;
  } m2s_header_t;

  typedef struct {
    bit write;
    m2s_header_t header;
    line_t data;
    longint sof_edge;
  } request_t;

  typedef struct {
    bit drs;
    logic [2:0] opcode;
    logic [3:0] ld_id;
    logic [15:0] tag;
    logic [3:0] meta;
    bit poison;
    line_t data;
  } response_t;

  // Slot access
  function automatic logic [1:0] slot_code(flit_t flit, int slot);
    return flit[2 * (slot - 1) +: 2];
  endfunction

  function automatic slot_t slot_bits(flit_t flit, int slot);
    return flit[128 * slot +: 128];
  endfunction

  function automatic int saturate(int value);
    return (value > COUNTER_MAX) ? COUNTER_MAX : value;
  endfunction

  // Inbound format rule
  function automatic bit well_formed(logic [29:0] codes);
    int headers;
    int slot;
    headers = 0;
    slot = 1;
    while (slot <= 15) begin
      case (codes[2 * (slot - 1) +: 2])
        CODE_EMPTY: slot++;
        CODE_REQ: begin
          headers++;
          slot++;
        end
        CODE_RWD: begin
          headers++;
          if (slot + 4 > 15)
            return 1'b0;
          for (int k = 1; k <= 4; k++)
            if (codes[2 * (slot + k - 1) +: 2] != CODE_DATA)
              return 1'b0;
          slot += 5;
        end
        default: return 1'b0;
      endcase
    end
    return headers <= 8;
  endfunction

  // Credits named by the codes of a flit
  function automatic int named_headers(logic [29:0] codes);
    int count;
    count = 0;
    for (int slot = 1; slot <= 15; slot++)
      if (codes[2 * (slot - 1) +: 2] == CODE_REQ || codes[2 * (slot - 1) +: 2] == CODE_RWD)
        count++;
    return count;
  endfunction

  function automatic int named_lines(logic [29:0] codes);
    int count;
    count = 0;
    for (int slot = 1; slot <= 15; slot++)
      if (codes[2 * (slot - 1) +: 2] == CODE_RWD)
        count++;
    return count;
  endfunction

  // Weighted round robin, as the scheduler picks
  function automatic int round_robin_pick(ref int current, ref int picks, input bit [LD_COUNT-1:0] eligible,
                                          input int weight[LD_COUNT]);
    int candidate;
    if (eligible == '0)
      return -1;
    if (eligible[current] && picks < weight[current]) begin
      picks++;
      return current;
    end
    for (int step = 1; step <= LD_COUNT; step++) begin
      candidate = (current + step) % LD_COUNT;
      if (eligible[candidate]) begin
        current = candidate;
        picks = 1;
        return candidate;
      end
    end
    return -1;
  endfunction

  function automatic string describe_request(request_t request);
    return $sformatf("%s ld %0d tag %h op %h address %h meta %h snoop %h", request.write ? "RwD" : "Req",
                     request.header.ld_id, request.header.tag, request.header.opcode, request.header.address,
                     request.header.meta, request.header.snoop);
  endfunction

  function automatic string describe_response(response_t response);
    return $sformatf("%s ld %0d tag %h op %h meta %h poison %0d", response.drs ? "DRS" : "NDR", response.ld_id,
                     response.tag, response.opcode, response.meta, response.poison);
  endfunction

  // Random source (xorshift64*), seeded from the run
  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'h1;
    endfunction

    function bit [63:0] next64();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function bit [31:0] next32();
      bit [63:0] value;
      value = next64();
      return value[63:32];
    endfunction

    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(next32() % limit);
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    // Fill a line; with avoid_extremes no byte is 0x00 or 0xFF
    function line_t line(bit avoid_extremes);
      line_t value;
      for (int i = 0; i < 64; i++) begin
        if (avoid_extremes)
          value[8 * i +: 8] = 8'(1 + below(254));
        else
          value[8 * i +: 8] = next32()[7:0];
      end
      return value;
    endfunction

    function flit_t flit();
      flit_t value;
      for (int i = 0; i < 64; i++)
        value[32 * i +: 32] = next32();
      return value;
    endfunction

    function m2s_header_t header(int ld_id);
      m2s_header_t value;
      value.opcode = 4'(below(16));
      value.ld_id = 4'(ld_id);
      value.tag = 16'(below(65536));
      value.address = {14'(below(16384)), next32()};
      value.meta = 4'(below(16));
      value.snoop = 3'(below(8));
      return value;
    endfunction
  endclass

  // Inbound flit under construction; unused slots and ignored bits carry noise
  class flit_builder;
    flit_t bits;
    int header_count;
    int write_count;
    random_source random;

    function new(random_source source);
      random = source;
      bits = random.flit();
      bits[29:0] = '0;
      header_count = 0;
      write_count = 0;
    endfunction

    function void set_code(int slot, logic [1:0] code);
      bits[2 * (slot - 1) +: 2] = code;
    endfunction

    function void put_request(int slot, m2s_header_t header);
      bits[128 * slot +: 128] = {random.next64()[50:0], header};
      set_code(slot, CODE_REQ);
      header_count++;
    endfunction

    function void put_write(int slot, m2s_header_t header, line_t data);
      bits[128 * slot +: 128] = {random.next64()[50:0], header};
      set_code(slot, CODE_RWD);
      for (int k = 0; k < 4; k++) begin
        bits[128 * (slot + 1 + k) +: 128] = data[128 * k +: 128];
        set_code(slot + 1 + k, CODE_DATA);
      end
      header_count++;
      write_count++;
    endfunction

    // Blank every unused slot, for flits that must carry no noise
    function void clear_unused();
      for (int slot = 1; slot <= 15; slot++)
        if (slot_code(bits, slot) == CODE_EMPTY)
          bits[128 * slot +: 128] = '0;
    endfunction
  endclass

  // Expected behaviour at the ports
  class reference_model;
    request_t expected_requests[LD_COUNT][$];
    request_t optional_requests[LD_COUNT][$];
    response_t expected_drs[$];
    response_t expected_ndr[$];
    string problems[$];

    // Error counters as the registers should read
    int error_malformed;
    int error_truncated;
    int error_ld_range;
    int error_unexpected;

    // Requests at the controller without a response, by LD-ID
    int port_outstanding[16];

    // Credit accounting: spent by the host and not yet placed or dropped, and placed but not yet issued
    int transit_headers;
    int transit_lines;
    int charged_headers[LD_COUNT];
    int charged_lines[LD_COUNT];

    // Unpacker state
    bit flit_open;
    int beat_index;
    logic [29:0] codes;
    bit flit_dropped;
    bit [15:0] resolved;
    longint flit_sof_edge;
    int write_slot;
    bit write_dropped;
    m2s_header_t write_header;
    line_t write_line;

    // Requests issued so far, by tag and address, to tell a repeat from a stranger
    int issued_before[logic [61:0]];
    int committed_before[logic [61:0]];

    // Totals for progress lines
    int requests_committed;
    int requests_issued;

    function new();
      clear_core();
    endfunction

    function void problem(string text);
      problems.push_back(text);
    endfunction

    function void clear_core();
      for (int k = 0; k < LD_COUNT; k++) begin
        expected_requests[k].delete();
        charged_headers[k] = 0;
        charged_lines[k] = 0;
      end
      for (int k = 0; k < 16; k++)
        port_outstanding[k] = 0;
      transit_headers = 0;
      transit_lines = 0;
      error_malformed = 0;
      error_truncated = 0;
      error_ld_range = 0;
      error_unexpected = 0;
      flit_open = 0;
      beat_index = 0;
    endfunction

    // Host spends credits for a flit at its start of flit
    function void host_spent(int headers, int lines);
      transit_headers += headers;
      transit_lines += lines;
    endfunction

    function void release_transit(int headers, int lines);
      transit_headers -= headers;
      transit_lines -= lines;
      if (transit_headers < 0)
        transit_headers = 0;
      if (transit_lines < 0)
        transit_lines = 0;
    endfunction

    function int pending_requests();
      int total;
      total = 0;
      for (int k = 0; k < LD_COUNT; k++)
        total += expected_requests[k].size();
      return total;
    endfunction

    // One inbound beat taken at an edge
    function void beat_taken(bit sof, line_t data, longint clock_edge);
      if (sof) begin
        if (flit_open)
          truncate();
        flit_open = 1;
        beat_index = 0;
        codes = data[29:0];
        resolved = '0;
        write_slot = -1;
        flit_sof_edge = clock_edge;
        flit_dropped = !well_formed(codes);
        if (flit_dropped) begin
          error_malformed = saturate(error_malformed + 1);
          release_transit(named_headers(codes), named_lines(codes));
        end
      end else if (!flit_open) begin
        error_malformed = saturate(error_malformed + 1);
        return;
      end else begin
        beat_index++;
      end

      if (!flit_dropped)
        for (int j = 0; j < 4; j++)
          if (4 * beat_index + j > 0)
            decode_slot(4 * beat_index + j, data[128 * j +: 128]);

      if (beat_index == 3)
        flit_open = 0;
    endfunction

    function void truncate();
      error_truncated = saturate(error_truncated + 1);
      if (flit_dropped)
        return;
      for (int slot = 1; slot <= 15; slot++) begin
        if (!resolved[slot] && codes[2 * (slot - 1) +: 2] == CODE_REQ)
          release_transit(1, 0);
        if (!resolved[slot] && codes[2 * (slot - 1) +: 2] == CODE_RWD)
          release_transit(1, 1);
      end
    endfunction

    function void note_commit(m2s_header_t header);
      if (committed_before.exists({header.tag, header.address}))
        committed_before[{header.tag, header.address}]++;
      else
        committed_before[{header.tag, header.address}] = 1;
    endfunction

    function void decode_slot(int slot, slot_t bits);
      m2s_header_t header;
      request_t request;
      int part;
      header = bits[76:0];
      case (codes[2 * (slot - 1) +: 2])
        CODE_REQ: begin
          resolved[slot] = 1;
          release_transit(1, 0);
          if (header.ld_id >= LD_COUNT) begin
            error_ld_range = saturate(error_ld_range + 1);
          end else begin
            request.write = 0;
            request.header = header;
            request.data = '0;
            request.sof_edge = flit_sof_edge;
            expected_requests[header.ld_id].push_back(request);
            note_commit(header);
            charged_headers[header.ld_id]++;
            requests_committed++;
          end
        end
        CODE_RWD: begin
          write_slot = slot;
          write_header = header;
          write_line = '0;
          write_dropped = header.ld_id >= LD_COUNT;
          if (write_dropped) begin
            resolved[slot] = 1;
            release_transit(1, 1);
            error_ld_range = saturate(error_ld_range + 1);
          end
        end
        CODE_DATA: begin
          part = slot - write_slot - 1;
          write_line[128 * part +: 128] = bits;
          if (part == 3 && !write_dropped) begin
            resolved[write_slot] = 1;
            release_transit(1, 1);
            request.write = 1;
            request.header = write_header;
            request.data = write_line;
            request.sof_edge = flit_sof_edge;
            expected_requests[write_header.ld_id].push_back(request);
            note_commit(write_header);
            charged_headers[write_header.ld_id]++;
            charged_lines[write_header.ld_id]++;
            requests_committed++;
          end
        end
        default: ;
      endcase
    endfunction

    function bit same_request(request_t expected, request_t actual);
      return expected.write == actual.write && expected.header == actual.header && expected.data == actual.data;
    endfunction

    // One request handshake on mc_req_
    function void request_issued(request_t actual);
      int ld;
      request_t expected;
      ld = actual.header.ld_id;
      if (ld >= LD_COUNT) begin
        problem($sformatf("request with LD-ID out of range: %s", describe_request(actual)));
        return;
      end
      if (!actual.write && actual.data != '0)
        problem($sformatf("Req with non-zero mc_req_data: %s", describe_request(actual)));

      if (expected_requests[ld].size() == 0) begin
        if (optional_requests[ld].size() > 0 && same_request(optional_requests[ld][0], actual)) begin
          void'(optional_requests[ld].pop_front());
          port_outstanding[ld]++;
          return;
        end
        problem($sformatf("request that the model does not hold (committed %0d times, issued %0d times before): %s",
                          committed_before.exists({actual.header.tag, actual.header.address}) ?
                          committed_before[{actual.header.tag, actual.header.address}] : 0,
                          issued_before.exists({actual.header.tag, actual.header.address}) ?
                          issued_before[{actual.header.tag, actual.header.address}] : 0, describe_request(actual)));
        return;
      end

      expected = expected_requests[ld].pop_front();
      if (!same_request(expected, actual)) begin
        problem($sformatf("LD %0d request out of order or corrupted: expected %s, got %s", ld,
                          describe_request(expected), describe_request(actual)));
        if (expected.write && actual.write && expected.header == actual.header)
          problem($sformatf("LD %0d write data differs: expected %h, got %h", ld, expected.data, actual.data));
      end
      charged_headers[ld] = (charged_headers[ld] > 0) ? charged_headers[ld] - 1 : 0;
      if (expected.write)
        charged_lines[ld] = (charged_lines[ld] > 0) ? charged_lines[ld] - 1 : 0;
      port_outstanding[ld]++;
      requests_issued++;
      if (issued_before.exists({actual.header.tag, actual.header.address}))
        issued_before[{actual.header.tag, actual.header.address}]++;
      else
        issued_before[{actual.header.tag, actual.header.address}] = 1;
    endfunction

    // One NDR or DRS handshake; quiet means that the block discards it
    function void response_taken(response_t response, bit quiet);
      if (response.ld_id >= LD_COUNT || port_outstanding[response.ld_id] == 0) begin
        if (!quiet)
          error_unexpected = saturate(error_unexpected + 1);
      end else begin
        port_outstanding[response.ld_id]--;
      end
      if (quiet)
        return;
      if (response.drs)
        expected_drs.push_back(response);
      else
        expected_ndr.push_back(response);
    endfunction

    function void check_response(response_t actual);
      response_t expected;
      bit found;
      found = actual.drs ? expected_drs.size() > 0 : expected_ndr.size() > 0;
      if (!found) begin
        problem($sformatf("outbound %s that the controller never gave or that was already sent",
                          describe_response(actual)));
        return;
      end
      expected = actual.drs ? expected_drs.pop_front() : expected_ndr.pop_front();
      if (expected.opcode != actual.opcode || expected.ld_id != actual.ld_id || expected.tag != actual.tag ||
          expected.meta != actual.meta || expected.poison != actual.poison)
        problem($sformatf("outbound response out of order or corrupted: expected %s, got %s",
                          describe_response(expected), describe_response(actual)));
      else if (actual.drs && expected.data != actual.data)
        problem($sformatf("DRS line corrupted for %s: expected %h, got %h", describe_response(expected),
                          expected.data, actual.data));
    endfunction

    // Check the layout of one S2M header slot and return its headers
    function void read_header_slot(flit_t flit, int slot, bit drs, int most, ref response_t found[$]);
      slot_t bits;
      logic [39:0] header;
      response_t response;
      bit ended;
      bits = slot_bits(flit, slot);
      ended = 0;
      if (bits[127:120] != '0)
        problem($sformatf("outbound slot %0d bits 127:120 not zero", slot));
      for (int i = 0; i < 3; i++) begin
        header = bits[40 * i +: 40];
        if (!header[0]) begin
          if (header != '0)
            problem($sformatf("outbound slot %0d header %0d not valid but not zero", slot, i));
          ended = 1;
          continue;
        end
        if (ended)
          problem($sformatf("outbound slot %0d header %0d valid after an unused header", slot, i));
        if (i >= most)
          problem($sformatf("outbound slot %0d holds more than %0d headers", slot, most));
        if (header[1] != drs)
          problem($sformatf("outbound slot %0d header %0d has type %0d", slot, i, header[1]));
        if (header[39:30] != '0)
          problem($sformatf("outbound slot %0d header %0d bits 39:30 not zero", slot, i));
        if (!drs && header[29])
          problem($sformatf("outbound slot %0d NDR %0d has its poison bit set", slot, i));
        response.drs = header[1];
        response.opcode = header[4:2];
        response.ld_id = header[8:5];
        response.tag = header[24:9];
        response.meta = header[28:25];
        response.poison = header[29];
        response.data = '0;
        found.push_back(response);
      end
      if (found.size() == 0)
        problem($sformatf("outbound slot %0d has code 1 but no header", slot));
    endfunction

    // One whole outbound flit as the host takes it
    function void outbound_flit(flit_t flit, output int header_credits, output int data_credits,
                                output int drs_count, output int ndr_count);
      response_t drs_found[$];
      response_t ndr_found[$];
      logic [1:0] code;
      header_credits = int'(flit[39:32]);
      data_credits = int'(flit[47:40]);
      drs_count = 0;
      ndr_count = 0;
      if (flit[31:30] != '0 || flit[127:48] != '0)
        problem("outbound flit header has non-zero bits outside the codes and credits");

      // Check DRS headers and lines
      code = slot_code(flit, 1);
      if (code == 2'd1)
        read_header_slot(flit, 1, 1'b1, 3, drs_found);
      else if (code != 2'd0)
        problem($sformatf("outbound slot 1 has code %0d", code));
      else if (slot_bits(flit, 1) != '0)
        problem("outbound slot 1 unused but not zero");
      drs_count = drs_found.size();
      for (int i = 0; i < 3; i++) begin
        for (int k = 0; k < 4; k++) begin
          code = slot_code(flit, 2 + 4 * i + k);
          if (i < drs_count) begin
            if (code != 2'd3)
              problem($sformatf("outbound slot %0d of DRS %0d has code %0d", 2 + 4 * i + k, i, code));
            drs_found[i].data[128 * k +: 128] = slot_bits(flit, 2 + 4 * i + k);
          end else if (code != 2'd0 || slot_bits(flit, 2 + 4 * i + k) != '0) begin
            problem($sformatf("outbound slot %0d unused but code %0d or data not zero", 2 + 4 * i + k, code));
          end
        end
      end

      // Check NDR headers
      for (int slot = 14; slot <= 15; slot++) begin
        code = slot_code(flit, slot);
        if (code == 2'd1)
          read_header_slot(flit, slot, 1'b0, 3, ndr_found);
        else if (code != 2'd0)
          problem($sformatf("outbound slot %0d has code %0d", slot, code));
        else if (slot_bits(flit, slot) != '0)
          problem($sformatf("outbound slot %0d unused but not zero", slot));
      end
      ndr_count = ndr_found.size();

      foreach (drs_found[i])
        check_response(drs_found[i]);
      foreach (ndr_found[i])
        check_response(ndr_found[i]);
    endfunction

    // Credits held by the host may never exceed what every LD and the staging FIFO can still take
    bit bound_exceeded;

    function void check_credit_bound(int held_headers, int held_lines);
      string found[$];
      if (held_headers > INITIAL_HEADER_CREDITS)
        found.push_back($sformatf("host holds %0d header credits, more than the %0d staging entries", held_headers,
                                  STAGING_ENTRIES));
      if (held_lines > INITIAL_DATA_CREDITS)
        found.push_back($sformatf("host holds %0d data credits, more than the %0d lines of an LD", held_lines,
                                  LINES_PER_LD));
      for (int k = 0; k < LD_COUNT; k++) begin
        if (held_headers + transit_headers + charged_headers[k] > HEADER_ENTRIES + OUTPUT_QUEUE_ENTRIES)
          found.push_back($sformatf("header credits over the bound for LD %0d: host %0d, in transit %0d, queued %0d",
                                    k, held_headers, transit_headers, charged_headers[k]));
        if (held_lines + transit_lines + charged_lines[k] > LINES_PER_LD + OUTPUT_QUEUE_ENTRIES)
          found.push_back($sformatf("data credits over the bound for LD %0d: host %0d, in transit %0d, queued %0d",
                                    k, held_lines, transit_lines, charged_lines[k]));
      end

      // Report a violation once, when it starts
      if (found.size() > 0 && !bound_exceeded)
        foreach (found[i])
          problem(found[i]);
      bound_exceeded = found.size() > 0;
    endfunction

    // Core reset pin falls: requests already in the block may still leave before the ports are gated
    function void core_reset();
      for (int k = 0; k < LD_COUNT; k++)
        optional_requests[k] = expected_requests[k];
      clear_core();
    endfunction

    function void core_reset_released();
      for (int k = 0; k < LD_COUNT; k++)
        optional_requests[k].delete();
    endfunction

    // Fall of link_up drops the responses queued for the old host
    function void link_fall();
      expected_drs.delete();
      expected_ndr.delete();
      flit_open = 0;
      transit_headers = 0;
      transit_lines = 0;
    endfunction

    // First flit after the quiet state
    function void restart();
      expected_drs.delete();
      expected_ndr.delete();
    endfunction

    function void clear_counter(logic [11:0] address);
      case (address)
        ADDRESS_ERR_MALFORMED: error_malformed = 0;
        ADDRESS_ERR_TRUNCATED: error_truncated = 0;
        ADDRESS_ERR_LD_RANGE: error_ld_range = 0;
        ADDRESS_ERR_UNEXPECTED: error_unexpected = 0;
        default: ;
      endcase
    endfunction

    function int counter_value(logic [11:0] address);
      case (address)
        ADDRESS_ERR_MALFORMED: return error_malformed;
        ADDRESS_ERR_TRUNCATED: return error_truncated;
        ADDRESS_ERR_LD_RANGE: return error_ld_range;
        ADDRESS_ERR_UNEXPECTED: return error_unexpected;
        default: return 0;
      endcase
    endfunction
  endclass

endpackage
