// Sigatoka-MUX top

module sigatoka #(
    parameter int LD_COUNT = 4
) (
    // West edge, link layer
    input  logic         link_rx_valid,
    input  logic         link_rx_sof,
    input  logic [511:0] link_rx_data,
    input  logic         link_up,
    output logic         link_tx_valid,
    input  logic         link_tx_ready,
    output logic         link_tx_sof,
    output logic [511:0] link_tx_data,

    // East edge, memory controller
    output logic         mc_req_valid,
    input  logic         mc_req_ready,
    output logic         mc_req_write,
    output logic [3:0]   mc_req_opcode,
    output logic [3:0]   mc_req_ld_id,
    output logic [15:0]  mc_req_tag,
    output logic [45:0]  mc_req_address,
    output logic [3:0]   mc_req_meta,
    output logic [2:0]   mc_req_snoop,
    output logic [511:0] mc_req_data,
    input  logic         mc_ndr_valid,
    output logic         mc_ndr_ready,
    input  logic [2:0]   mc_ndr_opcode,
    input  logic [3:0]   mc_ndr_ld_id,
    input  logic [15:0]  mc_ndr_tag,
    input  logic [3:0]   mc_ndr_meta,
    input  logic         mc_drs_valid,
    output logic         mc_drs_ready,
    input  logic [2:0]   mc_drs_opcode,
    input  logic [3:0]   mc_drs_ld_id,
    input  logic [15:0]  mc_drs_tag,
    input  logic [3:0]   mc_drs_meta,
    input  logic         mc_drs_poison,
    input  logic [511:0] mc_drs_data,
    input  logic         mc_idle,

    // South edge
    input  logic         clk,
    input  logic         axi_phase,
    input  logic         rst_n,
    input  logic         axi_rst_n,
    input  logic         s_axi_awvalid,
    output logic         s_axi_awready,
    input  logic [11:0]  s_axi_awaddr,
    input  logic         s_axi_wvalid,
    output logic         s_axi_wready,
    input  logic [31:0]  s_axi_wdata,
    input  logic [3:0]   s_axi_wstrb,
    output logic         s_axi_bvalid,
    input  logic         s_axi_bready,
    output logic [1:0]   s_axi_bresp,
    input  logic         s_axi_arvalid,
    output logic         s_axi_arready,
    input  logic [11:0]  s_axi_araddr,
    output logic         s_axi_rvalid,
    input  logic         s_axi_rready,
    output logic [31:0]  s_axi_rdata,
    output logic [1:0]   s_axi_rresp,
    input  logic         scan_clk,
    input  logic         test_mode,
    input  logic         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [15:0]  scan_out
);

    localparam int LD_BITS = $clog2(LD_COUNT);

    // Reject an unsupported LD count
    // The credit loop allows 30 cycles outside the block only at four LDs, and
    // the register map overlaps from eight on.
    if (LD_COUNT != 4) begin : g_ld_count_check
        $error("sigatoka: LD_COUNT must be 4");
    end

    // Clocks and resets
    logic core_clk;
    logic axi_clk;
    logic core_reset;
    logic axi_reset;

    clock_mux u_clock_mux (
        .functional_clk (clk),
        .test_clk       (scan_clk),
        .test_mode      (test_mode),
        .clk_out        (core_clk)
    );

    clock_divider u_clock_divider (
        .clk       (core_clk),
        .phase     (axi_phase),
        .test_clk  (scan_clk),
        .test_mode (test_mode),
        .clk_out   (axi_clk)
    );

    reset_synchronizer u_core_reset (
        .clk       (core_clk),
        .reset_n   (rst_n),
        .test_mode (test_mode),
        .reset     (core_reset)
    );

    reset_synchronizer u_axi_reset (
        .clk       (axi_clk),
        .reset_n   (axi_rst_n),
        .test_mode (test_mode),
        .reset     (axi_reset)
    );

    // Scan chains are stitched in layout
    assign scan_out = 16'd0;

    // Link state
    logic quiet;
    logic flush;
    logic link_up_seen;

    // Unpacker to crossbar and line assembler
    logic [511:0]           lane_data;
    logic [3:0]             header_valid;
    logic [4*LD_BITS-1:0]   header_ld;
    logic [3:0]             finish_select;
    logic         start_valid;
    logic [1:0]   start_lane;
    logic         finish_valid;
    logic [1:0]   finish_lane;
    logic [76:0]  finish_header;
    logic [4:0]   return_header_count;
    logic [4:0]   return_data_count;
    logic         count_malformed;
    logic         count_truncated;
    logic [2:0]   count_ld_range;

    flit_unpacker #(
        .LD_COUNT (LD_COUNT)
    ) u_flit_unpacker (
        .clk                 (core_clk),
        .reset               (core_reset),
        .scan_enable         (scan_en),
        .quiet               (quiet),
        .link_rx_valid       (link_rx_valid),
        .link_rx_sof         (link_rx_sof),
        .link_rx_data        (link_rx_data),
        .lane_data           (lane_data),
        .header_valid        (header_valid),
        .header_ld           (header_ld),
        .finish_select       (finish_select),
        .start_valid         (start_valid),
        .start_lane          (start_lane),
        .finish_valid        (finish_valid),
        .finish_lane         (finish_lane),
        .finish_header       (finish_header),
        .return_header_count (return_header_count),
        .return_data_count   (return_data_count),
        .count_malformed     (count_malformed),
        .count_truncated     (count_truncated),
        .count_ld_range      (count_ld_range)
    );

    // Header staging
    logic [3*LD_COUNT-1:0] allocate;
    logic [2:0]            allocate_total;
    logic [5:0]            staging_occupancy;
    logic [1:0]            bank_write_valid;
    logic [155:0]          bank_write_header;

    slot_crossbar #(
        .LD_COUNT (LD_COUNT),
        .DEPTH    (32)
    ) u_slot_crossbar (
        .clk               (core_clk),
        .reset             (core_reset),
        .scan_enable       (scan_en),
        .lane_data         (lane_data),
        .header_valid      (header_valid),
        .header_ld         (header_ld),
        .finish_select     (finish_select),
        .finish_header     (finish_header),
        .allocate          (allocate),
        .allocate_total    (allocate_total),
        .occupancy         (staging_occupancy),
        .bank_write_valid  (bank_write_valid),
        .bank_write_header (bank_write_header)
    );

    // Write lines
    logic               line_write_valid;
    logic [LD_BITS-1:0] line_write_ld;
    logic [511:0]       line_write_data;

    line_assembler #(
        .LD_COUNT (LD_COUNT)
    ) u_line_assembler (
        .clk              (core_clk),
        .reset            (core_reset),
        .scan_enable      (scan_en),
        .lane_data        (lane_data),
        .start_valid      (start_valid),
        .start_lane       (start_lane),
        .finish_valid     (finish_valid),
        .finish_lane      (finish_lane),
        .finish_ld        (finish_header[4 +: LD_BITS]),
        .line_write_valid (line_write_valid),
        .line_write_ld    (line_write_ld),
        .line_write_data  (line_write_data)
    );

    // Header queue and line buffer
    logic [LD_COUNT-1:0] pick;
    logic                pick_valid;
    logic [LD_BITS-1:0]  pick_ld;
    logic [LD_COUNT-1:0] visible;
    logic                line_read;
    logic [77:0]         read_entry;
    logic [511:0]        read_line;

    header_queue #(
        .LD_COUNT (LD_COUNT)
    ) u_header_queue (
        .clk               (core_clk),
        .reset             (core_reset),
        .scan_enable       (scan_en),
        .bank_write_valid  (bank_write_valid),
        .bank_write_header (bank_write_header),
        .pick              (pick),
        .pick_valid        (pick_valid),
        .pick_ld           (pick_ld),
        .visible           (visible),
        .line_read         (line_read),
        .read_entry        (read_entry)
    );

    line_buffer #(
        .LD_COUNT (LD_COUNT)
    ) u_line_buffer (
        .clk              (core_clk),
        .reset            (core_reset),
        .scan_enable      (scan_en),
        .line_write_valid (line_write_valid),
        .line_write_ld    (line_write_ld),
        .line_write_data  (line_write_data),
        .macro_read       (pick_valid),
        .line_read        (line_read),
        .line_read_ld     (pick_ld),
        .read_line        (read_line)
    );

    // Scheduler
    logic [4*LD_COUNT-1:0] weight;
    logic [8*LD_COUNT-1:0] limit;
    logic [8*LD_COUNT-1:0] inflight;
    logic [1:0]            count_unexpected;
    logic                  scheduler_idle;
    logic                  ndr_taken;
    logic [3:0]            ndr_taken_ld_id;
    logic                  drs_taken;
    logic [3:0]            drs_taken_ld_id;

    ld_scheduler #(
        .LD_COUNT (LD_COUNT)
    ) u_ld_scheduler (
        .clk              (core_clk),
        .reset            (core_reset),
        .scan_enable      (scan_en),
        .quiet            (quiet),
        .visible          (visible),
        .weight           (weight),
        .limit            (limit),
        .ndr_taken        (ndr_taken),
        .ndr_taken_ld_id  (ndr_taken_ld_id),
        .drs_taken        (drs_taken),
        .drs_taken_ld_id  (drs_taken_ld_id),
        .pick             (pick),
        .pick_valid       (pick_valid),
        .pick_ld          (pick_ld),
        .read_entry       (read_entry),
        .read_line        (read_line),
        .mc_req_valid     (mc_req_valid),
        .mc_req_ready     (mc_req_ready),
        .mc_req_write     (mc_req_write),
        .mc_req_opcode    (mc_req_opcode),
        .mc_req_ld_id     (mc_req_ld_id),
        .mc_req_tag       (mc_req_tag),
        .mc_req_address   (mc_req_address),
        .mc_req_meta      (mc_req_meta),
        .mc_req_snoop     (mc_req_snoop),
        .mc_req_data      (mc_req_data),
        .inflight         (inflight),
        .count_unexpected (count_unexpected),
        .idle             (scheduler_idle)
    );

    // Credits
    logic [7:0] credit_header_available;
    logic [7:0] credit_data_available;
    logic       credit_take;
    logic       merger_empty;

    credit_pool #(
        .LD_COUNT      (LD_COUNT),
        .STAGING_DEPTH (32)
    ) u_credit_pool (
        .clk                     (core_clk),
        .reset                   (core_reset),
        .link_up                 (link_up),
        .mc_idle                 (mc_idle),
        .allocate                (allocate),
        .allocate_total          (allocate_total),
        .line_allocate           (finish_valid),
        .line_allocate_ld        (finish_header[4 +: LD_BITS]),
        .header_release          (pick_valid),
        .line_release            (line_read),
        .release_ld              (pick_ld),
        .staging_occupancy       (staging_occupancy),
        .return_header_count     (return_header_count),
        .return_data_count       (return_data_count),
        .credit_take             (credit_take),
        .merger_empty            (merger_empty),
        .scheduler_idle          (scheduler_idle),
        .credit_header_available (credit_header_available),
        .credit_data_available   (credit_data_available),
        .quiet                   (quiet),
        .flush                   (flush),
        .link_up_seen            (link_up_seen)
    );

    // Responses and outbound flits
    response_merger #(
        .LD_COUNT (LD_COUNT)
    ) u_response_merger (
        .clk                     (core_clk),
        .reset                   (core_reset),
        .scan_enable             (scan_en),
        .quiet                   (quiet),
        .flush                   (flush),
        .mc_ndr_valid            (mc_ndr_valid),
        .mc_ndr_ready            (mc_ndr_ready),
        .mc_ndr_opcode           (mc_ndr_opcode),
        .mc_ndr_ld_id            (mc_ndr_ld_id),
        .mc_ndr_tag              (mc_ndr_tag),
        .mc_ndr_meta             (mc_ndr_meta),
        .mc_drs_valid            (mc_drs_valid),
        .mc_drs_ready            (mc_drs_ready),
        .mc_drs_opcode           (mc_drs_opcode),
        .mc_drs_ld_id            (mc_drs_ld_id),
        .mc_drs_tag              (mc_drs_tag),
        .mc_drs_meta             (mc_drs_meta),
        .mc_drs_poison           (mc_drs_poison),
        .mc_drs_data             (mc_drs_data),
        .link_tx_valid           (link_tx_valid),
        .link_tx_ready           (link_tx_ready),
        .link_tx_sof             (link_tx_sof),
        .link_tx_data            (link_tx_data),
        .credit_header_available (credit_header_available),
        .credit_data_available   (credit_data_available),
        .credit_take             (credit_take),
        .ndr_taken               (ndr_taken),
        .ndr_taken_ld_id         (ndr_taken_ld_id),
        .drs_taken               (drs_taken),
        .drs_taken_ld_id         (drs_taken_ld_id),
        .empty                   (merger_empty)
    );

    // Registers
    axi_registers #(
        .LD_COUNT (LD_COUNT)
    ) u_axi_registers (
        .axi_clk          (axi_clk),
        .axi_reset        (axi_reset),
        .core_clk         (core_clk),
        .core_reset       (core_reset),
        .s_axi_awvalid    (s_axi_awvalid),
        .s_axi_awready    (s_axi_awready),
        .s_axi_awaddr     (s_axi_awaddr),
        .s_axi_wvalid     (s_axi_wvalid),
        .s_axi_wready     (s_axi_wready),
        .s_axi_wdata      (s_axi_wdata),
        .s_axi_wstrb      (s_axi_wstrb),
        .s_axi_bvalid     (s_axi_bvalid),
        .s_axi_bready     (s_axi_bready),
        .s_axi_bresp      (s_axi_bresp),
        .s_axi_arvalid    (s_axi_arvalid),
        .s_axi_arready    (s_axi_arready),
        .s_axi_araddr     (s_axi_araddr),
        .s_axi_rvalid     (s_axi_rvalid),
        .s_axi_rready     (s_axi_rready),
        .s_axi_rdata      (s_axi_rdata),
        .s_axi_rresp      (s_axi_rresp),
        .weight           (weight),
        .limit            (limit),
        .inflight         (inflight),
        .core_active      (!quiet),
        .link_up_seen     (link_up_seen),
        .count_malformed  (count_malformed),
        .count_truncated  (count_truncated),
        .count_ld_range   (count_ld_range),
        .count_unexpected (count_unexpected)
    );

endmodule
