`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;

  logic        clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  /* verilator lint_off PINMISSING */
  frx dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(1'b1),
    .axi_rst_n(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
  /* verilator lint_on PINMISSING */

  `include "flops.svh"

  // chains from the order file: flop indices in shift order, chain after chain
  int          length [CHAINS];
  bit          on_axi_clock [CHAINS];
  int          first [CHAINS];
  int          order [FLOPS];
  int          longest = 0;

  // expected QN at each chain position, and how many positions the shift has filled so far
  bit          expected [FLOPS];
  int          filled [CHAINS];
  logic [31:0] pattern [CHAINS];
  int          output_misses [CHAINS];
  int          flop_misses [CHAINS];
  int          first_cycle [CHAINS];
  int          first_position [CHAINS];
  int          cycle = 0;

  task automatic read_chains();
    string path;
    int file;
    int count;
    int index;
    int listed = 0;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains= file given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    if ($fscanf(file, "%d", count) != 1 || count != CHAINS) begin
      $fatal(1, "%s does not hold %0d chains", path, CHAINS);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      int axi;
      if ($fscanf(file, "%d %d %d", index, axi, length[chain]) != 3 || index != chain) begin
        $fatal(1, "%s: chain %0d has no header", path, chain);
      end
      if (length[chain] < 1 || listed + length[chain] > FLOPS) begin
        $fatal(1, "%s: chain %0d length %0d does not fit %0d flops", path, chain, length[chain], FLOPS);
      end
      on_axi_clock[chain] = axi != 0;
      first[chain] = listed;
      for (int position = 0; position < length[chain]; position++) begin
        if ($fscanf(file, "%d", order[listed]) != 1 || order[listed] < 0 || order[listed] >= FLOPS) begin
          $fatal(1, "%s: chain %0d position %0d is not a flop index", path, chain, position);
        end
        listed++;
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end
    if ($fscanf(file, "%d", index) == 1) begin
      $fatal(1, "%s holds more than %0d chains", path, CHAINS);
    end
    $fclose(file);
  endtask

  function automatic logic [31:0] next_pattern(logic [31:0] state);
    logic [31:0] value = state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  function automatic void miss(int chain, int position);
    if (output_misses[chain] + flop_misses[chain] == 0) begin
      first_cycle[chain] = cycle;
      first_position[chain] = position;
    end
  endfunction

  // One shift cycle at 250 MHz on the selected clocks. Every stage drives QN, so a stage takes the inverse
  // of the value held ahead of it.
  task automatic shift(bit core, bit register);
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = next_pattern(pattern[chain]);
      scan_in[chain] = pattern[chain][0];
    end
    #1;
    clk = core;
    axi_clk = register;
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (on_axi_clock[chain] ? register : core) begin
        for (int position = length[chain] - 1; position > 0; position--) begin
          expected[first[chain] + position] = !expected[first[chain] + position - 1];
        end
        expected[first[chain]] = !scan_in[chain];
        filled[chain] = filled[chain] < length[chain] ? filled[chain] + 1 : filled[chain];
      end
    end
    #1;
    clk = 1'b0;
    axi_clk = 1'b0;
    #1;
    cycle++;
    compare();
  endtask

  task automatic compare();
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < filled[chain]; position++) begin
        if (observed[order[first[chain] + position]] != expected[first[chain] + position]) begin
          miss(chain, position);
          flop_misses[chain]++;
        end
      end
      if (filled[chain] == length[chain] && scan_out[chain] != expected[first[chain] + length[chain] - 1]) begin
        miss(chain, length[chain]);
        output_misses[chain]++;
      end
    end
  endtask

  initial begin
    int failed;

    failed = 0;
    read_chains();
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = 32'h9e3779b9 ^ (32'(chain) * 32'h01000193);
      filled[chain] = 0;
      output_misses[chain] = 0;
      flop_misses[chain] = 0;
    end

    // flush on both clocks, then each clock alone, which must move only its own chains
    repeat (longest + 16) shift(1'b1, 1'b1);
    repeat (16) shift(1'b1, 1'b0);
    repeat (16) shift(1'b0, 1'b1);
    repeat (16) shift(1'b1, 1'b1);

    for (int chain = 0; chain < CHAINS; chain++) begin
      string label;
      label = $sformatf("chain %2d  %s  %4d flops  %s", chain, on_axi_clock[chain] ? "axi_clk " : "core_clk",
                        length[chain], length[chain] % 2 == 1 ? "inverting    " : "non-inverting");
      if (output_misses[chain] + flop_misses[chain] == 0) begin
        $display("%s  pass", label);
      end else begin
        $display("%s  FAIL  %0d scan_out misses, %0d flop misses, first in cycle %0d at %s", label,
                 output_misses[chain], flop_misses[chain], first_cycle[chain],
                 first_position[chain] == length[chain] ? "scan_out" : $sformatf("position %0d (%s)",
                 first_position[chain], FLOP_NAME[order[first[chain] + first_position[chain]]]));
        failed++;
      end
    end

    $display("chains: %0d passed, %0d failed", CHAINS - failed, failed);
    if (failed == 0) begin
      $display("SCAN SHIFT PASS  %0d chains, %0d flops, %0d shift cycles", CHAINS, FLOPS, cycle);
      $finish;
    end else begin
      $display("SCAN SHIFT FAIL  %0d of %0d chains", failed, CHAINS);
      $fatal(1, "scan shift failed");
    end
  end

endmodule
