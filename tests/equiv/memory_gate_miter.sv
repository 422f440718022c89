module memory_gate_miter (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic        differ
);

  logic [63:0] frozen_data;
  logic [63:0] gated_data;

  frx_sram_2p_frozen u_frozen (
    .clk(clk),
    .wr_en(wr_en),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .rd_data(frozen_data)
  );

  frx_sram_2p u_gated (
    .clk(clk),
    .test_enable(test_enable),
    .wr_en(wr_en),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .rd_data(gated_data)
  );

  assign differ = frozen_data != gated_data;

endmodule
