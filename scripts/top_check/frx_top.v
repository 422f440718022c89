module frx_top (
  clk,
  axi_clk,
  rst_n,
  axi_rst_n,
  pl0_data,
  pl0_valid,
  pl0_sos,
  pl1_data,
  pl1_valid,
  pl1_sos,
  pl2_data,
  pl2_valid,
  pl2_sos,
  pl3_data,
  pl3_valid,
  pl3_sos,
  pl4_data,
  pl4_valid,
  pl4_sos,
  pl5_data,
  pl5_valid,
  pl5_sos,
  pl6_data,
  pl6_valid,
  pl6_sos,
  pl7_data,
  pl7_valid,
  pl7_sos,
  pl8_data,
  pl8_valid,
  pl8_sos,
  pl9_data,
  pl9_valid,
  pl9_sos,
  eg_data,
  eg_seq,
  eg_lost,
  eg_last,
  eg_valid,
  eg_ready,
  s_axi_awvalid,
  s_axi_awready,
  s_axi_awaddr,
  s_axi_wvalid,
  s_axi_wready,
  s_axi_wdata,
  s_axi_wstrb,
  s_axi_bvalid,
  s_axi_bready,
  s_axi_bresp,
  s_axi_arvalid,
  s_axi_arready,
  s_axi_araddr,
  s_axi_rvalid,
  s_axi_rready,
  s_axi_rdata,
  s_axi_rresp,
  scan_en,
  scan_in,
  scan_out
);
  input clk;
  input axi_clk;
  input rst_n;
  input axi_rst_n;
  input [31:0] pl0_data;
  input pl0_valid;
  input pl0_sos;
  input [31:0] pl1_data;
  input pl1_valid;
  input pl1_sos;
  input [31:0] pl2_data;
  input pl2_valid;
  input pl2_sos;
  input [31:0] pl3_data;
  input pl3_valid;
  input pl3_sos;
  input [31:0] pl4_data;
  input pl4_valid;
  input pl4_sos;
  input [31:0] pl5_data;
  input pl5_valid;
  input pl5_sos;
  input [31:0] pl6_data;
  input pl6_valid;
  input pl6_sos;
  input [31:0] pl7_data;
  input pl7_valid;
  input pl7_sos;
  input [31:0] pl8_data;
  input pl8_valid;
  input pl8_sos;
  input [31:0] pl9_data;
  input pl9_valid;
  input pl9_sos;
  output [191:0] eg_data;
  output [15:0] eg_seq;
  output eg_lost;
  output eg_last;
  output eg_valid;
  input eg_ready;
  input s_axi_awvalid;
  output s_axi_awready;
  input [7:0] s_axi_awaddr;
  input s_axi_wvalid;
  output s_axi_wready;
  input [31:0] s_axi_wdata;
  input [3:0] s_axi_wstrb;
  output s_axi_bvalid;
  input s_axi_bready;
  output [1:0] s_axi_bresp;
  input s_axi_arvalid;
  output s_axi_arready;
  input [7:0] s_axi_araddr;
  output s_axi_rvalid;
  input s_axi_rready;
  output [31:0] s_axi_rdata;
  output [1:0] s_axi_rresp;
  input scan_en;
  input [15:0] scan_in;
  output [15:0] scan_out;

  frx u_frx (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .pl0_data(pl0_data),
    .pl0_valid(pl0_valid),
    .pl0_sos(pl0_sos),
    .pl1_data(pl1_data),
    .pl1_valid(pl1_valid),
    .pl1_sos(pl1_sos),
    .pl2_data(pl2_data),
    .pl2_valid(pl2_valid),
    .pl2_sos(pl2_sos),
    .pl3_data(pl3_data),
    .pl3_valid(pl3_valid),
    .pl3_sos(pl3_sos),
    .pl4_data(pl4_data),
    .pl4_valid(pl4_valid),
    .pl4_sos(pl4_sos),
    .pl5_data(pl5_data),
    .pl5_valid(pl5_valid),
    .pl5_sos(pl5_sos),
    .pl6_data(pl6_data),
    .pl6_valid(pl6_valid),
    .pl6_sos(pl6_sos),
    .pl7_data(pl7_data),
    .pl7_valid(pl7_valid),
    .pl7_sos(pl7_sos),
    .pl8_data(pl8_data),
    .pl8_valid(pl8_valid),
    .pl8_sos(pl8_sos),
    .pl9_data(pl9_data),
    .pl9_valid(pl9_valid),
    .pl9_sos(pl9_sos),
    .eg_data(eg_data),
    .eg_seq(eg_seq),
    .eg_lost(eg_lost),
    .eg_last(eg_last),
    .eg_valid(eg_valid),
    .eg_ready(eg_ready),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
endmodule
