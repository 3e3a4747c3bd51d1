// Response merger

module response_merger #(
    // LD-IDs pass through unchanged, so no width here depends on the count
    /* verilator lint_off UNUSEDPARAM */
    parameter int LD_COUNT = 4
    /* verilator lint_on UNUSEDPARAM */
) (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_enable,
    input  logic         quiet,
    input  logic         flush,

    input  logic         mc_ndr_valid,
    output logic         mc_ndr_ready,
    input  logic [2:0]   mc_ndr_opcode,
    input  logic [3:0]   mc_ndr_ld_id,
    input  logic [15:0]  mc_ndr_tag,
    input  logic [3:0]   mc_ndr_meta,

    input  logic         mc_drs_valid,
    output logic         mc_drs_ready,
    input  logic [2:0]   mc_drs_opcode,
    input  logic [3:0]   mc_drs_ld_id,
    input  logic [15:0]  mc_drs_tag,
    input  logic [3:0]   mc_drs_meta,
    input  logic         mc_drs_poison,
    input  logic [511:0] mc_drs_data,

    output logic         link_tx_valid,
    input  logic         link_tx_ready,
    output logic         link_tx_sof,
    output logic [511:0] link_tx_data,

    input  logic [7:0]   credit_header_available,
    input  logic [7:0]   credit_data_available,
    output logic         credit_take,

    output logic         ndr_taken,
    output logic [3:0]   ndr_taken_ld_id,
    output logic         drs_taken,
    output logic [3:0]   drs_taken_ld_id,
    output logic         empty
);

    localparam int FIELD_WIDTH = 27;
    localparam int LINES = 4;
    localparam int WINDOW = 8;
    localparam int QUEUE_DEPTH = 128;

    // S2M header from {meta, tag, LD-ID, opcode}
    function automatic logic [39:0] s2m_header(
        input logic                   valid,
        input logic                   is_drs,
        input logic                   poison,
        input logic [FIELD_WIDTH-1:0] fields
    );
        if (valid)
            s2m_header = {10'd0, poison, fields, is_drs, 1'b1};
        else
            s2m_header = 40'd0;
    endfunction

    // One-hot line, moved on around the ring
    function automatic logic [LINES-1:0] rotate_line(input logic [LINES-1:0] line, input int step);
        for (int index = 0; index < LINES; index++)
            rotate_line[(index + step) % LINES] = line[index];
    endfunction

    // NDR input register

    logic                   ndr_ready_q;
    logic                   ndr_keep_allowed;
    logic                   ndr_in_keep;
    logic [FIELD_WIDTH-1:0] ndr_in_fields;

    // Gate the ready with the reset, so that no handshake lands in a reset cycle
    assign mc_ndr_ready = ndr_ready_q & ~reset;
    assign ndr_keep_allowed = mc_ndr_ready & ~quiet & ~flush;

    always_ff @(posedge clk) begin
        ndr_in_fields <= {mc_ndr_meta, mc_ndr_tag, mc_ndr_ld_id, mc_ndr_opcode};
        ndr_taken_ld_id <= mc_ndr_ld_id;
    end

    // Register the handshake, kept or discarded
    always_ff @(posedge clk) begin
        if (reset) begin
            ndr_taken <= 1'b0;
            ndr_in_keep <= 1'b0;
        end else begin
            ndr_taken <= mc_ndr_valid & mc_ndr_ready;
            ndr_in_keep <= mc_ndr_valid & ndr_keep_allowed;
        end
    end

    // NDR queue in even and odd banks

    logic [7:0]  ndr_write_pointer;
    logic [7:0]  ndr_read_pointer;
    logic [7:0]  ndr_retire_pointer;
    logic        ndr_write;
    logic [63:0] ndr_write_data;
    logic [7:0]  ndr_stored;
    logic [8:0]  ndr_used_next;
    logic [1:0]  ndr_read_count;
    logic        even_read_enable;
    logic        odd_read_enable;
    logic [5:0]  even_read_address;
    logic [5:0]  odd_read_address;
    logic [63:0] even_read_data;
    logic [63:0] odd_read_data;
    logic [1:0]  ndr_arrivals;
    logic        ndr_first_odd;
    logic [3:0]  window_count;
    logic [3:0]  window_keep;
    logic [3:0]  window_reserved;
    logic [3:0]  window_held;
    logic [3:0]  window_space;
    logic [2:0]  window_shift;
    logic [2:0]  window_shift_next;

    assign ndr_write = ndr_in_keep & ~flush;
    assign ndr_write_data = {{(64 - FIELD_WIDTH){1'b0}}, ndr_in_fields};

    sram_64x64 u_ndr_even (
        .clk           (clk),
        .read_enable   (even_read_enable),
        .read_address  (even_read_address),
        .read_data     (even_read_data),
        .write_enable  (ndr_write & ~ndr_write_pointer[0]),
        .write_address (ndr_write_pointer[6:1]),
        .write_data    (ndr_write_data)
    );

    sram_64x64 u_ndr_odd (
        .clk           (clk),
        .read_enable   (odd_read_enable),
        .read_address  (odd_read_address),
        .read_data     (odd_read_data),
        .write_enable  (ndr_write & ndr_write_pointer[0]),
        .write_address (ndr_write_pointer[6:1]),
        .write_data    (ndr_write_data)
    );

    // Read only entries written before this cycle, so that no entry is read as it is written
    assign ndr_stored = ndr_write_pointer - ndr_read_pointer;

    // Reserve window room for reads in flight. Packed entries free their room as they shift out.
    assign window_reserved = window_count + {2'b00, ndr_arrivals};
    assign window_held = window_reserved - {1'b0, window_shift};
    assign window_space = 4'(WINDOW) - window_held;

    // Fetch up to two entries, one from each bank
    always_comb begin
        ndr_read_count = 2'd2;
        if (ndr_stored < 8'd2)
            ndr_read_count = ndr_stored[1:0];
        if (window_space < {2'b00, ndr_read_count})
            ndr_read_count = window_space[1:0];
    end

    assign even_read_enable = (ndr_read_count == 2'd2) || (ndr_read_count == 2'd1 && !ndr_read_pointer[0]);
    assign odd_read_enable = (ndr_read_count == 2'd2) || (ndr_read_count == 2'd1 && ndr_read_pointer[0]);
    assign even_read_address = ndr_read_pointer[6:1] + {5'd0, ndr_read_pointer[0]};
    assign odd_read_address = ndr_read_pointer[6:1];

    // Advance the queue pointers
    always_ff @(posedge clk) begin
        if (reset || flush) begin
            ndr_write_pointer <= 8'd0;
            ndr_read_pointer <= 8'd0;
            ndr_retire_pointer <= 8'd0;
            ndr_arrivals <= 2'd0;
            ndr_first_odd <= 1'b0;
        end else begin
            ndr_write_pointer <= ndr_write_pointer + {7'd0, ndr_write};
            ndr_read_pointer <= ndr_read_pointer + {6'd0, ndr_read_count};
            ndr_retire_pointer <= ndr_retire_pointer + {5'd0, window_shift};
            ndr_arrivals <= ndr_read_count;
            ndr_first_odd <= ndr_read_pointer[0];
        end
    end

    // Count a take that may happen in this cycle as if it did
    assign ndr_used_next = {1'b0, ndr_write_pointer - ndr_retire_pointer}
                         + {8'd0, ndr_in_keep}
                         + {8'd0, ndr_keep_allowed}
                         - {6'd0, window_shift};

    always_ff @(posedge clk) begin
        if (reset || flush)
            ndr_ready_q <= 1'b1;
        else
            ndr_ready_q <= ndr_used_next < 9'(QUEUE_DEPTH);
    end

    // NDR window, oldest entry first

    logic [FIELD_WIDTH-1:0] window_entry [WINDOW];
    logic [FIELD_WIDTH-1:0] window_next [WINDOW];
    logic [FIELD_WIDTH-1:0] arrival_first;
    logic [FIELD_WIDTH-1:0] arrival_second;
    logic                   unused_read_bits;

    assign unused_read_bits = ^{even_read_data[63:FIELD_WIDTH], odd_read_data[63:FIELD_WIDTH]};
    assign arrival_first = ndr_first_odd ? odd_read_data[FIELD_WIDTH-1:0] : even_read_data[FIELD_WIDTH-1:0];
    assign arrival_second = ndr_first_odd ? even_read_data[FIELD_WIDTH-1:0] : odd_read_data[FIELD_WIDTH-1:0];

    // Shift out the packed entries and append the arrivals
    always_comb begin
        for (int position = 0; position < WINDOW; position++) begin
            logic [2:0] source;
            source = 3'(position) + window_shift;
            if (4'(position) < window_keep)
                window_next[position] = window_entry[source];
            else if (4'(position) == window_keep)
                window_next[position] = arrival_first;
            else
                window_next[position] = arrival_second;
        end
    end

    always_ff @(posedge clk) begin
        for (int position = 0; position < WINDOW; position++)
            window_entry[position] <= window_next[position];
    end

    // Track the count, and the entries kept at the next update, in flops
    always_ff @(posedge clk) begin
        if (reset || flush) begin
            window_count <= 4'd0;
            window_keep <= 4'd0;
            window_shift <= 3'd0;
        end else begin
            window_count <= window_held;
            window_keep <= window_held - {1'b0, window_shift_next};
            window_shift <= window_shift_next;
        end
    end

    // DRS staging lines

    logic                 drs_ready_q;
    logic [LINES-1:0]     drs_write_line;
    logic [LINES-1:0]     drs_read_line;
    logic [LINES-1:0]     drs_load_allowed;
    logic [LINES-1:0]     drs_keep_allowed;
    logic [LINES-1:0]     drs_line_enable;
    logic [LINES-1:0]     drs_line_clk;
    logic [LINES-1:0]     drs_full;
    logic [LINES-1:0]     drs_busy;
    logic [LINES-1:0]     drs_assign;
    logic [LINES-1:0]     drs_release;
    logic [LINES-1:0]     drs_free_next;
    logic                 drs_take_kept;
    logic [511:0]         line_data [LINES];
    logic [FIELD_WIDTH:0] line_header [LINES];

    assign mc_drs_ready = drs_ready_q & ~reset;
    assign drs_load_allowed = drs_write_line & {LINES{mc_drs_ready}};
    assign drs_keep_allowed = drs_load_allowed & {LINES{~quiet & ~flush}};
    assign drs_line_enable = drs_load_allowed & {LINES{mc_drs_valid}};
    assign drs_take_kept = mc_drs_valid & (|drs_keep_allowed);

    // Load each line on its own gated clock
    for (genvar line = 0; line < LINES; line++) begin : g_line
        logic [511:0]         data_q;
        logic [FIELD_WIDTH:0] header_q;

        clock_gate u_line_gate (
            .clk         (clk),
            .enable      (drs_line_enable[line]),
            .test_enable (scan_enable),
            .gated_clk   (drs_line_clk[line])
        );

        always_ff @(posedge drs_line_clk[line]) begin
            data_q <= mc_drs_data;
            header_q <= {mc_drs_poison, mc_drs_meta, mc_drs_tag, mc_drs_ld_id, mc_drs_opcode};
        end

        assign line_data[line] = data_q;
        assign line_header[line] = header_q;
    end

    always_ff @(posedge clk) begin
        drs_taken_ld_id <= mc_drs_ld_id;
    end

    // Register the handshake, kept or discarded
    always_ff @(posedge clk) begin
        if (reset)
            drs_taken <= 1'b0;
        else
            drs_taken <= mc_drs_valid & mc_drs_ready;
    end

    // Track full and busy lines
    always_ff @(posedge clk) begin
        if (reset || flush) begin
            drs_full <= '0;
            drs_busy <= '0;
            drs_write_line <= LINES'(1);
        end else begin
            drs_full <= (drs_full & ~drs_assign) | (drs_keep_allowed & {LINES{mc_drs_valid}});
            drs_busy <= (drs_busy & ~drs_release) | drs_assign;
            drs_write_line <= drs_take_kept ? rotate_line(drs_write_line, 1) : drs_write_line;
        end
    end

    // Free lines form one run from the write line, so any free line means the write line is free
    assign drs_free_next = (~drs_full & ~drs_busy & ~drs_keep_allowed) | drs_release;

    always_ff @(posedge clk) begin
        if (reset || flush)
            drs_ready_q <= 1'b1;
        else
            drs_ready_q <= |drs_free_next;
    end

    // Flit plan at beat 0

    logic [LINES-1:0] plan_line [3];
    logic [2:0]       drs_present;
    logic [2:0]       ndr_count;
    logic [2:0]       flit_ndr_count;
    logic [3:0]       window_unclaimed;
    logic [3:0]       ndr_reachable;
    logic             credits_waiting;
    logic             flit_start;
    logic             flit_active;
    logic             spare_valid;
    logic             spare_sof;
    logic             beat_advance;
    logic             beat_zero;
    logic             packer_write;
    logic [1:0]       beat_index;

    // Name the lines of up to three DRS. Full lines follow the read line without a gap.
    for (genvar place = 0; place < 3; place++) begin : g_plan
        assign plan_line[place] = rotate_line(drs_read_line, place) & drs_full;
        assign drs_present[place] = |plan_line[place];
    end

    // Count the NDRs that are in the window by beat 3. Besides the entries held for this flit or
    // unclaimed, the fetch brings up to four more from the queue in this cycle and the next.
    assign ndr_reachable = window_held + ((ndr_stored > 8'd4) ? 4'd4 : ndr_stored[3:0]);
    assign ndr_count = (ndr_reachable > 4'd6) ? 3'd6 : ndr_reachable[2:0];

    // Count the window entries that no finished flit has claimed. The flit being sent stays in the
    // count until its beat 3, which is harmless because flit_start matters only between flits.
    always_ff @(posedge clk) begin
        if (reset || flush)
            window_unclaimed <= 4'd0;
        else
            window_unclaimed <= window_unclaimed + {2'd0, ndr_arrivals} - {1'b0, window_shift_next};
    end

    // Register the credit test to keep the credit pool off the start path. The pool lowers its
    // counts only at a take or while quiet, and no flit starts within three cycles of a take.
    always_ff @(posedge clk) begin
        if (reset)
            credits_waiting <= 1'b0;
        else
            credits_waiting <= (credit_header_available != 8'd0) || (credit_data_available != 8'd0);
    end

    // Start a flit when anything waits. The skid drops a beat formed in a flush cycle.
    assign flit_start = ~quiet & ((|drs_full) || (window_unclaimed != 4'd0) || credits_waiting);
    assign beat_advance = ~spare_valid & flit_active;
    assign beat_zero = ~spare_valid & ~flit_active & flit_start;
    assign packer_write = beat_advance | beat_zero;
    assign credit_take = beat_zero & ~flush;
    assign drs_assign = beat_zero ? (plan_line[0] | plan_line[1] | plan_line[2]) : '0;

    // Packer state for beats 1 to 3

    logic [LINES-1:0] upper_select;
    logic [LINES-1:0] lower_select;
    logic [LINES-1:0] pending_line;
    logic             ndr_select;

    assign drs_release = beat_advance ? upper_select : '0;

    // Shift the packed NDRs out of the window in the cycle after beat 3
    assign window_shift_next = (beat_advance && beat_index == 2'd3) ? flit_ndr_count : 3'd0;

    always_ff @(posedge clk) begin
        if (reset || flush) begin
            flit_active <= 1'b0;
            beat_index <= 2'd0;
            upper_select <= '0;
            lower_select <= '0;
            pending_line <= '0;
            ndr_select <= 1'b0;
            flit_ndr_count <= 3'd0;
            drs_read_line <= LINES'(1);
        end else if (beat_zero) begin
            flit_active <= 1'b1;
            beat_index <= 2'd1;
            upper_select <= plan_line[0];
            lower_select <= plan_line[1];
            pending_line <= plan_line[2];
            flit_ndr_count <= ndr_count;
            if (drs_present[2])
                drs_read_line <= rotate_line(drs_read_line, 3);
            else if (drs_present[1])
                drs_read_line <= rotate_line(drs_read_line, 2);
            else if (drs_present[0])
                drs_read_line <= rotate_line(drs_read_line, 1);
        end else if (beat_advance) begin
            beat_index <= beat_index + 2'd1;
            upper_select <= lower_select;
            lower_select <= (beat_index == 2'd1) ? pending_line : '0;
            pending_line <= '0;
            ndr_select <= (beat_index == 2'd2);
            if (beat_index == 2'd3) begin
                flit_active <= 1'b0;
                flit_ndr_count <= 3'd0;
            end
        end else if (spare_valid && spare_sof) begin
            // Top up the NDR count while beat 0 waits in the spare, since the link has not seen it
            flit_ndr_count <= ndr_count;
        end
    end

    // Beat data

    logic [29:0]      slot_codes;
    logic [127:0]     flit_header_slot;
    logic [127:0]     drs_header_slot;
    logic [127:0]     ndr_slot_14;
    logic [127:0]     ndr_slot_15;
    logic [39:0]      drs_header [3];
    logic [39:0]      ndr_header [6];
    logic [LINES-1:0] lower_effective;
    logic [255:0]     beat_low;
    logic [255:0]     beat_high;
    logic [511:0]     beat_data;

    // Set the slot codes of beat 0
    always_comb begin
        slot_codes = '0;
        slot_codes[1:0] = {1'b0, drs_present[0]};
        for (int slot = 2; slot <= 13; slot++)
            slot_codes[2*(slot-1) +: 2] = {2{drs_present[(slot - 2) / 4]}};
        slot_codes[27:26] = {1'b0, ndr_count >= 3'd1};
        slot_codes[29:28] = {1'b0, ndr_count >= 3'd4};
    end

    assign flit_header_slot = {80'd0, credit_data_available, credit_header_available, 2'd0, slot_codes};

    // Form the DRS headers of slot 1
    for (genvar place = 0; place < 3; place++) begin : g_drs_header
        logic [FIELD_WIDTH:0] selected;

        always_comb begin
            selected = '0;
            for (int line = 0; line < LINES; line++)
                selected = selected | ({(FIELD_WIDTH + 1){plan_line[place][line]}} & line_header[line]);
        end

        assign drs_header[place] = s2m_header(drs_present[place], 1'b1, selected[FIELD_WIDTH], selected[FIELD_WIDTH-1:0]);
    end

    assign drs_header_slot = {8'd0, drs_header[2], drs_header[1], drs_header[0]};

    // Form the NDR headers of slots 14 and 15
    for (genvar place = 0; place < 6; place++) begin : g_ndr_header
        assign ndr_header[place] = s2m_header(3'(place) < flit_ndr_count, 1'b0, 1'b0, window_entry[place]);
    end

    assign ndr_slot_14 = {8'd0, ndr_header[2], ndr_header[1], ndr_header[0]};
    assign ndr_slot_15 = {8'd0, ndr_header[5], ndr_header[4], ndr_header[3]};

    // Pick each half of the beat, with a zero select where no line belongs
    assign lower_effective = flit_active ? lower_select : plan_line[0];

    always_comb begin
        beat_low = flit_active ? 256'd0 : {drs_header_slot, flit_header_slot};
        beat_high = ndr_select ? {ndr_slot_15, ndr_slot_14} : 256'd0;
        for (int line = 0; line < LINES; line++) begin
            beat_low = beat_low | ({256{upper_select[line]}} & line_data[line][511:256]);
            beat_high = beat_high | ({256{lower_effective[line]}} & line_data[line][255:0]);
        end
    end

    assign beat_data = {beat_high, beat_low};

    // Outbound skid with the head on the link

    logic         head_valid;
    logic         head_sof;
    logic [511:0] head_data;
    logic         head_open;
    logic         head_enable;
    logic         head_clk;
    logic [511:0] spare_data;
    logic [511:0] spare_beat;
    logic         spare_clk;

    assign link_tx_valid = head_valid & ~reset;
    assign link_tx_sof = head_sof & link_tx_valid;
    assign link_tx_data = head_data;

    assign head_open = ~head_valid | link_tx_ready;
    assign head_enable = head_open & (spare_valid | flit_active | flit_start);

    clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_enable),
        .test_enable (scan_enable),
        .gated_clk   (head_clk)
    );

    // Load the spare only with a beat that must wait in it: a beat written
    // while the head is open goes to the head, and the spare's contents count
    // only while spare_valid is set
    logic         spare_load;

    assign spare_load = packer_write & ~head_open;

    clock_gate u_spare_gate (
        .clk         (clk),
        .enable      (spare_load),
        .test_enable (scan_enable),
        .gated_clk   (spare_clk)
    );

    // Give a waiting beat 0 the codes of slots 14 and 15 for its latest NDR count
    always_comb begin
        spare_beat = spare_data;
        if (spare_sof) begin
            spare_beat[26] = ndr_count >= 3'd1;
            spare_beat[28] = ndr_count >= 3'd4;
        end
    end

    always_ff @(posedge head_clk) begin
        head_sof <= spare_valid ? spare_sof : ~flit_active;
        head_data <= spare_valid ? spare_beat : beat_data;
    end

    always_ff @(posedge spare_clk) begin
        spare_sof <= ~flit_active;
        spare_data <= beat_data;
    end

    // Keep the beat on offer at a flush and drop every beat behind it
    always_ff @(posedge clk) begin
        if (reset) begin
            head_valid <= 1'b0;
            spare_valid <= 1'b0;
        end else begin
            if (head_open)
                head_valid <= ~flush & (spare_valid | packer_write);
            spare_valid <= ~flush & (spare_valid ? ~head_open : (packer_write & ~head_open));
        end
    end

    // Register the empty test, which lags safely because nothing enters while quiet
    always_ff @(posedge clk) begin
        if (reset)
            empty <= 1'b0;
        else
            empty <= ~ndr_in_keep
                   & (ndr_write_pointer == ndr_retire_pointer)
                   & ~(|drs_full)
                   & ~(|drs_busy)
                   & ~head_valid
                   & ~spare_valid
                   & ~flit_active;
    end

endmodule
