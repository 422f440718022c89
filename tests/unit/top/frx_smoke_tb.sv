`timescale 1ns / 100fs

module frx_smoke_tb;

  localparam int Planes = 10;
  localparam int Cells = 40;
  localparam logic [15:0] FirstSeq = 16'h1234;

  // cells with erased stripes: two rebuilt, one lost
  localparam int RebuiltCellA = 14;
  localparam int RebuiltCellB = 17;
  localparam int LostCell = 20;

  // cells before this one may leave lost while the planes lock
  localparam int LockedCell = 12;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  logic [31:0] pl_data [Planes];
  logic [Planes-1:0] pl_valid = '0;
  logic [Planes-1:0] pl_sos = '0;

  logic [191:0] eg_data;
  logic [15:0] eg_seq;
  logic eg_lost;
  logic eg_last;
  logic eg_valid;
  logic eg_ready = 1'b1;

  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [7:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [7:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic [15:0] scan_out;

  int errors = 0;

  // the first few faults are printed, later ones only counted
  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %s", message);
    end
  endtask

  // both clocks rise together on every second core edge
  always #0.4445 clk = !clk;
  always #0.889 axi_clk = !axi_clk;

  frx dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .pl0_data(pl_data[0]),
    .pl1_data(pl_data[1]),
    .pl2_data(pl_data[2]),
    .pl3_data(pl_data[3]),
    .pl4_data(pl_data[4]),
    .pl5_data(pl_data[5]),
    .pl6_data(pl_data[6]),
    .pl7_data(pl_data[7]),
    .pl8_data(pl_data[8]),
    .pl9_data(pl_data[9]),
    .pl0_valid(pl_valid[0]),
    .pl1_valid(pl_valid[1]),
    .pl2_valid(pl_valid[2]),
    .pl3_valid(pl_valid[3]),
    .pl4_valid(pl_valid[4]),
    .pl5_valid(pl_valid[5]),
    .pl6_valid(pl_valid[6]),
    .pl7_valid(pl_valid[7]),
    .pl8_valid(pl_valid[8]),
    .pl9_valid(pl_valid[9]),
    .pl0_sos(pl_sos[0]),
    .pl1_sos(pl_sos[1]),
    .pl2_sos(pl_sos[2]),
    .pl3_sos(pl_sos[3]),
    .pl4_sos(pl_sos[4]),
    .pl5_sos(pl_sos[5]),
    .pl6_sos(pl_sos[6]),
    .pl7_sos(pl_sos[7]),
    .pl8_sos(pl_sos[8]),
    .pl9_sos(pl_sos[9]),
    .eg_data(eg_data),
    .eg_seq(eg_seq),
    .eg_lost(eg_lost),
    .eg_last(eg_last),
    .eg_valid(eg_valid),
    .eg_ready(eg_ready),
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
    .scan_en(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  // GF(2^8) with polynomial 0x11D
  function automatic logic [7:0] gf_mul(logic [7:0] a, logic [7:0] b);
    logic [7:0] product = '0;
    logic [7:0] term = a;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (b[bit_index]) begin
        product ^= term;
      end
      term = {term[6:0], 1'b0} ^ (term[7] ? 8'h1d : 8'h00);
    end
    return product;
  endfunction

  // parity planes 6..9 of one byte column, g(x) = x^4 + 0f x^3 + 36 x^2 + 78 x + 40
  function automatic logic [31:0] rs_parity(logic [47:0] data);
    logic [7:0] generator [4] = '{8'h40, 8'h78, 8'h36, 8'h0f};
    logic [7:0] remainder [4] = '{8'h00, 8'h00, 8'h00, 8'h00};
    logic [7:0] feedback;
    for (int plane = 0; plane < 6; plane++) begin
      feedback = data[8*plane+:8] ^ remainder[3];
      remainder[3] = remainder[2] ^ gf_mul(generator[3], feedback);
      remainder[2] = remainder[1] ^ gf_mul(generator[2], feedback);
      remainder[1] = remainder[0] ^ gf_mul(generator[1], feedback);
      remainder[0] = gf_mul(generator[0], feedback);
    end
    return {remainder[0], remainder[1], remainder[2], remainder[3]};
  endfunction

  function automatic logic [15:0] crc_beat(logic [15:0] crc, logic [31:0] beat);
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ beat[bit_index]) ? 16'h1021 : 16'h0000);
    end
    return crc;
  endfunction

  function automatic logic [7:0] data_byte(int cell_index, int plane, int index);
    logic [31:0] mix = 32'(cell_index) * 32'h9e3779b1 + 32'(plane) * 32'h85ebca6b + 32'(index) * 32'hc2b2ae35;
    return mix[23:16] ^ mix[7:0];
  endfunction

  // payload bytes of the data planes, parity planes encoded from them
  function automatic logic [7:0] payload_byte(int cell_index, int plane, int index);
    logic [47:0] column_data;
    logic [31:0] parity;
    if (plane < 6) begin
      return data_byte(cell_index, plane, index);
    end
    for (int data_plane = 0; data_plane < 6; data_plane++) begin
      column_data[8*data_plane+:8] = data_byte(cell_index, data_plane, index);
    end
    parity = rs_parity(column_data);
    return parity[8*(plane-6)+:8];
  endfunction

  function automatic logic stripe_corrupt(int cell_index, int plane);
    case (cell_index)
      RebuiltCellA: return plane == 1 || plane == 4 || plane == 7;
      RebuiltCellB: return plane == 0 || plane == 5 || plane == 6 || plane == 9;
      LostCell: return plane == 2 || plane == 3 || plane == 4 || plane == 5 || plane == 8;
      default: return 1'b0;
    endcase
  endfunction

  // one plane link: stripes back to back after a start skew, with a few idle cycles
  task automatic drive_plane(int plane);
    logic [31:0] beat;
    logic [15:0] crc;
    repeat (3 * plane) @(negedge clk);
    for (int cell_index = 0; cell_index < Cells; cell_index++) begin
      crc = 16'hffff;
      for (int index = 0; index < 10; index++) begin
        if (index == 0) begin
          beat = {FirstSeq + 16'(cell_index), 12'h000, 4'(plane)};
        end else if (index < 9) begin
          for (int lane_byte = 0; lane_byte < 4; lane_byte++) begin
            beat[8*lane_byte+:8] = payload_byte(cell_index, plane, 4 * (index - 1) + lane_byte);
          end
        end else begin
          beat = {16'h0000, stripe_corrupt(cell_index, plane) ? ~crc : crc};
        end
        if (index < 9) begin
          crc = crc_beat(crc, beat);
        end
        @(negedge clk);
        pl_valid[plane] = 1'b1;
        pl_sos[plane] = index == 0;
        pl_data[plane] = beat;
      end
      if (cell_index % 7 == plane % 3) begin
        @(negedge clk);
        pl_valid[plane] = 1'b0;
        pl_sos[plane] = 1'b0;
      end
    end
    @(negedge clk);
    pl_valid[plane] = 1'b0;
    pl_sos[plane] = 1'b0;
  endtask

  logic traffic_start = 1'b0;
  logic [Planes-1:0] plane_done = '0;

  for (genvar plane = 0; plane < Planes; plane++) begin : g_link
    initial begin
      wait (traffic_start);
      drive_plane(plane);
      plane_done[plane] = 1'b1;
    end
  end

  // egress checker
  int delivered = 0;
  int delivered_lost = 0;
  int beat_index = 0;
  int last_cell = -1;
  int current_cell;

  always @(posedge clk) begin
    if (rst_n && eg_valid && eg_ready) begin
      current_cell = int'(16'(eg_seq - FirstSeq));
      if (beat_index == 0) begin
        if (current_cell <= last_cell || current_cell >= Cells) begin
          fail($sformatf("cell %0d out of order after %0d", current_cell, last_cell));
        end
        last_cell = current_cell;
      end else if (current_cell != last_cell) begin
        fail($sformatf("sequence changed inside cell %0d at beat %0d", last_cell, beat_index));
      end
      if (eg_last != (beat_index == 7)) begin
        fail($sformatf("last flag at beat %0d of cell %0d", beat_index, current_cell));
      end
      if (eg_lost) begin
        if (eg_data != '0) begin
          fail($sformatf("lost cell %0d carries data", current_cell));
        end
      end else begin
        for (int lane = 0; lane < 6; lane++) begin
          for (int lane_byte = 0; lane_byte < 4; lane_byte++) begin
            if (eg_data[32*lane+8*lane_byte+:8] != payload_byte(current_cell, lane, 4 * beat_index + lane_byte)) begin
              fail($sformatf("cell %0d beat %0d lane %0d byte %0d: %02x, expected %02x", current_cell, beat_index, lane,
                       lane_byte, eg_data[32*lane+8*lane_byte+:8], payload_byte(current_cell, lane, 4 * beat_index + lane_byte)));
            end
          end
        end
      end
      if (beat_index == 7) begin
        delivered++;
        if (eg_lost) begin
          delivered_lost++;
        end
        if (current_cell >= LockedCell && eg_lost != (current_cell == LostCell)) begin
          fail($sformatf("cell %0d lost flag %0d", current_cell, eg_lost));
        end
      end
      beat_index = (beat_index + 1) % 8;
    end
  end

  // egress held while stalled
  logic [209:0] held_beat;
  logic held;
  int stalls = 0;

  always @(posedge clk) begin
    if (held && eg_valid && {eg_last, eg_lost, eg_seq, eg_data} != held_beat) begin
      fail("egress beat changed while stalled");
    end
    held <= rst_n && eg_valid && !eg_ready;
    if (rst_n && eg_valid && !eg_ready) begin
      stalls++;
    end
    held_beat <= {eg_last, eg_lost, eg_seq, eg_data};
  end

  task automatic axi_read(logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    @(negedge clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    @(posedge axi_clk);
    while (!s_axi_arready) begin
      @(posedge axi_clk);
    end
    #0.1 s_axi_arvalid = 1'b0;
    while (!s_axi_rvalid) begin
      @(posedge axi_clk);
    end
    data = s_axi_rdata;
    response = s_axi_rresp;
    @(posedge axi_clk);
    #0.1 s_axi_rready = 1'b0;
  endtask

  task automatic axi_write(logic [7:0] address, logic [31:0] data, output logic [1:0] response);
    @(negedge clk);
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    @(posedge axi_clk);
    while (!s_axi_awready) begin
      @(posedge axi_clk);
    end
    #0.1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    while (!s_axi_bvalid) begin
      @(posedge axi_clk);
    end
    response = s_axi_bresp;
    @(posedge axi_clk);
    #0.1 s_axi_bready = 1'b0;
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] value, logic [1:0] response_expected);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    $display("read %02x: %08x response %0d", address, data, response);
    if (data != value || response != response_expected) begin
      fail($sformatf("register %02x reads %08x response %0d, expected %08x response %0d", address, data, response, value,
               response_expected));
    end
  endtask

  // stalls in the middle of the run
  initial begin
    forever begin
      @(negedge clk);
      if ($time > 150 && $time < 350) begin
        eg_ready = ($urandom % 4) != 0;
      end else begin
        eg_ready = 1'b1;
      end
    end
  end

  initial begin
    logic [1:0] response;
    logic [31:0] parity;
    logic [31:0] erased_count;

    parity = rs_parity(48'h665544332211);
    if (parity != 32'hb0faE9d4) begin
      fail($sformatf("bench encoder gives %08x", parity));
    end

    for (int plane = 0; plane < Planes; plane++) begin
      pl_data[plane] = '0;
    end
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (4) @(negedge clk);

    expect_register(8'h00, 32'h000003ff, 2'b00);
    expect_register(8'h04, 32'h00000100, 2'b00);
    expect_register(8'h0c, 32'h00000000, 2'b10);
    axi_write(8'h04, 32'h00000180, response);
    expect_register(8'h04, 32'h00000180, 2'b00);

    traffic_start = 1'b1;
    wait (&plane_done);
    repeat (400) @(negedge clk);

    $display("delivered %0d cells, %0d lost, %0d stalled beats", delivered, delivered_lost, stalls);
    if (stalls == 0) begin
      fail("no stall reached the egress");
    end
    if (delivered < Cells - LockedCell || last_cell != Cells - 1) begin
      fail($sformatf("too few cells delivered, last %0d", last_cell));
    end
    expect_register(8'h08, {2'b10, 10'h000, {Planes{2'b10}}}, 2'b00);
    expect_register(8'h10, 32'(delivered), 2'b00);
    expect_register(8'h14, 32'(delivered_lost), 2'b00);
    axi_read(8'h24, erased_count, response);
    $display("read 24: %08x response %0d", erased_count, response);
    if (erased_count == 0) begin
      fail("no erasure counted for plane 1");
    end
    axi_write(8'h14, 32'h0, response);
    expect_register(8'h14, 32'h0, 2'b00);

    // register reset alone: defaults back, counters kept
    axi_write(8'h00, 32'h000003fe, response);
    @(negedge clk);
    axi_rst_n = 1'b0;
    repeat (8) @(negedge clk);
    axi_rst_n = 1'b1;
    expect_register(8'h00, 32'h000003ff, 2'b00);
    expect_register(8'h04, 32'h00000100, 2'b00);
    expect_register(8'h10, 32'(delivered), 2'b00);

    // core reset alone: registers kept, counters and lock cleared, egress quiet
    axi_write(8'h04, 32'h000000c0, response);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    if (eg_valid) begin
      fail("egress valid during core reset");
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    expect_register(8'h04, 32'h000000c0, 2'b00);
    expect_register(8'h10, 32'h00000000, 2'b00);
    expect_register(8'h08, 32'h00000000, 2'b00);

    if (errors == 0) begin
      $display("SMOKE PASS");
    end else begin
      $display("SMOKE FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20000;
    $display("SMOKE FAIL watchdog");
    $finish;
  end

endmodule
