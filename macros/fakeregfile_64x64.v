// Simulation model of fakeregfile_64x64

module fakeregfile_64x64 (
    input             rclk,
    input             ren_in,
    input      [5:0] raddr_in,
    output reg [63:0] rdata_out,
    input             wclk,
    input             wen_in,
    input      [5:0] waddr_in,
    input      [63:0] wdata_in,
    input      [63:0] wmask_in
);

    reg [63:0] memory [0:63];

    // Read on the rising edge; the output holds while ren_in is low
    always @(posedge rclk) begin
        if (ren_in) begin
            if (wen_in && waddr_in == raddr_in)
                rdata_out <= {64{1'bx}};
            else
                rdata_out <= memory[raddr_in];
        end
    end

    // Write the bits that the mask selects
    always @(posedge wclk) begin
        if (wen_in)
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end

endmodule
