// Write line assembler

module line_assembler #(
    parameter int LD_COUNT = 4
) (
    input  logic                        clk,
    input  logic                        reset,
    input  logic                        scan_enable,

    input  logic [511:0]                lane_data,
    input  logic                        start_valid,
    input  logic [1:0]                  start_lane,
    input  logic                        finish_valid,
    input  logic [1:0]                  finish_lane,
    input  logic [$clog2(LD_COUNT)-1:0] finish_ld,

    output logic                        line_write_valid,
    output logic [$clog2(LD_COUNT)-1:0] line_write_ld,
    output logic [511:0]                line_write_data
);

    // Data slot k of a write whose header sits in lane p arrives in lane (p + 1 + k) mod 4
    logic [127:0] start_chunk [4];
    logic [127:0] finish_chunk [4];
    logic [127:0] held_chunk [4];

    always_comb begin
        for (int chunk = 0; chunk < 4; chunk++) begin
            logic [1:0] start_source;
            logic [1:0] finish_source;
            start_source = start_lane + 2'd1 + 2'(chunk);
            finish_source = finish_lane + 2'd1 + 2'(chunk);
            start_chunk[chunk] = lane_data[128*start_source +: 128];
            finish_chunk[chunk] = (chunk >= 3 - int'(finish_lane)) ? lane_data[128*finish_source +: 128] : held_chunk[chunk];
        end
    end

    // Hold the chunks that arrive with the header beat. Chunk k arrives there
    // only when the header's lane p has p + k <= 2, and the finish takes it
    // from the hold only then (k < 3 - p), so each chunk's register is clocked
    // for those lines alone. Chunk 3 always arrives with the finish.
    for (genvar chunk = 0; chunk < 3; chunk++) begin : g_held
        logic         held_clock;
        logic [127:0] held;

        clock_gate u_held_gate (
            .clk         (clk),
            .enable      (start_valid & (start_lane <= 2'(2 - chunk))),
            .test_enable (scan_enable),
            .gated_clk   (held_clock)
        );

        always_ff @(posedge held_clock) begin
            held <= start_chunk[chunk];
        end

        assign held_chunk[chunk] = held;
    end

    assign held_chunk[3] = '0;

    // Line write register
    logic line_clock;

    clock_gate u_line_gate (
        .clk         (clk),
        .enable      (finish_valid),
        .test_enable (scan_enable),
        .gated_clk   (line_clock)
    );

    always_ff @(posedge line_clock) begin
        line_write_ld <= finish_ld;
        for (int chunk = 0; chunk < 4; chunk++) begin
            line_write_data[128*chunk +: 128] <= finish_chunk[chunk];
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            line_write_valid <= 1'b0;
        end else begin
            line_write_valid <= finish_valid;
        end
    end

endmodule
