// Test clock mux

module clock_mux (
    input  logic functional_clk,
    input  logic test_clk,
    input  logic test_mode,
    output logic clk_out
);

    // Select is static in each mode, so a plain mux serves
    assign clk_out = test_mode ? test_clk : functional_clk;

endmodule
