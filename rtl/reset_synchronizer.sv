// Reset synchronizer

module reset_synchronizer (
    input  logic clk,
    input  logic reset_n,
    input  logic test_mode,
    output logic reset
);

    logic meta_n;
    logic sync_n;

    // Sample both edges of the pin reset; every register downstream resets synchronously
    always_ff @(posedge clk) begin
        meta_n <= reset_n;
        sync_n <= meta_n;
    end

    // Pass the pin straight through in test mode
    assign reset = test_mode ? !reset_n : !sync_n;

endmodule
