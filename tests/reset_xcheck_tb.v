// Reset X check bench

`timescale 1ns/10ps

module reset_xcheck_tb;

  // Clocks, resets and test pins
  reg clk = 1'b0;
  reg scan_clk = 1'b0;
  reg axi_phase = 1'b0;
  reg rst_n = 1'b0;
  reg axi_rst_n = 1'b0;
  reg test_mode = 1'b0;
  reg scan_en = 1'b0;
  reg [15:0] scan_in = 16'h0000;
  wire [15:0] scan_out;

  // West edge
  reg link_rx_valid = 1'b0;
  reg link_rx_sof = 1'b0;
  reg [511:0] link_rx_data = {16{32'h5a5a_0f0f}};
  reg link_up = 1'b0;
  wire link_tx_valid;
  reg link_tx_ready = 1'b1;
  wire link_tx_sof;
  wire [511:0] link_tx_data;

  // East edge
  wire mc_req_valid;
  reg mc_req_ready = 1'b1;
  wire mc_req_write;
  wire [3:0] mc_req_opcode;
  wire [3:0] mc_req_ld_id;
  wire [15:0] mc_req_tag;
  wire [45:0] mc_req_address;
  wire [3:0] mc_req_meta;
  wire [2:0] mc_req_snoop;
  wire [511:0] mc_req_data;
  reg mc_ndr_valid = 1'b0;
  wire mc_ndr_ready;
  reg [2:0] mc_ndr_opcode = 3'd0;
  reg [3:0] mc_ndr_ld_id = 4'd0;
  reg [15:0] mc_ndr_tag = 16'h0000;
  reg [3:0] mc_ndr_meta = 4'd0;
  reg mc_drs_valid = 1'b0;
  wire mc_drs_ready;
  reg [2:0] mc_drs_opcode = 3'd0;
  reg [3:0] mc_drs_ld_id = 4'd0;
  reg [15:0] mc_drs_tag = 16'h0000;
  reg [3:0] mc_drs_meta = 4'd0;
  reg mc_drs_poison = 1'b0;
  reg [511:0] mc_drs_data = {16{32'hc3c3_a5a5}};
  reg mc_idle = 1'b1;

  // AXI4-Lite
  reg s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  reg [11:0] s_axi_awaddr = 12'h000;
  reg s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  reg [31:0] s_axi_wdata = 32'h0000_0000;
  reg [3:0] s_axi_wstrb = 4'hf;
  wire s_axi_bvalid;
  reg s_axi_bready = 1'b1;
  wire [1:0] s_axi_bresp;
  reg s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  reg [11:0] s_axi_araddr = 12'h000;
  wire s_axi_rvalid;
  reg s_axi_rready = 1'b1;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;

  sigatoka dut (
    .clk(clk), .axi_phase(axi_phase), .rst_n(rst_n), .axi_rst_n(axi_rst_n),
    .scan_clk(scan_clk), .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out),
    .link_rx_valid(link_rx_valid), .link_rx_sof(link_rx_sof), .link_rx_data(link_rx_data), .link_up(link_up),
    .link_tx_valid(link_tx_valid), .link_tx_ready(link_tx_ready), .link_tx_sof(link_tx_sof),
    .link_tx_data(link_tx_data),
    .mc_req_valid(mc_req_valid), .mc_req_ready(mc_req_ready), .mc_req_write(mc_req_write),
    .mc_req_opcode(mc_req_opcode), .mc_req_ld_id(mc_req_ld_id), .mc_req_tag(mc_req_tag),
    .mc_req_address(mc_req_address), .mc_req_meta(mc_req_meta), .mc_req_snoop(mc_req_snoop), .mc_req_data(mc_req_data),
    .mc_ndr_valid(mc_ndr_valid), .mc_ndr_ready(mc_ndr_ready), .mc_ndr_opcode(mc_ndr_opcode),
    .mc_ndr_ld_id(mc_ndr_ld_id), .mc_ndr_tag(mc_ndr_tag), .mc_ndr_meta(mc_ndr_meta),
    .mc_drs_valid(mc_drs_valid), .mc_drs_ready(mc_drs_ready), .mc_drs_opcode(mc_drs_opcode),
    .mc_drs_ld_id(mc_drs_ld_id), .mc_drs_tag(mc_drs_tag), .mc_drs_meta(mc_drs_meta),
    .mc_drs_poison(mc_drs_poison), .mc_drs_data(mc_drs_data), .mc_idle(mc_idle),
    .s_axi_awvalid(s_axi_awvalid), .s_axi_awready(s_axi_awready), .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid), .s_axi_wready(s_axi_wready), .s_axi_wdata(s_axi_wdata), .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid), .s_axi_bready(s_axi_bready), .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid), .s_axi_arready(s_axi_arready), .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid), .s_axi_rready(s_axi_rready), .s_axi_rdata(s_axi_rdata), .s_axi_rresp(s_axi_rresp)
  );

  // Clocks
  always #0.5 clk = ~clk;
  always #5 scan_clk = ~scan_clk;

  // Toggle axi_phase every core cycle, away from the rising edge
  always @(negedge clk) axi_phase <= ~axi_phase;

  // Count edges while each reset is held
  integer core_edges_in_reset = 0;
  integer axi_edges_in_reset = 0;
  integer cycle = 0;
  wire axi_rise = axi_phase === 1'b1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    core_edges_in_reset <= rst_n ? 0 : core_edges_in_reset + 1;
    if (axi_rise)
      axi_edges_in_reset <= axi_rst_n ? 0 : axi_edges_in_reset + 1;
  end

  // Arm the checks once each reset has acted (synchronizer plus one edge)
  localparam ACT_EDGES = 3;
  reg core_armed = 1'b0;
  reg axi_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n && core_edges_in_reset + 1 >= ACT_EDGES && !core_armed) begin
      core_armed <= 1'b1;
      $display("xcheck: core outputs checked from %0.1f ns", $realtime);
    end
    if (axi_rise && !axi_rst_n && axi_edges_in_reset + 1 >= ACT_EDGES && !axi_armed) begin
      axi_armed <= 1'b1;
      $display("xcheck: AXI outputs checked from %0.1f ns", $realtime);
    end
  end

  // Check the control outputs in the middle of every core cycle
  localparam REPORT_LIMIT = 20;
  integer samples = 0;
  integer unknowns = 0;
  reg [8*24-1:0] phase = "power-up";

  task check_bit(input [8*16-1:0] name, input [15:0] value);
    begin
      if (^value === 1'bx) begin
        unknowns = unknowns + 1;
        if (unknowns <= REPORT_LIMIT)
          $display("xcheck: unknown %0s = %0b at %0.1f ns (cycle %0d, %0s)", name, value, $realtime, cycle, phase);
      end
    end
  endtask

  always @(negedge clk) begin
    if (core_armed) begin
      samples = samples + 1;
      check_bit("link_tx_valid", link_tx_valid);
      check_bit("link_tx_sof", link_tx_sof);
      check_bit("mc_req_valid", mc_req_valid);
      check_bit("mc_ndr_ready", mc_ndr_ready);
      check_bit("mc_drs_ready", mc_drs_ready);
    end
    if (axi_armed) begin
      check_bit("s_axi_awready", s_axi_awready);
      check_bit("s_axi_wready", s_axi_wready);
      check_bit("s_axi_bvalid", s_axi_bvalid);
      check_bit("s_axi_bresp", s_axi_bresp);
      check_bit("s_axi_arready", s_axi_arready);
      check_bit("s_axi_rvalid", s_axi_rvalid);
      check_bit("s_axi_rresp", s_axi_rresp);
    end
    if (core_armed && axi_armed)
      check_bit("scan_out", scan_out);
  end

  // Count the traffic that the outputs carried
  integer tx_beats = 0;
  integer ndr_taken = 0;
  integer axi_responses = 0;

  always @(posedge clk) begin
    tx_beats = tx_beats + (link_tx_valid === 1'b1 && link_tx_ready === 1'b1);
    ndr_taken = ndr_taken + (mc_ndr_valid === 1'b1 && mc_ndr_ready === 1'b1);
    if (axi_rise)
      axi_responses = axi_responses + (s_axi_bvalid === 1'b1) + (s_axi_rvalid === 1'b1);
  end

  // Wait for an AXI rising edge; outputs read here hold their values from before it
  task axi_tick;
    begin
      @(posedge clk);
      while (!axi_rise) @(posedge clk);
    end
  endtask

  // Read one register and wait for its response
  task axi_read(input [11:0] address);
    integer waited;
    begin
      @(negedge clk);
      s_axi_araddr = address;
      s_axi_arvalid = 1'b1;
      waited = 0;
      axi_tick;
      while (s_axi_arready !== 1'b1 && waited < 16) begin
        axi_tick;
        waited = waited + 1;
      end
      @(negedge clk);
      s_axi_arvalid = 1'b0;
      axi_tick;
      while (s_axi_rvalid !== 1'b1 && waited < 32) begin
        axi_tick;
        waited = waited + 1;
      end
      if (waited >= 16)
        $display("xcheck: note, read of 0x%03h got no response", address);
      else
        $display("xcheck: read 0x%03h = 0x%08h resp %b", address, s_axi_rdata, s_axi_rresp);
    end
  endtask

  // Write one register and wait for its response
  task axi_write(input [11:0] address, input [31:0] data);
    integer waited;
    begin
      @(negedge clk);
      s_axi_awaddr = address;
      s_axi_wdata = data;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
      waited = 0;
      axi_tick;
      while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1) && waited < 16) begin
        axi_tick;
        waited = waited + 1;
      end
      @(negedge clk);
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      axi_tick;
      while (s_axi_bvalid !== 1'b1 && waited < 32) begin
        axi_tick;
        waited = waited + 1;
      end
      if (waited >= 16)
        $display("xcheck: note, write of 0x%03h got no response", address);
      else
        $display("xcheck: wrote 0x%03h = 0x%08h resp %b", address, data, s_axi_bresp);
    end
  endtask

  // Offer a few NDRs with known fields
  task send_ndrs(input integer count);
    integer index;
    begin
      for (index = 0; index < count; index = index + 1) begin
        @(negedge clk);
        mc_ndr_valid = 1'b1;
        mc_ndr_opcode = index[2:0];
        mc_ndr_ld_id = index[3:0] & 4'd3;
        mc_ndr_tag = 16'h1000 + index;
        mc_ndr_meta = 4'd0;
      end
      @(negedge clk);
      mc_ndr_valid = 1'b0;
    end
  endtask

  // Hold a reset for its minimum plus one cycle of its own clock
  task hold_core_reset;
    begin
      @(negedge clk);
      rst_n = 1'b0;
      while (core_edges_in_reset < ACT_EDGES + 1) @(negedge clk);
      rst_n = 1'b1;
    end
  endtask

  task hold_axi_reset;
    begin
      @(negedge clk);
      axi_rst_n = 1'b0;
      while (axi_edges_in_reset < ACT_EDGES + 1) @(negedge clk);
      axi_rst_n = 1'b1;
    end
  endtask

  // Bring the link up from low so that the core leaves the quiet state
  task link_cycle;
    begin
      @(negedge clk);
      link_up = 1'b0;
      repeat (8) @(negedge clk);
      link_up = 1'b1;
    end
  endtask

  // Traffic after each reset
  task traffic(input integer cycles);
    integer start;
    begin
      start = cycle;
      link_cycle;
      repeat (40) @(negedge clk);
      axi_read(12'h000);
      axi_write(12'h014, 32'h0000_0003);
      axi_read(12'h014);
      axi_read(12'h0fc);
      send_ndrs(6);
      while (cycle < start + cycles) @(negedge clk);
    end
  endtask

  localparam TRAFFIC_CYCLES = 300;

  initial begin
    $display("xcheck: power-up with both resets low");
    fork
      begin
        while (core_edges_in_reset < ACT_EDGES + 1) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        while (axi_edges_in_reset < ACT_EDGES + 1) @(negedge clk);
        axi_rst_n = 1'b1;
      end
    join
    $display("xcheck: both resets released at %0.1f ns", $realtime);
    traffic(TRAFFIC_CYCLES);

    phase = "core reset alone";
    $display("xcheck: core reset alone at %0.1f ns", $realtime);
    hold_core_reset;
    traffic(TRAFFIC_CYCLES);

    phase = "AXI reset alone";
    $display("xcheck: AXI reset alone at %0.1f ns", $realtime);
    hold_axi_reset;
    traffic(TRAFFIC_CYCLES);

    if (!core_armed || !axi_armed)
      $display("xcheck: checks never armed");
    $display("xcheck: traffic %0d link_tx beats, %0d NDR taken, %0d AXI response cycles", tx_beats, ndr_taken,
             axi_responses);
    $display("xcheck: %0d cycles, %0d checked, %0d unknown samples", cycle, samples, unknowns);
    if (unknowns == 0 && core_armed && axi_armed && samples > 3 * TRAFFIC_CYCLES)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(20 * TRAFFIC_CYCLES);
    $display("xcheck: watchdog at %0.1f ns", $realtime);
    $display("XCHECK FAIL");
    $finish;
  end

endmodule
