`timescale 1ns/1ps

// the bench plays the deskew control and the plane read registers: it starts the locator,
// issues the first read of a cell while the result is held, takes the result 0 to 2 advance
// edges later, and feeds the beats from the next advance edge on; advance stalls at random
module tb_column;

  parameter int FORNEY_UNITS = 4;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic advance = 1'b0;

  always #0.5 clk = ~clk;

  // locator
  logic start = 1'b0;
  logic [9:0] erased = '0;
  logic ready;
  logic result_valid;
  logic result_lost;
  logic take;
  logic [2:0][7:0] lambda;
  logic [FORNEY_UNITS-1:0][3:0][7:0] coef;
  logic [FORNEY_UNITS-1:0] unit_used;
  logic [FORNEY_UNITS-1:0][2:0] unit_plane;

  frx_locator #(.FORNEY_UNITS(FORNEY_UNITS)) locator (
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

  // columns
  logic in_valid = 1'b0;
  logic in_first = 1'b0;
  logic in_last = 1'b0;
  logic in_lost = 1'b0;
  logic [15:0] in_seq = '0;
  logic [9:0][31:0] in_word = '0;
  logic [3:0] out_valid;
  logic [3:0] out_first;
  logic [3:0] out_last;
  logic [3:0] out_lost;
  logic [3:0][15:0] out_seq;
  logic [3:0][5:0][7:0] out_lane;

  logic [3:0][4:0] stage_valid;

  for (genvar j = 0; j < 4; j++) begin : gen_column
    logic [9:0][7:0] symbol;

    assign stage_valid[j] = {column.gather_valid, column.syndrome_valid, column.evaluator_valid,
                             column.forney_valid, column.out_valid};

    for (genvar p = 0; p < 10; p++) begin : gen_plane
      assign symbol[p] = in_word[p][8*j +: 8];
    end

    frx_column #(.FORNEY_UNITS(FORNEY_UNITS)) column (
      .clk(clk),
      .rst(rst),
      .scan_en(1'b0),
      .advance(advance),
      .in_valid(in_valid),
      .in_first(in_first),
      .in_last(in_last),
      .in_lost(in_lost),
      .in_seq(in_seq),
      .in_symbol(symbol),
      .lambda(lambda),
      .coef(coef),
      .unit_used(unit_used),
      .unit_plane(unit_plane),
      .out_valid(out_valid[j]),
      .out_first(out_first[j]),
      .out_last(out_last[j]),
      .out_lost(out_lost[j]),
      .out_seq(out_seq[j]),
      .out_lane(out_lane[j])
    );
  end

  // vectors: {mask, seq, lost, beat, ten input words, six expected lane words}
  localparam int MAX_BEATS = 8 * 512;
  logic [547:0] vectors [0:MAX_BEATS-1];
  int cells;
  int stall_percent;
  int gap_percent;
  int take_delay_max;
  int errors = 0;

  function automatic logic [9:0] cell_mask(input int index);
    cell_mask = vectors[8 * index][545:536];
  endfunction

  function automatic logic [15:0] cell_seq(input int index);
    cell_seq = vectors[8 * index][535:520];
  endfunction

  function automatic logic cell_lost(input int index);
    cell_lost = vectors[8 * index][519:516] != 0;
  endfunction

  // locator start
  int started = 0;
  int taken = 0;
  int issued = 0;
  int since_issue = 8;
  int take_delay = 0;
  logic issue_allowed = 1'b0;
  logic issue;

  // the first read of a cell is issued with a held result; the take follows 0 to 2 advance edges later
  assign issue = result_valid & advance & issue_allowed & (since_issue >= 8) & (issued == taken);
  assign take = (issue & (take_delay == 0)) | (advance & (issued > taken) & (since_issue == take_delay));

  always @(posedge clk) begin
    if (rst) begin
      start <= 1'b0;
    end else begin
      start <= 1'b0;
      if (ready && !start && started < cells && $urandom_range(99, 0) >= gap_percent) begin
        start <= 1'b1;
        erased <= cell_mask(started);
        started <= started + 1;
      end
      if (start && !ready)
        $fatal(1, "bench started the locator while busy");
    end
  end

  // read issue and plane read register model
  int feed_cell = 0;
  int feed_beat = 0;
  logic feed_pending = 1'b0;
  logic [547:0] feed_vector;

  always @(posedge clk) begin
    advance <= !rst && $urandom_range(99, 0) >= stall_percent;
    issue_allowed <= $urandom_range(99, 0) >= gap_percent;
    if (rst) begin
      in_valid <= 1'b0;
    end else if (advance) begin
      if (since_issue < 8)
        since_issue <= since_issue + 1;
      in_valid <= 1'b0;
      if (feed_pending) begin
        feed_vector = vectors[8 * feed_cell + feed_beat];
        in_valid <= 1'b1;
        in_first <= feed_beat == 0;
        in_last <= feed_beat == 7;
        in_lost <= cell_lost(feed_cell);
        in_seq <= cell_seq(feed_cell);
        in_word <= feed_vector[511:192];
        feed_beat <= feed_beat + 1;
        if (feed_beat == 7)
          feed_pending <= 1'b0;
      end
      if (issue) begin
        feed_cell <= issued;
        feed_beat <= 0;
        feed_pending <= 1'b1;
        issued <= issued + 1;
        since_issue <= 1;
      end
      if (take) begin
        if (result_lost !== cell_lost(taken)) begin
          errors++;
          $display("FAIL cell %0d result_lost %b", taken, result_lost);
        end
        taken <= taken + 1;
        take_delay <= $urandom_range(take_delay_max, 0);
      end
    end
  end

  // output check on advance edges
  int out_beat = 0;
  logic [3:0] held_valid;
  logic [3:0][5:0][7:0] held_lane;
  logic [3:0][15:0] held_seq;
  logic check_hold = 1'b0;
  logic [547:0] out_vector;
  logic [47:0] want_lane;
  int out_cell;
  int out_index;

  always @(posedge clk) begin
    check_hold <= !advance && !rst;
    held_valid <= out_valid;
    held_lane <= out_lane;
    held_seq <= out_seq;
    if (!rst && advance && out_valid != 4'b0000) begin
      out_cell = out_beat / 8;
      out_index = out_beat % 8;
      out_vector = vectors[out_beat];
      if (out_valid != 4'b1111) begin
        errors++;
        $display("FAIL beat %0d column valid bits differ %b", out_beat, out_valid);
      end
      if (out_beat >= 8 * cells) begin
        errors++;
        $display("FAIL extra beat");
      end
      for (int j = 0; j < 4; j++) begin
        for (int lane = 0; lane < 6; lane++)
          want_lane[8*lane +: 8] = out_vector[32*lane + 8*j +: 8];
        if (out_lane[j] !== want_lane || out_first[j] !== (out_index == 0) || out_last[j] !== (out_index == 7)
            || out_lost[j] !== cell_lost(out_cell) || out_seq[j] !== cell_seq(out_cell)) begin
          errors++;
          if (errors < 20)
            $display("FAIL cell %0d mask %03x beat %0d column %0d lanes %h want %h first %b last %b lost %b seq %h",
                     out_cell, cell_mask(out_cell), out_index, j, out_lane[j], want_lane, out_first[j],
                     out_last[j], out_lost[j], out_seq[j]);
        end
      end
      out_beat <= out_beat + 1;
    end
  end

  // outputs hold across a stalled edge
  always @(negedge clk) begin
    if (check_hold && (out_valid !== held_valid || out_lane !== held_lane || out_seq !== held_seq)) begin
      errors++;
      $display("FAIL output moved on an edge without advance at %t", $time);
    end
  end

  // worked case: planes 1, 4 and 7 erased, payload byte 0 of planes 0..5 is 11 22 33 44 55 66
  int worked_seen = 0;

  always @(posedge clk) begin
    if (gen_column[0].column.evaluator_valid && gen_column[0].column.evaluator_tag.first
        && gen_column[0].column.evaluator_tag.seq == 16'h1234 && worked_seen == 0) begin
      worked_seen <= 1;
      $display("worked case omega %h lambda %h", gen_column[0].column.omega, gen_column[0].column.cell_lambda);
      if (gen_column[0].column.omega !== 32'h003e699e || gen_column[0].column.cell_lambda !== 24'h267339) begin
        errors++;
        $display("FAIL worked case evaluator");
      end
    end
    if (gen_column[0].column.forney_valid && gen_column[0].column.forney_tag.first
        && gen_column[0].column.forney_tag.seq == 16'h1234 && worked_seen == 1) begin
      worked_seen <= 2;
      $display("worked case units %h %h", gen_column[0].column.value[0], gen_column[0].column.value[1]);
      if (gen_column[0].column.value[0] !== 8'h22 || gen_column[0].column.value[1] !== 8'h55) begin
        errors++;
        $display("FAIL worked case units");
      end
    end
  end

  initial begin
    string path;
    int seed;
    int cycles;
    if (!$value$plusargs("vectors=%s", path))
      $fatal(1, "no +vectors");
    if (!$value$plusargs("cells=%d", cells))
      $fatal(1, "no +cells");
    if (!$value$plusargs("stall=%d", stall_percent))
      stall_percent = 30;
    if (!$value$plusargs("gap=%d", gap_percent))
      gap_percent = 10;
    if (!$value$plusargs("take_delay=%d", take_delay_max))
      take_delay_max = 2;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    if (8 * cells > MAX_BEATS)
      $fatal(1, "more than %0d beats", MAX_BEATS);
    $readmemh(path, vectors, 0, 8 * cells - 1);
    if (vectors[8 * cells - 1] === 'x)
      $fatal(1, "vector file %s shorter than %0d cells", path, cells);
    // advance is held low through reset, so the stage valid bits clear only if reset opens the gates
    repeat (4) @(negedge clk);
    rst = 1'b0;
    if (stage_valid !== '0) begin
      errors++;
      $display("FAIL stage valid bits not cleared by reset: %b", stage_valid);
    end
    cycles = 0;
    while (out_beat < 8 * cells && cycles < 200 * cells) begin
      @(negedge clk);
      cycles++;
    end
    repeat (20) @(negedge clk);
    $display("column FORNEY_UNITS=%0d: %0d cells, %0d beats out, %0d cycles, stall %0d%%, %0d errors",
             FORNEY_UNITS, cells, out_beat, cycles, stall_percent, errors);
    if (errors != 0 || out_beat != 8 * cells || worked_seen != 2)
      $fatal(1, "column test failed");
    $display("PASS");
    $finish;
  end

endmodule
