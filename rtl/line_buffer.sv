// Per-LD write line buffer

module line_buffer #(
    parameter int LD_COUNT = 4
) (
    input  logic                        clk,
    input  logic                        reset,
    input  logic                        scan_enable,

    input  logic                        line_write_valid,
    input  logic [$clog2(LD_COUNT)-1:0] line_write_ld,
    input  logic [511:0]                line_write_data,

    input  logic                        macro_read,
    input  logic                        line_read,
    input  logic [$clog2(LD_COUNT)-1:0] line_read_ld,

    output logic [511:0]                read_line
);

    localparam int LINE_BITS = $clog2(128 / LD_COUNT);

    // Circular pointers of each LD
    logic [LINE_BITS-1:0] write_pointer [LD_COUNT];
    logic [LINE_BITS-1:0] read_pointer [LD_COUNT];
    logic [6:0]           write_address;
    logic [6:0]           read_address;

    assign write_address = 7'({line_write_ld, write_pointer[line_write_ld]});
    assign read_address = 7'({line_read_ld, read_pointer[line_read_ld]});

    always_ff @(posedge clk) begin
        if (reset) begin
            for (int ld = 0; ld < LD_COUNT; ld++) begin
                write_pointer[ld] <= '0;
                read_pointer[ld] <= '0;
            end
        end else begin
            if (line_write_valid) begin
                write_pointer[line_write_ld] <= write_pointer[line_write_ld] + LINE_BITS'(1);
            end
            if (line_read) begin
                read_pointer[line_read_ld] <= read_pointer[line_read_ld] + LINE_BITS'(1);
            end
        end
    end

    // Eight macros side by side, word w holding line bytes 8w to 8w+7.
    // The macros read at every pick (macro_read), a register output, and
    // not only at a pick whose header carries a line (line_read): line_read
    // is a 256-to-1 selection of the header flags, and its path to the
    // eight macros' read enables missed setup by up to 76 ps at SS after
    // routing. A read at a pick without a line leaves the pointer where it
    // is, and read_line takes only the data of a line pick (read_valid).
    logic [511:0] macro_data;

    for (genvar word = 0; word < 8; word++) begin : g_word
        sram_128x64 u_sram (
            .clk           (clk),
            .read_enable   (macro_read),
            .read_address  (read_address),
            .read_data     (macro_data[64*word +: 64]),
            .write_enable  (line_write_valid),
            .write_address (write_address),
            .write_data    (line_write_data[64*word +: 64])
        );
    end

    // Read register beside the macros
    logic read_valid;
    logic read_clock;

    always_ff @(posedge clk) begin
        if (reset) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= line_read;
        end
    end

    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_valid),
        .test_enable (scan_enable),
        .gated_clk   (read_clock)
    );

    always_ff @(posedge read_clock) begin
        read_line <= macro_data;
    end

endmodule
