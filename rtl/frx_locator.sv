module frx_locator
  import frx_gf_pkg::*;
#(
  parameter int FORNEY_UNITS = 3
) (
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  scan_en,
  input  logic                                  start,
  input  logic [9:0]                            erased,
  output logic                                  ready,
  output logic                                  result_valid,
  output logic                                  result_lost,
  input  logic                                  take,
  output logic [2:0][7:0]                       lambda,
  output logic [FORNEY_UNITS-1:0][3:0][7:0]     coef,
  output logic [FORNEY_UNITS-1:0]               unit_used,
  output logic [FORNEY_UNITS-1:0][2:0]          unit_plane
);

  logic busy;
  logic mask_valid;
  logic group_valid;
  logic accept;
  logic [9:0] mask;

  assign accept = start & ready;
  assign ready = ~busy;

  // occupancy
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      mask_valid <= 1'b0;
      group_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      mask_valid <= accept;
      group_valid <= mask_valid;
      if (accept)
        busy <= 1'b1;
      else if (take)
        busy <= 1'b0;
      if (group_valid)
        result_valid <= 1'b1;
      else if (take)
        result_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept)
      mask <= erased;
  end

  // counts and lost decision
  logic [3:0] erased_count;
  logic [2:0] data_count;
  logic lost_next;

  always_comb begin
    erased_count = 4'd0;
    for (int p = 0; p < 10; p++)
      erased_count = erased_count + {3'd0, mask[p]};
    data_count = 3'd0;
    for (int p = 0; p < 6; p++)
      data_count = data_count + {2'd0, mask[p]};
  end

  assign lost_next = (erased_count > 4'd4) || (data_count > 3'(FORNEY_UNITS));

  // unit assignment in plane order
  logic [5:0][2:0] rank;
  logic [FORNEY_UNITS-1:0][5:0] hit_next;

  always_comb begin
    rank[0] = 3'd0;
    rank[1] = {2'd0, mask[0]};
    rank[2] = rank[1] + {2'd0, mask[1]};
    rank[3] = rank[2] + {2'd0, mask[2]};
    rank[4] = rank[3] + {2'd0, mask[3]};
    rank[5] = rank[4] + {2'd0, mask[4]};
  end

  for (genvar k = 0; k < FORNEY_UNITS; k++) begin : gen_hit
    for (genvar p = 0; p < 6; p++) begin : gen_plane
      assign hit_next[k][p] = mask[p] && (rank[p] == 3'(k));
    end
  end

  // locator coefficients
  logic [2:0][7:0] lambda_next;

  always_comb begin
    lambda_next = '0;
    for (int p = 0; p < 10; p++) begin
      if (mask[p])
        lambda_next[0] = lambda_next[0] ^ gf_alpha_pow(9 - p);
      for (int q = 0; q < 10; q++) begin
        if (q > p && mask[p] && mask[q])
          lambda_next[1] = lambda_next[1] ^ gf_alpha_pow(18 - p - q);
        for (int r = 0; r < 10; r++) begin
          if (r > q && q > p && mask[p] && mask[q] && mask[r])
            lambda_next[2] = lambda_next[2] ^ gf_alpha_pow(27 - p - q - r);
        end
      end
    end
  end

  // forney factor groups per data plane. c(k,0) = X / Lambda'(1/X) is a product of constants picked
  // by the other erased planes, so it is formed as a data plane table times a parity plane table
  logic [5:0][7:0] data_group_next;
  logic [5:0][7:0] parity_group_next;

  for (genvar p = 0; p < 6; p++) begin : gen_group
    localparam logic [255:0] DATA_TABLE = forney_data_table(p);
    localparam logic [127:0] PARITY_TABLE = forney_parity_table(p);
    logic [4:0] others;

    if (p == 0) begin : gen_first
      assign others = mask[5:1];
    end else if (p == 5) begin : gen_last
      assign others = mask[4:0];
    end else begin : gen_middle
      assign others = {mask[5:p+1], mask[p-1:0]};
    end

    assign data_group_next[p] = DATA_TABLE[8*others +: 8];
    assign parity_group_next[p] = PARITY_TABLE[8*mask[9:6] +: 8];
  end

  // group register
  logic group_clk;
  logic [5:0][7:0] data_group;
  logic [5:0][7:0] parity_group;
  logic [FORNEY_UNITS-1:0][5:0] group_hit;
  logic [2:0][7:0] group_lambda;
  logic group_lost;

  frx_icg group_gate (
    .clk(clk),
    .enable(mask_valid),
    .test_enable(scan_en),
    .gated_clk(group_clk)
  );

  always_ff @(posedge group_clk) begin
    data_group <= data_group_next;
    parity_group <= parity_group_next;
    group_hit <= hit_next;
    group_lambda <= lambda_next;
    group_lost <= lost_next;
  end

  // result register
  logic result_clk;
  logic [5:0][7:0] denominator;
  logic [FORNEY_UNITS-1:0][5:0] result_hit;
  logic [2:0][7:0] result_lambda;

  frx_icg result_gate (
    .clk(clk),
    .enable(group_valid),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    for (int p = 0; p < 6; p++)
      denominator[p] <= gf_mul(data_group[p], parity_group[p]);
    result_hit <= group_hit;
    result_lambda <= group_lambda;
    result_lost <= group_lost;
  end

  // coefficients per data plane and unit selection
  logic [5:0][3:0][7:0] plane_coef;
  logic [FORNEY_UNITS-1:0][3:0][7:0] coef_next;
  logic [FORNEY_UNITS-1:0][2:0] plane_next;

  for (genvar p = 0; p < 6; p++) begin : gen_plane_coef
    for (genvar m = 0; m < 4; m++) begin : gen_power
      assign plane_coef[p][m] = gf_mul_alpha(denominator[p], -m * (9 - p));
    end
  end

  for (genvar k = 0; k < FORNEY_UNITS; k++) begin : gen_select
    always_comb begin
      coef_next[k] = '0;
      plane_next[k] = '0;
      for (int p = 0; p < 6; p++) begin
        if (result_hit[k][p]) begin
          coef_next[k] = coef_next[k] | plane_coef[p];
          plane_next[k] = plane_next[k] | 3'(p);
        end
      end
    end
  end

  // cell parameter register
  logic parameter_clk;

  frx_icg parameter_gate (
    .clk(clk),
    .enable(take),
    .test_enable(scan_en),
    .gated_clk(parameter_clk)
  );

  always_ff @(posedge parameter_clk) begin
    lambda <= result_lambda;
    coef <= coef_next;
    for (int k = 0; k < FORNEY_UNITS; k++)
      unit_used[k] <= |result_hit[k] & ~result_lost;
    unit_plane <= plane_next;
  end

endmodule
