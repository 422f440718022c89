module frx_plane_rx #(
  parameter logic [3:0] PLANE = 4'd0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [31:0] link_data,
  input  logic        link_valid,
  input  logic        link_sos,
  input  logic        enable,
  input  logic        ptr_valid,
  input  logic        resync,
  input  logic [15:0] release_ptr,
  input  logic [4:0]  window_span,
  input  logic        deadline_miss,
  input  logic [31:0] slot_used,
  output logic        wr_en,
  output logic [6:0]  wr_addr,
  output logic [63:0] wr_data,
  output logic [1:0]  lock_state,
  output logic [15:0] expected,
  output logic        file_valid,
  output logic        file_erased,
  output logic [4:0]  file_slot
);

  localparam logic [1:0] HUNT = 2'd0;
  localparam logic [1:0] PRESYNC = 2'd1;
  localparam logic [1:0] SYNC = 2'd2;

  // crc-16 0x1021, one beat msb first
  function automatic logic [15:0] crc_step(input logic [15:0] crc, input logic [31:0] data);
    logic [15:0] next;
    logic feedback;
    next = crc;
    for (int i = 31; i >= 0; i--) begin
      feedback = next[15] ^ data[i];
      next = {next[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
    return next;
  endfunction

  localparam logic [15:0] CRC_PRESET_TERM = crc_step(16'hFFFF, 32'h0);

  // input register
  logic [31:0] in_data;
  logic in_valid;
  logic in_sos;
  logic reset_hold;

  always_ff @(posedge clk) begin
    in_data <= link_data;
    in_valid <= link_valid;
    in_sos <= link_sos;
    reset_hold <= rst;
  end

  // framing
  logic in_stripe;
  logic accept;
  logic start;
  logic follow;
  logic beat_valid;
  logic beat_cut;
  logic [3:0] beat_index;
  logic [31:0] beat_data;
  logic [15:0] data_term;

  // a beat taken at the pins during reset must not open a stripe
  assign accept = in_valid & ~reset_hold;
  assign start = accept & in_sos;
  assign follow = accept & ~in_sos & in_stripe;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_stripe <= 1'b0;
      beat_valid <= 1'b0;
      beat_cut <= 1'b0;
    end else begin
      beat_valid <= start | follow;
      beat_cut <= start & in_stripe;
      if (start)
        in_stripe <= 1'b1;
      else if (follow && beat_index == 4'd8)
        in_stripe <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start)
      beat_index <= 4'd0;
    else if (follow)
      beat_index <= beat_index + 4'd1;
  end

  always_ff @(posedge clk) begin
    beat_data <= in_data;
    data_term <= crc_step(16'h0000, in_data);
  end

  logic header_beat;
  logic trailer_beat;
  logic payload_beat;

  assign header_beat = beat_valid && beat_index == 4'd0;
  assign trailer_beat = beat_valid && beat_index == 4'd9;
  assign payload_beat = beat_valid && beat_index != 4'd0 && beat_index != 4'd9;

  // crc, split so that the data term is one stage ahead of the loop
  logic [15:0] crc;
  logic crc_match;

  always_ff @(posedge clk) begin
    if (header_beat)
      crc <= CRC_PRESET_TERM ^ data_term;
    else if (payload_beat)
      crc <= crc_step(crc, 32'h0) ^ data_term;
  end

  always_ff @(posedge clk) begin
    crc_match <= crc == beat_data[15:0];
  end

  // header fields
  logic [15:0] stripe_seq;
  logic plane_match;

  always_ff @(posedge clk) begin
    if (header_beat) begin
      stripe_seq <= beat_data[31:16];
      plane_match <= beat_data[3:0] == PLANE;
    end
  end

  // the compares run every cycle on the open stripe's sequence, and are used one cycle after its
  // header (write grant) and one cycle after its trailer (lock and filing)
  logic [15:0] seq_offset;
  logic [15:0] seq_position;
  logic [15:0] expected_position;
  logic seq_equal;
  logic seq_near;
  logic seq_in_window;
  logic seq_slot_used;
  logic expected_in_window;
  logic [15:0] seq_next;
  logic [15:0] expected_next;

  assign seq_offset = stripe_seq - expected;
  assign seq_position = stripe_seq - release_ptr;
  assign expected_position = expected - release_ptr;

  always_ff @(posedge clk) begin
    seq_equal <= stripe_seq == expected;
    seq_near <= seq_offset <= 16'd31;
    seq_in_window <= ptr_valid && !resync && seq_position <= {11'd0, window_span};
    seq_slot_used <= slot_used[stripe_seq[4:0]];
    expected_in_window <= ptr_valid && !resync && expected_position <= {11'd0, window_span};
    seq_next <= stripe_seq + 16'd1;
    expected_next <= expected + 16'd1;
  end

  // stripe events and word beats, one stage on
  logic header_late;
  logic header_check;
  logic trailer_late;
  logic cut_late;
  logic word_low;
  logic word_high;
  logic [1:0] word_number;
  logic [31:0] word_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      header_late <= 1'b0;
      header_check <= 1'b0;
      trailer_late <= 1'b0;
      cut_late <= 1'b0;
      word_low <= 1'b0;
      word_high <= 1'b0;
    end else begin
      header_late <= header_beat;
      header_check <= header_late;
      trailer_late <= trailer_beat;
      cut_late <= beat_cut;
      word_low <= payload_beat && beat_index[0];
      word_high <= payload_beat && !beat_index[0];
    end
  end

  always_ff @(posedge clk) begin
    word_number <= beat_index[2:1] - 2'd1;
    word_data <= beat_data;
  end

  // write grant, with the lock state that follows the previous stripe and any cut by this header.
  // The slot flags are sampled in the same cycle as the window, and a slot inside the window holds
  // flags only of its own sequence. The filing of the stripe just before this one can land too late
  // to be seen. That is harmless because E has passed its sequence and the window excludes it plus 32.
  logic granted;
  logic grant_kept;

  assign grant_kept = enable && lock_state == SYNC && seq_in_window;

  always_ff @(posedge clk) begin
    if (rst)
      granted <= 1'b0;
    else if (header_check)
      granted <= grant_kept && seq_near && !seq_slot_used;
    else
      granted <= granted && grant_kept;
  end

  // word assembly and memory write
  logic [31:0] low_half;

  always_ff @(posedge clk) begin
    if (word_low)
      low_half <= word_data;
  end

  always_ff @(posedge clk) begin
    if (rst)
      wr_en <= 1'b0;
    else
      wr_en <= word_high && granted && grant_kept;
  end

  always_ff @(posedge clk) begin
    if (word_high) begin
      wr_addr <= {stripe_seq[4:0], word_number};
      wr_data <= {word_data, low_half};
    end
  end

  // stripe classification
  logic intact;
  logic in_order;
  logic jump;
  logic in_sync;
  logic sync_good;
  logic sync_jump;
  logic sync_other;
  logic sync_bad;
  logic sync_miss;
  logic [3:0] bad_sum;
  logic [2:0] good_count;
  logic [2:0] bad_count;

  assign intact = crc_match && plane_match;
  assign in_order = intact && seq_equal;
  assign jump = intact && seq_near && !seq_equal;
  assign in_sync = enable && lock_state == SYNC;
  assign sync_good = in_sync && trailer_late && in_order;
  assign sync_jump = in_sync && trailer_late && jump;
  assign sync_other = in_sync && trailer_late && !in_order && !jump;
  assign sync_bad = sync_jump || sync_other || (in_sync && cut_late);
  // the release judged the plane some cycles ago, so a miss for a cell that E has passed since is dropped.
  // release_ptr is already one past the released cell while the miss is high.
  assign sync_miss = in_sync && deadline_miss && expected_position[15];
  assign bad_sum = {1'b0, bad_count} + {3'd0, sync_bad} + {3'd0, sync_miss};

  // lock
  always_ff @(posedge clk) begin
    if (rst) begin
      lock_state <= HUNT;
      expected <= 16'd0;
      good_count <= 3'd0;
      bad_count <= 3'd0;
    end else if (!enable) begin
      lock_state <= HUNT;
      good_count <= 3'd0;
      bad_count <= 3'd0;
    end else begin
      case (lock_state)
        HUNT: begin
          if (trailer_late && intact) begin
            lock_state <= PRESYNC;
            expected <= seq_next;
            good_count <= 3'd1;
          end
        end
        PRESYNC: begin
          if (trailer_late && in_order) begin
            expected <= seq_next;
            good_count <= good_count + 3'd1;
            if (good_count == 3'd7) begin
              lock_state <= SYNC;
              bad_count <= 3'd0;
            end
          end else if (trailer_late || cut_late) begin
            lock_state <= HUNT;
          end
        end
        default: begin
          if (sync_good || sync_jump)
            expected <= seq_next;
          else if (sync_other)
            expected <= expected_next;
          // a stripe in order clears the count even with a deadline miss in the same cycle
          if (sync_good) begin
            bad_count <= 3'd0;
          end else if (bad_sum >= 4'd7) begin
            lock_state <= HUNT;
            bad_count <= 3'd0;
          end else begin
            bad_count <= bad_sum[2:0];
          end
        end
      endcase
    end
  end

  // filing
  always_ff @(posedge clk) begin
    if (rst) begin
      file_valid <= 1'b0;
      file_erased <= 1'b0;
    end else begin
      file_valid <= (sync_good || sync_jump) && granted && seq_in_window;
      file_erased <= sync_other && expected_in_window;
    end
  end

  always_ff @(posedge clk) begin
    if (sync_other)
      file_slot <= expected[4:0];
    else
      file_slot <= stripe_seq[4:0];
  end

endmodule
