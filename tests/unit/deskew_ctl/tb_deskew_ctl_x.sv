`timescale 1ns / 1ps

module tb_deskew_ctl_x;

  localparam int Planes = 10;
  localparam int Slack = 48;

  `include "deskew_ctl_dut.svh"

  // locator with a three-cycle result
  logic loc_busy;
  logic [1:0] loc_count;

  assign loc_ready = !loc_busy;
  assign loc_result_lost = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      loc_busy <= 1'b0;
      loc_result_valid <= 1'b0;
      loc_count <= 2'd0;
    end else begin
      if (loc_start && loc_ready) begin
        loc_busy <= 1'b1;
        loc_count <= 2'd3;
      end else if (loc_count != 2'd0) begin
        loc_count <= loc_count - 2'd1;
        if (loc_count == 2'd1)
          loc_result_valid <= 1'b1;
      end
      if (loc_take) begin
        loc_busy <= 1'b0;
        loc_result_valid <= 1'b0;
      end
    end
  end

  // control outputs, every one of which must be known from the first cycle after reset
  logic [401:0] control;
  int unknown = 0;
  int cycles = 0;
  bit in_reset_window = 1;
  string fault;

  assign control = {ptr_valid, resync, release_ptr, window_span, deadline_miss, loc_start, loc_erased, loc_take,
                    rd_en, rd_addr, rd_high_half, rd_erased, beat_valid, beat_first, beat_last, beat_lost,
                    count_cell, count_lost, count_erased, count_resync, count_skip, plane_slot_used};

  always @(posedge clk) begin
    if (!in_reset_window) begin
      cycles = cycles + 1;
      if ((^control) === 1'bx) begin
        if (unknown < 5)
          $display("MISMATCH unknown control output %b", control);
        unknown = unknown + 1;
      end
    end
  end

  logic [15:0] seq [Planes];
  logic [15:0] head;
  bit released_ok;

  // once the filed cells have gone, the silent plane lies more than 32 cells behind and still in SYNC, so each
  // later head starts as it becomes the head and leaves by its deadline
  localparam logic [15:0] LastFiled = 16'h013B;
  int last_release = -1;
  int late_heads = 0;
  int bad_gaps = 0;

  always @(posedge clk) begin
    logic [15:0] past_filed;
    past_filed = release_ptr - 16'd1 - LastFiled;
    if (!in_reset_window && loc_start) begin
      if (past_filed != 16'd0 && !past_filed[15]) begin
        late_heads = late_heads + 1;
        if (cycles - last_release < int'(timeout) || cycles - last_release > int'(timeout) + Slack + 8) begin
          if (bad_gaps < 5)
            $display("MISMATCH head %h released %0d cycles after the last release", release_ptr - 16'd1,
                     cycles - last_release);
          bad_gaps = bad_gaps + 1;
        end
      end
      last_release = cycles;
    end
  end

  initial begin
    if (!$value$plusargs("fault=%s", fault))
      fault = "none";
    enable = 10'h3FF;
    timeout = 15'd64;
    plane_lock = '0;
    plane_expected = '0;
    plane_file_valid = '0;
    plane_file_erased = '0;
    plane_file_slot = '0;
    advance = 1'b1;
    // the bad input leaves the timeout unknown, which reaches the release through the silent plane's deadlines
    if (fault == "unknown_output")
      timeout = 15'bx;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    in_reset_window = 0;
    repeat (10) @(negedge clk);

    // every plane in SYNC at 0x0100, then one stripe every ten cycles with plane 9 silent
    for (int p = 0; p < Planes; p++) begin
      seq[p] = 16'h0100;
      plane_lock[2*p +: 2] = 2'd2;
      plane_expected[16*p +: 16] = seq[p];
    end
    repeat (20) @(negedge clk);
    for (int k = 0; k < 60; k++) begin
      for (int p = 0; p < Planes - 1; p++) begin
        @(negedge clk);
        plane_file_valid = '0;
        if (16'(seq[p] - release_ptr) <= 16'(window_span) && ptr_valid && !resync) begin
          plane_file_valid[p] = 1'b1;
          plane_file_slot[5*p +: 5] = seq[p][4:0];
        end
        seq[p] = seq[p] + 16'd1;
        plane_expected[16*p +: 16] = seq[p];
      end
      @(negedge clk);
      plane_file_valid = '0;
      advance = (k % 3) != 0;
    end
    advance = 1'b1;
    repeat (400) @(negedge clk);
    head = release_ptr;

    $display("CHECK unknown_output %0d cycles, %0d with an unknown control output %s", cycles, unknown,
             unknown == 0 ? "PASS" : "FAIL");
    released_ok = ptr_valid === 1'b1 && 16'(head - 16'h0100) == 16'(60 + late_heads) && late_heads > 0 && bad_gaps == 0
                  && cycles - last_release <= int'(timeout) + Slack + 8;
    $display("CHECK x_released     %0d cells released, %0d after the filed ones, %0d off their deadline %s",
             16'(head - 16'h0100), late_heads, bad_gaps, released_ok ? "PASS" : "FAIL");
    if (unknown == 0 && released_ok)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

endmodule
