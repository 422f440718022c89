// The functional enable is left out, so that a stage clock gate passes the clock in shift only through its
// test pin and a gate whose SE misses scan_en stops its flops.
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic ENA,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

// the stronger gate that the tree stage puts in where it takes out the buffer below a late gate
module ICGx3_ASAP7_75t_L (
  input  logic CLK,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic ENA,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

// the memory clock gates, sized by the tree stage for the slew at the memory pins
module ICGx5_ASAP7_75t_L (
  input  logic CLK,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic ENA,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
