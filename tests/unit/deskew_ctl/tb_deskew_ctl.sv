`timescale 1ns / 1ps

module tb_deskew_ctl;

  localparam int Planes = 10;
  localparam int Slack = 48;
  localparam logic [1:0] HUNT = 2'd0;
  localparam logic [1:0] SYNC = 2'd2;

  `include "deskew_ctl_dut.svh"

  // check bookkeeping
  string fault;
  int seed;
  int failures = 0;
  int check_pass [string];
  int check_fail [string];

  function automatic void check(string name, bit ok, string what);
    if (ok) begin
      check_pass[name] = check_pass.exists(name) ? check_pass[name] + 1 : 1;
    end else begin
      if (!check_fail.exists(name) || check_fail[name] < 5)
        $display("MISMATCH cycle %0d %s: %s", cycle, name, what);
      check_fail[name] = check_fail.exists(name) ? check_fail[name] + 1 : 1;
      failures++;
    end
  endfunction

  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // locator: ready while idle, result a fixed number of cycles after the start, freed by take
  int loc_latency = 3;
  bit loc_stall = 0;
  logic loc_busy;
  int loc_count;
  logic [9:0] loc_mask;

  assign loc_ready = !loc_busy && !loc_stall;

  // the dut's default of three Forney units
  function automatic bit lost_of(logic [9:0] mask);
    return $countones(mask) > 4 || $countones(mask[5:0]) > 3;
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      loc_busy <= 1'b0;
      loc_result_valid <= 1'b0;
      loc_count <= 0;
    end else begin
      if (loc_start && loc_ready) begin
        loc_busy <= 1'b1;
        loc_mask <= loc_erased;
        loc_count <= loc_latency;
      end else if (loc_count > 0) begin
        loc_count <= loc_count - 1;
        if (loc_count == 1)
          loc_result_valid <= 1'b1;
      end
      if (loc_take) begin
        loc_result_valid <= 1'b0;
        loc_busy <= 1'b0;
      end
    end
  end

  assign loc_result_lost = lost_of(loc_mask);

  // planes
  logic [1:0] lock [Planes];
  logic [15:0] expect_seq [Planes];

  always_comb begin
    for (int p = 0; p < Planes; p++) begin
      plane_lock[2*p +: 2] = lock[p];
      plane_expected[16*p +: 16] = expect_seq[p];
    end
  end

  function automatic int sdiff(logic [15:0] a, logic [15:0] b);
    logic [15:0] d;
    d = a - b;
    return d[15] ? int'(d) - 65536 : int'(d);
  endfunction

  // filings known to the bench: cycle of the first valid and erased filing of each plane and sequence
  int filed_valid [Planes][int];
  int filed_erased [Planes][int];

  function automatic bit in_window(logic [15:0] seq);
    return ptr_valid && !resync && 16'(seq - release_ptr) <= 16'(window_span);
  endfunction

  // one filing pulse, driven from the negative edge; nothing is filed outside the window
  task automatic file(int p, logic [15:0] seq, bit as_valid);
    if (!in_window(seq))
      return;
    plane_file_slot[5*p +: 5] = seq[4:0];
    if (!start_at.exists(int'(seq)))
      start_at[int'(seq)] = cycle;
    if (as_valid) begin
      plane_file_valid[p] = 1'b1;
      if (!filed_valid[p].exists(int'(seq)))
        filed_valid[p][int'(seq)] = cycle;
    end else begin
      plane_file_erased[p] = 1'b1;
      if (!filed_erased[p].exists(int'(seq)))
        filed_erased[p][int'(seq)] = cycle;
    end
  endtask

  // link streams: every plane in SYNC takes one stripe every ten cycles at its own phase
  typedef enum int {GOOD, ERASE, JUMP, SILENT} action_t;
  bit stream_on = 0;
  int phase [Planes];
  bit silent [Planes];
  int erase_percent = 0;
  int jump_percent = 0;

  function automatic action_t action_of(int p);
    int r;
    if (silent[p])
      return SILENT;
    r = $urandom_range(0, 99);
    if (r < erase_percent)
      return ERASE;
    if (r < erase_percent + jump_percent)
      return JUMP;
    return GOOD;
  endfunction

  always @(posedge clk) begin
    #0.2;
    plane_file_valid = '0;
    plane_file_erased = '0;
    if (stream_on && !rst) begin
      for (int p = 0; p < Planes; p++) begin
        if (lock[p] == SYNC && enable[p] && (cycle - phase[p]) % 10 == 0) begin
          case (action_of(p))
            GOOD: begin
              file(p, expect_seq[p], 1'b1);
              expect_seq[p] = expect_seq[p] + 16'd1;
            end
            ERASE: begin
              file(p, expect_seq[p], 1'b0);
              expect_seq[p] = expect_seq[p] + 16'd1;
            end
            JUMP: begin
              expect_seq[p] = expect_seq[p] + 16'd1;
            end
            default: begin
            end
          endcase
        end
      end
    end
  end

  // advance pattern
  int advance_percent = 100;

  always @(negedge clk) begin
    advance = $urandom_range(0, 99) < advance_percent;
  end

  // released cells, in order
  typedef struct packed {
    logic [15:0] seq;
    logic [9:0] mask;
    bit lost;
    bit resync;
    bit by_deadline;
    int at;
    int started;
  } cell_t;

  cell_t released [$];
  int release_count = 0;
  int read_index = 0;
  int beat_index = 0;

  // cell starts as the specification defines them, tracked from the dut's own pointers. A filing starts its
  // cell in the cycle that the dut samples it, which is the cycle recorded by file(). A reload can bring back
  // sequences of the last pointers, so the starts go with the pointers.
  int start_at [int];

  always @(posedge clk) begin
    int lead;
    bit head_start;
    if (!ptr_valid)
      start_at.delete();
    if (!rst && ptr_valid && !resync) begin
      lead = 0;
      head_start = 0;
      for (int p = 0; p < Planes; p++) begin
        int d;
        d = sdiff(expect_seq[p], release_ptr);
        if (enable[p] && lock[p] == SYNC && d >= -32 && d <= 32 && d > lead)
          lead = d;
        if (enable[p] && lock[p] == SYNC && (d >= 1 || d < -32))
          head_start = 1;
      end
      for (int k = 0; k < lead && k <= int'(window_span); k++) begin
        int seq;
        seq = int'(16'(release_ptr + 16'(k)));
        if (!start_at.exists(seq))
          start_at[seq] = cycle;
      end
      if (head_start && !start_at.exists(int'(release_ptr)))
        start_at[int'(release_ptr)] = cycle;
    end
  end

  // monitors, in one block so that every check sees this edge's bookkeeping in a fixed order
  int last_release_at = -100;
  logic [15:0] last_seq;
  bit after_reload = 1;
  bit missed_any = 0;
  bit was_valid = 0;
  int adv_edges = 0;
  int first_read_edge = -100;
  int last_read_edge = -100;
  int last_take_edge = -100;
  int reads_done = 0;
  bit clear_pending = 0;
  int clear_slot;

  always @(posedge clk) begin
    if (rst) begin
      missed_any = 0;
      was_valid = 0;
      adv_edges = 0;
    end else begin
      if (was_valid && !ptr_valid)
        after_reload = 1;
      was_valid = ptr_valid;
      if (deadline_miss != '0)
        missed_any = 1;
      monitor_release();
      monitor_span();
      monitor_slot_used();
      monitor_reads();
      if (advance)
        adv_edges++;
    end
  end

  task automatic monitor_release();
    cell_t c;
    logic [15:0] seq;
    check("deadline_miss", deadline_miss == '0 || loc_start, "miss without a release");
    for (int p = 0; p < Planes; p++) begin
      if (deadline_miss[p])
        check("deadline_miss", lock[p] == SYNC, $sformatf("miss to plane %0d out of SYNC", p));
    end
    if (!loc_start)
      return;
    seq = release_ptr - 16'd1;
    c.seq = seq;
    c.mask = loc_erased;
    c.lost = lost_of(loc_erased);
    c.resync = resync;
    c.by_deadline = deadline_miss != '0;
    c.at = cycle;
    c.started = start_at.exists(int'(seq)) ? start_at[int'(seq)] : -1;
    check("start_ready", loc_ready, "loc_start while the locator is busy");
    // a release with a miss comes no sooner than TIMEOUT after the start
    if (c.by_deadline)
      check("deadline_early", start_at.exists(int'(seq)) && cycle - 1 - start_at[int'(seq)] >= int'(timeout),
            $sformatf("seq %h released by deadline %0d cycles after its start", seq,
            start_at.exists(int'(seq)) ? cycle - 1 - start_at[int'(seq)] : -1));
    // mask against the bench's filings: a flag filed five or more cycles before must be seen
    for (int p = 0; p < Planes; p++) begin
      bit seen_early;
      bit seen_ever;
      seen_early = filed_valid[p].exists(int'(seq)) && filed_valid[p][int'(seq)] <= cycle - 5;
      seen_ever = filed_valid[p].exists(int'(seq));
      if (!enable[p])
        check("release_mask", loc_erased[p], $sformatf("seq %h disabled plane %0d not erased", seq, p));
      else if (seen_early)
        check("release_mask", !loc_erased[p], $sformatf("seq %h plane %0d filed valid but erased", seq, p));
      else if (!seen_ever)
        check("release_mask", loc_erased[p], $sformatf("seq %h plane %0d never filed but valid", seq, p));
    end
    check("release_order", after_reload || seq == 16'(last_seq + 16'd1), $sformatf("released %h after %h", seq, last_seq));
    after_reload = 0;
    last_seq = seq;
    released.push_back(c);
    release_count++;
    last_release_at = cycle;
  endtask

  // each plane's column of slot flags, plane p in bits 32p+31..32p
  task automatic monitor_slot_used();
    for (int p = 0; p < Planes; p++) begin
      for (int s = 0; s < 32; s++) begin
        check("slot_used", plane_slot_used[32*p+s] == (dut.valid_flag[s][p] | dut.erased_flag[s][p]),
              $sformatf("plane %0d slot %0d used %b", p, s, plane_slot_used[32*p+s]));
      end
    end
  endtask

  // window span against the bench's oldest unread cell
  task automatic monitor_span();
    logic [15:0] oldest;
    if (!ptr_valid)
      return;
    oldest = read_index < released.size() ? released[read_index].seq : release_ptr;
    check("window_span", window_span == 5'(oldest + 16'd31 - release_ptr),
          $sformatf("span %0d with rp %h op %h", window_span, release_ptr, oldest));
  endtask

  task automatic monitor_reads();
    if (clear_pending) begin
      check("flags_cleared", dut.valid_flag[clear_slot] == '0 && dut.erased_flag[clear_slot] == '0,
            $sformatf("slot %0d keeps flags after its last read", clear_slot));
      clear_pending = 0;
    end
    check("rd_advance", !rd_en || advance, "rd_en without advance");
    check("take_window", loc_take == (rd_en && reads_done == 0), "take not with the first read");
    if (loc_take)
      check("take_window", loc_result_valid, "take without a result");
    if (!rd_en)
      return;
    if (read_index >= released.size()) begin
      check("read_rows", 0, "read of a cell that was not released");
      return;
    end
    check("read_rows", rd_addr == {released[read_index].seq[4:0], 2'(reads_done)},
          $sformatf("row %h for seq %h read %0d", rd_addr, released[read_index].seq, reads_done));
    if (reads_done == 0) begin
      check("read_spacing", adv_edges - first_read_edge >= 8, "first reads closer than 8 advance edges");
      check("take_window", adv_edges - last_take_edge >= 5, "take closer than 5 advance edges");
      first_read_edge = adv_edges;
      last_take_edge = adv_edges;
      released[read_index].lost = loc_result_lost;
    end else begin
      check("read_spacing", adv_edges - last_read_edge == 2, "reads of a cell not on alternate advance edges");
    end
    last_read_edge = adv_edges;
    reads_done++;
    if (reads_done == 4) begin
      clear_pending = 1;
      clear_slot = int'(released[read_index].seq[4:0]);
      reads_done = 0;
      read_index++;
    end
  endtask

  // memories and plane read registers: each half word names its row, half and plane
  logic [63:0] mem_out [Planes];
  logic [31:0] symbol [Planes];

  function automatic logic [31:0] half_word(logic [6:0] row, bit high, int p);
    return {16'h5A00 | 16'(p), 7'd0, high, 1'b1, row};
  endfunction

  always @(posedge clk) begin
    for (int p = 0; p < Planes; p++) begin
      if (rd_en)
        mem_out[p] <= {half_word(rd_addr, 1'b1, p), half_word(rd_addr, 1'b0, p)};
      if (advance)
        symbol[p] <= rd_erased[p] ? 32'd0 : (rd_high_half[0] ? mem_out[p][63:32] : mem_out[p][31:0]);
    end
  end

  int beat_cell = 0;

  always @(posedge clk) begin
    if (!rst && advance && beat_valid) begin
      if (beat_cell >= released.size()) begin
        check("beat_align", 0, "beat of a cell that was not released");
      end else begin
        cell_t c;
        logic [6:0] row;
        c = released[beat_cell];
        row = {c.seq[4:0], 2'(beat_index / 2)};
        check("beat_align", beat_seq == c.seq && beat_lost == c.lost, $sformatf("beat tag %h for %h", beat_seq, c.seq));
        check("beat_align", beat_first == (beat_index == 0) && beat_last == (beat_index == 7),
              $sformatf("first/last wrong on beat %0d", beat_index));
        for (int p = 0; p < Planes; p++) begin
          logic [31:0] want;
          want = c.mask[p] ? 32'd0 : half_word(row, beat_index % 2 == 1, p);
          check("beat_align", symbol[p] == want, $sformatf("seq %h beat %0d plane %0d symbol %h want %h",
                c.seq, beat_index, p, symbol[p], want));
        end
        beat_index++;
        if (beat_index == 8) begin
          beat_index = 0;
          beat_cell++;
        end
      end
    end
  end

  // counters
  int count_cells = 0;
  int count_losts = 0;
  int count_resyncs = 0;
  int count_skipped = 0;
  int count_erasures [Planes];
  int lost_takes = 0;
  int lost_releases = 0;

  always @(posedge clk) begin
    if (!rst) begin
      check("counters", count_cell == loc_start, "count_cell not with the release");
      if (count_cell) begin
        count_cells++;
        check("counters", count_erased == (loc_erased & enable), "count_erased differs from the mask");
      end else begin
        check("counters", count_erased == '0, "count_erased without a release");
      end
      if (count_lost)
        count_losts++;
      if (count_resync)
        count_resyncs++;
      if (count_skip)
        count_skipped += int'(skip_amount);
      for (int p = 0; p < Planes; p++)
        count_erasures[p] += int'(count_erased[p]);
      if (loc_take && loc_result_lost)
        lost_takes++;
    end
  end

  // late deadline: a started head must go within TIMEOUT + 48 while the locator stands ready
  int ready_run = 0;

  always @(posedge clk) begin
    if (rst || !ptr_valid || resync || !loc_ready || loc_start) begin
      ready_run <= 0;
    end else begin
      ready_run <= ready_run + 1;
      if (start_at.exists(int'(release_ptr)) && ready_run > 4)
        check("deadline_late", cycle - start_at[int'(release_ptr)] <= int'(timeout) + Slack + 2,
              $sformatf("head %h started at %0d still held", release_ptr, start_at[int'(release_ptr)]));
    end
  end

  // scenario helpers
  task automatic clear_counts();
    count_cells = 0;
    count_losts = 0;
    lost_takes = 0;
    for (int p = 0; p < Planes; p++)
      count_erasures[p] = 0;
  endtask

  task automatic reset_all();
    rst = 1'b1;
    stream_on = 0;
    advance_percent = 100;
    erase_percent = 0;
    jump_percent = 0;
    loc_stall = 0;
    enable = 10'h3FF;
    timeout = 15'd256;
    for (int p = 0; p < Planes; p++) begin
      lock[p] = HUNT;
      expect_seq[p] = 16'd0;
      phase[p] = p;
      silent[p] = 0;
      filed_valid[p].delete();
      filed_erased[p].delete();
    end
    repeat (4) @(negedge clk);
    released.delete();
    start_at.delete();
    count_resyncs = 0;
    count_skipped = 0;
    read_index = 0;
    reads_done = 0;
    beat_index = 0;
    beat_cell = 0;
    after_reload = 1;
    first_read_edge = -100;
    last_take_edge = -100;
    rst = 1'b0;
    @(negedge clk);
  endtask

  task automatic set_sync(int p, logic [15:0] seq);
    lock[p] = SYNC;
    expect_seq[p] = seq;
  endtask

  function automatic logic [15:0] slowest_in_sync();
    logic [15:0] low;
    bit found;
    found = 0;
    low = 16'd0;
    for (int p = 0; p < Planes; p++) begin
      if (lock[p] == SYNC && enable[p] && (!found || sdiff(expect_seq[p], low) < 0)) begin
        low = expect_seq[p];
        found = 1;
      end
    end
    return low;
  endfunction

  task automatic sync_all(logic [15:0] seq);
    for (int p = 0; p < Planes; p++)
      set_sync(p, seq);
    wait_loaded();
  endtask

  task automatic wait_loaded();
    for (int i = 0; i < 40 && !ptr_valid; i++)
      @(negedge clk);
    wait_cycles(2);
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic wait_released(logic [15:0] seq, int limit, output int at);
    at = -1;
    for (int i = 0; i < limit; i++) begin
      @(negedge clk);
      foreach (released[k]) begin
        if (released[k].seq == seq && at < 0)
          at = released[k].at;
      end
      if (at >= 0)
        return;
    end
  endtask

  task automatic wait_drained(int limit);
    for (int i = 0; i < limit && !(beat_cell == released.size() && reads_done == 0 && !loc_busy); i++)
      @(negedge clk);
    wait_cycles(12);
  endtask

  // loading from the slowest plane
  task automatic test_load();
    logic [15:0] base [3];
    int offsets [Planes];
    base[0] = 16'h1234;
    base[1] = 16'hFFFB;
    base[2] = 16'h7FF8;
    offsets = '{3, 1, 4, 1, 5, 9, 2, 6, 5, 3};
    for (int b = 0; b < 3; b++) begin
      int at;
      reset_all();
      wait_cycles(5);
      for (int p = 0; p < Planes; p++)
        set_sync(p, base[b] + 16'(offsets[p]));
      // the bad input puts the slowest plane out of SYNC
      if (fault == "load_slowest") begin
        lock[1] = HUNT;
        lock[3] = HUNT;
      end
      at = cycle;
      for (int i = 0; i < 40 && !ptr_valid; i++)
        @(negedge clk);
      $display("INFO load %0d cycles after SYNC", cycle - at);
      check("load_time", ptr_valid && cycle - at <= 16, $sformatf("pointers valid %0d cycles after SYNC", cycle - at));
      check("load_slowest", release_ptr == base[b] + 16'd1, $sformatf("loaded %h, slowest %h", release_ptr,
            base[b] + 16'd1));
      check("window_span", window_span == 5'd31, "span after load");
    end

    // planes entering SYNC one after another, each later one behind the earlier ones
    reset_all();
    begin
      logic [15:0] history [4];
      int entered;
      entered = 9;
      for (int i = 0; i < 30 && !ptr_valid; i++) begin
        if (entered >= 4) begin
          set_sync(entered, 16'h4000 + 16'(entered));
          entered--;
        end
        history[i % 4] = slowest_in_sync();
        @(negedge clk);
      end
      // the pointers hold the slowest plane of one of the last three cycles before the load
      check("load_slowest", ptr_valid && (release_ptr == history[0] || release_ptr == history[1]
            || release_ptr == history[2] || release_ptr == history[3]), $sformatf("loaded %h", release_ptr));
    end

    // ten planes entering SYNC in one cycle, in the order that needs the most probe steps
    reset_all();
    wait_cycles(3);
    for (int p = 0; p < Planes; p++)
      set_sync(p, 16'h4100 - 16'(p));
    begin
      int at;
      at = cycle;
      for (int i = 0; i < 40 && !ptr_valid; i++)
        @(negedge clk);
      $display("INFO load %0d cycles after SYNC", cycle - at);
      check("load_time", ptr_valid && cycle - at <= 16, $sformatf("pointers valid %0d cycles after SYNC", cycle - at));
      check("load_slowest", release_ptr == 16'h4100 - 16'd9, $sformatf("loaded %h", release_ptr));
    end

    // a first load counts nothing
    wait_cycles(4);
    check("resync_count", count_resyncs == 0 && count_skipped == 0, "first load counted");
  endtask

  // release in order with every plane filing, then the counters
  task automatic test_in_order(int cells, int percent_advance, int latency);
    int start_cells;
    reset_all();
    loc_latency = latency;
    advance_percent = percent_advance;
    clear_counts();
    sync_all(16'hFFF0);
    start_cells = release_count;
    stream_on = 1;
    if (fault == "release_mask")
      erase_percent = 5;
    wait_cycles(10 * cells);
    stream_on = 0;
    wait_cycles(40);
    wait_drained(2000);
    check("release_order", release_count - start_cells >= cells - 2,
          $sformatf("%0d cells released of %0d", release_count - start_cells, cells));
    for (int k = 0; k < released.size(); k++)
      check("release_mask", released[k].mask == '0, $sformatf("seq %h mask %b", released[k].seq, released[k].mask));
    check("counters", count_cells == released.size(), $sformatf("CELLS %0d for %0d", count_cells, released.size()));
    check("deadline_miss", !missed_any, "miss with every plane filing");
  endtask

  // a plane whose E passes the head settles it without a flag
  task automatic test_passing();
    int at;
    int t0;
    reset_all();
    timeout = 15'd2000;
    for (int p = 0; p < Planes; p++)
      set_sync(p, 16'h0100);
    silent[4] = 1;
    wait_loaded();
    stream_on = 1;
    wait_cycles(60);
    // the silent plane jumps over the head
    t0 = cycle;
    if (fault != "settled_passing")
      expect_seq[4] = 16'h0102;
    wait_released(16'h0101, 200, at);
    check("settled_passing", at >= 0 && at - t0 < 20, $sformatf("head released %0d cycles after E passed", at - t0));
    check("settled_passing", !missed_any, "miss for a passed head");
    foreach (released[k]) begin
      if (released[k].seq == 16'h0100 || released[k].seq == 16'h0101)
        check("settled_passing", released[k].mask == 10'h010, $sformatf("mask %b", released[k].mask));
    end
    stream_on = 0;
  endtask

  // ACTIVE range, seen through the head and through resync
  task automatic test_active();
    int at;
    reset_all();
    timeout = 15'd3000;
    sync_all(16'h2000);
    // plane 5 at -32 holds the head, at -33 it no longer counts
    for (int p = 0; p < Planes; p++) begin
      if (p != 5) begin
        @(negedge clk);
        file(p, 16'h2000, 1'b1);
        expect_seq[p] = 16'h2001;
      end
    end
    expect_seq[5] = 16'h2000 - 16'd32;
    wait_released(16'h2000, 200, at);
    check("active_range", at < 0, "head released with a plane 32 behind");
    expect_seq[5] = fault == "active_range" ? 16'h2000 - 16'd32 : 16'h2000 - 16'd33;
    wait_released(16'h2000, 20, at);
    check("active_range", at >= 0, "head held by a plane 33 behind");

    // every plane 32 ahead keeps the pointers, 33 ahead starts a resync
    loc_stall = 1;
    wait_cycles(10);
    for (int p = 0; p < Planes; p++)
      expect_seq[p] = release_ptr + 16'd32;
    wait_cycles(20);
    check("active_range", !resync, "resync with every plane 32 ahead");
    for (int p = 0; p < Planes; p++)
      expect_seq[p] = release_ptr + 16'd33;
    wait_cycles(6);
    check("active_range", resync, "no resync with every plane 33 ahead");
    loc_stall = 0;
  endtask

  // a plane files the head, loses lock and relocks behind it while the other planes hold the head: its
  // column keeps the slot used until the cell's last read, and no other column shows it
  task automatic test_slot_used();
    int at;
    bit kept;
    logic [15:0] head;
    head = 16'h0210;
    reset_all();
    timeout = 15'd3000;
    sync_all(head);
    @(negedge clk);
    if (fault != "slot_used")
      file(9, head, 1'b1);
    expect_seq[9] = head + 16'd1;
    wait_cycles(3);
    lock[9] = HUNT;
    wait_cycles(20);
    expect_seq[9] = head - 16'd8;
    wait_cycles(5);
    set_sync(9, head);
    wait_cycles(20);
    kept = plane_slot_used[32*9+16] && plane_slot_used[32*9 +: 32] == 32'h0001_0000;
    for (int p = 0; p < 9; p++)
      kept &= plane_slot_used[32*p +: 32] == 32'd0;
    check("slot_used", kept && released.size() == 0, $sformatf("used %h", plane_slot_used));
    for (int p = 0; p < 9; p++) begin
      @(negedge clk);
      file(p, head, 1'b1);
      expect_seq[p] = head + 16'd1;
    end
    @(negedge clk);
    file(9, head, 1'b0);
    expect_seq[9] = head + 16'd1;
    wait_released(head, 100, at);
    wait_drained(200);
    check("slot_used", at >= 0 && released[0].mask == '0 && plane_slot_used == '0,
          $sformatf("released at %0d mask %b used %h", at, released.size() > 0 ? released[0].mask : '1, plane_slot_used));
  endtask

  // deadlines: one plane stays in SYNC and files nothing
  task automatic test_deadline(int value);
    int first_at;
    reset_all();
    timeout = 15'(value);
    for (int p = 0; p < Planes; p++)
      set_sync(p, 16'h3000);
    silent[9] = 1;
    if (fault == "deadline_early")
      timeout = 15'(value / 2);
    wait_loaded();
    stream_on = 1;
    wait_cycles(400 + value);
    stream_on = 0;
    // restore the timeout the checks measure against
    timeout = 15'(value);
    wait_cycles(value + 100);
    check("deadline_early", released.size() >= 20, $sformatf("%0d cells released", released.size()));
    foreach (released[k]) begin
      if (released[k].started >= 0 && released[k].seq != 16'h3000) begin
        int wait_time;
        wait_time = released[k].at - 1 - released[k].started;
        if (released[k].by_deadline)
          check("deadline_early", wait_time >= value, $sformatf("seq %h after %0d", released[k].seq, wait_time));
        check("deadline_late", wait_time <= value + Slack, $sformatf("seq %h after %0d", released[k].seq, wait_time));
      end
    end
    // per-slot deadlines overlap, so the cells still leave one every ten cycles
    if (released.size() > 21) begin
      first_at = released[1].at;
      check("deadline_overlap", (released[21].at - first_at) <= 20 * 10 + 10,
            $sformatf("20 cells took %0d cycles", released[21].at - first_at));
    end
    check("deadline_miss", missed_any, "no miss for a silent plane");
  endtask

  // a cell that a plane in reach passed beyond the window starts when it enters the window, not when it is passed
  task automatic test_window_start();
    int jumped;
    int entered;
    int at;
    int value;
    value = 400;
    reset_all();
    timeout = 15'(value);
    sync_all(16'h5000);
    for (int p = 0; p < Planes; p++) begin
      @(negedge clk);
      file(p, 16'h5000, 1'b1);
    end
    for (int p = 0; p < Planes; p++) begin
      @(negedge clk);
      file(p, 16'h5001, 1'b1);
      expect_seq[p] = 16'h5002;
    end
    // stop the reads once 5001 is in the locator and 5000 is being read
    for (int i = 0; i < 100 && release_count < 2; i++)
      @(negedge clk);
    advance_percent = 0;
    wait_cycles(10);
    check("start_window", release_ptr == 16'h5002 && window_span == 5'd29,
          $sformatf("rp %h span %0d", release_ptr, window_span));
    // plane 0 runs 32 ahead of the head and the others file up to 501f, so 5020 and 5021 lie beyond the window
    @(negedge clk);
    jumped = cycle;
    expect_seq[0] = 16'h5022;
    for (int k = 0; k < 30; k++) begin
      @(negedge clk);
      for (int p = 1; p < Planes; p++) begin
        file(p, 16'h5002 + 16'(k), 1'b1);
        expect_seq[p] = 16'h5003 + 16'(k);
      end
    end
    wait_cycles(200);
    advance_percent = fault == "start_window" ? 0 : 100;
    entered = -1;
    for (int i = 0; i < 100 && entered < 0; i++) begin
      @(negedge clk);
      if (window_span >= 5'd30)
        entered = cycle;
    end
    wait_released(16'h5020, value + 600, at);
    check("start_window", at >= 0 && entered >= 0 && at - 1 - entered >= value && at - 1 - entered <= value + Slack + 4,
          $sformatf("5020 released %0d cycles after entering the window, %0d after the jump", at - 1 - entered,
          at - 1 - jumped));
  endtask

  // resync after long backpressure: drain, reload ahead, count the gap
  task automatic test_backpressure();
    logic [15:0] held;
    logic [15:0] loaded;
    int at;
    reset_all();
    timeout = 15'd256;
    sync_all(16'h6000);
    stream_on = 1;
    wait_cycles(100);
    advance_percent = 0;
    for (int i = 0; i < 600 && !resync; i++)
      @(negedge clk);
    check("resync_set", resync, "no resync while every plane ran out of range");
    wait_cycles(200);
    advance_percent = fault == "resync_drain" ? 0 : 100;
    for (int i = 0; i < 600 && ptr_valid; i++) begin
      @(negedge clk);
      held = release_ptr;
    end
    check("resync_drain", !ptr_valid, "pointers kept after the drain");
    foreach (released[k]) begin
      if (released[k].resync) begin
        bit flagged;
        flagged = 0;
        for (int p = 0; p < Planes; p++)
          flagged |= filed_valid[p].exists(int'(released[k].seq)) || filed_erased[p].exists(int'(released[k].seq));
        check("resync_drain", flagged, $sformatf("seq %h released in resync without a flag", released[k].seq));
      end
    end
    after_reload = 1;
    for (int i = 0; i < 40 && !ptr_valid; i++)
      @(negedge clk);
    loaded = release_ptr;
    check("resync_reload", ptr_valid, "no reload");
    wait_cycles(4);
    check("resync_count", count_resyncs == 1, $sformatf("RESYNC %0d", count_resyncs));
    check("skip_gap", count_skipped == int'(16'(loaded - held)) && sdiff(loaded, held) > 0,
          $sformatf("SKIPPED %0d, gap %h to %h", count_skipped, held, loaded));
    wait_cycles(200);
    stream_on = 0;
    wait_drained(1000);
    check("resync_reload", !resync && ptr_valid, "no recovery after the reload");
  endtask

  // a sender restart far behind: resync, reload behind, nothing skipped
  task automatic test_restart();
    reset_all();
    sync_all(16'h7000);
    stream_on = 1;
    wait_cycles(150);
    for (int p = 0; p < Planes; p++)
      expect_seq[p] = fault == "restart_skip" ? 16'h7400 : 16'h0010;
    for (int i = 0; i < 400 && (ptr_valid || !released.size()); i++) begin
      @(negedge clk);
      if (!ptr_valid)
        break;
    end
    after_reload = 1;
    for (int i = 0; i < 400 && !ptr_valid; i++)
      @(negedge clk);
    wait_cycles(4);
    check("restart_skip", count_resyncs == 1 && count_skipped == 0,
          $sformatf("RESYNC %0d SKIPPED %0d", count_resyncs, count_skipped));
    wait_cycles(100);
    stream_on = 0;
    wait_drained(1000);
  endtask

  // random advance with erasures and jumps, all sequencing checks running
  task automatic test_random(int cells);
    reset_all();
    loc_latency = $urandom_range(2, 3);
    advance_percent = 60;
    erase_percent = 8;
    jump_percent = 4;
    timeout = 15'd120;
    clear_counts();
    enable = 10'h3FF;
    if (fault != "counters")
      enable[3] = 1'b0;
    for (int p = 0; p < Planes; p++)
      set_sync(p, 16'h8000 + 16'($urandom_range(0, 3)));
    wait_loaded();
    stream_on = 1;
    wait_cycles(10 * cells);
    stream_on = 0;
    wait_cycles(300);
    wait_drained(3000);
    // the bad input is a locator result with no cell behind it
    if (fault == "read_rows") begin
      @(negedge clk);
      loc_result_valid <= 1'b1;
      wait_cycles(20);
    end
    // LOST counts at the release, with CELLS
    lost_releases = 0;
    foreach (released[k])
      lost_releases += int'(released[k].lost);
    check("counters", count_losts == lost_releases, $sformatf("LOST %0d for %0d", count_losts, lost_releases));
    check("counters", lost_takes == lost_releases, $sformatf("locator lost %0d for %0d", lost_takes, lost_releases));
    for (int p = 0; p < Planes; p++) begin
      int want;
      want = 0;
      foreach (released[k])
        want += int'(released[k].mask[p] && p != 3);
      check("counters", count_erasures[p] == want, $sformatf("ERASED%0d %0d for %0d", p, count_erasures[p], want));
    end
    check("read_rows", beat_cell == released.size(), $sformatf("%0d cells left of %0d", beat_cell, released.size()));
  endtask

  initial begin
    if (!$value$plusargs("fault=%s", fault))
      fault = "none";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    plane_file_valid = '0;
    plane_file_erased = '0;
    plane_file_slot = '0;
    advance = 1'b1;

    test_load();
    test_in_order(60, 100, 3);
    test_in_order(40, 100, 2);
    test_in_order(40, 70, 3);
    test_passing();
    test_active();
    test_slot_used();
    test_deadline(0);
    test_deadline(1);
    test_deadline(17);
    test_deadline(100);
    test_deadline(300);
    test_window_start();
    test_backpressure();
    test_restart();
    test_random(300);

    foreach (check_pass[name])
      if (!check_fail.exists(name))
        $display("CHECK %-18s %6d PASS", name, check_pass[name]);
    foreach (check_fail[name])
      $display("CHECK %-18s %6d FAIL", name, check_fail[name]);
    if (failures == 0)
      $display("PASS");
    else
      $display("FAIL %0d", failures);
    $finish;
  end

endmodule
