// LD scheduler and request output queue

module ld_scheduler #(
    parameter int LD_COUNT = 4
) (
    input  logic                        clk,
    input  logic                        reset,
    input  logic                        scan_enable,
    input  logic                        quiet,

    input  logic [LD_COUNT-1:0]         visible,
    input  logic [4*LD_COUNT-1:0]       weight,
    input  logic [8*LD_COUNT-1:0]       limit,

    input  logic                        ndr_taken,
    input  logic [3:0]                  ndr_taken_ld_id,
    input  logic                        drs_taken,
    input  logic [3:0]                  drs_taken_ld_id,

    output logic [LD_COUNT-1:0]         pick,
    output logic                        pick_valid,
    output logic [$clog2(LD_COUNT)-1:0] pick_ld,

    input  logic [77:0]                 read_entry,
    input  logic [511:0]                read_line,

    output logic                        mc_req_valid,
    input  logic                        mc_req_ready,
    output logic                        mc_req_write,
    output logic [3:0]                  mc_req_opcode,
    output logic [3:0]                  mc_req_ld_id,
    output logic [15:0]                 mc_req_tag,
    output logic [45:0]                 mc_req_address,
    output logic [3:0]                  mc_req_meta,
    output logic [2:0]                  mc_req_snoop,
    output logic [511:0]                mc_req_data,

    output logic [8*LD_COUNT-1:0]       inflight,
    output logic [1:0]                  count_unexpected,
    output logic                        idle
);

    localparam int LD_BITS = $clog2(LD_COUNT);
    localparam int QUEUE_DEPTH = 5;

    // Eligibility flags
    logic [LD_COUNT-1:0] below_limit;
    logic                reserve_ok;
    logic [LD_COUNT-1:0] eligible;

    assign eligible = reset ? '0 : (visible & below_limit & {LD_COUNT{reserve_ok}});

    // Weighted round robin
    logic [LD_BITS-1:0] current;
    logic [3:0]         turn_count;
    logic               stay;
    logic               found;
    logic [LD_BITS-1:0] next_ld;
    logic [LD_BITS-1:0] chosen;

    assign stay = eligible[current] && turn_count < weight[4*current +: 4];

    always_comb begin
        found = 1'b0;
        next_ld = current;
        for (int step = 1; step <= LD_COUNT; step++) begin
            logic [LD_BITS-1:0] candidate;
            candidate = current + LD_BITS'(step);
            if (!found && eligible[candidate]) begin
                found = 1'b1;
                next_ld = candidate;
            end
        end
        chosen = stay ? current : next_ld;
        for (int ld = 0; ld < LD_COUNT; ld++) begin
            pick[ld] = found && chosen == LD_BITS'(ld);
        end
    end

    // Pick register
    always_ff @(posedge clk) begin
        if (reset) begin
            current <= '0;
            turn_count <= 4'd0;
            pick_valid <= 1'b0;
            pick_ld <= '0;
        end else begin
            pick_valid <= found;
            if (found) begin
                current <= chosen;
                turn_count <= stay ? turn_count + 4'd1 : 4'd1;
                pick_ld <= chosen;
            end
        end
    end

    // Register the response pulses
    logic       ndr_seen;
    logic [3:0] ndr_ld;
    logic       drs_seen;
    logic [3:0] drs_ld;

    always_ff @(posedge clk) begin
        if (reset) begin
            ndr_seen <= 1'b0;
            drs_seen <= 1'b0;
        end else begin
            ndr_seen <= ndr_taken;
            drs_seen <= drs_taken;
        end
        ndr_ld <= ndr_taken_ld_id;
        drs_ld <= drs_taken_ld_id;
    end

    // Count requests in flight, the NDR before the DRS
    logic [7:0]          count [LD_COUNT];
    logic [LD_COUNT-1:0] ndr_match;
    logic [LD_COUNT-1:0] drs_match;
    logic [7:0]          after_response [LD_COUNT];

    always_comb begin
        for (int ld = 0; ld < LD_COUNT; ld++) begin
            ndr_match[ld] = ndr_seen && ndr_ld == 4'(ld) && count[ld] != 8'd0;
            drs_match[ld] = drs_seen && drs_ld == 4'(ld) && count[ld] > {7'd0, ndr_match[ld]};
            after_response[ld] = count[ld] - {7'd0, ndr_match[ld]} - {7'd0, drs_match[ld]};
            inflight[8*ld +: 8] = count[ld];
        end
    end

    always_ff @(posedge clk) begin
        for (int ld = 0; ld < LD_COUNT; ld++) begin
            logic [7:0] ceiling;
            ceiling = limit[8*ld +: 8];
            if (reset) begin
                count[ld] <= 8'd0;
                below_limit[ld] <= 1'b0;
            end else if (pick[ld]) begin
                count[ld] <= after_response[ld] + 8'd1;
                below_limit[ld] <= {1'b0, after_response[ld]} + 9'd1 < {1'b0, ceiling};
            end else begin
                count[ld] <= after_response[ld];
                below_limit[ld] <= after_response[ld] < ceiling;
            end
        end
    end

    // Responses that find nothing in flight are errors unless the core is quiet
    always_ff @(posedge clk) begin
        if (reset) begin
            count_unexpected <= 2'd0;
        end else if (quiet) begin
            count_unexpected <= 2'd0;
        end else begin
            count_unexpected <= {1'b0, ndr_seen && !(|ndr_match)} + {1'b0, drs_seen && !(|drs_match)};
        end
    end

    // Follow each pick to the read registers
    logic macro_read;
    logic read_ready;

    always_ff @(posedge clk) begin
        if (reset) begin
            macro_read <= 1'b0;
            read_ready <= 1'b0;
        end else begin
            macro_read <= pick_valid;
            read_ready <= macro_read;
        end
    end

    // Reserve an output queue entry at each pick
    logic       head_valid;
    logic       handshake;
    logic [2:0] reserved;
    logic [2:0] reserved_next;

    assign handshake = mc_req_valid && mc_req_ready;
    assign reserved_next = reserved + {2'd0, found} - {2'd0, handshake};

    always_ff @(posedge clk) begin
        if (reset) begin
            reserved <= 3'd0;
            reserve_ok <= 1'b0;
            idle <= 1'b0;
        end else begin
            reserved <= reserved_next;
            reserve_ok <= reserved_next < 3'(QUEUE_DEPTH);
            idle <= reserved_next == 3'd0;
        end
    end

    // Output queue entries, {line, write, header}
    logic [589:0] incoming;

    assign incoming = {read_entry[77] ? read_line : 512'd0, read_entry};

    localparam int SELECT_COPIES = 4;

    logic [589:0]                                entry [QUEUE_DEPTH];
    logic [SELECT_COPIES-1:0][QUEUE_DEPTH-1:0]   head_select;
    logic [QUEUE_DEPTH-1:0]                      select_next;
    logic [2:0]                                  queue_tail;
    logic [2:0]                                  tail_next;
    logic [QUEUE_DEPTH-1:0]                      tail_select;

    assign select_next = {head_select[0][QUEUE_DEPTH-2:0], head_select[0][QUEUE_DEPTH-1]};
    assign tail_next = queue_tail == 3'(QUEUE_DEPTH - 1) ? 3'd0 : queue_tail + 3'd1;

    always_comb begin
        for (int index = 0; index < QUEUE_DEPTH; index++) begin
            tail_select[index] = queue_tail == 3'(index);
        end
    end

    // The ports read the head entry in place and a handshake only moves
    // head_select, so every gate enable comes from registers. A head register
    // loaded at the handshake took mc_req_ready into its gate enables, the
    // worst setup path at SS after routing (runs/21-vt-swap.rst).
    for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_entry
        logic entry_clock;

        clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (read_ready && tail_select[index]),
            .test_enable (scan_enable),
            .gated_clk   (entry_clock)
        );

        logic [589:0] stored;

        always_ff @(posedge entry_clock) begin
            stored <= incoming;
        end

        assign entry[index] = stored;
    end

    // One-hot head pointer in four copies
    // Each copy selects one quarter of the port bits. Keep the copies, which
    // synthesis would merge, because a single pointer reaching all 590 bits
    // along the east edge missed the 500 ps output budget at placement.
    for (genvar copy = 0; copy < SELECT_COPIES; copy++) begin : g_select
        (* keep *)
        always_ff @(posedge clk) begin
            if (reset) begin
                head_select[copy] <= QUEUE_DEPTH'(1);
            end else if (handshake) begin
                head_select[copy] <= {head_select[copy][QUEUE_DEPTH-2:0], head_select[copy][QUEUE_DEPTH-1]};
            end
        end
    end

    // Tail pointer and the head flag
    always_ff @(posedge clk) begin
        if (reset) begin
            queue_tail <= 3'd0;
            head_valid <= 1'b0;
        end else begin
            if (read_ready) begin
                queue_tail <= tail_next;
            end
            if (read_ready) begin
                head_valid <= 1'b1;
            end else if (handshake && select_next == tail_select) begin
                head_valid <= 1'b0;
            end
        end
    end

    // Head entry drives the ports
    logic [589:0] head;

    always_comb begin
        head = '0;
        for (int position = 0; position < 590; position++) begin
            for (int index = 0; index < QUEUE_DEPTH; index++) begin
                head[position] |= entry[index][position] && head_select[position * SELECT_COPIES / 590][index];
            end
        end
    end

    assign mc_req_valid = head_valid && !reset;
    assign mc_req_opcode = head[3:0];
    assign mc_req_ld_id = head[7:4];
    assign mc_req_tag = head[23:8];
    assign mc_req_address = head[69:24];
    assign mc_req_meta = head[73:70];
    assign mc_req_snoop = head[76:74];
    assign mc_req_write = head[77];
    assign mc_req_data = head[589:78];

endmodule
