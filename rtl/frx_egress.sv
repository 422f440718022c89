module frx_egress (
  input  logic         clk,
  input  logic         rst,
  input  logic         in_valid,
  input  logic [191:0] in_data,
  input  logic [15:0]  in_seq,
  input  logic         in_lost,
  input  logic         in_last,
  output logic         advance,
  output logic [191:0] eg_data,
  output logic [15:0]  eg_seq,
  output logic         eg_lost,
  output logic         eg_last,
  output logic         eg_valid,
  input  logic         eg_ready
);

  logic         skid_empty;
  logic         skid_valid;
  logic [191:0] skid_data;
  logic [15:0]  skid_seq;
  logic         skid_lost;
  logic         skid_last;
  logic         push;
  logic         egress_free;
  logic         egress_load;
  logic         skid_load;
  logic         skid_next;

  // the steering register holds its beat while advance is low, so a beat is pushed only with advance
  assign push = advance & in_valid;
  assign egress_free = !eg_valid | eg_ready;
  assign egress_load = egress_free & (skid_valid | push);
  assign skid_load = !egress_free & push;
  assign skid_next = skid_load | (skid_valid & !egress_free);
  assign skid_valid = !skid_empty;
  assign advance = skid_empty;

  // egress register
  always_ff @(posedge clk) begin
    if (rst) begin
      eg_valid <= 1'b0;
    end else if (egress_free) begin
      eg_valid <= skid_valid | push;
    end
  end

  // the flags are reset so that no control output is unknown after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      eg_lost <= 1'b0;
      eg_last <= 1'b0;
    end else if (egress_load) begin
      eg_lost <= skid_valid ? skid_lost : in_lost;
      eg_last <= skid_valid ? skid_last : in_last;
    end
  end

  always_ff @(posedge clk) begin
    if (egress_load) begin
      eg_data <= skid_valid ? skid_data : in_data;
      eg_seq <= skid_valid ? skid_seq : in_seq;
    end
  end

  // skid register, its empty flag is advance itself
  always_ff @(posedge clk) begin
    if (rst) begin
      skid_empty <= 1'b1;
    end else begin
      skid_empty <= !skid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_data <= in_data;
      skid_seq <= in_seq;
      skid_lost <= in_lost;
      skid_last <= in_last;
    end
  end

endmodule
