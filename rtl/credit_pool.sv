// M2S credit pool and link state

module credit_pool #(
    parameter int LD_COUNT = 4,
    parameter int STAGING_DEPTH = 32
) (
    input  logic                             clk,
    input  logic                             reset,

    input  logic                             link_up,
    input  logic                             mc_idle,

    input  logic [3*LD_COUNT-1:0]            allocate,
    input  logic [2:0]                       allocate_total,
    input  logic                             line_allocate,
    input  logic [$clog2(LD_COUNT)-1:0]      line_allocate_ld,
    input  logic                             header_release,
    input  logic                             line_release,
    input  logic [$clog2(LD_COUNT)-1:0]      release_ld,
    input  logic [$clog2(STAGING_DEPTH):0]   staging_occupancy,
    input  logic [4:0]                       return_header_count,
    input  logic [4:0]                       return_data_count,

    input  logic                             credit_take,
    input  logic                             merger_empty,
    input  logic                             scheduler_idle,

    output logic [7:0]                       credit_header_available,
    output logic [7:0]                       credit_data_available,
    output logic                             quiet,
    output logic                             flush,
    output logic                             link_up_seen
);

    localparam int LD_BITS = $clog2(LD_COUNT);
    localparam int HEADER_SHARE = 256 / LD_COUNT;
    localparam int LINE_SHARE = 128 / LD_COUNT;

    // Smallest of a set of counts, compared all against all
    function automatic logic [7:0] smallest(input logic [7:0] values [LD_COUNT+1], input int size);
        logic [7:0] result;
        result = 8'd0;
        for (int candidate = 0; candidate < size; candidate++) begin
            logic wins;
            wins = 1'b1;
            for (int other = 0; other < size; other++) begin
                if (other < candidate && values[other] <= values[candidate]) begin
                    wins = 1'b0;
                end
                if (other > candidate && values[other] < values[candidate]) begin
                    wins = 1'b0;
                end
            end
            if (wins) begin
                result = result | values[candidate];
            end
        end
        return result;
    endfunction

    // Sample the link and the controller
    logic link_up_previous;
    logic link_sampled;
    logic mc_idle_seen;
    logic link_fell;

    always_ff @(posedge clk) begin
        if (reset) begin
            link_up_seen <= 1'b0;
            link_up_previous <= 1'b0;
            link_sampled <= 1'b0;
            mc_idle_seen <= 1'b0;
        end else begin
            link_up_seen <= link_up;
            link_up_previous <= link_up_seen;
            link_sampled <= 1'b1;
            mc_idle_seen <= mc_idle;
        end
    end

    assign link_fell = link_up_previous && !link_up_seen;

    // Register the releases from the macro read, which arrive late in the cycle
    logic               header_released;
    logic               line_released;
    logic [LD_BITS-1:0] released_ld;

    always_ff @(posedge clk) begin
        if (reset) begin
            header_released <= 1'b0;
            line_released <= 1'b0;
        end else begin
            header_released <= header_release;
            line_released <= line_release;
        end
        released_ld <= release_ld;
    end

    // Free header entries and lines of each LD
    // Counts are packed, since Yosys widens an unpacked array of counters
    // into two 16-bit words and the registers lose their names.
    logic [LD_COUNT-1:0][7:0]  header_free;
    logic [LD_COUNT-1:0][7:0]  line_free;
    logic       all_free;

    always_comb begin
        all_free = staging_occupancy == '0;
        for (int ld = 0; ld < LD_COUNT; ld++) begin
            if (header_free[ld] != 8'(HEADER_SHARE) || line_free[ld] != 8'(LINE_SHARE)) begin
                all_free = 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int ld = 0; ld < LD_COUNT; ld++) begin
            if (reset) begin
                header_free[ld] <= 8'(HEADER_SHARE);
                line_free[ld] <= 8'(LINE_SHARE);
            end else begin
                header_free[ld] <= header_free[ld] - {5'd0, allocate[3*ld +: 3]} + {7'd0, header_released && released_ld == LD_BITS'(ld)};
                line_free[ld] <= line_free[ld] - {7'd0, line_allocate && line_allocate_ld == LD_BITS'(ld)} + {7'd0, line_released && released_ld == LD_BITS'(ld)};
            end
        end
    end

    // Quiet state
    logic quiet_next;
    logic low_seen;

    always_comb begin
        quiet_next = quiet;
        if (link_fell) begin
            quiet_next = 1'b1;
        end else if (quiet && low_seen && link_up_seen && mc_idle_seen && all_free && merger_empty && scheduler_idle) begin
            quiet_next = 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            quiet <= 1'b1;
            low_seen <= 1'b0;
            flush <= 1'b0;
        end else begin
            quiet <= quiet_next;
            // Count a low link only once the pin has been sampled, not the sample's reset value
            low_seen <= quiet_next && (low_seen || (link_sampled && !link_up_seen));
            flush <= link_fell;
        end
    end

    // Credits owed to the host, moved to used as entries are allocated.
    // Allocations and returns lower the owed counts one cycle late, which only
    // understates the slack for that cycle.
    logic [7:0] header_owed;
    logic [7:0] data_owed;
    logic [2:0] header_used;
    logic       line_used;
    logic [4:0] header_returned;
    logic [4:0] data_returned;

    always_ff @(posedge clk) begin
        if (reset) begin
            header_used <= 3'd0;
            line_used <= 1'b0;
            header_returned <= 5'd0;
            data_returned <= 5'd0;
        end else begin
            header_used <= allocate_total;
            line_used <= line_allocate;
            header_returned <= return_header_count;
            data_returned <= return_data_count;
        end
    end

    always_ff @(posedge clk) begin
        logic signed [9:0] header_sum;
        logic signed [9:0] data_sum;
        header_sum = $signed({2'd0, header_owed}) - $signed({7'd0, header_used}) - $signed({5'd0, header_returned});
        data_sum = $signed({2'd0, data_owed}) - $signed({9'd0, line_used}) - $signed({5'd0, data_returned});
        if (credit_take) begin
            header_sum = header_sum + $signed({2'd0, credit_header_available});
            data_sum = data_sum + $signed({2'd0, credit_data_available});
        end
        if (reset || link_fell) begin
            header_owed <= 8'd0;
            data_owed <= 8'd0;
        end else begin
            header_owed <= header_sum < 0 ? 8'd0 : header_sum[7:0];
            data_owed <= data_sum < 0 ? 8'd0 : data_sum[7:0];
        end
    end

    // Take a consistent snapshot of the slack against each limit
    logic [7:0] header_slack [LD_COUNT+1];
    logic [7:0] data_slack [LD_COUNT+1];
    logic       take_seen;

    always_ff @(posedge clk) begin
        logic signed [9:0] difference;
        for (int ld = 0; ld < LD_COUNT; ld++) begin
            difference = $signed({2'd0, header_free[ld]}) - $signed({2'd0, header_owed});
            header_slack[ld] <= difference < 0 ? 8'd0 : difference[7:0];
            difference = $signed({2'd0, line_free[ld]}) - $signed({2'd0, data_owed});
            data_slack[ld] <= difference < 0 ? 8'd0 : difference[7:0];
        end
        difference = 10'(STAGING_DEPTH) - $signed({3'd0, staging_occupancy}) - $signed({2'd0, header_owed});
        header_slack[LD_COUNT] <= difference < 0 ? 8'd0 : difference[7:0];
        // Lines have no staging limit
        data_slack[LD_COUNT] <= 8'hFF;
        if (reset) begin
            take_seen <= 1'b0;
        end else begin
            take_seen <= credit_take;
        end
    end

    // The snapshot is two cycles old, so hold the grant at zero for two cycles after a take
    always_ff @(posedge clk) begin
        if (reset || quiet_next || credit_take || take_seen) begin
            credit_header_available <= 8'd0;
            credit_data_available <= 8'd0;
        end else begin
            credit_header_available <= smallest(header_slack, LD_COUNT + 1);
            credit_data_available <= smallest(data_slack, LD_COUNT + 1);
        end
    end

endmodule
