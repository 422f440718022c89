module frx_deskew_ctl #(
  parameter int FORNEY_UNITS = 3
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [9:0]   enable,
  input  logic [14:0]  timeout,
  input  logic [19:0]  plane_lock,
  input  logic [159:0] plane_expected,
  input  logic [9:0]   plane_file_valid,
  input  logic [9:0]   plane_file_erased,
  input  logic [49:0]  plane_file_slot,
  output logic [319:0] plane_slot_used,
  output logic         ptr_valid,
  output logic         resync,
  output logic [15:0]  release_ptr,
  output logic [4:0]   window_span,
  output logic [9:0]   deadline_miss,
  output logic         loc_start,
  output logic [9:0]   loc_erased,
  input  logic         loc_ready,
  input  logic         loc_result_valid,
  input  logic         loc_result_lost,
  output logic         loc_take,
  input  logic         advance,
  output logic         rd_en,
  output logic [6:0]   rd_addr,
  output logic [0:0]   rd_high_half,
  output logic [9:0]   rd_erased,
  output logic         beat_valid,
  output logic         beat_first,
  output logic         beat_last,
  output logic         beat_lost,
  output logic [15:0]  beat_seq,
  output logic         count_cell,
  output logic         count_lost,
  output logic [9:0]   count_erased,
  output logic         count_resync,
  output logic         count_skip,
  output logic [15:0]  skip_amount
);

  localparam int Planes = 10;
  localparam int Slots = 32;
  localparam int StampBits = 12;
  localparam logic [1:0] SYNC = 2'd2;
  localparam logic [2:0] DRAIN_AGE = 3'd7;

  // pointers
  logic [15:0] rp;
  logic [15:0] op;
  logic [15:0] old_rp;
  logic had_pointers;

  assign release_ptr = rp;

  // flags and deadlines per slot
  logic [Planes-1:0] valid_flag [Slots];
  logic [Planes-1:0] erased_flag [Slots];
  logic [Slots-1:0] started;
  logic [Slots-1:0] overdue;
  logic [StampBits-1:0] stamp [Slots];

  // read sequencer
  logic reading;
  logic [1:0] word;
  logic gap;
  logic read_ok;
  logic first_ok;
  logic last_read;

  assign rd_en = advance & read_ok;
  assign loc_take = advance & first_ok;
  assign rd_addr = {op[4:0], word};
  assign last_read = rd_en & reading & (word == 2'd3);

  // per plane offsets, registered
  logic [Planes-1:0] sync_a;
  logic [Planes-1:0] active_a;
  logic [Planes-1:0] passed_a;
  logic [Planes-1:0] left_a;
  logic [5:0] lead_a [Planes];
  logic [6:0] order_a [Planes];
  logic [15:0] expected [Planes];

  for (genvar p = 0; p < Planes; p++) begin : g_plane
    logic in_sync;
    logic was_sync;
    logic counted;
    logic [15:0] left_e;
    logic left_valid;
    logic [15:0] left_offset;
    logic left_further;
    logic left_take;
    logic left_ahead;
    logic [15:0] offset;
    logic near;
    logic [6:0] order;

    // the plane state is registered here before the subtract because it arrives over long wires from the
    // receivers. Filings also take one cycle to reach the flags, so E and the flags stay in step.
    always_ff @(posedge clk) begin
      if (rst) begin
        in_sync <= 1'b0;
        was_sync <= 1'b0;
      end else begin
        in_sync <= enable[p] && plane_lock[2*p+1:2*p] == SYNC;
        was_sync <= in_sync;
      end
      expected[p] <= plane_expected[16*p+15:16*p];
    end

    // the lock action that takes a plane out of SYNC, and a disable, arrive with the E that the plane has
    // after that edge, so a plane that was enabled and in SYNC one cycle earlier still counts for the starts
    assign counted = in_sync || was_sync;

    // carry select on the upper byte, so the range tests below start early enough for one cycle
    logic [8:0] offset_low;
    logic [7:0] offset_high;
    logic [7:0] offset_high_borrow;

    assign offset_low = {1'b0, expected[p][7:0]} - {1'b0, rp[7:0]};
    assign offset_high = expected[p][15:8] - rp[15:8];
    assign offset_high_borrow = expected[p][15:8] - rp[15:8] - 8'd1;
    assign offset = {offset_low[8] ? offset_high_borrow : offset_high, offset_low[7:0]};
    assign near = offset[15:5] == 11'h000 || offset == 16'd32 || offset[15:5] == 11'h7FF;

    // offset clamped to -64..63 and biased, so that an unsigned compare orders the planes
    assign order = (offset[15:6] == 10'h000 || offset[15:6] == 10'h3FF) ? {!offset[15], offset[5:0]}
                   : (offset[15] ? 7'h00 : 7'h7F);

    always_ff @(posedge clk) begin
      if (rst) begin
        sync_a[p] <= 1'b0;
        active_a[p] <= 1'b0;
        passed_a[p] <= 1'b0;
        left_a[p] <= 1'b0;
        lead_a[p] <= 6'd0;
        order_a[p] <= 7'd0;
      end else begin
        sync_a[p] <= in_sync;
        active_a[p] <= in_sync && near;
        passed_a[p] <= !offset[15] && expected[p] != rp;
        lead_a[p] <= (counted && near && !offset[15]) ? offset[5:0] : 6'd0;
        order_a[p] <= order;
        left_a[p] <= left_valid && left_ahead;
      end
    end

    // the furthest E with which the plane has left SYNC or been disabled since the pointers loaded. The head
    // starts while it lies behind that E, so that each cell the plane passed in SYNC beyond the cells that
    // started then starts at the latest when it becomes the head
    assign left_offset = left_e - rp;
    assign left_ahead = !left_offset[15] && left_offset != 16'd0;
    assign left_further = 16'(expected[p] - left_e) < 16'h8000;
    assign left_take = was_sync && !in_sync && (!left_valid || left_further);

    always_ff @(posedge clk) begin
      if (rst || !ptr_valid) begin
        left_valid <= 1'b0;
      end else if (left_take) begin
        left_valid <= 1'b1;
      end else if (!left_ahead) begin
        left_valid <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (left_take) begin
        left_e <= expected[p];
      end
    end
  end

  // head slot, registered
  logic [Planes-1:0] head_valid_a;
  logic [Planes-1:0] head_erased_a;
  logic head_started_a;
  logic head_overdue_a;
  logic [StampBits-1:0] head_stamp_a;

  always_ff @(posedge clk) begin
    head_valid_a <= valid_flag[rp[4:0]];
    head_erased_a <= erased_flag[rp[4:0]];
    head_started_a <= started[rp[4:0]];
    head_overdue_a <= overdue[rp[4:0]];
    head_stamp_a <= stamp[rp[4:0]];
  end

  // flag summary per slot against the released slots of the same cycle
  logic [Slots-1:0] slot_flag_a;
  logic [Slots-1:0] released_a;
  logic [4:0] in_flight;

  assign in_flight = rp[4:0] - op[4:0];

  always_ff @(posedge clk) begin
    for (int s = 0; s < Slots; s++) begin
      slot_flag_a[s] <= |valid_flag[s] || |erased_flag[s];
      released_a[s] <= 5'(s - int'(op[4:0])) < in_flight;
    end
  end

  // settled planes, pending flags and head deadline, registered
  logic [Planes-1:0] settled_b;
  logic pending_b;
  logic head_due_b;
  logic [StampBits-1:0] tick;
  logic [StampBits-1:0] due_ticks;
  logic [StampBits-1:0] head_age;

  assign head_age = tick - head_stamp_a;

  always_ff @(posedge clk) begin
    if (rst) begin
      settled_b <= '0;
      pending_b <= 1'b0;
      head_due_b <= 1'b0;
    end else begin
      settled_b <= ~sync_a | ~active_a | {Planes{resync}} | head_valid_a | head_erased_a | passed_a;
      pending_b <= |(slot_flag_a & ~released_a);
      head_due_b <= head_started_a && (head_overdue_a || head_age >= due_ticks);
    end
  end

  // release
  logic [1:0] hold;
  logic all_settled;
  logic release_go;
  logic by_deadline;
  logic [Planes-1:0] release_mask;
  logic [3:0] erased_count;
  logic [2:0] data_count;

  assign release_mask = ~head_valid_a | ~enable;

  always_comb begin
    erased_count = 4'd0;
    for (int p = 0; p < Planes; p++) erased_count = erased_count + {3'd0, release_mask[p]};
    data_count = 3'd0;
    for (int p = 0; p < 6; p++) data_count = data_count + {2'd0, release_mask[p]};
  end

  assign all_settled = &settled_b;
  assign release_go = ptr_valid && hold == 2'd0 && loc_ready && !loc_start
                      && (resync ? pending_b : (all_settled || head_due_b));
  assign by_deadline = !resync && !all_settled;

  always_ff @(posedge clk) begin
    if (rst) begin
      loc_start <= 1'b0;
      loc_erased <= '0;
      deadline_miss <= '0;
      count_cell <= 1'b0;
      count_lost <= 1'b0;
      count_erased <= '0;
    end else begin
      loc_start <= release_go;
      count_cell <= release_go;
      count_lost <= release_go && (erased_count > 4'd4 || data_count > 3'(FORNEY_UNITS));
      if (release_go) begin
        loc_erased <= release_mask;
        count_erased <= ~head_valid_a & enable;
      end else begin
        count_erased <= '0;
      end
      // a flag that reached the head slot after the settled test still spares the plane its miss
      if (release_go && by_deadline) begin
        deadline_miss <= ~settled_b & ~head_valid_a & ~head_erased_a;
      end else begin
        deadline_miss <= '0;
      end
    end
  end

  // while loading, rp is a probe that the offset stage compares with every plane. An msb-first elimination over
  // the offsets, clamped to -64..63, finds the lowest plane and its offset in three stages. The first search
  // moves the probe to a plane's E so that the offsets mean something, and the second loads the pointers with
  // the lowest E as it sampled it, so that a stripe arriving during the search never starts it again.
  logic [2:0] probe_age;
  logic probe_moved;
  logic [Planes-1:0] sync_now;
  logic [2:0] min_high_b;
  logic [4:0] min_high_c;
  logic [6:0] min_order_d;
  logic min_clamped;
  logic [15:0] load_value;
  logic loaded;
  logic [Planes-1:0] lowest_b;
  logic [Planes-1:0] lowest_c;
  logic [Planes-1:0] lowest_d;
  logic [6:0][Planes-1:0] order_bits;
  logic [3:0][Planes-1:0] order_b;
  logic [1:0][Planes-1:0] order_c;
  logic [Planes-1:0] pick_first;
  logic [15:0] probe_next;
  logic load_go;
  logic probe_go;

  function automatic logic [Planes-1:0] keep_low(input logic [Planes-1:0] candidates, input logic [Planes-1:0] bits);
    logic [Planes-1:0] low;
    low = candidates & ~bits;
    return (|low) ? low : candidates;
  endfunction

  // the bit of the lowest order, set only when every candidate has it set
  function automatic logic all_high(input logic [Planes-1:0] candidates, input logic [Planes-1:0] bits);
    return !(|(candidates & ~bits));
  endfunction

  for (genvar p = 0; p < Planes; p++) begin : g_now
    assign sync_now[p] = enable[p] && plane_lock[2*p+1:2*p] == SYNC;
  end

  for (genvar p = 0; p < Planes; p++) begin : g_order
    for (genvar bit_index = 0; bit_index < 7; bit_index++) begin : g_bit
      assign order_bits[bit_index][p] = order_a[p][bit_index];
    end
  end

  assign min_clamped = min_order_d == 7'h00 || min_order_d == 7'h7F;
  assign load_value = rp + {{10{!min_order_d[6]}}, min_order_d[5:0]};
  assign load_go = !ptr_valid && probe_age == 3'd4 && probe_moved && !min_clamped && |(lowest_d & sync_now);
  assign probe_go = !ptr_valid && probe_age == 3'd4 && |lowest_d && !load_go;

  always_ff @(posedge clk) begin
    if (rst) begin
      lowest_b <= '0;
      lowest_c <= '0;
      lowest_d <= '0;
      probe_age <= 3'd0;
      probe_moved <= 1'b0;
      loaded <= 1'b0;
    end else begin
      loaded <= load_go;
      if (ptr_valid) begin
        probe_moved <= 1'b0;
      end else if (probe_go) begin
        probe_moved <= 1'b1;
      end
      lowest_b <= keep_low(keep_low(keep_low(sync_a, order_bits[6]), order_bits[5]), order_bits[4]);
      lowest_c <= keep_low(keep_low(lowest_b, order_b[3]), order_b[2]);
      lowest_d <= keep_low(keep_low(lowest_c, order_c[1]), order_c[0]);
      if (ptr_valid || probe_go) begin
        probe_age <= 3'd0;
      end else if (probe_age != 3'd4) begin
        probe_age <= probe_age + 3'd1;
      end
    end
    order_b <= order_bits[3:0];
    order_c <= order_b[1:0];
    min_high_b <= {all_high(sync_a, order_bits[6]),
                   all_high(keep_low(sync_a, order_bits[6]), order_bits[5]),
                   all_high(keep_low(keep_low(sync_a, order_bits[6]), order_bits[5]), order_bits[4])};
    min_high_c <= {min_high_b, all_high(lowest_b, order_b[3]), all_high(keep_low(lowest_b, order_b[3]), order_b[2])};
    min_order_d <= {min_high_c, all_high(lowest_c, order_c[1]), all_high(keep_low(lowest_c, order_c[1]), order_c[0])};
  end

  always_comb begin
    pick_first = '0;
    for (int p = Planes - 1; p >= 0; p--) begin
      if (lowest_d[p]) begin
        pick_first = '0;
        pick_first[p] = 1'b1;
      end
    end
  end

  always_comb begin
    probe_next = '0;
    for (int p = 0; p < Planes; p++) begin
      probe_next = probe_next | ({16{pick_first[p]}} & expected[p]);
    end
  end

  // resync and drain
  logic [2:0] resync_age;
  logic drain_go;

  assign drain_go = ptr_valid && resync && resync_age == DRAIN_AGE && rp == op && !reading && !pending_b;

  always_ff @(posedge clk) begin
    if (rst) begin
      ptr_valid <= 1'b0;
      resync <= 1'b0;
      resync_age <= 3'd0;
      had_pointers <= 1'b0;
      hold <= 2'd0;
      rp <= 16'd0;
      op <= 16'd0;
      old_rp <= 16'd0;
    end else begin
      if (load_go) begin
        ptr_valid <= 1'b1;
      end else if (drain_go) begin
        ptr_valid <= 1'b0;
      end

      if (drain_go) begin
        resync <= 1'b0;
      end else if (ptr_valid && !resync && !(|active_a)) begin
        resync <= 1'b1;
      end

      if (!resync) begin
        resync_age <= 3'd0;
      end else if (resync_age != DRAIN_AGE) begin
        resync_age <= resync_age + 3'd1;
      end

      if (drain_go) begin
        had_pointers <= 1'b1;
        old_rp <= rp;
      end

      if (release_go || load_go) begin
        hold <= 2'd2;
      end else if (hold != 2'd0) begin
        hold <= hold - 2'd1;
      end

      if (probe_go) begin
        rp <= probe_next;
      end else if (load_go) begin
        rp <= load_value;
      end else if (release_go) begin
        rp <= rp + 16'd1;
      end

      if (load_go) begin
        op <= load_value;
      end else if (last_read) begin
        op <= op + 16'd1;
      end
    end
  end

  // window span follows rp and op in the same cycle
  always_ff @(posedge clk) begin
    if (rst || !ptr_valid) begin
      window_span <= 5'd31;
    end else if (release_go && !last_read) begin
      window_span <= window_span - 5'd1;
    end else if (last_read && !release_go) begin
      window_span <= window_span + 5'd1;
    end
  end

  // reload counts, in the cycle after the load while no release has moved rp
  logic [15:0] skip_next;

  assign skip_next = rp - old_rp;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_resync <= 1'b0;
      count_skip <= 1'b0;
      skip_amount <= 16'd0;
    end else begin
      count_resync <= loaded && had_pointers;
      count_skip <= loaded && had_pointers && skip_next != 16'd0 && !skip_next[15];
      if (loaded) begin
        skip_amount <= skip_next;
      end
    end
  end

  // flags
  logic [4:0] file_slot [Planes];

  for (genvar p = 0; p < Planes; p++) begin : g_slot
    assign file_slot[p] = plane_file_slot[5*p+4:5*p];
  end

  for (genvar s = 0; s < Slots; s++) begin : g_flag
    logic clear;

    assign clear = !ptr_valid || (last_read && op[4:0] == 5'(s));

    for (genvar p = 0; p < Planes; p++) begin : g_bit
      always_ff @(posedge clk) begin
        if (rst || clear) begin
          valid_flag[s][p] <= 1'b0;
          erased_flag[s][p] <= 1'b0;
        end else begin
          if (plane_file_valid[p] && file_slot[p] == 5'(s)) begin
            valid_flag[s][p] <= 1'b1;
          end
          if (plane_file_erased[p] && file_slot[p] == 5'(s)) begin
            erased_flag[s][p] <= 1'b1;
          end
        end
      end
    end
  end

  // flag columns for the write grants
  for (genvar p = 0; p < Planes; p++) begin : g_used
    for (genvar s = 0; s < Slots; s++) begin : g_slot
      assign plane_slot_used[Slots*p+s] = valid_flag[s][p] | erased_flag[s][p];
    end
  end

  // deadline clock with one tick every 16 cycles, and the timeout rounded up to ticks plus one
  logic [3:0] tick_phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      tick_phase <= 4'd0;
      tick <= '0;
      due_ticks <= '0;
    end else begin
      tick_phase <= tick_phase + 4'd1;
      if (tick_phase == 4'd15) begin
        tick <= tick + 1'b1;
      end
      due_ticks <= StampBits'(timeout[14:4]) + StampBits'(timeout[3:0] != 4'd0) + 1'b1;
    end
  end

  // starts of the cells behind the leading active plane and within the window
  logic [Slots-1:0] reach_b;
  logic [4:0] frame_rp_a;
  logic [4:0] frame_rp_b;
  logic [4:0] frame_span_a;
  logic frame_ok_a;
  logic frame_ok_b;
  logic [Slots-1:0] slot_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_ok_a <= 1'b0;
      frame_ok_b <= 1'b0;
      reach_b <= '0;
    end else begin
      frame_ok_a <= ptr_valid;
      frame_ok_b <= frame_ok_a && ptr_valid;
      for (int k = 0; k < Slots; k++) begin
        reach_b[k] <= 1'b0;
        for (int p = 0; p < Planes; p++) begin
          if (lead_a[p] > 6'(k) && 5'(k) <= frame_span_a) begin
            reach_b[k] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    frame_rp_a <= rp[4:0];
    frame_span_a <= window_span;
    frame_rp_b <= frame_rp_a;
  end

  // left rotation of the window positions to slots by the frame rp
  logic [Slots-1:0] rotate [6];

  assign rotate[0] = reach_b;

  for (genvar stage = 0; stage < 5; stage++) begin : g_rotate
    localparam int Step = 1 << stage;

    assign rotate[stage+1] = frame_rp_b[stage] ? {rotate[stage][Slots-1-Step:0], rotate[stage][Slots-1:Slots-Step]}
                             : rotate[stage];
  end

  // a filing starts its cell, and the head also starts once a plane in SYNC has passed it or is not active,
  // or lies behind the E with which a plane left SYNC or was disabled.
  logic [Slots-1:0] filed_b;
  logic head_start_b;
  logic [4:0] head_slot_b;

  always_ff @(posedge clk) begin
    if (rst) begin
      filed_b <= '0;
      head_start_b <= 1'b0;
    end else begin
      filed_b <= slot_flag_a & ~released_a;
      head_start_b <= frame_ok_a && !resync
                      && (|head_valid_a || |head_erased_a || |(sync_a & (~active_a | passed_a)) || |left_a);
    end
    head_slot_b <= frame_rp_a;
  end

  for (genvar s = 0; s < Slots; s++) begin : g_start
    assign slot_start[s] = ptr_valid && ((frame_ok_b && rotate[5][s]) || filed_b[s]
                                         || (head_start_b && head_slot_b == 5'(s)));
  end

  // overdue scan, one slot a cycle, so that an old start never reads as new when the tick count wraps
  logic [4:0] scan_slot;
  logic [4:0] scan_index;
  logic scan_started;
  logic [StampBits-1:0] scan_stamp;
  logic [StampBits-1:0] scan_age;
  logic scan_due;

  assign scan_age = tick - scan_stamp;
  assign scan_due = scan_started && started[scan_index] && scan_age >= due_ticks;

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_slot <= 5'd0;
      scan_started <= 1'b0;
    end else begin
      scan_slot <= scan_slot + 5'd1;
      scan_started <= started[scan_slot];
    end
    scan_index <= scan_slot;
    scan_stamp <= stamp[scan_slot];
  end

  for (genvar s = 0; s < Slots; s++) begin : g_deadline
    logic clear;

    assign clear = !ptr_valid || (last_read && op[4:0] == 5'(s));

    always_ff @(posedge clk) begin
      if (rst || clear) begin
        started[s] <= 1'b0;
        overdue[s] <= 1'b0;
      end else begin
        if (slot_start[s]) begin
          started[s] <= 1'b1;
        end
        if (scan_due && scan_index == 5'(s)) begin
          overdue[s] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (slot_start[s] && !started[s]) begin
        stamp[s] <= tick;
      end
    end
  end

  // read sequencer, one read on every second advance edge
  logic gap_next;
  logic reading_next;
  logic result_next;

  assign gap_next = rd_en || (gap && !advance);
  assign reading_next = rd_en ? word != 2'd3 : reading;
  assign result_next = loc_result_valid && !loc_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      word <= 2'd0;
      gap <= 1'b0;
      read_ok <= 1'b0;
      first_ok <= 1'b0;
    end else begin
      gap <= gap_next;
      reading <= reading_next;
      if (rd_en) begin
        word <= word + 2'd1;
      end
      read_ok <= !gap_next && (reading_next || result_next);
      first_ok <= !gap_next && !reading_next && result_next;
    end
  end

  // read tag (edge 0) and beat tag (edges 1 and 2), loaded only at advance edges
  logic tag_clk;
  logic tag_live;
  logic tag_high;
  logic tag_first;
  logic tag_last;
  logic tag_lost;
  logic [15:0] tag_seq;
  logic [9:0] tag_erased;

  frx_icg tag_gate (
    .clk(clk),
    .enable(advance | rst),
    .test_enable(scan_en),
    .gated_clk(tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    if (rst) begin
      tag_live <= 1'b0;
      tag_high <= 1'b0;
      tag_first <= 1'b0;
      tag_last <= 1'b0;
      tag_lost <= 1'b0;
      tag_erased <= '0;
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
      beat_last <= 1'b0;
      beat_lost <= 1'b0;
    end else begin
      if (read_ok) begin
        tag_live <= 1'b1;
        tag_high <= 1'b0;
        tag_first <= !reading;
        tag_last <= word == 2'd3;
        tag_seq <= op;
      end else begin
        tag_live <= tag_live && !tag_high;
        tag_high <= 1'b1;
      end
      if (read_ok && !reading) begin
        tag_lost <= loc_result_lost;
        tag_erased <= loc_erased;
      end
      beat_valid <= tag_live;
      beat_first <= tag_live && tag_first && !tag_high;
      beat_last <= tag_live && tag_last && tag_high;
      beat_lost <= tag_lost;
    end
  end

  always_ff @(posedge tag_clk) begin
    beat_seq <= tag_seq;
  end

  assign rd_high_half = tag_high;
  assign rd_erased = tag_erased;

endmodule
