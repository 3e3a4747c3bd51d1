// Slot crossbar and header staging FIFO

module slot_crossbar #(
    parameter int LD_COUNT = 4,
    parameter int DEPTH = 32
) (
    input  logic                    clk,
    input  logic                    reset,
    input  logic                    scan_enable,

    input  logic [511:0]                  lane_data,
    input  logic [3:0]                    header_valid,
    input  logic [4*$clog2(LD_COUNT)-1:0] header_ld,
    input  logic [3:0]                    finish_select,
    input  logic [76:0]                   finish_header,

    output logic [3*LD_COUNT-1:0]   allocate,
    output logic [2:0]              allocate_total,
    output logic [$clog2(DEPTH):0]  occupancy,

    output logic [1:0]              bank_write_valid,
    output logic [155:0]            bank_write_header
);

    localparam int LD_BITS = $clog2(LD_COUNT);
    localparam int POINTER_BITS = $clog2(DEPTH);

    // Form the header of each lane
    logic [3:0]         lane_valid;
    logic [77:0]        lane_header [4];
    logic [LD_BITS-1:0] lane_ld [4];

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            lane_valid[lane] = header_valid[lane];
            lane_ld[lane] = header_ld[LD_BITS*lane +: LD_BITS];
            if (finish_select[lane]) begin
                lane_header[lane] = {1'b1, finish_header};
            end else begin
                lane_header[lane] = {1'b0, lane_data[128*lane +: 77]};
            end
        end
    end

    // Alternate each LD's headers between the banks
    logic [LD_COUNT-1:0] bank_toggle;
    logic [3:0]          lane_bank;
    logic [LD_COUNT-1:0] bank_toggle_next;

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            lane_bank[lane] = bank_toggle[lane_ld[lane]];
            for (int earlier = 0; earlier < lane; earlier++) begin
                if (lane_valid[earlier] && lane_ld[earlier] == lane_ld[lane]) begin
                    lane_bank[lane] = !lane_bank[lane];
                end
            end
        end

        bank_toggle_next = bank_toggle;
        for (int ld = 0; ld < LD_COUNT; ld++) begin
            for (int lane = 0; lane < 4; lane++) begin
                if (lane_valid[lane] && lane_ld[lane] == LD_BITS'(ld)) begin
                    bank_toggle_next[ld] = !bank_toggle_next[ld];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            bank_toggle <= '0;
        end else begin
            bank_toggle <= bank_toggle_next;
        end
    end

    // Count the headers of each LD
    always_comb begin
        for (int ld = 0; ld < LD_COUNT; ld++) begin
            allocate[3*ld +: 3] = 3'd0;
            for (int lane = 0; lane < 4; lane++) begin
                if (lane_valid[lane] && lane_ld[lane] == LD_BITS'(ld)) begin
                    allocate[3*ld +: 3] = allocate[3*ld +: 3] + 3'd1;
                end
            end
        end
    end

    // Pack the valid lanes in slot order
    logic [1:0]  lane_rank [4];
    logic [2:0]  push_count;
    logic [78:0] packed_header [4];

    always_comb begin
        push_count = 3'd0;
        for (int lane = 0; lane < 4; lane++) begin
            lane_rank[lane] = push_count[1:0];
            push_count = push_count + {2'd0, lane_valid[lane]};
        end

        for (int rank = 0; rank < 4; rank++) begin
            packed_header[rank] = '0;
            for (int lane = 0; lane < 4; lane++) begin
                if (lane_valid[lane] && lane_rank[lane] == 2'(rank)) begin
                    packed_header[rank] = packed_header[rank] | {lane_bank[lane], lane_header[lane]};
                end
            end
        end
    end

    // Staging entries, each {bank, write, header}
    logic [DEPTH-1:0]        head;
    logic [POINTER_BITS-1:0] tail;
    logic [78:0]             entry [DEPTH];
    logic [DEPTH-1:0]        entry_load;
    logic [1:0]              entry_rank [DEPTH];

    always_comb begin
        for (int index = 0; index < DEPTH; index++) begin
            logic [POINTER_BITS-1:0] offset;
            offset = POINTER_BITS'(index) - tail;
            entry_rank[index] = offset[1:0];
            entry_load[index] = {1'b0, offset} < {{(POINTER_BITS-2){1'b0}}, push_count};
        end
    end

    for (genvar index = 0; index < DEPTH; index++) begin : g_entry
        logic entry_clock;

        clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (entry_load[index]),
            .test_enable (scan_enable),
            .gated_clk   (entry_clock)
        );

        logic [78:0] stored;

        always_ff @(posedge entry_clock) begin
            stored <= packed_header[entry_rank[index]];
        end

        assign entry[index] = stored;
    end

    // Drain the two oldest headers when they name different banks
    logic [78:0] oldest;
    logic [78:0] second;
    logic        oldest_valid;
    logic        second_valid;

    // Keep the head one-hot so that the read mux needs no decoder
    always_comb begin
        oldest = '0;
        second = '0;
        for (int index = 0; index < DEPTH; index++) begin
            oldest = oldest | ({79{head[index]}} & entry[index]);
            second = second | ({79{head[(index + DEPTH - 1) % DEPTH]}} & entry[index]);
        end
    end

    assign oldest_valid = occupancy != '0;
    assign second_valid = occupancy > (POINTER_BITS+1)'(1) && second[78] != oldest[78];

    always_comb begin
        for (int bank = 0; bank < 2; bank++) begin
            if (oldest_valid && oldest[78] == 1'(bank)) begin
                bank_write_valid[bank] = 1'b1;
                bank_write_header[78*bank +: 78] = oldest[77:0];
            end else begin
                bank_write_valid[bank] = second_valid;
                bank_write_header[78*bank +: 78] = second[77:0];
            end
        end
    end

    assign allocate_total = push_count;

    // Move the pointers
    logic [1:0] pop_count;

    assign pop_count = {1'b0, oldest_valid} + {1'b0, second_valid};

    always_ff @(posedge clk) begin
        if (reset) begin
            head <= DEPTH'(1);
            tail <= '0;
            occupancy <= '0;
        end else begin
            case (pop_count)
                2'd1: head <= {head[DEPTH-2:0], head[DEPTH-1]};
                2'd2: head <= {head[DEPTH-3:0], head[DEPTH-1:DEPTH-2]};
                default: head <= head;
            endcase
            tail <= tail + POINTER_BITS'(push_count);
            occupancy <= occupancy + (POINTER_BITS+1)'(push_count) - (POINTER_BITS+1)'(pop_count);
        end
    end

endmodule
