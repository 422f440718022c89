module frx_sram_2p (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data
);

  logic write_clk;
  logic read_clk;

  // The memory's clock pins draw their energy on every edge, whatever the enables say, so each port's clock
  // is gated by its own access. The enables stay on the pins, which keeps the gated memory cycle for cycle
  // equal to the free-running one.
  frx_icg write_gate (
    .clk(clk),
    .enable(wr_en),
    .test_enable(test_enable),
    .gated_clk(write_clk)
  );

  frx_icg read_gate (
    .clk(clk),
    .enable(rd_en),
    .test_enable(test_enable),
    .gated_clk(read_clk)
  );

  fakeregfile_128x64 u_macro (
    .wclk(write_clk),
    .rclk(read_clk),
    .wen_in(wr_en),
    .ren_in(rd_en),
    .waddr_in(wr_addr),
    .raddr_in(rd_addr),
    .wdata_in(wr_data),
    .wmask_in({64{1'b1}}),
    .rdata_out(rd_data)
  );

endmodule
