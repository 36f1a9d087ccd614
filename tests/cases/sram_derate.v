// The block's ports with one SRAM, each timed input driven by its own register.
module burbot_dbf (
  core_clk, axi_clk, core_rst_n, axi_rst_n,
  smp_in_data, smp_in_sof, smp_in_frame, smp_in_valid, smp_in_ready,
  prm_in_data, prm_in_valid, prm_in_ready,
  flt_out_data, flt_out_layer, flt_out_kind, flt_out_mbx, flt_out_mby, flt_out_frame, flt_out_valid, flt_out_ready,
  s_axi_awaddr, s_axi_awvalid, s_axi_awready, s_axi_wdata, s_axi_wstrb, s_axi_wvalid, s_axi_wready,
  s_axi_bresp, s_axi_bvalid, s_axi_bready, s_axi_araddr, s_axi_arvalid, s_axi_arready,
  s_axi_rdata, s_axi_rresp, s_axi_rvalid, s_axi_rready,
  scan_en, test_mode, scan_in, scan_out
);
  input core_clk;
  input axi_clk;
  input core_rst_n;
  input axi_rst_n;
  input [511:0] smp_in_data;
  input smp_in_sof;
  input [7:0] smp_in_frame;
  input smp_in_valid;
  output smp_in_ready;
  input [127:0] prm_in_data;
  input prm_in_valid;
  output prm_in_ready;
  output [511:0] flt_out_data;
  output flt_out_layer;
  output [2:0] flt_out_kind;
  output [7:0] flt_out_mbx;
  output [7:0] flt_out_mby;
  output [7:0] flt_out_frame;
  output flt_out_valid;
  input flt_out_ready;
  input [11:0] s_axi_awaddr;
  input s_axi_awvalid;
  output s_axi_awready;
  input [31:0] s_axi_wdata;
  input [3:0] s_axi_wstrb;
  input s_axi_wvalid;
  output s_axi_wready;
  output [1:0] s_axi_bresp;
  output s_axi_bvalid;
  input s_axi_bready;
  input [11:0] s_axi_araddr;
  input s_axi_arvalid;
  output s_axi_arready;
  output [31:0] s_axi_rdata;
  output [1:0] s_axi_rresp;
  output s_axi_rvalid;
  input s_axi_rready;
  input scan_en;
  input test_mode;
  input [31:0] scan_in;
  output [31:0] scan_out;

  wire ce;
  wire we;
  wire [7:0] address;
  wire [63:0] write_data;
  wire [63:0] read_data;

  DFFHQNx1_ASAP7_75t_L ce_q (.CLK(core_clk), .D(prm_in_valid), .QN(ce));
  DFFHQNx1_ASAP7_75t_L we_q (.CLK(core_clk), .D(prm_in_data[0]), .QN(we));
  DFFHQNx1_ASAP7_75t_L addr_q (.CLK(core_clk), .D(prm_in_data[1]), .QN(address[0]));
  DFFHQNx1_ASAP7_75t_L wdata_q (.CLK(core_clk), .D(smp_in_data[0]), .QN(write_data[0]));
  fakeram_256x64 sram (.clk(core_clk), .ce_in(ce), .we_in(we), .addr_in(address), .wd_in(write_data), .rd_out(read_data));
endmodule
