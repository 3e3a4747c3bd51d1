// Scan flush bench

`timescale 1ns/10ps

module scan_flush_tb;

  localparam CHAINS = 16;
  localparam MAX_LENGTH = 4096;

  // Shift mode: scan_clk on every register, clock gates open
  reg clk = 1'b0;
  reg scan_clk = 1'b0;
  reg axi_phase = 1'b0;
  reg rst_n = 1'b1;
  reg axi_rst_n = 1'b1;
  reg test_mode = 1'b1;
  reg scan_en = 1'b1;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

  // Other inputs held at known values
  reg link_rx_valid = 1'b0;
  reg link_rx_sof = 1'b0;
  reg [511:0] link_rx_data = 512'd0;
  reg link_up = 1'b0;
  reg link_tx_ready = 1'b1;
  reg mc_req_ready = 1'b1;
  reg mc_ndr_valid = 1'b0;
  reg [2:0] mc_ndr_opcode = 3'd0;
  reg [3:0] mc_ndr_ld_id = 4'd0;
  reg [15:0] mc_ndr_tag = 16'd0;
  reg [3:0] mc_ndr_meta = 4'd0;
  reg mc_drs_valid = 1'b0;
  reg [2:0] mc_drs_opcode = 3'd0;
  reg [3:0] mc_drs_ld_id = 4'd0;
  reg [15:0] mc_drs_tag = 16'd0;
  reg [3:0] mc_drs_meta = 4'd0;
  reg mc_drs_poison = 1'b0;
  reg [511:0] mc_drs_data = 512'd0;
  reg mc_idle = 1'b1;
  reg s_axi_awvalid = 1'b0;
  reg [11:0] s_axi_awaddr = 12'd0;
  reg s_axi_wvalid = 1'b0;
  reg [31:0] s_axi_wdata = 32'd0;
  reg [3:0] s_axi_wstrb = 4'd0;
  reg s_axi_bready = 1'b1;
  reg s_axi_arvalid = 1'b0;
  reg [11:0] s_axi_araddr = 12'd0;
  reg s_axi_rready = 1'b1;

  sigatoka dut (
    .clk(clk), .axi_phase(axi_phase), .rst_n(rst_n), .axi_rst_n(axi_rst_n),
    .scan_clk(scan_clk), .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out),
    .link_rx_valid(link_rx_valid), .link_rx_sof(link_rx_sof), .link_rx_data(link_rx_data), .link_up(link_up),
    .link_tx_valid(), .link_tx_ready(link_tx_ready), .link_tx_sof(), .link_tx_data(),
    .mc_req_valid(), .mc_req_ready(mc_req_ready), .mc_req_write(), .mc_req_opcode(), .mc_req_ld_id(),
    .mc_req_tag(), .mc_req_address(), .mc_req_meta(), .mc_req_snoop(), .mc_req_data(),
    .mc_ndr_valid(mc_ndr_valid), .mc_ndr_ready(), .mc_ndr_opcode(mc_ndr_opcode),
    .mc_ndr_ld_id(mc_ndr_ld_id), .mc_ndr_tag(mc_ndr_tag), .mc_ndr_meta(mc_ndr_meta),
    .mc_drs_valid(mc_drs_valid), .mc_drs_ready(), .mc_drs_opcode(mc_drs_opcode),
    .mc_drs_ld_id(mc_drs_ld_id), .mc_drs_tag(mc_drs_tag), .mc_drs_meta(mc_drs_meta),
    .mc_drs_poison(mc_drs_poison), .mc_drs_data(mc_drs_data), .mc_idle(mc_idle),
    .s_axi_awvalid(s_axi_awvalid), .s_axi_awready(), .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid), .s_axi_wready(), .s_axi_wdata(s_axi_wdata), .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(), .s_axi_bready(s_axi_bready), .s_axi_bresp(),
    .s_axi_arvalid(s_axi_arvalid), .s_axi_arready(), .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(), .s_axi_rready(s_axi_rready), .s_axi_rdata(), .s_axi_rresp()
  );

  // Shift clock at 100 MHz; the core clock and divider phase keep running
  always #5 scan_clk = ~scan_clk;
  always #0.5 clk = ~clk;
  always @(negedge clk) axi_phase <= ~axi_phase;

  // Read each chain's length and inversion count
  integer length [0:CHAINS-1];
  integer inversions [0:CHAINS-1];
  integer chain;
  integer longest;
  integer value;
  reg [8*32-1:0] argument;

  initial begin
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $sformat(argument, "length%0d=%%d", chain);
      length[chain] = 0;
      if ($value$plusargs(argument, value))
        length[chain] = value;
      else
        $display("flush: no +length%0d", chain);
      $sformat(argument, "inversions%0d=%%d", chain);
      inversions[chain] = -1;
      if ($value$plusargs(argument, value))
        inversions[chain] = value;
      else
        $display("flush: no +inversions%0d", chain);
      if (length[chain] > longest)
        longest = length[chain];
    end
  end

  // Pattern bits, one stream a chain, kept for the comparison
  reg pattern [0:CHAINS*2*MAX_LENGTH-1];
  integer seed = 32'h5ca7_f105;
  integer shifts = 0;
  integer applied = 0;

  // Apply the next bit of every chain half a shift cycle before the edge
  always @(negedge scan_clk) begin
    if (applied < 2 * MAX_LENGTH) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        pattern[chain * 2 * MAX_LENGTH + applied] = $random(seed);
        scan_in[chain] <= pattern[chain * 2 * MAX_LENGTH + applied];
      end
      applied = applied + 1;
    end
  end

  // After an edge the last flop of a chain holds the bit applied its length before the newest one
  integer compared [0:CHAINS-1];
  integer mismatches [0:CHAINS-1];
  integer unknown [0:CHAINS-1];
  integer index;
  reg expected;

  initial for (index = 0; index < CHAINS; index = index + 1) begin
    compared[index] = 0;
    mismatches[index] = 0;
    unknown[index] = 0;
  end

  always @(posedge scan_clk) begin
    #2;
    for (index = 0; index < CHAINS; index = index + 1)
      if (length[index] > 0 && applied >= length[index] && applied <= shifts) begin
        expected = pattern[index * 2 * MAX_LENGTH + applied - length[index]] ^ inversions[index][0];
        compared[index] = compared[index] + 1;
        if (scan_out[index] !== expected) begin
          if (scan_out[index] === 1'bx || scan_out[index] === 1'bz)
            unknown[index] = unknown[index] + 1;
          else
            mismatches[index] = mismatches[index] + 1;
          if (mismatches[index] + unknown[index] <= 3)
            $display("flush: scan_out[%0d] is %b after %0d bits, expected %b", index, scan_out[index], applied,
                     expected);
        end
      end
  end

  // Fill and flush the longest chain twice over, then report
  integer failed;
  initial begin
    #1;
    if (longest == 0 || longest > MAX_LENGTH) begin
      $display("flush: longest chain %0d is outside 1 to %0d", longest, MAX_LENGTH);
      $display("FLUSH FAIL");
      $finish;
    end
    shifts = 2 * longest;
    $display("flush: shifting %0d bits into each of %0d chains", shifts, CHAINS);
    while (applied < shifts) @(posedge scan_clk);
    #3;
    failed = 0;
    for (index = 0; index < CHAINS; index = index + 1) begin
      $display("flush: chain %0d length %0d inversions %0d, %0d bits compared, %0d mismatched, %0d unknown",
               index, length[index], inversions[index], compared[index], mismatches[index], unknown[index]);
      if (length[index] == 0 || inversions[index] < 0 || compared[index] < length[index]
          || mismatches[index] || unknown[index])
        failed = failed + 1;
    end
    $display("flush: %0d of %0d chains failed", failed, CHAINS);
    if (failed == 0)
      $display("FLUSH PASS");
    else
      $display("FLUSH FAIL");
    $finish;
  end

endmodule
