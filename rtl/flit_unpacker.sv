// Inbound flit unpacker

module flit_unpacker #(
    parameter int LD_COUNT = 4
) (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_enable,
    input  logic         quiet,

    input  logic         link_rx_valid,
    input  logic         link_rx_sof,
    input  logic [511:0] link_rx_data,

    output logic [511:0]                  lane_data,
    output logic [3:0]                    header_valid,
    output logic [4*$clog2(LD_COUNT)-1:0] header_ld,
    output logic [3:0]                    finish_select,
    output logic         start_valid,
    output logic [1:0]   start_lane,
    output logic         finish_valid,
    output logic [1:0]   finish_lane,
    output logic [76:0]  finish_header,

    output logic [4:0]   return_header_count,
    output logic [4:0]   return_data_count,
    output logic         count_malformed,
    output logic         count_truncated,
    output logic [2:0]   count_ld_range
);

    localparam int LD_BITS = $clog2(LD_COUNT);
    localparam logic [1:0] CODE_REQUEST = 2'd1;
    localparam logic [1:0] CODE_WRITE   = 2'd2;
    localparam logic [1:0] CODE_DATA    = 2'd3;

    // Check the slot codes of a whole flit
    function automatic logic flit_well_formed(input logic [29:0] codes);
        logic [1:0] code [16];
        logic       ok;
        logic       covered;
        logic [3:0] headers;
        code[0] = 2'd0;
        for (int slot = 1; slot < 16; slot++) begin
            code[slot] = codes[2*slot-1 -: 2];
        end
        ok = 1'b1;
        headers = 4'd0;
        for (int slot = 1; slot < 16; slot++) begin
            covered = 1'b0;
            for (int distance = 1; distance <= 4; distance++) begin
                if (slot - distance >= 1 && code[slot-distance] == CODE_WRITE) begin
                    covered = 1'b1;
                end
            end
            if ((code[slot] == CODE_DATA) != covered) begin
                ok = 1'b0;
            end
            if (slot >= 12 && code[slot] == CODE_WRITE) begin
                ok = 1'b0;
            end
            if (code[slot] == CODE_REQUEST || code[slot] == CODE_WRITE) begin
                headers = headers + 4'd1;
            end
        end
        if (headers > 4'd8) begin
            ok = 1'b0;
        end
        return ok;
    endfunction

    // Count headers and writes named in slots from first_slot up
    function automatic logic [3:0] count_headers(input logic [29:0] codes, input int first_slot);
        logic [3:0] count;
        count = 4'd0;
        for (int slot = 1; slot < 16; slot++) begin
            if (slot >= first_slot && (codes[2*slot-1 -: 2] == CODE_REQUEST || codes[2*slot-1 -: 2] == CODE_WRITE)) begin
                count = count + 4'd1;
            end
        end
        return count;
    endfunction

    function automatic logic [3:0] count_writes(input logic [29:0] codes, input int first_slot);
        logic [3:0] count;
        count = 4'd0;
        for (int slot = 1; slot < 16; slot++) begin
            if (slot >= first_slot && codes[2*slot-1 -: 2] == CODE_WRITE) begin
                count = count + 4'd1;
            end
        end
        return count;
    endfunction

    // Beat register
    logic         beat_valid;
    logic         beat_sof;
    logic [511:0] beat_data;
    logic         beat_clock;

    clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (link_rx_valid),
        .test_enable (scan_enable),
        .gated_clk   (beat_clock)
    );

    always_ff @(posedge beat_clock) begin
        beat_data <= link_rx_data;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= link_rx_valid;
        end
        beat_sof <= link_rx_sof;
    end

    // Flit state
    logic        flit_active;
    logic        flit_drop;
    logic [1:0]  next_beat;
    logic [29:0] flit_codes;
    logic [3:0]  remaining_headers [3];
    logic [3:0]  remaining_writes [3];

    // Write whose data runs into the next beat
    logic               pending_valid;
    logic               pending_drop;
    logic [1:0]         pending_lane;
    logic [LD_BITS-1:0] pending_ld;
    logic [76:0]        pending_header;

    // Classify the beat
    logic        beat_taken;
    logic        new_flit;
    logic        continue_flit;
    logic        stray_beat;
    logic        truncate;
    logic        well_formed;
    logic        keep;
    logic [29:0] beat_codes;

    assign beat_codes    = beat_data[29:0];
    assign beat_taken    = beat_valid && !quiet;
    assign new_flit      = beat_taken && beat_sof;
    assign continue_flit = beat_taken && !beat_sof && flit_active;
    assign stray_beat    = beat_taken && !beat_sof && !flit_active;
    assign truncate      = new_flit && flit_active;
    assign well_formed   = flit_well_formed(beat_codes);
    assign keep          = new_flit ? well_formed : (continue_flit && !flit_drop);

    // Decode the four lanes
    logic [1:0]         lane_code [4];
    logic [3:0]         lane_ld_ok;
    logic [3:0]         lane_request;
    logic [3:0]         lane_write;
    logic [3:0]         lane_bad;
    logic               finishing;
    logic               starting;
    logic [1:0]         starting_lane;
    logic               starting_ok;
    logic [LD_BITS-1:0] starting_ld;

    // Slot 0 carries no code of its own, so it reads as empty
    logic [31:0] beat_slot_codes;
    logic [31:0] flit_slot_codes;

    assign beat_slot_codes = {beat_codes, 2'd0};
    assign flit_slot_codes = {flit_codes, 2'd0};

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            if (beat_sof) begin
                lane_code[lane] = beat_slot_codes[2*lane +: 2];
            end else begin
                lane_code[lane] = flit_slot_codes[8*next_beat + 2*lane +: 2];
            end
            lane_ld_ok[lane]   = {1'b0, beat_data[128*lane + 4 +: 4]} < 5'(LD_COUNT);
            lane_request[lane] = keep && lane_code[lane] == CODE_REQUEST;
            lane_write[lane]   = keep && lane_code[lane] == CODE_WRITE;
            lane_bad[lane]     = (lane_request[lane] || lane_write[lane]) && !lane_ld_ok[lane];
        end
    end

    always_comb begin
        starting = 1'b0;
        starting_lane = 2'd0;
        starting_ok = 1'b0;
        starting_ld = '0;
        for (int lane = 0; lane < 4; lane++) begin
            if (lane_write[lane]) begin
                starting = 1'b1;
                starting_lane = 2'(lane);
                starting_ok = lane_ld_ok[lane];
                starting_ld = beat_data[128*lane + 4 +: LD_BITS];
            end
        end
    end

    assign finishing = continue_flit && pending_valid && !pending_drop;

    // Count credits to return
    logic [3:0] truncated_headers;
    logic [3:0] truncated_writes;
    logic [3:0] rejected_headers;
    logic [3:0] rejected_writes;
    logic [2:0] bad_count;
    logic [1:0] last_beat;

    assign last_beat = next_beat - 2'd1;

    always_comb begin
        bad_count = 3'd0;
        for (int lane = 0; lane < 4; lane++) begin
            bad_count = bad_count + {2'd0, lane_bad[lane]};
        end

        truncated_headers = 4'd0;
        truncated_writes = 4'd0;
        if (truncate && !flit_drop) begin
            truncated_headers = remaining_headers[last_beat] + {3'd0, pending_valid && !pending_drop};
            truncated_writes = remaining_writes[last_beat] + {3'd0, pending_valid && !pending_drop};
        end

        rejected_headers = {1'b0, bad_count};
        rejected_writes = {3'd0, starting && !starting_ok};
        if (new_flit && !well_formed) begin
            rejected_headers = count_headers(beat_codes, 1);
            rejected_writes = count_writes(beat_codes, 1);
        end
    end

    // Advance the flit state
    always_ff @(posedge clk) begin
        if (reset || quiet) begin
            flit_active <= 1'b0;
            flit_drop <= 1'b0;
            next_beat <= 2'd0;
            pending_valid <= 1'b0;
            pending_drop <= 1'b0;
            pending_lane <= 2'd0;
            pending_ld <= '0;
        end else begin
            if (new_flit) begin
                flit_active <= 1'b1;
                flit_drop <= !well_formed;
                next_beat <= 2'd1;
            end else if (continue_flit) begin
                flit_active <= next_beat != 2'd3;
                next_beat <= next_beat + 2'd1;
            end

            if (new_flit || continue_flit) begin
                pending_valid <= starting;
                pending_drop <= !starting_ok;
                pending_lane <= starting_lane;
                pending_ld <= starting_ld;
            end
        end
    end

    // Capture the codes of beat 0
    always_ff @(posedge clk) begin
        if (new_flit) begin
            flit_codes <= beat_codes;
            for (int beat = 0; beat < 3; beat++) begin
                remaining_headers[beat] <= count_headers(beat_codes, 4 * beat + 4);
                remaining_writes[beat] <= count_writes(beat_codes, 4 * beat + 4);
            end
        end
    end

    // Hold a write header until its last data slot
    logic pending_clock;

    clock_gate u_pending_gate (
        .clk         (clk),
        .enable      (starting),
        .test_enable (scan_enable),
        .gated_clk   (pending_clock)
    );

    always_ff @(posedge pending_clock) begin
        pending_header <= beat_data[128*starting_lane +: 77];
    end

    logic finish_clock;

    clock_gate u_finish_gate (
        .clk         (clk),
        .enable      (finishing),
        .test_enable (scan_enable),
        .gated_clk   (finish_clock)
    );

    always_ff @(posedge finish_clock) begin
        finish_header <= pending_header;
    end

    // Register the decoded lanes
    logic lane_clock;

    clock_gate u_lane_gate (
        .clk         (clk),
        .enable      (beat_taken),
        .test_enable (scan_enable),
        .gated_clk   (lane_clock)
    );

    always_ff @(posedge lane_clock) begin
        lane_data <= beat_data;
    end

    always_ff @(posedge clk) begin
        for (int lane = 0; lane < 4; lane++) begin
            if (finishing && pending_lane == 2'(lane)) begin
                header_ld[LD_BITS*lane +: LD_BITS] <= pending_ld;
            end else begin
                header_ld[LD_BITS*lane +: LD_BITS] <= beat_data[128*lane + 4 +: LD_BITS];
            end
        end
        if (reset) begin
            header_valid <= 4'd0;
            finish_select <= 4'd0;
            start_valid <= 1'b0;
            start_lane <= 2'd0;
            finish_valid <= 1'b0;
            finish_lane <= 2'd0;
        end else begin
            for (int lane = 0; lane < 4; lane++) begin
                finish_select[lane] <= finishing && pending_lane == 2'(lane);
                header_valid[lane] <= (lane_request[lane] && lane_ld_ok[lane]) || (finishing && pending_lane == 2'(lane));
            end
            start_valid <= starting && starting_ok;
            start_lane <= starting_lane;
            finish_valid <= finishing;
            finish_lane <= pending_lane;
        end
    end

    // Report errors and returned credits
    logic [3:0] truncated_headers_q;
    logic [3:0] truncated_writes_q;
    logic [3:0] rejected_headers_q;
    logic [3:0] rejected_writes_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            truncated_headers_q <= 4'd0;
            truncated_writes_q <= 4'd0;
            rejected_headers_q <= 4'd0;
            rejected_writes_q <= 4'd0;
            return_header_count <= 5'd0;
            return_data_count <= 5'd0;
            count_malformed <= 1'b0;
            count_truncated <= 1'b0;
            count_ld_range <= 3'd0;
        end else begin
            truncated_headers_q <= truncated_headers;
            truncated_writes_q <= truncated_writes;
            rejected_headers_q <= rejected_headers;
            rejected_writes_q <= rejected_writes;
            return_header_count <= {1'b0, truncated_headers_q} + {1'b0, rejected_headers_q};
            return_data_count <= {1'b0, truncated_writes_q} + {1'b0, rejected_writes_q};
            count_malformed <= (new_flit && !well_formed) || stray_beat;
            count_truncated <= truncate;
            count_ld_range <= bad_count;
        end
    end

endmodule
