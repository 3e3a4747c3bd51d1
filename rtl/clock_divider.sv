// AXI clock divider

module clock_divider (
    input  logic clk,
    input  logic phase,
    input  logic test_clk,
    input  logic test_mode,
    output logic clk_out
);

    logic divided;
    logic functional_mode;

    // Follow the shared phase so that the AXI master's divider stays aligned
    always_ff @(posedge clk) begin
        divided <= phase;
    end

    // Bypass to the test clock. The select is a kit cell, so that the AXI
    // clock is defined on a pin that keeps its name through synthesis and
    // layout (u_clock_divider.u_select/Y).
    assign functional_mode = !test_mode;

    AO22x2_ASAP7_75t_L u_select (
        .A1 (test_mode),
        .A2 (test_clk),
        .B1 (functional_mode),
        .B2 (divided),
        .Y  (clk_out)
    );

endmodule
