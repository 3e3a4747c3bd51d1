// AXI register block

module axi_registers #(
    parameter int LD_COUNT = 4
) (
    input  logic                    axi_clk,
    input  logic                    axi_reset,
    input  logic                    core_clk,
    input  logic                    core_reset,

    input  logic                    s_axi_awvalid,
    output logic                    s_axi_awready,
    input  logic [11:0]             s_axi_awaddr,
    input  logic                    s_axi_wvalid,
    output logic                    s_axi_wready,
    input  logic [31:0]             s_axi_wdata,
    input  logic [3:0]              s_axi_wstrb,
    output logic                    s_axi_bvalid,
    input  logic                    s_axi_bready,
    output logic [1:0]              s_axi_bresp,
    input  logic                    s_axi_arvalid,
    output logic                    s_axi_arready,
    input  logic [11:0]             s_axi_araddr,
    output logic                    s_axi_rvalid,
    input  logic                    s_axi_rready,
    output logic [31:0]             s_axi_rdata,
    output logic [1:0]              s_axi_rresp,

    output logic [4*LD_COUNT-1:0]   weight,
    output logic [8*LD_COUNT-1:0]   limit,
    input  logic [8*LD_COUNT-1:0]   inflight,
    input  logic                    core_active,
    input  logic                    link_up_seen,
    input  logic                    count_malformed,
    input  logic                    count_truncated,
    input  logic [2:0]              count_ld_range,
    input  logic [1:0]              count_unexpected
);

    // The map holds four LDs. Registers of any higher LD keep their reset values.
    localparam int MAPPED = (LD_COUNT < 4) ? LD_COUNT : 4;
    localparam int COUNTERS = 4;

    localparam logic [1:0] OKAY = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;

    localparam logic [7:0] HEADER_ENTRIES = 8'(256 / LD_COUNT);
    localparam logic [7:0] LINES_PER_LD = 8'(128 / LD_COUNT);
    localparam logic [31:0] CONFIG_VALUE = {8'd0, LINES_PER_LD, HEADER_ENTRIES, 8'(LD_COUNT)};

    // Word addresses
    localparam logic [9:0] ADDRESS_CONFIG = 10'h000;
    localparam logic [9:0] ADDRESS_STATUS = 10'h001;
    localparam logic [9:0] ADDRESS_WEIGHT = 10'h004;
    localparam logic [9:0] ADDRESS_LIMIT = 10'h008;
    localparam logic [9:0] ADDRESS_INFLIGHT = 10'h00C;
    localparam logic [9:0] ADDRESS_COUNTER = 10'h010;

    // Writes ignore wstrb and use only the low byte
    logic unused_inputs;
    assign unused_inputs = ^{s_axi_wstrb, s_axi_wdata[31:8], s_axi_awaddr[1:0], s_axi_araddr[1:0]};

    // Write channel

    logic        write_accept;
    logic        write_idle;
    logic [9:0]  write_address;
    logic [7:0]  write_data;
    logic        write_listed;
    logic        write_counter;
    logic [1:0]  write_counter_index;

    logic        write_response;

    // Gate the handshake outputs with the reset, so that none is high in a reset cycle
    assign s_axi_awready = write_accept & ~axi_reset;
    assign s_axi_wready = write_accept & ~axi_reset;
    assign s_axi_bvalid = write_response & ~axi_reset;
    assign write_idle = ~write_accept & ~write_response & ~axi_reset;

    // Capture address and data every cycle. The master holds both until the handshake.
    always_ff @(posedge axi_clk) begin
        write_address <= s_axi_awaddr[11:2];
        write_data <= s_axi_wdata[7:0];
    end

    // Offer ready for one cycle once both valids are seen
    always_ff @(posedge axi_clk) begin
        if (axi_reset)
            write_accept <= 1'b0;
        else
            write_accept <= s_axi_awvalid & s_axi_wvalid & write_idle;
    end

    // Decode the write address
    always_comb begin
        write_listed = 1'b0;
        write_counter = 1'b0;
        write_counter_index = write_address[1:0];
        if (write_address == ADDRESS_CONFIG || write_address == ADDRESS_STATUS)
            write_listed = 1'b1;
        if (write_address[9:2] == ADDRESS_WEIGHT[9:2] && 32'(write_address[1:0]) < MAPPED)
            write_listed = 1'b1;
        if (write_address[9:2] == ADDRESS_LIMIT[9:2] && 32'(write_address[1:0]) < MAPPED)
            write_listed = 1'b1;
        if (write_address[9:2] == ADDRESS_INFLIGHT[9:2] && 32'(write_address[1:0]) < MAPPED)
            write_listed = 1'b1;
        if (write_address[9:2] == ADDRESS_COUNTER[9:2]) begin
            write_listed = 1'b1;
            write_counter = 1'b1;
        end
    end

    // Return the write response
    always_ff @(posedge axi_clk) begin
        if (axi_reset) begin
            write_response <= 1'b0;
            s_axi_bresp <= OKAY;
        end else if (write_response) begin
            write_response <= ~s_axi_bready;
        end else if (write_accept) begin
            write_response <= 1'b1;
            s_axi_bresp <= write_listed ? OKAY : SLVERR;
        end
    end

    // Weight and limit registers

    logic [3:0] weight_value;
    logic [7:0] limit_value;

    // Store 1 for a written 0
    assign weight_value = (write_data[3:0] == 4'd0) ? 4'd1 : write_data[3:0];
    assign limit_value = (write_data[7:0] == 8'd0) ? 8'd1 : write_data[7:0];

    for (genvar ld = 0; ld < LD_COUNT; ld++) begin : g_ld
        if (ld < MAPPED) begin : g_mapped
            always_ff @(posedge axi_clk) begin
                if (axi_reset) begin
                    weight[4*ld +: 4] <= 4'd1;
                    limit[8*ld +: 8] <= 8'd255;
                end else if (write_accept) begin
                    if (write_address == ADDRESS_WEIGHT + 10'(ld))
                        weight[4*ld +: 4] <= weight_value;
                    if (write_address == ADDRESS_LIMIT + 10'(ld))
                        limit[8*ld +: 8] <= limit_value;
                end
            end
        end else begin : g_unmapped
            assign weight[4*ld +: 4] = 4'd1;
            assign limit[8*ld +: 8] = 8'd255;
        end
    end

    // Counter clears, toggled in the AXI domain

    logic [COUNTERS-1:0] clear_toggle;
    logic [COUNTERS-1:0] clear_seen;
    logic                axi_reset_seen;
    logic [COUNTERS-1:0] clear;

    always_ff @(posedge axi_clk) begin
        if (axi_reset)
            clear_toggle <= '0;
        else if (write_accept && write_counter)
            clear_toggle[write_counter_index] <= ~clear_toggle[write_counter_index];
    end

    // Follow the toggles in every cycle, reset or not, so that neither reset fires a clear
    always_ff @(posedge core_clk) begin
        clear_seen <= clear_toggle;
        axi_reset_seen <= axi_reset;
    end

    // Mask the toggle drop that an AXI reset causes
    assign clear = (clear_toggle ^ clear_seen) & {COUNTERS{~axi_reset_seen}};

    // Core-domain counters and samples

    logic [15:0]           error_count [COUNTERS];
    logic [2:0]            error_increment [COUNTERS];
    logic [1:0]            status_sample;
    logic [8*LD_COUNT-1:0] inflight_sample;

    assign error_increment[0] = {2'd0, count_malformed};
    assign error_increment[1] = {2'd0, count_truncated};
    assign error_increment[2] = count_ld_range;
    assign error_increment[3] = {1'b0, count_unexpected};

    // Clear, or add and saturate
    for (genvar counter = 0; counter < COUNTERS; counter++) begin : g_counter
        logic [16:0] sum;
        assign sum = {1'b0, error_count[counter]} + {14'd0, error_increment[counter]};

        always_ff @(posedge core_clk) begin
            if (core_reset || clear[counter])
                error_count[counter] <= 16'd0;
            else if (sum[16])
                error_count[counter] <= 16'hFFFF;
            else
                error_count[counter] <= sum[15:0];
        end
    end

    // Sample status and in-flight counts
    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            status_sample <= 2'd0;
            inflight_sample <= '0;
        end else begin
            status_sample <= {link_up_seen, core_active};
            inflight_sample <= inflight;
        end
    end

    // Read channel

    logic        read_accept;
    logic        read_idle;
    logic [9:0]  read_address;
    logic [31:0] read_value;
    logic        read_listed;

    logic        read_response;

    assign s_axi_arready = read_accept & ~axi_reset;
    assign s_axi_rvalid = read_response & ~axi_reset;
    assign read_idle = ~read_accept & ~read_response & ~axi_reset;

    always_ff @(posedge axi_clk) begin
        read_address <= s_axi_araddr[11:2];
    end

    always_ff @(posedge axi_clk) begin
        if (axi_reset)
            read_accept <= 1'b0;
        else
            read_accept <= s_axi_arvalid & read_idle;
    end

    // Select the register; an unlisted address reads zero
    always_comb begin
        read_value = 32'd0;
        read_listed = 1'b0;
        if (read_address == ADDRESS_CONFIG) begin
            read_value = CONFIG_VALUE;
            read_listed = 1'b1;
        end
        if (read_address == ADDRESS_STATUS) begin
            read_value = {30'd0, status_sample};
            read_listed = 1'b1;
        end
        for (int ld = 0; ld < MAPPED; ld++) begin
            if (read_address == ADDRESS_WEIGHT + 10'(ld)) begin
                read_value = {28'd0, weight[4*ld +: 4]};
                read_listed = 1'b1;
            end
            if (read_address == ADDRESS_LIMIT + 10'(ld)) begin
                read_value = {24'd0, limit[8*ld +: 8]};
                read_listed = 1'b1;
            end
            if (read_address == ADDRESS_INFLIGHT + 10'(ld)) begin
                read_value = {24'd0, inflight_sample[8*ld +: 8]};
                read_listed = 1'b1;
            end
        end
        for (int counter = 0; counter < COUNTERS; counter++) begin
            if (read_address == ADDRESS_COUNTER + 10'(counter)) begin
                read_value = {16'd0, error_count[counter]};
                read_listed = 1'b1;
            end
        end
    end

    // Return the read data
    always_ff @(posedge axi_clk) begin
        if (axi_reset) begin
            read_response <= 1'b0;
            s_axi_rresp <= OKAY;
            s_axi_rdata <= 32'd0;
        end else if (read_response) begin
            read_response <= ~s_axi_rready;
        end else if (read_accept) begin
            read_response <= 1'b1;
            s_axi_rresp <= read_listed ? OKAY : SLVERR;
            s_axi_rdata <= read_value;
        end
    end

endmodule
