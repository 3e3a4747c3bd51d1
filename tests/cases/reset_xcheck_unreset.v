// Netlist with mc_req_valid on a flop without reset

module sigatoka (
    clk, link_rx_valid, link_rx_sof, link_rx_data, link_up, link_tx_valid, link_tx_ready,
    link_tx_sof, link_tx_data, mc_req_valid, mc_req_ready, mc_req_write, mc_req_opcode,
    mc_req_ld_id, mc_req_tag, mc_req_address, mc_req_meta, mc_req_snoop, mc_req_data, mc_ndr_valid,
    mc_ndr_ready, mc_ndr_opcode, mc_ndr_ld_id, mc_ndr_tag, mc_ndr_meta, mc_drs_valid, mc_drs_ready,
    mc_drs_opcode, mc_drs_ld_id, mc_drs_tag, mc_drs_meta, mc_drs_poison, mc_drs_data, mc_idle,
    axi_phase, rst_n, axi_rst_n, s_axi_awvalid, s_axi_awready, s_axi_awaddr, s_axi_wvalid,
    s_axi_wready, s_axi_wdata, s_axi_wstrb, s_axi_bvalid, s_axi_bready, s_axi_bresp, s_axi_arvalid,
    s_axi_arready, s_axi_araddr, s_axi_rvalid, s_axi_rready, s_axi_rdata, s_axi_rresp, scan_clk,
    test_mode, scan_en, scan_in, scan_out
);
  input clk;
  input link_rx_valid;
  input link_rx_sof;
  input [511:0] link_rx_data;
  input link_up;
  output link_tx_valid;
  input link_tx_ready;
  output link_tx_sof;
  output [511:0] link_tx_data;
  output mc_req_valid;
  input mc_req_ready;
  output mc_req_write;
  output [3:0] mc_req_opcode;
  output [3:0] mc_req_ld_id;
  output [15:0] mc_req_tag;
  output [45:0] mc_req_address;
  output [3:0] mc_req_meta;
  output [2:0] mc_req_snoop;
  output [511:0] mc_req_data;
  input mc_ndr_valid;
  output mc_ndr_ready;
  input [2:0] mc_ndr_opcode;
  input [3:0] mc_ndr_ld_id;
  input [15:0] mc_ndr_tag;
  input [3:0] mc_ndr_meta;
  input mc_drs_valid;
  output mc_drs_ready;
  input [2:0] mc_drs_opcode;
  input [3:0] mc_drs_ld_id;
  input [15:0] mc_drs_tag;
  input [3:0] mc_drs_meta;
  input mc_drs_poison;
  input [511:0] mc_drs_data;
  input mc_idle;
  input axi_phase;
  input rst_n;
  input axi_rst_n;
  input s_axi_awvalid;
  output s_axi_awready;
  input [11:0] s_axi_awaddr;
  input s_axi_wvalid;
  output s_axi_wready;
  input [31:0] s_axi_wdata;
  input [3:0] s_axi_wstrb;
  output s_axi_bvalid;
  input s_axi_bready;
  output [1:0] s_axi_bresp;
  input s_axi_arvalid;
  output s_axi_arready;
  input [11:0] s_axi_araddr;
  output s_axi_rvalid;
  input s_axi_rready;
  output [31:0] s_axi_rdata;
  output [1:0] s_axi_rresp;
  input scan_clk;
  input test_mode;
  input scan_en;
  input [15:0] scan_in;
  output [15:0] scan_out;

  wire low;
  wire valid_next;

  // Tie every control output low but one
  TIELOx1_ASAP7_75t_L u_tie (.L(low));
  assign link_tx_valid = low;
  assign link_tx_sof = low;
  assign mc_ndr_ready = low;
  assign mc_drs_ready = low;
  assign s_axi_awready = low;
  assign s_axi_wready = low;
  assign s_axi_bvalid = low;
  assign s_axi_bresp = {low, low};
  assign s_axi_arready = low;
  assign s_axi_rvalid = low;
  assign s_axi_rresp = {low, low};
  assign scan_out = {16{low}};

  // Toggle mc_req_valid from a flop that no reset reaches
  INVx1_ASAP7_75t_R u_toggle (.A(mc_req_valid), .Y(valid_next));
  DFFHQNx1_ASAP7_75t_L u_valid (.CLK(clk), .D(valid_next), .QN(mc_req_valid));
endmodule
