module frx_plane_rd (
  input  logic        clk,
  input  logic        advance,
  input  logic        test_enable,
  input  logic        high_half,
  input  logic        erased,
  input  logic [63:0] mem_data,
  output logic [31:0] symbol_data
);

  logic stage_clk;

  frx_icg u_icg (
    .clk(clk),
    .enable(advance),
    .test_enable(test_enable),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (erased) begin
      symbol_data <= '0;
    end else if (high_half) begin
      symbol_data <= mem_data[63:32];
    end else begin
      symbol_data <= mem_data[31:0];
    end
  end

endmodule
