module frx_column
  import frx_gf_pkg::*;
#(
  parameter int FORNEY_UNITS = 3
) (
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  scan_en,
  input  logic                                  advance,
  input  logic                                  in_valid,
  input  logic                                  in_first,
  input  logic                                  in_last,
  input  logic                                  in_lost,
  input  logic [15:0]                           in_seq,
  input  logic [9:0][7:0]                       in_symbol,
  input  logic [2:0][7:0]                       lambda,
  input  logic [FORNEY_UNITS-1:0][3:0][7:0]     coef,
  input  logic [FORNEY_UNITS-1:0]               unit_used,
  input  logic [FORNEY_UNITS-1:0][2:0]          unit_plane,
  output logic                                  out_valid,
  output logic                                  out_first,
  output logic                                  out_last,
  output logic                                  out_lost,
  output logic [15:0]                           out_seq,
  output logic [5:0][7:0]                       out_lane
);

  typedef struct packed {
    logic first;
    logic last;
    logic lost;
    logic [15:0] seq;
  } tag_t;

  // stage clock enable; reset opens it so the valid bits clear even while the egress stalls
  logic stage_enable;

  assign stage_enable = advance | rst;

  // gather
  logic gather_clk;
  logic gather_valid;
  tag_t gather_tag;
  logic [9:0][7:0] gather_symbol;

  frx_icg gather_gate (
    .clk(clk),
    .enable(stage_enable),
    .test_enable(scan_en),
    .gated_clk(gather_clk)
  );

  always_ff @(posedge gather_clk) begin
    if (rst)
      gather_valid <= 1'b0;
    else
      gather_valid <= in_valid;
    gather_tag <= {in_first, in_last, in_lost, in_seq};
    gather_symbol <= in_symbol;
  end

  // syndromes
  logic [3:0][7:0] syndrome_next;

  for (genvar j = 0; j < 4; j++) begin : gen_syndrome
    logic [9:0][7:0] term;

    for (genvar p = 0; p < 10; p++) begin : gen_term
      assign term[p] = gf_mul_alpha(gather_symbol[p], (9 - p) * j);
    end

    assign syndrome_next[j] = term[0] ^ term[1] ^ term[2] ^ term[3] ^ term[4]
                            ^ term[5] ^ term[6] ^ term[7] ^ term[8] ^ term[9];
  end

  logic syndrome_clk;
  logic syndrome_valid;
  tag_t syndrome_tag;
  logic [5:0][7:0] syndrome_data;
  logic [3:0][7:0] syndrome;

  frx_icg syndrome_gate (
    .clk(clk),
    .enable(stage_enable),
    .test_enable(scan_en),
    .gated_clk(syndrome_clk)
  );

  always_ff @(posedge syndrome_clk) begin
    if (rst)
      syndrome_valid <= 1'b0;
    else
      syndrome_valid <= gather_valid;
    syndrome_tag <= gather_tag;
    syndrome_data <= gather_symbol[5:0];
    syndrome <= syndrome_next;
  end

  // locator copy, loaded with the first beat of a cell
  logic lambda_clk;
  logic [2:0][7:0] cell_lambda;

  frx_icg lambda_gate (
    .clk(clk),
    .enable(advance & gather_valid & gather_tag.first),
    .test_enable(scan_en),
    .gated_clk(lambda_clk)
  );

  always_ff @(posedge lambda_clk) begin
    cell_lambda <= lambda;
  end

  // errata evaluator
  logic [3:0][7:0] omega_next;

  always_comb begin
    omega_next[0] = syndrome[0];
    omega_next[1] = syndrome[1] ^ gf_mul(syndrome[0], cell_lambda[0]);
    omega_next[2] = syndrome[2] ^ gf_mul(syndrome[1], cell_lambda[0]) ^ gf_mul(syndrome[0], cell_lambda[1]);
    omega_next[3] = syndrome[3] ^ gf_mul(syndrome[2], cell_lambda[0]) ^ gf_mul(syndrome[1], cell_lambda[1])
                  ^ gf_mul(syndrome[0], cell_lambda[2]);
  end

  logic evaluator_clk;
  logic evaluator_valid;
  tag_t evaluator_tag;
  logic [5:0][7:0] evaluator_data;
  logic [3:0][7:0] omega;

  frx_icg evaluator_gate (
    .clk(clk),
    .enable(stage_enable),
    .test_enable(scan_en),
    .gated_clk(evaluator_clk)
  );

  always_ff @(posedge evaluator_clk) begin
    if (rst)
      evaluator_valid <= 1'b0;
    else
      evaluator_valid <= syndrome_valid;
    evaluator_tag <= syndrome_tag;
    evaluator_data <= syndrome_data;
    omega <= omega_next;
  end

  // coefficient copy
  logic coef_clk;
  logic [FORNEY_UNITS-1:0][3:0][7:0] cell_coef;

  frx_icg coef_gate (
    .clk(clk),
    .enable(advance & syndrome_valid & syndrome_tag.first),
    .test_enable(scan_en),
    .gated_clk(coef_clk)
  );

  always_ff @(posedge coef_clk) begin
    cell_coef <= coef;
  end

  // forney values
  logic [FORNEY_UNITS-1:0][7:0] value_next;

  for (genvar k = 0; k < FORNEY_UNITS; k++) begin : gen_unit
    assign value_next[k] = gf_mul(omega[0], cell_coef[k][0]) ^ gf_mul(omega[1], cell_coef[k][1])
                         ^ gf_mul(omega[2], cell_coef[k][2]) ^ gf_mul(omega[3], cell_coef[k][3]);
  end

  logic forney_clk;
  logic forney_valid;
  tag_t forney_tag;
  logic [5:0][7:0] forney_data;
  logic [FORNEY_UNITS-1:0][7:0] value;

  frx_icg forney_gate (
    .clk(clk),
    .enable(stage_enable),
    .test_enable(scan_en),
    .gated_clk(forney_clk)
  );

  always_ff @(posedge forney_clk) begin
    if (rst)
      forney_valid <= 1'b0;
    else
      forney_valid <= evaluator_valid;
    forney_tag <= evaluator_tag;
    forney_data <= evaluator_data;
    value <= value_next;
  end

  // unit assignment copy
  logic unit_clk;
  logic [FORNEY_UNITS-1:0] cell_unit_used;
  logic [FORNEY_UNITS-1:0][2:0] cell_unit_plane;

  frx_icg unit_gate (
    .clk(clk),
    .enable(advance & evaluator_valid & evaluator_tag.first),
    .test_enable(scan_en),
    .gated_clk(unit_clk)
  );

  always_ff @(posedge unit_clk) begin
    cell_unit_used <= unit_used;
    cell_unit_plane <= unit_plane;
  end

  // lane steering; an erased plane arrives as zero, so its own byte can be merged with an OR
  logic [5:0][7:0] lane_next;

  always_comb begin
    for (int lane = 0; lane < 6; lane++) begin
      lane_next[lane] = forney_data[lane];
      for (int k = 0; k < FORNEY_UNITS; k++) begin
        if (cell_unit_used[k] && cell_unit_plane[k] == 3'(lane))
          lane_next[lane] = lane_next[lane] | value[k];
      end
      if (forney_tag.lost)
        lane_next[lane] = 8'h00;
    end
  end

  logic steering_clk;

  frx_icg steering_gate (
    .clk(clk),
    .enable(stage_enable),
    .test_enable(scan_en),
    .gated_clk(steering_clk)
  );

  always_ff @(posedge steering_clk) begin
    if (rst)
      out_valid <= 1'b0;
    else
      out_valid <= forney_valid;
    {out_first, out_last, out_lost, out_seq} <= forney_tag;
    out_lane <= lane_next;
  end

endmodule
