module deskew_ctl_miter #(
  parameter bit HOLD_TIMEOUT = 1'b0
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
  input  logic         loc_ready,
  input  logic         loc_result_valid,
  input  logic         loc_result_lost,
  input  logic         advance,
  output logic         differ
);

  // timeout held at its first value
  logic held;
  logic [14:0] timeout_first;
  logic [14:0] timeout_used;

  always_ff @(posedge clk) begin
    held <= 1'b1;
    if (!held) begin
      timeout_first <= timeout;
    end
  end

  assign timeout_used = (HOLD_TIMEOUT && held) ? timeout_first : timeout;

  // every output of the block
  typedef struct packed {
    logic [319:0] plane_slot_used;
    logic         ptr_valid;
    logic         resync;
    logic [15:0]  release_ptr;
    logic [4:0]   window_span;
    logic [9:0]   deadline_miss;
    logic         loc_start;
    logic [9:0]   loc_erased;
    logic         loc_take;
    logic         rd_en;
    logic [6:0]   rd_addr;
    logic [0:0]   rd_high_half;
    logic [9:0]   rd_erased;
    logic         beat_valid;
    logic         beat_first;
    logic         beat_last;
    logic         beat_lost;
    logic [15:0]  beat_seq;
    logic         count_cell;
    logic         count_lost;
    logic [9:0]   count_erased;
    logic         count_resync;
    logic         count_skip;
    logic [15:0]  skip_amount;
  } outputs_t;

  outputs_t released;
  outputs_t mutated;

  frx_deskew_ctl u_released (
    .clk(clk), .rst(rst), .scan_en(scan_en), .enable(enable), .timeout(timeout_used),
    .plane_lock(plane_lock), .plane_expected(plane_expected), .plane_file_valid(plane_file_valid),
    .plane_file_erased(plane_file_erased), .plane_file_slot(plane_file_slot),
    .plane_slot_used(released.plane_slot_used), .ptr_valid(released.ptr_valid), .resync(released.resync),
    .release_ptr(released.release_ptr), .window_span(released.window_span),
    .deadline_miss(released.deadline_miss), .loc_start(released.loc_start), .loc_erased(released.loc_erased),
    .loc_ready(loc_ready), .loc_result_valid(loc_result_valid), .loc_result_lost(loc_result_lost),
    .loc_take(released.loc_take), .advance(advance), .rd_en(released.rd_en), .rd_addr(released.rd_addr),
    .rd_high_half(released.rd_high_half), .rd_erased(released.rd_erased), .beat_valid(released.beat_valid),
    .beat_first(released.beat_first), .beat_last(released.beat_last), .beat_lost(released.beat_lost),
    .beat_seq(released.beat_seq), .count_cell(released.count_cell), .count_lost(released.count_lost),
    .count_erased(released.count_erased), .count_resync(released.count_resync),
    .count_skip(released.count_skip), .skip_amount(released.skip_amount)
  );

  frx_deskew_ctl_mutant u_mutated (
    .clk(clk), .rst(rst), .scan_en(scan_en), .enable(enable), .timeout(timeout_used),
    .plane_lock(plane_lock), .plane_expected(plane_expected), .plane_file_valid(plane_file_valid),
    .plane_file_erased(plane_file_erased), .plane_file_slot(plane_file_slot),
    .plane_slot_used(mutated.plane_slot_used), .ptr_valid(mutated.ptr_valid), .resync(mutated.resync),
    .release_ptr(mutated.release_ptr), .window_span(mutated.window_span),
    .deadline_miss(mutated.deadline_miss), .loc_start(mutated.loc_start), .loc_erased(mutated.loc_erased),
    .loc_ready(loc_ready), .loc_result_valid(loc_result_valid), .loc_result_lost(loc_result_lost),
    .loc_take(mutated.loc_take), .advance(advance), .rd_en(mutated.rd_en), .rd_addr(mutated.rd_addr),
    .rd_high_half(mutated.rd_high_half), .rd_erased(mutated.rd_erased), .beat_valid(mutated.beat_valid),
    .beat_first(mutated.beat_first), .beat_last(mutated.beat_last), .beat_lost(mutated.beat_lost),
    .beat_seq(mutated.beat_seq), .count_cell(mutated.count_cell), .count_lost(mutated.count_lost),
    .count_erased(mutated.count_erased), .count_resync(mutated.count_resync),
    .count_skip(mutated.count_skip), .skip_amount(mutated.skip_amount)
  );

  assign differ = released != mutated;

endmodule
