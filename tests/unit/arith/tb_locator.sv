`timescale 1ns/1ps

module tb_locator;

  parameter int FORNEY_UNITS = 4;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic start = 1'b0;
  logic take = 1'b0;
  logic [9:0] erased = '0;
  logic ready;
  logic result_valid;
  logic result_lost;
  logic [2:0][7:0] lambda;
  logic [FORNEY_UNITS-1:0][3:0][7:0] coef;
  logic [FORNEY_UNITS-1:0] unit_used;
  logic [FORNEY_UNITS-1:0][2:0] unit_plane;

  frx_locator #(.FORNEY_UNITS(FORNEY_UNITS)) dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .start(start),
    .erased(erased),
    .ready(ready),
    .result_valid(result_valid),
    .result_lost(result_lost),
    .take(take),
    .lambda(lambda),
    .coef(coef),
    .unit_used(unit_used),
    .unit_plane(unit_plane)
  );

  always #0.5 clk = ~clk;

  logic [199:0] vectors [0:1023];
  int errors = 0;
  int checked = 0;
  int order [0:1023];

  task automatic expect_equal(input string what, input int mask, input logic [31:0] got, input logic [31:0] want);
    if (got !== want) begin
      errors++;
      if (errors < 20)
        $display("FAIL mask %03x %s got %0h want %0h", mask, what, got, want);
    end
  endtask

  task automatic check_parameters(input int mask);
    logic [199:0] vector;
    vector = vectors[mask];
    expect_equal("lambda1", mask, lambda[0], vector[167:160]);
    expect_equal("lambda2", mask, lambda[1], vector[175:168]);
    expect_equal("lambda3", mask, lambda[2], vector[183:176]);
    for (int k = 0; k < FORNEY_UNITS; k++) begin
      logic [39:0] unit;
      unit = vector[40*k +: 40];
      expect_equal($sformatf("used%0d", k), mask, unit_used[k], unit[39:36]);
      if (unit[39:36] != 0) begin
        expect_equal($sformatf("plane%0d", k), mask, unit_plane[k], unit[35:32]);
        expect_equal($sformatf("coef%0d", k), mask, coef[k], unit[31:0]);
      end
    end
    checked++;
  endtask

  initial begin
    string path;
    int hold;
    int latency;
    int seed;
    logic [2:0][7:0] held_lambda;
    logic [FORNEY_UNITS-1:0][3:0][7:0] held_coef;

    if (!$value$plusargs("vectors=%s", path))
      $fatal(1, "no +vectors");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    $readmemh(path, vectors);
    if (vectors[1023] === 'x)
      $fatal(1, "vector file %s incomplete", path);
    for (int i = 0; i < 1024; i++)
      order[i] = i;
    void'($urandom(seed));
    for (int i = 1023; i > 0; i--) begin
      int j;
      int swap;
      j = $urandom_range(i, 0);
      swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end

    repeat (3) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);

    for (int i = 0; i < 1024; i++) begin
      int mask;
      mask = order[i];
      if (vectors[mask][199:188] != mask)
        $fatal(1, "vector %0d out of order", mask);
      while (!ready)
        @(negedge clk);
      held_lambda = lambda;
      held_coef = coef;
      start = 1'b1;
      erased = mask[9:0];
      @(negedge clk);
      start = 1'b0;
      erased = $urandom;
      latency = 1;
      while (!result_valid) begin
        if (ready) begin
          errors++;
          $display("FAIL mask %03x ready while busy", mask);
        end
        @(negedge clk);
        latency++;
      end
      expect_equal("latency", mask, latency, 3);
      expect_equal("lost", mask, result_lost, vectors[mask][187:184] != 0);
      hold = $urandom_range(3, 0);
      repeat (hold) begin
        @(negedge clk);
        if (!result_valid || ready || lambda !== held_lambda || coef !== held_coef) begin
          errors++;
          $display("FAIL mask %03x result or parameters moved before take", mask);
        end
      end
      take = 1'b1;
      @(negedge clk);
      take = 1'b0;
      if (result_valid) begin
        errors++;
        $display("FAIL mask %03x result_valid after take", mask);
      end
      check_parameters(mask);
    end

    $display("locator FORNEY_UNITS=%0d: %0d masks checked, %0d errors", FORNEY_UNITS, checked, errors);
    if (errors != 0 || checked != 1024)
      $fatal(1, "locator test failed");
    $display("PASS");
    $finish;
  end

endmodule
