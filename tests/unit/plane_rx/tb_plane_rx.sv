`timescale 1ns / 1ps

module tb_plane_rx;

  localparam logic [3:0] Plane = 4'd5;
  localparam int MaxCycles = 16384;
  localparam int Vectors = 64;
  localparam int VectorStripes = 32;
  localparam logic [15:0] VectorFirst = 16'h123C;

  localparam int Hunt = 0;
  localparam int Presync = 1;
  localparam int Sync = 2;

  // pins to wr_en of a word, pins to the lock decision, and pins to the filing pulse, in cycles after the beat
  localparam int WriteLatency = 4;
  localparam int DecideLatency = 3;
  localparam int FileLatency = 4;

  logic clk = 1'b0;
  logic rst;
  logic [31:0] link_data;
  logic link_valid;
  logic link_sos;
  logic enable;
  logic ptr_valid;
  logic resync;
  logic [15:0] release_ptr;
  logic [4:0] window_span;
  logic deadline_miss;
  logic [31:0] slot_used;
  logic wr_en;
  logic [6:0] wr_addr;
  logic [63:0] wr_data;
  logic [1:0] lock_state;
  logic [15:0] expected;
  logic file_valid;
  logic file_erased;
  logic [4:0] file_slot;

  frx_plane_rx #(
    .PLANE(Plane)
  ) dut (
    .clk(clk),
    .rst(rst),
    .link_data(link_data),
    .link_valid(link_valid),
    .link_sos(link_sos),
    .enable(enable),
    .ptr_valid(ptr_valid),
    .resync(resync),
    .release_ptr(release_ptr),
    .window_span(window_span),
    .deadline_miss(deadline_miss),
    .slot_used(slot_used),
    .wr_en(wr_en),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .lock_state(lock_state),
    .expected(expected),
    .file_valid(file_valid),
    .file_erased(file_erased),
    .file_slot(file_slot)
  );

  // stimulus timeline, one entry per cycle
  logic [31:0] stim_data [MaxCycles];
  logic stim_valid [MaxCycles];
  logic stim_sos [MaxCycles];
  logic stim_miss [MaxCycles];
  logic stim_rst [MaxCycles];
  logic stim_enable [MaxCycles];
  logic stim_ptr_valid [MaxCycles];
  logic stim_resync [MaxCycles];
  logic [15:0] stim_rp [MaxCycles];
  logic [4:0] stim_span [MaxCycles];
  logic [31:0] stim_slot_used [MaxCycles];

  int cursor = 0;
  logic now_rst = 1'b0;
  logic now_enable = 1'b1;
  logic now_ptr_valid = 1'b0;
  logic now_resync = 1'b0;
  logic [15:0] now_rp = 16'd0;
  logic [4:0] now_span = 5'd31;
  logic [31:0] now_slot_used = 32'd0;

  string fault;
  logic trace;
  int seed = 1;

  // crc reference, a byte at a time
  function automatic logic [15:0] crc_of(input logic [9:0][31:0] beats);
    logic [15:0] crc;
    logic [31:0] word;
    crc = 16'hFFFF;
    for (int b = 0; b < 9; b++) begin
      word = beats[b];
      for (int k = 3; k >= 0; k--) begin
        crc = crc ^ {word[8*k +: 8], 8'h00};
        for (int i = 0; i < 8; i++)
          crc = crc[15] ? {crc[14:0], 1'b0} ^ 16'h1021 : {crc[14:0], 1'b0};
      end
    end
    return crc;
  endfunction

  // a release_ptr move scheduled for a cycle not yet put
  int rp_move_at = -1;
  logic [15:0] rp_move_to;

  function automatic void put(input logic valid, input logic sos, input logic [31:0] data);
    if (cursor == rp_move_at)
      now_rp = rp_move_to;
    stim_valid[cursor] = valid;
    stim_sos[cursor] = sos;
    stim_data[cursor] = data;
    stim_rst[cursor] = now_rst;
    stim_enable[cursor] = now_enable;
    stim_ptr_valid[cursor] = now_ptr_valid;
    stim_resync[cursor] = now_resync;
    stim_rp[cursor] = now_rp;
    stim_span[cursor] = now_span;
    stim_slot_used[cursor] = now_slot_used;
    cursor++;
  endfunction

  function automatic void idle(input int cycles);
    for (int i = 0; i < cycles; i++)
      put(1'b0, 1'b0, $urandom());
  endfunction

  // stripe under construction
  logic [9:0][31:0] beats;
  int trailer_at;
  int header_at;

  function automatic void build(input logic [15:0] seq, input int variant);
    beats[0] = {seq, 12'h000, Plane};
    for (int b = 1; b < 9; b++)
      beats[b] = {seq ^ 16'(variant * 16'h5A5B), 8'(b), 8'(variant)} ^ (32'(b) * 32'h9E3779B1);
    beats[9] = {seq ^ 16'hC0DE, 16'h0000};
    beats[9][15:0] = crc_of(beats);
  endfunction

  // count beats of the stripe; a gap percent above zero puts idle cycles between beats
  function automatic void emit(input int count, input int gap_percent);
    for (int b = 0; b < count; b++) begin
      while (gap_percent > 0 && ($urandom() % 100) < gap_percent)
        put(1'b0, b == 0, $urandom());
      if (b == 0)
        header_at = cursor;
      if (b == 9)
        trailer_at = cursor;
      put(1'b1, b == 0, beats[b]);
    end
  endfunction

  function automatic void flip_random_bit();
    int beat;
    int bit_index;
    beat = $urandom() % 9;
    bit_index = $urandom() % 32;
    beats[beat] = beats[beat] ^ (32'd1 << bit_index);
  endfunction

  function automatic void send(input logic [15:0] seq);
    build(seq, 0);
    emit(10, 0);
  endfunction

  function automatic void send_bad(input logic [15:0] seq);
    build(seq, 0);
    beats[3][17] = ~beats[3][17];
    emit(10, 0);
  endfunction

  function automatic void window_at(input logic [15:0] seq);
    now_ptr_valid = 1'b1;
    now_rp = seq - 16'd2;
    now_span = 5'd31;
  endfunction

  // a deadline miss released for the given sequence, with release_ptr one past it from the miss on, as the
  // deskew control drives it after a release
  function automatic void miss_at(input int cycle, input logic [15:0] released);
    stim_miss[cycle] = 1'b1;
    if (cycle < cursor) begin
      for (int c = cycle; c < cursor; c++)
        stim_rp[c] = released + 16'd1;
      now_rp = released + 16'd1;
    end else begin
      rp_move_at = cycle;
      rp_move_to = released + 16'd1;
    end
  endfunction

  // misses for successive sequences from first, as a silent plane takes them
  function automatic void misses(input int count, input logic [15:0] first);
    for (int k = 0; k < count; k++) begin
      miss_at(cursor, first + 16'(k));
      idle(3);
    end
  endfunction

  // logs of the outputs, by cycle
  int log_state [MaxCycles];
  logic [15:0] log_expected [MaxCycles];
  logic log_file_valid [MaxCycles];
  logic log_file_erased [MaxCycles];
  logic [4:0] log_file_slot [MaxCycles];
  logic log_wr_en [MaxCycles];
  logic [6:0] log_wr_addr [MaxCycles];

  int failures = 0;
  int mismatches = 0;

  function automatic void check(input string name, input logic ok);
    $display("CHECK %-22s %s", name, ok ? "PASS" : "FAIL");
    if (!ok)
      failures++;
  endfunction

  function automatic int filings(input int kind, input int slot, input int from, input int to);
    int count;
    count = 0;
    for (int c = from; c <= to; c++) begin
      if (slot >= 0 && log_file_slot[c] != 5'(slot))
        continue;
      if ((kind == 1 && log_file_valid[c]) || (kind == 2 && log_file_erased[c]))
        count++;
    end
    return count;
  endfunction

  function automatic int writes(input int slot, input int from, input int to);
    int count;
    count = 0;
    for (int c = from; c <= to; c++) begin
      if (log_wr_en[c] && (slot < 0 || log_wr_addr[c][6:2] == 5'(slot)))
        count++;
    end
    return count;
  endfunction

  // reference plane, stepped once per cycle behind the pins
  int ref_state = Hunt;
  logic [15:0] ref_expected = 16'd0;
  int ref_good = 0;
  int ref_bad = 0;
  logic ref_open = 1'b0;
  int ref_count = 0;
  logic [9:0][31:0] ref_beats;
  logic [15:0] ref_seq = 16'd0;
  logic ref_granted = 1'b0;
  int ref_grant_at = -1;
  int ignore_upto = -1;
  int corrupt_at = -1;

  logic want_file_valid;
  logic want_file_erased;
  logic [4:0] want_file_slot;
  logic want_wr_en;
  logic [6:0] want_wr_addr;
  logic [63:0] want_wr_data;
  logic [31:0] filed_payload [8];

  logic [63:0] shadow [128];

  function automatic logic in_window(input logic [15:0] seq, input int c);
    logic [15:0] position;
    position = seq - stim_rp[c];
    return stim_ptr_valid[c] && !stim_resync[c] && position <= {11'd0, stim_span[c]};
  endfunction

  function automatic void reference_step(input int c);
    int p;
    int index;
    int events;
    logic complete;
    logic cut;
    logic intact;
    logic [15:0] offset;
    logic [15:0] miss_offset;
    logic [31:0] data;

    want_file_valid = 1'b0;
    want_file_erased = 1'b0;
    want_wr_en = 1'b0;
    if (stim_rst[c]) begin
      ref_state = Hunt;
      ref_expected = 16'd0;
      ref_good = 0;
      ref_bad = 0;
      ref_open = 1'b0;
      ref_granted = 1'b0;
      ref_grant_at = -1;
      ignore_upto = c;
      return;
    end

    // the grant needs the slot free of this plane's flags, and is withdrawn once the stripe leaves the window or SYNC
    if (ref_grant_at == c) begin
      offset = ref_seq - ref_expected;
      ref_granted = stim_enable[c] && ref_state == Sync && offset <= 16'd31 && in_window(ref_seq, c - 1) &&
                    !stim_slot_used[c - 1][ref_seq[4:0]];
    end else if (!(stim_enable[c] && ref_state == Sync && in_window(ref_seq, c - 1))) begin
      ref_granted = 1'b0;
    end

    complete = 1'b0;
    cut = 1'b0;
    p = c - DecideLatency;
    if (p > ignore_upto && p >= 0 && stim_valid[p]) begin
      data = stim_data[p];
      if (p == corrupt_at)
        data[0] = ~data[0];
      if (stim_sos[p]) begin
        cut = ref_open;
        ref_open = 1'b1;
        ref_count = 1;
        ref_beats[0] = data;
        ref_seq = data[31:16];
        ref_grant_at = c + 1;
      end else if (ref_open) begin
        index = ref_count;
        ref_beats[index] = data;
        ref_count++;
        if (index % 2 == 0 && index >= 2 && index <= 8 && ref_granted && stim_enable[c]) begin
          want_wr_en = 1'b1;
          want_wr_addr = {ref_seq[4:0], 2'(index / 2 - 1)};
          want_wr_data = {ref_beats[index], ref_beats[index - 1]};
        end
        if (index == 9) begin
          complete = 1'b1;
          ref_open = 1'b0;
        end
      end
    end

    if (!stim_enable[c]) begin
      ref_state = Hunt;
      ref_good = 0;
      ref_bad = 0;
      return;
    end

    intact = complete && crc_of(ref_beats) == ref_beats[9][15:0] && ref_beats[0][3:0] == Plane;
    offset = ref_seq - ref_expected;
    miss_offset = ref_expected - stim_rp[c];
    case (ref_state)
      Hunt: begin
        if (intact) begin
          ref_expected = ref_seq + 16'd1;
          ref_good = 1;
          ref_state = Presync;
        end
      end
      Presync: begin
        if (intact && offset == 16'd0) begin
          ref_expected = ref_seq + 16'd1;
          ref_good++;
          if (ref_good == 8) begin
            ref_state = Sync;
            ref_bad = 0;
          end
        end else if (complete || cut) begin
          ref_state = Hunt;
        end
      end
      default: begin
        events = 0;
        if (complete) begin
          if (intact && offset <= 16'd31) begin
            if (ref_granted && in_window(ref_seq, c - 1)) begin
              want_file_valid = 1'b1;
              want_file_slot = ref_seq[4:0];
              for (int b = 0; b < 8; b++)
                filed_payload[b] = ref_beats[b + 1];
            end
            ref_expected = ref_seq + 16'd1;
            if (offset != 16'd0)
              events++;
          end else begin
            if (in_window(ref_expected, c - 1)) begin
              want_file_erased = 1'b1;
              want_file_slot = ref_expected[4:0];
            end
            ref_expected = ref_expected + 16'd1;
            events++;
          end
        end
        if (cut)
          events++;
        // a miss for a cell that E has passed is dropped
        if (stim_miss[c] && miss_offset[15])
          events++;
        if (intact && offset == 16'd0) begin
          ref_bad = 0;
        end else begin
          ref_bad = ref_bad + events;
          if (ref_bad >= 7) begin
            ref_state = Hunt;
            ref_bad = 0;
          end
        end
      end
    endcase
  endfunction

  function automatic void mismatch(input int c, input string what);
    mismatches++;
    if (mismatches <= 10)
      $display("MISMATCH cycle %0d %s", c, what);
  endfunction

  // outputs of cycle c against the reference; a valid filing must find its own words in the slot
  function automatic void compare(input int c);
    if (int'(lock_state) != ref_state || expected !== ref_expected)
      mismatch(c, $sformatf("lock %0d expected %h, reference %0d %h", lock_state, expected, ref_state, ref_expected));
    if (file_valid !== want_file_valid || file_erased !== want_file_erased)
      mismatch(c, $sformatf("filing %b%b, reference %b%b", file_valid, file_erased, want_file_valid, want_file_erased));
    else if ((file_valid || file_erased) && file_slot !== want_file_slot)
      mismatch(c, $sformatf("slot %0d, reference %0d", file_slot, want_file_slot));
    if (wr_en !== want_wr_en)
      mismatch(c, $sformatf("wr_en %b, reference %b", wr_en, want_wr_en));
    else if (wr_en && (wr_addr !== want_wr_addr || wr_data !== want_wr_data))
      mismatch(c, $sformatf("write %h %h, reference %h %h", wr_addr, wr_data, want_wr_addr, want_wr_data));
    if (file_valid) begin
      for (int w = 0; w < 4; w++) begin
        if (shadow[{file_slot, 2'(w)}] !== {filed_payload[2 * w + 1], filed_payload[2 * w]})
          mismatch(c, $sformatf("slot %0d word %0d filed valid over other data", file_slot, w));
      end
    end
    if (wr_en)
      shadow[wr_addr] = wr_data;
  endfunction

  // vectors from the independent crc
  logic [319:0] vectors [Vectors];
  string vector_file;

  function automatic void vector_beats(input int k);
    for (int b = 0; b < 10; b++)
      beats[b] = vectors[k][319 - 32 * b -: 32];
  endfunction

  int vector_mark;
  int vector_end;
  int jump_end;
  logic [15:0] jump_seq;
  logic [15:0] spurious_seq;
  int spurious_from;
  int spurious_end;
  logic [15:0] header_seq;
  int header_from;
  int header_bad_trailer;
  int header_true_trailer;
  logic [15:0] behind_seq;
  int behind_from;
  int behind_end;
  logic [15:0] duplicate_seq;
  int duplicate_from;
  int duplicate_end;
  logic [15:0] refusal_seq;
  int refusal_from;
  int refusal_end;
  int pointer_from;
  int pointer_end;
  int resync_from;
  int resync_end;
  int moved_from;
  int moved_end;
  int outside_from;
  int outside_end;
  int late_from;
  int late_end;
  int misses_from;
  int miss_marks [7];
  int regain_from;
  int regain_end;
  int good_miss_end;
  int miss_passed_from;
  int miss_passed_six;
  int miss_passed_seven;
  int double_trailer;
  int loss_trailer6;
  int loss_trailer7;
  int wrap_from;
  int wrap_end;
  int gaps_from;
  int gaps_end;
  int back_from;
  int back_end;
  int latency_header;
  int latency_trailer;
  int disable_at;
  int disable_end;
  int enable_end;
  int reset_at;
  int reset_end;
  logic [15:0] reset_seq;
  int lock_trailer7;
  int lock_trailer8;
  int lock_from;
  logic [15:0] late_words_seq;
  int late_words_from;
  int late_words_end;
  string withdraw_names [3] = '{"withdraw_resync", "withdraw_pointers", "withdraw_lock"};
  logic [15:0] withdraw_seq [3];
  int withdraw_from [3];
  int withdraw_end [3];
  logic [15:0] reuse_seq;
  int reuse_filed;
  int reuse_from;
  int reuse_end;

  function automatic void emit_rest(input int count);
    for (int b = 10 - count; b < 10; b++) begin
      if (b == 9)
        trailer_at = cursor;
      put(1'b1, 1'b0, beats[b]);
    end
  endfunction

  function automatic logic state_held(input int state, input int from, input int to);
    for (int c = from; c <= to; c++) begin
      if (log_state[c] != state)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // marks of the directed scenarios
  int mark_a;
  int mark_b;
  int mark_c;
  int mark_d;
  int mark_e;
  int mark_f;
  logic [15:0] seq;
  logic [15:0] target;
  int trailers [16];

  // stripes in order from seq, the window following them
  function automatic void send_run(input int count);
    for (int k = 0; k < count; k++) begin
      window_at(seq);
      send(seq);
      seq = seq + 16'd1;
    end
  endfunction

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file))
      $fatal(1, "no +vectors file");
    if (!$value$plusargs("fault=%s", fault))
      fault = "none";
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    $readmemh(vector_file, vectors);
    for (int c = 0; c < MaxCycles; c++)
      stim_miss[c] = 1'b0;
    if (fault == "crc_reference")
      vectors[40][0] = ~vectors[40][0];

    begin
      logic ok;
      ok = 1'b1;
      for (int k = 0; k < Vectors; k++) begin
        vector_beats(k);
        if (crc_of(beats) !== beats[9][15:0])
          ok = 1'b0;
      end
      vector_beats(0);
      check("crc_reference", ok && crc_of(beats) == 16'h8CD1);
    end

    // reset
    now_rst = 1'b1;
    idle(4);
    now_rst = 1'b0;
    idle(3);

    // lock from HUNT with the pointers not yet valid
    mark_a = cursor;
    for (int k = 0; k < 8; k++) begin
      if (fault == "lock_acquire" && k == 7)
        send_bad(16'h1234 + 16'(k));
      else
        send(16'h1234 + 16'(k));
      trailers[k] = trailer_at;
      idle(k % 3);
    end
    lock_trailer7 = trailers[6];
    lock_trailer8 = trailers[7];
    lock_from = mark_a;
    idle(4);
    window_at(16'h123C);
    idle(4);

    // stripes from the independent crc, then single bit errors
    mark_b = cursor;
    for (int k = 1; k <= VectorStripes; k++) begin
      window_at(VectorFirst + 16'(k - 1));
      vector_beats(k);
      if (fault == "crc_intact" && k == 20)
        beats[5][9] = ~beats[5][9];
      emit(10, 0);
    end
    vector_mark = cursor;
    seq = VectorFirst + 16'(VectorStripes);
    for (int k = 0; k < 8; k++) begin
      window_at(seq);
      build(seq, 1);
      if (!(fault == "crc_error" && k == 3))
        flip_random_bit();
      emit(10, 0);
      send(seq + 16'd1);
      seq = seq + 16'd2;
    end
    vector_end = cursor + FileLatency;
    idle(6);

    // jump over one missing stripe
    mark_c = cursor;
    jump_seq = seq;
    window_at(seq);
    send(seq);
    if (fault == "jump")
      send(seq + 16'd1);
    send(seq + 16'd2);
    send(seq + 16'd3);
    jump_end = trailer_at + FileLatency;
    seq = seq + 16'd4;
    idle(5);

    // spurious sos: cut stripe, fragment, jump
    spurious_seq = seq;
    spurious_from = cursor;
    window_at(seq);
    build(seq, 0);
    for (int b = 0; b < 10; b++)
      put(1'b1, b == 0 || (b == 5 && fault != "spurious_sos"), beats[b]);
    send(seq + 16'd1);
    send(seq + 16'd2);
    spurious_end = trailer_at + FileLatency;
    seq = seq + 16'd3;
    idle(5);

    // header sequence bit error ahead of E: written, filed erased under E, never valid on its slot
    target = seq + 16'd4;
    if (target[2])
      target = target + 16'd4;
    window_at(seq);
    while (seq != target) begin
      send(seq);
      seq = seq + 16'd1;
    end
    header_seq = seq;
    header_from = cursor;
    build(seq, 2);
    beats[0][18] = 1'b1;
    if (fault == "header_seq_error")
      beats[9][15:0] = crc_of(beats);
    emit(10, 0);
    header_bad_trailer = trailer_at;
    for (int k = 1; k <= 4; k++)
      send(seq + 16'(k));
    header_true_trailer = trailer_at;
    seq = seq + 16'd5;
    idle(5);

    // header sequence bit error behind E: not written
    target = seq + 16'd4;
    if (!target[4])
      target = target + 16'd16;
    while (seq != target)
      send_run(1);
    behind_from = cursor;
    behind_seq = seq;
    build(seq, 0);
    if (fault != "header_behind")
      beats[0][20] = 1'b0;
    else
      beats[0][31:16] = seq + 16'd3;
    emit(10, 0);
    behind_end = trailer_at + FileLatency;
    send(seq + 16'd1);
    send(seq + 16'd2);
    seq = seq + 16'd3;
    idle(5);

    // duplicate right behind its original, which only the updated E refuses
    window_at(seq);
    send(seq);
    duplicate_from = cursor;
    duplicate_seq = seq;
    build(fault == "duplicate" ? seq + 16'd1 : seq, 3);
    emit(10, 0);
    duplicate_end = cursor;
    send(seq + 16'd2);
    send(seq + 16'd3);
    seq = seq + 16'd4;
    idle(5);

    // window refusals
    refusal_seq = seq;
    refusal_from = cursor;
    if (fault != "window_refusal") begin
      now_rp = seq - 16'd40;
    end
    send(seq);
    refusal_end = trailer_at + FileLatency;
    idle(3);
    window_at(seq + 16'd1);
    now_ptr_valid = fault == "pointer_refusal";
    pointer_from = cursor;
    send(seq + 16'd1);
    pointer_end = trailer_at + FileLatency;
    idle(3);
    window_at(seq + 16'd2);
    now_resync = fault != "resync_refusal";
    resync_from = cursor;
    send(seq + 16'd2);
    resync_end = trailer_at + FileLatency;
    idle(3);
    now_resync = 1'b0;

    // the window leaves the stripe between its header and trailer
    window_at(seq + 16'd3);
    moved_from = cursor;
    build(seq + 16'd3, 0);
    emit(5, 0);
    if (fault != "window_moved")
      now_rp = seq + 16'd4;
    emit_rest(5);
    moved_end = trailer_at + FileLatency;
    idle(3);

    // a bad stripe whose E lies beyond the window files nothing
    window_at(seq + 16'd4);
    if (fault != "erased_outside")
      now_rp = seq - 16'd40;
    outside_from = cursor;
    send_bad(seq + 16'd4);
    outside_end = trailer_at + FileLatency;
    idle(3);
    window_at(seq + 16'd5);
    send(seq + 16'd5);
    idle(3);

    // refused at the header, in the window at the trailer: nothing is filed
    window_at(seq + 16'd6);
    if (fault != "late_open")
      now_rp = seq - 16'd40;
    late_from = cursor;
    build(seq + 16'd6, 0);
    emit(5, 0);
    window_at(seq + 16'd6);
    emit_rest(5);
    late_end = trailer_at + FileLatency;
    seq = seq + 16'd7;
    idle(3);

    // the head is released by deadline while its stripe is in a gap: the word already written stays, and
    // the late words and the trailer are dropped
    late_words_seq = seq;
    now_ptr_valid = 1'b1;
    now_rp = seq;
    now_span = 5'd31;
    late_words_from = cursor;
    build(seq, 6);
    emit(3, 0);
    idle(20);
    if (fault != "late_words")
      miss_at(cursor, seq);
    idle(20);
    emit_rest(7);
    late_words_end = trailer_at + FileLatency;
    seq = seq + 16'd1;
    idle(3);

    // resync, invalid pointers or a loss of lock withdraw the grant, which stays withdrawn when they pass.
    // For the loss of lock the plane is silent for six cells and takes their misses, and its next stripe
    // jumps over them and is still in the window when the seventh miss arrives.
    for (int kind = 0; kind < 3; kind++) begin
      window_at(seq);
      if (kind == 2) begin
        misses(6, seq);
        seq = seq + 16'd7;
      end
      withdraw_seq[kind] = seq;
      withdraw_from[kind] = cursor;
      build(seq, 7);
      emit(3, 0);
      idle(6);
      if (fault != withdraw_names[kind]) begin
        case (kind)
          0: now_resync = 1'b1;
          1: now_ptr_valid = 1'b0;
          default: miss_at(cursor, seq - 16'd1);
        endcase
      end
      idle(4);
      now_resync = 1'b0;
      now_ptr_valid = 1'b1;
      idle(6);
      emit_rest(7);
      withdraw_end[kind] = trailer_at + FileLatency;
      seq = seq + 16'd1;
      idle(3);
    end
    send_run(7);
    idle(3);

    // seven deadline misses leave SYNC
    misses_from = cursor;
    for (int k = 0; k < 7; k++) begin
      if (!(fault == "deadline_miss" && k == 6))
        miss_at(cursor, seq + 16'(k));
      idle(3);
      miss_marks[k] = cursor;
      idle(3);
    end

    // regain lock
    regain_from = cursor;
    for (int k = 0; k < 8; k++) begin
      window_at(seq);
      if (fault == "regain" && k == 5)
        send_bad(seq);
      else
        send(seq);
      seq = seq + 16'd1;
    end
    regain_end = trailer_at + FileLatency;
    idle(3);

    // a miss for a cell that E has passed is dropped, and one for a cell it has not passed counts
    miss_passed_from = cursor;
    miss_at(cursor, seq - 16'h8000);
    idle(3);
    miss_at(cursor, seq - 16'd21);
    idle(3);
    miss_at(cursor, seq - 16'd2);
    idle(3);
    miss_at(cursor, fault == "miss_passed" ? seq : seq - 16'd1);
    idle(3);
    misses(6, seq);
    miss_passed_six = cursor;
    miss_at(cursor, seq + 16'h7FFE);
    idle(3);
    miss_passed_seven = cursor;
    idle(3);
    send_run(8);
    idle(3);

    // a stripe in order and a deadline miss in one cycle clear the count. The miss is for the next cell, which
    // E has not passed after the stripe either.
    misses(1, seq);
    window_at(seq);
    send(seq);
    miss_at(trailer_at + DecideLatency + (fault == "good_and_miss" ? 2 : 0), seq + 16'd1);
    seq = seq + 16'd1;
    idle(8);
    misses(6, seq + 16'd1);
    good_miss_end = cursor + 2;
    idle(2);
    send(seq);
    seq = seq + 16'd1;
    idle(3);

    // a bad stripe and a deadline miss in one cycle count two
    misses(fault == "double_event" ? 4 : 5, seq);
    window_at(seq);
    send_bad(seq);
    miss_at(trailer_at + DecideLatency, seq);
    double_trailer = trailer_at;
    seq = seq + 16'd1;
    idle(5);

    // relock, then seven bad stripes leave SYNC
    send_run(8);
    for (int k = 0; k < 7; k++) begin
      window_at(seq);
      if (fault == "lock_loss" && k == 6)
        send(seq);
      else
        send_bad(seq);
      trailers[k] = trailer_at;
      seq = seq + 16'd1;
    end
    loss_trailer6 = trailers[5];
    loss_trailer7 = trailers[6];
    idle(5);

    // a plane files a cell, loses lock and relocks behind it; a corrupted stripe of that cell is refused
    // by the cell's flag, and the next cell is written as usual
    send_run(8);
    reuse_seq = seq;
    window_at(seq);
    send(seq);
    reuse_filed = trailer_at + FileLatency;
    if (fault != "slot_reuse")
      now_slot_used[seq[4:0]] = 1'b1;
    idle(5);
    misses(7, seq + 16'd1);
    window_at(seq);
    for (int k = 8; k > 0; k--)
      send(seq - 16'(k));
    idle(3);
    reuse_from = cursor;
    send_bad(seq);
    send(seq + 16'd1);
    reuse_end = trailer_at + FileLatency;
    seq = seq + 16'd2;
    idle(5);
    misses(7, seq);
    now_slot_used = 32'd0;

    // relock near the wrap and jump across it
    seq = 16'hFFF0;
    send_run(8);
    wrap_from = cursor;
    send_run(6);
    if (fault == "wrap")
      send(seq);
    seq = seq + 16'd1;
    window_at(seq);
    send(seq);
    send(seq + 16'd1);
    seq = seq + 16'd3;
    send(seq);
    seq = seq + 16'd1;
    wrap_end = trailer_at + FileLatency;
    idle(5);

    // gaps inside stripes
    gaps_from = cursor;
    for (int k = 0; k < 10; k++) begin
      window_at(seq);
      build(seq, 4);
      if (fault == "gaps" && k == 4)
        beats[6] = beats[7];
      emit(fault == "gaps" && k == 4 ? 9 : 10, 30);
      idle(k % 2);
      seq = seq + 16'd1;
    end
    gaps_end = trailer_at + FileLatency;
    idle(5);

    // back to back, with the first stripe timed from its pins
    window_at(seq);
    now_span = 5'd31;
    back_from = cursor;
    for (int k = 0; k < 10; k++) begin
      build(seq, 5);
      if (fault == "back_to_back" && k == 6)
        beats[9][3] = ~beats[9][3];
      if (fault == "latency" && k == 0) begin
        emit(1, 0);
        idle(1);
        emit_rest(9);
      end else begin
        emit(10, 0);
      end
      if (k == 0) begin
        latency_header = header_at;
        latency_trailer = trailer_at;
      end
      seq = seq + 16'd1;
    end
    back_end = trailer_at + FileLatency;
    idle(5);

    // disable in mid-stripe, stripes while disabled, enable again
    window_at(seq);
    build(seq, 0);
    emit(7, 0);
    disable_at = cursor;
    now_enable = fault == "disabled";
    emit_rest(3);
    seq = seq + 16'd1;
    send_run(3);
    disable_end = trailer_at + FileLatency;
    idle(5);
    now_enable = 1'b1;
    send_run(8);
    enable_end = trailer_at + FileLatency;
    idle(3);

    // core reset in mid-stripe, with the next header in the last reset cycle; both stripes are lost
    window_at(seq);
    build(seq, 0);
    emit(5, 0);
    idle(2);
    now_rst = fault != "reset";
    idle(3);
    build(seq + 16'd1, 0);
    emit(1, 0);
    now_rst = 1'b0;
    reset_at = cursor;
    emit_rest(9);
    idle(3);
    send(seq + 16'd2);
    reset_end = trailer_at + FileLatency;
    reset_seq = seq + 16'd3;
    idle(10);

    if (fault == "scoreboard")
      corrupt_at = back_from + 3;

    run();

    // directed checks against the interface rules
    check("lock_acquire",
          log_state[lock_trailer7 + FileLatency] == Presync && log_state[lock_trailer8 + FileLatency - 1] == Presync &&
          log_state[lock_trailer8 + FileLatency] == Sync && log_expected[lock_trailer8 + FileLatency] == 16'h123C &&
          writes(-1, lock_from, lock_trailer8 + FileLatency) == 0 && filings(1, -1, lock_from, lock_trailer8 + FileLatency) == 0);
    check("crc_intact",
          filings(1, -1, mark_b, vector_mark + FileLatency) == VectorStripes &&
          filings(2, -1, mark_b, vector_mark + FileLatency) == 0);
    check("crc_error",
          filings(2, -1, vector_mark + FileLatency, vector_end) == 8 && filings(1, -1, vector_mark + FileLatency, vector_end) == 8);
    check("jump",
          filings(1, jump_seq, mark_c, jump_end) == 1 && filings(1, jump_seq + 2, mark_c, jump_end) == 1 &&
          filings(1, jump_seq + 1, mark_c, jump_end) + filings(2, jump_seq + 1, mark_c, jump_end) == 0 &&
          log_expected[jump_end] == jump_seq + 16'd4 && state_held(Sync, mark_c, jump_end));
    check("spurious_sos",
          filings(1, spurious_seq, spurious_from, spurious_end) + filings(2, spurious_seq, spurious_from, spurious_end) == 0 &&
          filings(1, spurious_seq + 1, spurious_from, spurious_end) == 1 &&
          filings(1, spurious_seq + 2, spurious_from, spurious_end) == 1 &&
          log_expected[spurious_end] == spurious_seq + 16'd3 && state_held(Sync, spurious_from, spurious_end));
    check("header_seq_error",
          filings(2, header_seq, header_from, header_bad_trailer + FileLatency) == 1 &&
          filings(1, header_seq + 4, header_from, header_true_trailer + FileLatency - 1) == 0 &&
          filings(1, header_seq + 4, header_true_trailer + FileLatency, header_true_trailer + FileLatency) == 1 &&
          writes(header_seq + 4, header_from, header_bad_trailer + FileLatency) == 4);
    check("header_behind",
          writes(-1, behind_from + WriteLatency, behind_end) == 0 && filings(2, behind_seq, behind_from, behind_end) == 1);
    check("duplicate",
          writes(-1, duplicate_from + WriteLatency, duplicate_end + WriteLatency) == 0 &&
          filings(2, duplicate_seq + 1, duplicate_from, duplicate_end + WriteLatency) == 1);
    check("window_refusal",
          writes(-1, refusal_from + WriteLatency, refusal_end) == 0 && filings(1, -1, refusal_from, refusal_end) == 0 &&
          log_expected[refusal_end] == refusal_seq + 16'd1);
    check("pointer_refusal",
          writes(-1, pointer_from + WriteLatency, pointer_end) == 0 && filings(1, -1, pointer_from, pointer_end) == 0 &&
          log_expected[pointer_end] == refusal_seq + 16'd2);
    check("resync_refusal",
          writes(-1, resync_from + WriteLatency, resync_end) == 0 && filings(1, -1, resync_from, resync_end) == 0 &&
          log_expected[resync_end] == refusal_seq + 16'd3);
    check("window_moved",
          writes(refusal_seq + 3, moved_from, moved_end) == 1 && filings(1, -1, moved_from, moved_end) == 0);
    check("erased_outside",
          filings(2, -1, outside_from, outside_end) == 0 && log_expected[outside_end] == refusal_seq + 16'd5);
    check("late_open",
          writes(-1, late_from + WriteLatency, late_end) == 0 &&
          filings(1, -1, late_from + FileLatency, late_end) + filings(2, -1, late_from + FileLatency, late_end) == 0 &&
          log_expected[late_end] == refusal_seq + 16'd7);
    check("late_words",
          writes(late_words_seq, late_words_from, late_words_end) == 1 &&
          filings(1, late_words_seq, late_words_from, late_words_end) == 0 &&
          log_expected[late_words_end] == late_words_seq + 16'd1);
    for (int kind = 0; kind < 3; kind++)
      check(withdraw_names[kind],
            writes(withdraw_seq[kind], withdraw_from[kind], withdraw_end[kind]) == 1 &&
            filings(1, withdraw_seq[kind], withdraw_from[kind], withdraw_end[kind]) == 0 &&
            (kind == 2 ? log_state[withdraw_end[kind]] == Presync : log_expected[withdraw_end[kind]] == withdraw_seq[kind] + 16'd1));
    check("deadline_miss",
          log_state[miss_marks[5]] == Sync && log_state[miss_marks[6]] == Hunt && state_held(Sync, misses_from, miss_marks[5]));
    check("regain", log_state[regain_end] == Sync && writes(-1, regain_from, regain_end) == 0);
    check("miss_passed",
          state_held(Sync, miss_passed_from, miss_passed_six) && log_state[miss_passed_seven] == Hunt);
    check("good_and_miss", log_state[good_miss_end] == Sync);
    check("double_event",
          log_state[double_trailer + FileLatency - 1] == Sync && log_state[double_trailer + FileLatency] == Hunt);
    check("lock_loss",
          log_state[loss_trailer6 + FileLatency] == Sync && log_state[loss_trailer7 + FileLatency - 1] == Sync &&
          log_state[loss_trailer7 + FileLatency] == Hunt);
    check("slot_reuse",
          log_file_valid[reuse_filed] && log_file_slot[reuse_filed] == reuse_seq[4:0] &&
          writes(reuse_seq, reuse_from, reuse_end) == 0 && writes(reuse_seq + 1, reuse_from, reuse_end) == 4 &&
          filings(1, reuse_seq, reuse_from, reuse_end) == 0 && filings(2, reuse_seq, reuse_from, reuse_end) == 1 &&
          filings(1, reuse_seq + 1, reuse_from, reuse_end) == 1);
    check("wrap",
          filings(1, 16'hFFFE, wrap_from, wrap_end) == 0 && filings(1, 16'hFFFF, wrap_from, wrap_end) == 1 &&
          filings(1, 16'h0001, wrap_from, wrap_end) == 0 && filings(1, 16'h0002, wrap_from, wrap_end) == 1 &&
          log_expected[wrap_end] == 16'h0003 && state_held(Sync, wrap_from + FileLatency, wrap_end));
    check("gaps", filings(1, -1, gaps_from, gaps_end) == 10 && writes(-1, gaps_from + WriteLatency, gaps_end) == 40);
    check("back_to_back", filings(1, -1, back_from, back_end) == 10 && writes(-1, back_from + WriteLatency, back_end) == 40);
    check("latency",
          !log_wr_en[latency_header + 2 + WriteLatency - 1] && log_wr_en[latency_header + 2 + WriteLatency] &&
          log_wr_addr[latency_header + 2 + WriteLatency][1:0] == 2'd0 &&
          !log_file_valid[latency_trailer + FileLatency - 1] && log_file_valid[latency_trailer + FileLatency]);
    check("disabled",
          log_state[disable_at + 1] == Hunt && writes(-1, disable_at + 1, disable_end) == 0 &&
          filings(1, -1, disable_at, disable_end) + filings(2, -1, disable_at, disable_end) == 0 &&
          log_state[disable_end] == Hunt && log_state[enable_end] == Sync);
    check("reset",
          log_state[reset_at] == Hunt && log_expected[reset_at] == 16'd0 &&
          log_state[reset_end - 1] == Hunt && log_state[reset_end] == Presync && log_expected[reset_end] == reset_seq);
    check("scoreboard", mismatches == 0);

    $display("%s fault=%s cycles=%0d mismatches=%0d failed checks=%0d",
             failures == 0 ? "PASS" : "FAIL", fault, cursor, mismatches, failures);
    $finish;
  end

  // cycle c drives the timeline entry c; the outputs after its edge belong to cycle c + 1
  task automatic run();
    if (cursor + 1 >= MaxCycles)
      $fatal(1, "timeline too long");
    for (int c = 0; c < cursor; c++) begin
      link_data = stim_data[c];
      link_valid = stim_valid[c];
      link_sos = stim_sos[c];
      rst = stim_rst[c];
      enable = stim_enable[c];
      ptr_valid = stim_ptr_valid[c];
      resync = stim_resync[c];
      release_ptr = stim_rp[c];
      window_span = stim_span[c];
      deadline_miss = stim_miss[c];
      slot_used = stim_slot_used[c];
      #1 clk = 1'b1;
      #1;
      reference_step(c);
      if (c >= 4)
        compare(c + 1);
      log_state[c + 1] = int'(lock_state);
      log_expected[c + 1] = expected;
      log_file_valid[c + 1] = file_valid;
      log_file_erased[c + 1] = file_erased;
      log_file_slot[c + 1] = file_slot;
      log_wr_en[c + 1] = wr_en;
      log_wr_addr[c + 1] = wr_addr;
      if (trace)
        $display("%5d pin %b%b %h miss %b rp %h | %0d %h %b%b %0d wr %b %h", c, stim_valid[c], stim_sos[c],
                 stim_data[c], stim_miss[c], stim_rp[c], lock_state, expected, file_valid, file_erased, file_slot,
                 wr_en, wr_addr);
      clk = 1'b0;
    end
  endtask

endmodule
