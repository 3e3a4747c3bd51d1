// AXI clock divider

module clock_divider (
    input  logic clk,
    input  logic phase,
    input  logic test_clk,
    input  logic test_mode,
    output logic clk_out
);

    logic divided;

    // Follow the shared phase so that the AXI master's divider stays aligned
    always_ff @(posedge clk) begin
        divided <= phase;
    end

    // Bypass to the test clock
    assign clk_out = test_mode ? test_clk : divided;

endmodule
