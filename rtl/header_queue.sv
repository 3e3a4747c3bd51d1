// Per-LD header queue over two banks

module header_queue #(
    parameter int LD_COUNT = 4
) (
    input  logic                       clk,
    input  logic                       reset,
    input  logic                       scan_enable,

    input  logic [1:0]                 bank_write_valid,
    input  logic [155:0]               bank_write_header,

    input  logic [LD_COUNT-1:0]        pick,
    input  logic                       pick_valid,
    input  logic [$clog2(LD_COUNT)-1:0] pick_ld,

    output logic [LD_COUNT-1:0]        visible,
    output logic                       line_read,
    output logic [77:0]                read_entry
);

    localparam int LD_BITS = $clog2(LD_COUNT);
    localparam int SHARE = 256 / LD_COUNT;
    localparam int BANK_SHARE = 128 / LD_COUNT;
    localparam int ENTRY_BITS = $clog2(BANK_SHARE);
    localparam int SEQUENCE_BITS = $clog2(SHARE);

    // Write registers beside the banks
    logic [ENTRY_BITS-1:0] write_pointer [LD_COUNT][2];
    logic [SHARE-1:0]      write_flags [LD_COUNT];
    logic [1:0]            write_valid;
    logic [77:0]           write_data [2];
    logic [LD_BITS-1:0]    write_ld [2];
    logic [6:0]            write_address [2];

    for (genvar bank = 0; bank < 2; bank++) begin : g_write
        logic        write_clock;
        logic [77:0] data;

        clock_gate u_write_gate (
            .clk         (clk),
            .enable      (bank_write_valid[bank]),
            .test_enable (scan_enable),
            .gated_clk   (write_clock)
        );

        always_ff @(posedge write_clock) begin
            data <= bank_write_header[78*bank +: 78];
        end

        assign write_data[bank] = data;
        assign write_ld[bank] = data[4 +: LD_BITS];
        assign write_address[bank] = 7'({write_ld[bank], write_pointer[write_ld[bank]][bank]});
    end

    // Advance the write pointers and note which headers carry a line
    always_ff @(posedge clk) begin
        for (int bank = 0; bank < 2; bank++) begin
            if (reset) begin
                write_valid[bank] <= 1'b0;
                for (int ld = 0; ld < LD_COUNT; ld++) begin
                    write_pointer[ld][bank] <= '0;
                end
            end else begin
                write_valid[bank] <= bank_write_valid[bank];
                if (write_valid[bank]) begin
                    write_pointer[write_ld[bank]][bank] <= write_pointer[write_ld[bank]][bank] + ENTRY_BITS'(1);
                end
            end
        end
    end

    // Each LD's flags are clocked only in a cycle that writes that LD
    for (genvar ld = 0; ld < LD_COUNT; ld++) begin : g_flags
        logic             flag_clock;
        logic [SHARE-1:0] flags;

        clock_gate u_flag_gate (
            .clk         (clk),
            .enable      ((write_valid[0] && write_ld[0] == LD_BITS'(ld)) || (write_valid[1] && write_ld[1] == LD_BITS'(ld))),
            .test_enable (scan_enable),
            .gated_clk   (flag_clock)
        );

        always_ff @(posedge flag_clock) begin
            for (int bank = 0; bank < 2; bank++) begin
                if (write_valid[bank] && write_ld[bank] == LD_BITS'(ld)) begin
                    flags[{write_pointer[ld][bank], 1'(bank)}] <= write_data[bank][77];
                end
            end
        end

        assign write_flags[ld] = flags;
    end

    // Read side follows the same alternation
    logic [SEQUENCE_BITS-1:0] read_sequence [LD_COUNT];
    logic [SEQUENCE_BITS-1:0] pick_sequence;
    logic                     read_bank;
    logic [6:0]               read_address;

    assign pick_sequence = read_sequence[pick_ld];
    assign read_bank = pick_sequence[0];
    assign read_address = 7'({pick_ld, pick_sequence[SEQUENCE_BITS-1:1]});
    assign line_read = pick_valid && write_flags[pick_ld][pick_sequence];

    always_ff @(posedge clk) begin
        if (reset) begin
            for (int ld = 0; ld < LD_COUNT; ld++) begin
                read_sequence[ld] <= '0;
            end
        end else if (pick_valid) begin
            read_sequence[pick_ld] <= pick_sequence + SEQUENCE_BITS'(1);
        end
    end

    // Header banks, low macro holding entry bits 63:0
    logic [63:0] bank0_low_data;
    logic [63:0] bank1_low_data;

    // Entry bits 127:78 are written as zero and never read back
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] bank0_high_data;
    logic [63:0] bank1_high_data;
    /* verilator lint_on UNUSEDSIGNAL */

    sram_128x64 u_bank0_low (
        .clk           (clk),
        .read_enable   (pick_valid && !read_bank),
        .read_address  (read_address),
        .read_data     (bank0_low_data),
        .write_enable  (write_valid[0]),
        .write_address (write_address[0]),
        .write_data    (write_data[0][63:0])
    );

    sram_128x64 u_bank0_high (
        .clk           (clk),
        .read_enable   (pick_valid && !read_bank),
        .read_address  (read_address),
        .read_data     (bank0_high_data),
        .write_enable  (write_valid[0]),
        .write_address (write_address[0]),
        .write_data    ({50'd0, write_data[0][77:64]})
    );

    sram_128x64 u_bank1_low (
        .clk           (clk),
        .read_enable   (pick_valid && read_bank),
        .read_address  (read_address),
        .read_data     (bank1_low_data),
        .write_enable  (write_valid[1]),
        .write_address (write_address[1]),
        .write_data    (write_data[1][63:0])
    );

    sram_128x64 u_bank1_high (
        .clk           (clk),
        .read_enable   (pick_valid && read_bank),
        .read_address  (read_address),
        .read_data     (bank1_high_data),
        .write_enable  (write_valid[1]),
        .write_address (write_address[1]),
        .write_data    ({50'd0, write_data[1][77:64]})
    );

    // Read register beside the banks
    logic read_valid;
    logic read_bank_q;
    logic read_clock;

    always_ff @(posedge clk) begin
        if (reset) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= pick_valid;
        end
        read_bank_q <= read_bank;
    end

    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_valid),
        .test_enable (scan_enable),
        .gated_clk   (read_clock)
    );

    always_ff @(posedge read_clock) begin
        if (read_bank_q) begin
            read_entry <= {bank1_high_data[13:0], bank1_low_data};
        end else begin
            read_entry <= {bank0_high_data[13:0], bank0_low_data};
        end
    end

    // Track visible requests of each LD
    logic [SEQUENCE_BITS:0] visible_count [LD_COUNT];

    always_ff @(posedge clk) begin
        for (int ld = 0; ld < LD_COUNT; ld++) begin
            logic [SEQUENCE_BITS:0] written;
            logic [SEQUENCE_BITS:0] total;
            written = '0;
            for (int bank = 0; bank < 2; bank++) begin
                if (write_valid[bank] && write_ld[bank] == LD_BITS'(ld)) begin
                    written = written + (SEQUENCE_BITS+1)'(1);
                end
            end
            total = visible_count[ld] + written;
            if (reset) begin
                visible_count[ld] <= '0;
                visible[ld] <= 1'b0;
            end else if (pick[ld]) begin
                visible_count[ld] <= total - (SEQUENCE_BITS+1)'(1);
                visible[ld] <= total > (SEQUENCE_BITS+1)'(1);
            end else begin
                visible_count[ld] <= total;
                visible[ld] <= total != '0;
            end
        end
    end

endmodule
