module frx #(
  parameter int FORNEY_UNITS = 3
) (
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,

  input  logic [31:0]  pl0_data,
  input  logic [31:0]  pl1_data,
  input  logic [31:0]  pl2_data,
  input  logic [31:0]  pl3_data,
  input  logic [31:0]  pl4_data,
  input  logic [31:0]  pl5_data,
  input  logic [31:0]  pl6_data,
  input  logic [31:0]  pl7_data,
  input  logic [31:0]  pl8_data,
  input  logic [31:0]  pl9_data,
  input  logic         pl0_valid,
  input  logic         pl1_valid,
  input  logic         pl2_valid,
  input  logic         pl3_valid,
  input  logic         pl4_valid,
  input  logic         pl5_valid,
  input  logic         pl6_valid,
  input  logic         pl7_valid,
  input  logic         pl8_valid,
  input  logic         pl9_valid,
  input  logic         pl0_sos,
  input  logic         pl1_sos,
  input  logic         pl2_sos,
  input  logic         pl3_sos,
  input  logic         pl4_sos,
  input  logic         pl5_sos,
  input  logic         pl6_sos,
  input  logic         pl7_sos,
  input  logic         pl8_sos,
  input  logic         pl9_sos,

  output logic [191:0] eg_data,
  output logic [15:0]  eg_seq,
  output logic         eg_lost,
  output logic         eg_last,
  output logic         eg_valid,
  input  logic         eg_ready,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [7:0]   s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [7:0]   s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int Planes = 10;
  localparam int Columns = 4;

  // resets
  logic core_rst_n_sync;
  logic core_rst_n_late;
  logic axi_rst_n_sync;
  logic core_rst_notice;
  logic core_rst;
  logic axi_rst;

  frx_sync u_core_rst_sync (
    .clk(clk),
    .d(rst_n),
    .q(core_rst_n_sync)
  );

  frx_sync u_axi_rst_sync (
    .clk(axi_clk),
    .d(axi_rst_n),
    .q(axi_rst_n_sync)
  );

  // The core logic takes its reset two edges after the register domain hears of it, so that the slave has
  // stopped taking transfers at whichever phase of axi_clk the reset arrives.
  frx_sync u_core_rst_sync_delay (
    .clk(clk),
    .d(core_rst_n_sync),
    .q(core_rst_n_late)
  );

  assign core_rst_notice = !core_rst_n_sync;
  assign core_rst = !core_rst_n_late;
  assign axi_rst = !axi_rst_n_sync;

  // chains are stitched after placement
  assign scan_out = '0;

  // plane links
  logic [31:0] link_data [Planes];
  logic [Planes-1:0] link_valid;
  logic [Planes-1:0] link_sos;

  assign link_data[0] = pl0_data;
  assign link_data[1] = pl1_data;
  assign link_data[2] = pl2_data;
  assign link_data[3] = pl3_data;
  assign link_data[4] = pl4_data;
  assign link_data[5] = pl5_data;
  assign link_data[6] = pl6_data;
  assign link_data[7] = pl7_data;
  assign link_data[8] = pl8_data;
  assign link_data[9] = pl9_data;

  assign link_valid = {pl9_valid, pl8_valid, pl7_valid, pl6_valid, pl5_valid, pl4_valid, pl3_valid, pl2_valid, pl1_valid, pl0_valid};
  assign link_sos = {pl9_sos, pl8_sos, pl7_sos, pl6_sos, pl5_sos, pl4_sos, pl3_sos, pl2_sos, pl1_sos, pl0_sos};

  // control and status
  logic [9:0] plane_enable;
  logic [14:0] timeout;
  logic [19:0] plane_lock;
  logic [159:0] plane_expected;
  logic [9:0] plane_file_valid;
  logic [9:0] plane_file_erased;
  logic [49:0] plane_file_slot;
  logic [319:0] plane_slot_used;

  // deskew control
  logic ptr_valid;
  logic resync;
  logic [15:0] release_ptr;
  logic [4:0] window_span;
  logic [9:0] deadline_miss;
  logic count_cell;
  logic count_lost;
  logic [9:0] count_erased;
  logic count_resync;
  logic count_skip;
  logic [15:0] skip_amount;

  // memory read and plane read registers
  logic rd_en;
  logic [6:0] rd_addr;
  logic rd_high_half;
  logic [9:0] rd_erased;
  logic [63:0] rd_data [Planes];
  logic [31:0] symbol_data [Planes];

  // beat tag beside the plane read registers
  logic beat_valid;
  logic beat_first;
  logic beat_last;
  logic beat_lost;
  logic [15:0] beat_seq;

  // locator
  logic loc_start;
  logic [9:0] loc_erased;
  logic loc_ready;
  logic loc_result_valid;
  logic loc_result_lost;
  logic loc_take;
  logic [2:0][7:0] lambda;
  logic [FORNEY_UNITS-1:0][3:0][7:0] coef;
  logic [FORNEY_UNITS-1:0] unit_used;
  logic [FORNEY_UNITS-1:0][2:0] unit_plane;

  // columns and egress
  logic advance;
  logic [Columns-1:0] steer_valid;
  logic [Columns-1:0] steer_first;
  logic [Columns-1:0] steer_last;
  logic [Columns-1:0] steer_lost;
  logic [15:0] steer_seq [Columns];
  logic [191:0] steer_data;

  // planes
  for (genvar plane = 0; plane < Planes; plane++) begin : g_plane
    logic wr_en;
    logic [6:0] wr_addr;
    logic [63:0] wr_data;

    frx_plane_rx #(
      .PLANE(4'(plane))
    ) u_plane_rx (
      .clk(clk),
      .rst(core_rst),
      .link_data(link_data[plane]),
      .link_valid(link_valid[plane]),
      .link_sos(link_sos[plane]),
      .enable(plane_enable[plane]),
      .ptr_valid(ptr_valid),
      .resync(resync),
      .release_ptr(release_ptr),
      .window_span(window_span),
      .deadline_miss(deadline_miss[plane]),
      .slot_used(plane_slot_used[32*plane+31:32*plane]),
      .wr_en(wr_en),
      .wr_addr(wr_addr),
      .wr_data(wr_data),
      .lock_state(plane_lock[2*plane+1:2*plane]),
      .expected(plane_expected[16*plane+15:16*plane]),
      .file_valid(plane_file_valid[plane]),
      .file_erased(plane_file_erased[plane]),
      .file_slot(plane_file_slot[5*plane+4:5*plane])
    );

    frx_sram_2p u_sram (
      .clk(clk),
      .test_enable(scan_en),
      .wr_en(wr_en),
      .wr_addr(wr_addr),
      .wr_data(wr_data),
      .rd_en(rd_en),
      .rd_addr(rd_addr),
      .rd_data(rd_data[plane])
    );

    frx_plane_rd u_plane_rd (
      .clk(clk),
      .advance(advance),
      .test_enable(scan_en),
      .high_half(rd_high_half),
      .erased(rd_erased[plane]),
      .mem_data(rd_data[plane]),
      .symbol_data(symbol_data[plane])
    );
  end

  frx_deskew_ctl #(
    .FORNEY_UNITS(FORNEY_UNITS)
  ) u_deskew_ctl (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .enable(plane_enable),
    .timeout(timeout),
    .plane_lock(plane_lock),
    .plane_expected(plane_expected),
    .plane_file_valid(plane_file_valid),
    .plane_file_erased(plane_file_erased),
    .plane_file_slot(plane_file_slot),
    .plane_slot_used(plane_slot_used),
    .ptr_valid(ptr_valid),
    .resync(resync),
    .release_ptr(release_ptr),
    .window_span(window_span),
    .deadline_miss(deadline_miss),
    .loc_start(loc_start),
    .loc_erased(loc_erased),
    .loc_ready(loc_ready),
    .loc_result_valid(loc_result_valid),
    .loc_result_lost(loc_result_lost),
    .loc_take(loc_take),
    .advance(advance),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .rd_high_half(rd_high_half),
    .rd_erased(rd_erased),
    .beat_valid(beat_valid),
    .beat_first(beat_first),
    .beat_last(beat_last),
    .beat_lost(beat_lost),
    .beat_seq(beat_seq),
    .count_cell(count_cell),
    .count_lost(count_lost),
    .count_erased(count_erased),
    .count_resync(count_resync),
    .count_skip(count_skip),
    .skip_amount(skip_amount)
  );

  frx_locator #(
    .FORNEY_UNITS(FORNEY_UNITS)
  ) u_locator (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .start(loc_start),
    .erased(loc_erased),
    .ready(loc_ready),
    .result_valid(loc_result_valid),
    .result_lost(loc_result_lost),
    .take(loc_take),
    .lambda(lambda),
    .coef(coef),
    .unit_used(unit_used),
    .unit_plane(unit_plane)
  );

  // column c takes byte c of every plane's half word and returns byte c of each lane
  for (genvar column = 0; column < Columns; column++) begin : g_column
    logic [9:0][7:0] column_symbol;
    logic [5:0][7:0] column_lane;

    for (genvar plane = 0; plane < Planes; plane++) begin : g_gather
      assign column_symbol[plane] = symbol_data[plane][8*column+7:8*column];
    end

    for (genvar lane = 0; lane < 6; lane++) begin : g_return
      assign steer_data[32*lane+8*column+7:32*lane+8*column] = column_lane[lane];
    end

    frx_column #(
      .FORNEY_UNITS(FORNEY_UNITS)
    ) u_column (
      .clk(clk),
      .rst(core_rst),
      .scan_en(scan_en),
      .advance(advance),
      .in_valid(beat_valid),
      .in_first(beat_first),
      .in_last(beat_last),
      .in_lost(beat_lost),
      .in_seq(beat_seq),
      .in_symbol(column_symbol),
      .lambda(lambda),
      .coef(coef),
      .unit_used(unit_used),
      .unit_plane(unit_plane),
      .out_valid(steer_valid[column]),
      .out_first(steer_first[column]),
      .out_last(steer_last[column]),
      .out_lost(steer_lost[column]),
      .out_seq(steer_seq[column]),
      .out_lane(column_lane)
    );
  end

  // every column carries the same tag, and column 0 gives it to the egress
  frx_egress u_egress (
    .clk(clk),
    .rst(core_rst),
    .in_valid(steer_valid[0]),
    .in_data(steer_data),
    .in_seq(steer_seq[0]),
    .in_lost(steer_lost[0]),
    .in_last(steer_last[0]),
    .advance(advance),
    .eg_data(eg_data),
    .eg_seq(eg_seq),
    .eg_lost(eg_lost),
    .eg_last(eg_last),
    .eg_valid(eg_valid),
    .eg_ready(eg_ready)
  );

  frx_csr u_csr (
    .clk(clk),
    .core_rst(core_rst),
    .core_rst_notice(core_rst_notice),
    .axi_clk(axi_clk),
    .axi_rst(axi_rst),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .lock_state(plane_lock),
    .ptr_valid(ptr_valid),
    .resync_pending(resync),
    .count_cell(count_cell),
    .count_lost(count_lost),
    .count_skip(count_skip),
    .skip_amount(skip_amount),
    .count_resync(count_resync),
    .count_erased(count_erased),
    .plane_enable(plane_enable),
    .timeout(timeout)
  );

endmodule
