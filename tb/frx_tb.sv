`timescale 1ns / 1ps

module frx_tb;

  localparam int PLANES = 10;
  // must equal the default FORNEY_UNITS of frx, which the cases' expectations assume
  localparam int FORNEY_UNITS = 3;
  localparam int WATCHDOG_MARGIN = 2000;
  // the counter clears after the drain take about 2,100 edges
  localparam int CLEAR_EDGES = 4000;
  localparam logic [31:0] CTRL_RESET = 32'h0000_03ff;
  localparam logic [31:0] TIMEOUT_RESET = 32'h0000_0100;
  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_TIMEOUT = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_CELLS = 8'h10;
  localparam logic [7:0] ADDR_LOST = 8'h14;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // ports
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic [31:0] pl_data [PLANES];
  logic [PLANES-1:0] pl_valid = '0;
  logic [PLANES-1:0] pl_sos = '0;
  logic [191:0] eg_data;
  logic [15:0] eg_seq;
  logic eg_lost;
  logic eg_last;
  logic eg_valid;
  logic eg_ready = 1'b0;
  logic awvalid = 1'b0;
  logic awready;
  logic [7:0] awaddr = '0;
  logic wvalid = 1'b0;
  logic wready;
  logic [31:0] wdata = '0;
  logic [3:0] wstrb = '0;
  logic bvalid;
  logic bready = 1'b1;
  logic [1:0] bresp;
  logic arvalid = 1'b0;
  logic arready;
  logic [7:0] araddr = '0;
  logic rvalid;
  logic rready = 1'b1;
  logic [31:0] rdata;
  logic [1:0] rresp;
  logic [15:0] scan_out;

  initial begin
    for (int p = 0; p < PLANES; p++) pl_data[p] = '0;
  end

  frx dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .pl0_data(pl_data[0]), .pl1_data(pl_data[1]), .pl2_data(pl_data[2]), .pl3_data(pl_data[3]),
    .pl4_data(pl_data[4]), .pl5_data(pl_data[5]), .pl6_data(pl_data[6]), .pl7_data(pl_data[7]),
    .pl8_data(pl_data[8]), .pl9_data(pl_data[9]),
    .pl0_valid(pl_valid[0]), .pl1_valid(pl_valid[1]), .pl2_valid(pl_valid[2]), .pl3_valid(pl_valid[3]),
    .pl4_valid(pl_valid[4]), .pl5_valid(pl_valid[5]), .pl6_valid(pl_valid[6]), .pl7_valid(pl_valid[7]),
    .pl8_valid(pl_valid[8]), .pl9_valid(pl_valid[9]),
    .pl0_sos(pl_sos[0]), .pl1_sos(pl_sos[1]), .pl2_sos(pl_sos[2]), .pl3_sos(pl_sos[3]),
    .pl4_sos(pl_sos[4]), .pl5_sos(pl_sos[5]), .pl6_sos(pl_sos[6]), .pl7_sos(pl_sos[7]),
    .pl8_sos(pl_sos[8]), .pl9_sos(pl_sos[9]),
    .eg_data(eg_data),
    .eg_seq(eg_seq),
    .eg_lost(eg_lost),
    .eg_last(eg_last),
    .eg_valid(eg_valid),
    .eg_ready(eg_ready),
    .s_axi_awvalid(awvalid),
    .s_axi_awready(awready),
    .s_axi_awaddr(awaddr),
    .s_axi_wvalid(wvalid),
    .s_axi_wready(wready),
    .s_axi_wdata(wdata),
    .s_axi_wstrb(wstrb),
    .s_axi_bvalid(bvalid),
    .s_axi_bready(bready),
    .s_axi_bresp(bresp),
    .s_axi_arvalid(arvalid),
    .s_axi_arready(arready),
    .s_axi_araddr(araddr),
    .s_axi_rvalid(rvalid),
    .s_axi_rready(rready),
    .s_axi_rdata(rdata),
    .s_axi_rresp(rresp),
    .scan_en(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  // clocks
  // Inputs for edge k are driven at drive_event, after edge k-1 (the falling edge of clk), and every
  // output is judged at sample_event, a quarter period later, so both are free of races with the design.
  real period_ns = 0.889;
  real low_ns;
  real high_ns;
  real quarter_ns;
  longint edge_count = -1;
  longint next_edge = 0;
  event drive_event;
  event sample_event;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $rtoi(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    quarter_ns = $rtoi(low_ns * 500.0) / 1000.0;
    #(quarter_ns);
    forever begin
      -> drive_event;
      #(quarter_ns);
      -> sample_event;
      #(low_ns - quarter_ns);
      clk = 1'b1;
      axi_clk = next_edge[0] == 1'b0;
      edge_count = next_edge;
      next_edge++;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // failures
  int failures = 0;
  int failure_limit = 20;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL edge %0d: %s", edge_count, message);
    if (failures >= failure_limit) begin
      $error("too many failures");
      $finish;
    end
  endfunction

  task automatic wait_drive();
    @(drive_event);
  endtask

  // drive point of an axi_clk edge (an even core edge)
  task automatic wait_axi_drive();
    do @(drive_event); while (next_edge[0] != 1'b0);
  endtask

  task automatic wait_edges(int count);
    repeat (count) @(drive_event);
  endtask

  // case files
  string case_name;
  logic [343:0] stim [$];
  logic [1559:0] expect_lines [$];
  string meta [string];

  function automatic longint parse_number(string text);
    if (text.len() > 2 && (text.substr(0, 1) == "0x" || text.substr(0, 1) == "0X"))
      return longint'(text.substr(2, text.len() - 1).atohex());
    return longint'(text.atoi());
  endfunction

  typedef struct {
    longint at;
    logic [7:0] addr;
    logic [31:0] data;
  } csr_write_t;

  csr_write_t csr_writes [$];
  longint axi_reset_at [$];
  longint axi_reset_length [$];
  longint status_at [$];
  logic [31:0] status_want [$];
  string figure_names [$];
  longint figure_first [$];
  longint figure_last [$];

  function automatic int open_case_file(string name, string file);
    int fd = $fopen({"tests/cases/", name, "/", file}, "r");
    if (fd == 0) begin
      $error("cannot open tests/cases/%s/%s", name, file);
      $finish;
    end
    return fd;
  endfunction

  task automatic load_case(string name);
    int fd;
    logic [343:0] stim_line;
    logic [1559:0] expect_line;
    string line;
    string key;
    string word0;
    string word1;
    string word2;
    string word3;
    int count;

    case_name = name;
    stim.delete();
    expect_lines.delete();
    meta.delete();
    csr_writes.delete();
    axi_reset_at.delete();
    axi_reset_length.delete();
    status_at.delete();
    status_want.delete();
    figure_names.delete();
    figure_first.delete();
    figure_last.delete();

    fd = open_case_file(name, "stim.hex");
    while ($fscanf(fd, "%h", stim_line) == 1) stim.push_back(stim_line);
    $fclose(fd);

    fd = open_case_file(name, "expect.hex");
    while ($fscanf(fd, "%h", expect_line) == 1) expect_lines.push_back(expect_line);
    $fclose(fd);

    fd = open_case_file(name, "meta.txt");
    while ($fgets(line, fd) != 0) begin
      word0 = "";
      word1 = "";
      word2 = "";
      word3 = "";
      void'($sscanf(line, "%s %s %s %s", word0, word1, word2, word3));
      count = int'(word0 != "") + int'(word1 != "") + int'(word2 != "") + int'(word3 != "");
      if (count < 2 || word0.substr(0, 0) == "#") continue;
      key = word0;
      if (key == "csr_write" && count == 4) begin
        csr_write_t item;
        item.at = parse_number(word1);
        item.addr = 8'(parse_number(word2));
        item.data = 32'(parse_number(word3));
        csr_writes.push_back(item);
      end else if (key == "axi_reset" && count == 3) begin
        axi_reset_at.push_back(parse_number(word1));
        axi_reset_length.push_back(parse_number(word2));
      end else if (key == "status_at" && count == 3) begin
        status_at.push_back(parse_number(word1));
        status_want.push_back(32'(parse_number(word2)));
      end else if (key == "figure" && count == 4) begin
        figure_names.push_back(word1);
        figure_first.push_back(parse_number(word2));
        figure_last.push_back(parse_number(word3));
      end else begin
        meta[key] = word1;
      end
    end
    $fclose(fd);

    if (!meta.exists("cycles") || parse_number(meta["cycles"]) != stim.size()) begin
      $error("case %s: stim.hex has %0d lines, meta.txt says %s", name, stim.size(), meta.exists("cycles") ? meta["cycles"] : "nothing");
      $finish;
    end
    if (!meta.exists("cells") || parse_number(meta["cells"]) != expect_lines.size()) begin
      $error("case %s: expect.hex has %0d lines, meta.txt disagrees", name, expect_lines.size());
      $finish;
    end
    if (!meta.exists("units") || parse_number(meta["units"]) != FORNEY_UNITS) begin
      $error("case %s assumes FORNEY_UNITS %s, the bench %0d", name, meta.exists("units") ? meta["units"] : "nothing",
             FORNEY_UNITS);
      $finish;
    end
    $display("case %s: %0d stim cycles, %0d expected cells, %0d csr writes", name, stim.size(),
             expect_lines.size(), csr_writes.size());
  endtask

  // reset pins as driven for each edge
  // A domain is in reset at edge k when its pin was low at the edge two of its own clock edges
  // earlier (two-flop synchroniser, synchronous reset behind it).
  longint case_base = 0;
  logic core_pin [longint];
  logic axi_pin [longint];

  function automatic logic core_in_reset(longint k);
    if (k < 2) return 1'b1;
    if (!core_pin.exists(k - 2)) return 1'b1;
    return !core_pin[k - 2];
  endfunction

  // The register domain sees the core reset through a register, so the slave may still take a transfer
  // at the one axi_clk edge before the first that comes at least four core edges after rst_n was first
  // sampled low. From that edge until the core domain runs again it takes none.
  function automatic logic core_blocks_axi(longint k);
    longint first_low;
    if (!core_in_reset(k)) return 1'b0;
    if (k < 2 || !core_pin.exists(k - 2)) return 1'b1;
    first_low = k - 2;
    while (core_pin.exists(first_low - 1) && !core_pin[first_low - 1]) first_low--;
    if (!core_pin.exists(first_low - 1)) return 1'b1;
    return k >= first_low + 4;
  endfunction

  function automatic logic axi_in_reset(longint k);
    longint sampled = k - 4;
    if (sampled < 0) return 1'b1;
    if (!axi_pin.exists(sampled)) return 1'b1;
    return !axi_pin[sampled];
  endfunction

  // stimulus
  // Line i of stim.hex drives edge case_base + i. The register reset pin is low on case edges 0 to 7
  // and wherever meta.txt schedules an axi_reset.
  logic stim_on = 1'b0;
  longint stim_index = 0;
  // eg_ready stays low for this many cycles after the last stim line
  longint drain_ready_low = 0;

  function automatic logic axi_pin_for(longint at);
    if (at < 8) return 1'b0;
    foreach (axi_reset_at[i])
      if (at >= axi_reset_at[i] && at < axi_reset_at[i] + axi_reset_length[i]) return 1'b0;
    return 1'b1;
  endfunction

  always @(drive_event) begin
    logic [343:0] line;
    if (stim_on && next_edge >= case_base) begin
      stim_index = next_edge - case_base;
      if (stim_index < stim.size()) begin
        line = stim[stim_index];
        for (int p = 0; p < PLANES; p++) begin
          pl_valid[p] = line[34*p+33];
          pl_sos[p] = line[34*p+32];
          pl_data[p] = line[34*p+:32];
        end
        eg_ready = line[340];
        rst_n = line[341];
      end else begin
        pl_valid = '0;
        pl_sos = '0;
        for (int p = 0; p < PLANES; p++) pl_data[p] = '0;
        eg_ready = stim_index - stim.size() >= drain_ready_low;
        rst_n = 1'b1;
      end
      axi_rst_n = axi_pin_for(next_edge - case_base);
    end
  end

  always @(sample_event) begin
    core_pin[edge_count + 1] = rst_n;
    if (edge_count[0] == 1'b1) axi_pin[edge_count + 1] = axi_rst_n;
  end

  // egress monitor
  logic prior_offer = 1'b0;
  logic [191:0] prior_data;
  logic [15:0] prior_seq;
  logic prior_lost;
  logic prior_last;
  int beat = 0;
  logic [15:0] cell_seq;
  logic cell_lost;
  logic [1535:0] cell_data;
  int expect_index = 0;
  longint cells_delivered = 0;
  longint cells_lost = 0;
  longint cells_since_reset = 0;
  longint cells_reset_count = 0;
  longint lost_since_reset = 0;
  // sequence gaps in the delivered cells since the last core reset, which only a reload can make
  logic last_seq_seen = 1'b0;
  logic [15:0] last_seq;
  longint gap_sum = 0;
  longint gap_count = 0;
  longint done_edge [int];
  logic monitor_on = 1'b0;
  logic trace_cells = 1'b0;

  initial trace_cells = $test$plusargs("trace_cells");

  function automatic string beat_text(logic [191:0] data, logic [15:0] seq, logic lost, logic last);
    return $sformatf("seq %04h lost %0b last %0b data %h", seq, lost, last, data);
  endfunction

  function automatic void check_cell(logic [15:0] seq, logic lost, logic [1535:0] data);
    logic [1559:0] line;
    logic [1:0] status;
    logic [15:0] line_seq;
    logic [1535:0] want;

    while (expect_index < expect_lines.size() && expect_lines[expect_index][1559:1558] == 2'd3 &&
           expect_lines[expect_index][1551:1536] != seq)
      expect_index++;
    if (expect_index >= expect_lines.size()) begin
      fail($sformatf("cell %04h delivered (lost %0b) beyond the expected list", seq, lost));
      return;
    end
    line = expect_lines[expect_index];
    status = line[1559:1558];
    line_seq = line[1551:1536];
    want = line[1535:0];
    if (line_seq != seq) begin
      fail($sformatf("cell %04h delivered, expected cell %04h (status %0d, line %0d)", seq, line_seq, status,
                     expect_index));
      for (int i = expect_index + 1; i < expect_lines.size(); i++)
        if (expect_lines[i][1551:1536] == seq) begin
          $display("note: matching resumes at line %0d, %0d lines passed over", i, i - expect_index);
          expect_index = i;
          break;
        end
      if (expect_lines[expect_index][1551:1536] != seq) return;
      line = expect_lines[expect_index];
      status = line[1559:1558];
      want = line[1535:0];
    end
    expect_index++;
    if (status == 2'd1 && !lost) fail($sformatf("cell %04h delivered not lost, expected lost", seq));
    if (status == 2'd0 && lost) fail($sformatf("cell %04h delivered lost, expected rebuilt", seq));
    if (!lost && status != 2'd1 && data != want) begin
      for (int k = 0; k < 8; k++)
        for (int lane = 0; lane < 6; lane++)
          if (data[256*lane+32*k+:32] != want[256*lane+32*k+:32])
            fail($sformatf("cell %04h beat %0d lane %0d: expected %08h, got %08h", seq, k, lane,
                           want[256*lane+32*k+:32], data[256*lane+32*k+:32]));
    end
  endfunction

  always @(sample_event) begin
    logic reset_last;
    logic transfer;
    logic [15:0] gap;
    reset_last = core_in_reset(edge_count);

    if (edge_count >= 2 && reset_last) begin
      if (eg_valid !== 1'b0) fail($sformatf("eg_valid %b after a core reset edge", eg_valid));
      if (beat != 0) $display("note: cell %04h cut by a core reset after %0d beats", cell_seq, beat);
      beat = 0;
      cells_since_reset = 0;
      lost_since_reset = 0;
      last_seq_seen = 1'b0;
      gap_sum = 0;
      gap_count = 0;
      cells_reset_count++;
      polled.delete();
      prior_offer = 1'b0;
    end else if (edge_count >= 2 && monitor_on) begin
      if ($isunknown(eg_valid)) fail("eg_valid unknown");
      if (prior_offer) begin
        if (!eg_valid) fail("eg_valid fell before its beat transferred");
        else if (eg_data !== prior_data || eg_seq !== prior_seq || eg_lost !== prior_lost || eg_last !== prior_last)
          fail($sformatf("held beat changed: was %s, now %s", beat_text(prior_data, prior_seq, prior_lost, prior_last),
                         beat_text(eg_data, eg_seq, eg_lost, eg_last)));
      end
      transfer = eg_valid && eg_ready;
      prior_offer = eg_valid && !eg_ready;
      prior_data = eg_data;
      prior_seq = eg_seq;
      prior_lost = eg_lost;
      prior_last = eg_last;
      if (transfer) begin
        if ($isunknown({eg_data, eg_seq, eg_lost, eg_last}))
          fail($sformatf("unknown bits in beat: %s", beat_text(eg_data, eg_seq, eg_lost, eg_last)));
        if (eg_last != (beat == 7)) fail($sformatf("eg_last %0b on beat %0d of cell %04h", eg_last, beat, eg_seq));
        if (beat == 0) begin
          cell_seq = eg_seq;
          cell_lost = eg_lost;
        end else begin
          if (eg_seq != cell_seq) fail($sformatf("eg_seq %04h on beat %0d of cell %04h", eg_seq, beat, cell_seq));
          if (eg_lost != cell_lost) fail($sformatf("eg_lost %0b on beat %0d of cell %04h", eg_lost, beat, cell_seq));
        end
        if (eg_lost && eg_data != '0) fail($sformatf("lost cell %04h beat %0d carries data %h", eg_seq, beat, eg_data));
        for (int lane = 0; lane < 6; lane++) cell_data[256*lane+32*beat+:32] = eg_data[32*lane+:32];
        if (eg_last || beat == 7) begin
          cells_delivered++;
          cells_since_reset++;
          if (cell_lost) cells_lost++;
          if (cell_lost) lost_since_reset++;
          gap = cell_seq - last_seq - 16'd1;
          if (last_seq_seen && gap != 16'd0) begin
            gap_count++;
            if (!gap[15]) gap_sum += longint'(gap);
          end
          last_seq_seen = 1'b1;
          last_seq = cell_seq;
          if (!done_edge.exists(int'(cell_seq))) done_edge[int'(cell_seq)] = edge_count + 1 - case_base;
          if (trace_cells) $display("cell %04h lost %0b left at edge %0d", cell_seq, cell_lost, edge_count + 1 - case_base);
          check_cell(cell_seq, cell_lost, cell_data);
          beat = 0;
        end else begin
          beat++;
        end
      end
    end
  end

  // axi monitor
  logic prior_bvalid = 1'b0;
  logic [1:0] prior_bresp;
  logic prior_rvalid = 1'b0;
  logic [31:0] prior_rdata;
  logic [1:0] prior_rresp;

  always @(sample_event) begin
    longint coming;
    logic blocked;
    coming = edge_count + 1;
    if (coming[0] == 1'b0 && coming >= 4) begin
      blocked = core_blocks_axi(coming) || axi_in_reset(coming);
      if (blocked && ((awvalid && awready) || (wvalid && wready) || (arvalid && arready)))
        fail($sformatf("AXI transfer taken at edge %0d while a domain is in reset (core %0b, register %0b)", coming,
                       core_blocks_axi(coming), axi_in_reset(coming)));
      if (awvalid && wvalid && awready != wready) fail($sformatf("awready %0b and wready %0b differ", awready, wready));
      if (axi_in_reset(coming - 2)) begin
        if (bvalid !== 1'b0 || rvalid !== 1'b0)
          fail($sformatf("bvalid %b rvalid %b after a register reset edge", bvalid, rvalid));
        prior_bvalid = 1'b0;
        prior_rvalid = 1'b0;
      end else if (coming >= 8) begin
        if (prior_bvalid && (!bvalid || bresp !== prior_bresp))
          fail($sformatf("write response dropped or changed before bready (bvalid %b bresp %b)", bvalid, bresp));
        if (prior_rvalid && (!rvalid || rdata !== prior_rdata || rresp !== prior_rresp))
          fail($sformatf("read response dropped or changed before rready (rvalid %b rdata %h)", rvalid, rdata));
        if (bvalid && (awready || wready)) fail("write taken while a write response is pending");
        if (rvalid && arready) fail("read taken while a read response is pending");
        prior_bvalid = bvalid && !bready;
        prior_bresp = bresp;
        prior_rvalid = rvalid && !rready;
        prior_rdata = rdata;
        prior_rresp = rresp;
      end
    end
  end

  // axi master
  // Each task starts at the drive point of an axi_clk edge and returns at a later one.
  localparam int AXI_PATIENCE = 64;

  task automatic axi_write(input logic [7:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp, output longint taken);
    int wait_count = 0;
    awvalid = 1'b1;
    awaddr = addr;
    wvalid = 1'b1;
    wdata = data;
    wstrb = strb;
    forever begin
      @(sample_event);
      if (awready && wready) break;
      wait_axi_drive();
      if (++wait_count > AXI_PATIENCE) begin
        fail($sformatf("write to %02h not taken", addr));
        break;
      end
    end
    taken = edge_count + 1;
    wait_axi_drive();
    awvalid = 1'b0;
    wvalid = 1'b0;
    awaddr = '0;
    wdata = '0;
    wstrb = '0;
    wait_count = 0;
    forever begin
      @(sample_event);
      if (bvalid && bready) break;
      wait_axi_drive();
      if (++wait_count > AXI_PATIENCE) begin
        fail($sformatf("no write response for %02h", addr));
        break;
      end
    end
    resp = bresp;
    wait_axi_drive();
  endtask

  logic read_busy = 1'b0;

  task automatic axi_read(input logic [7:0] addr, output logic [31:0] data, output logic [1:0] resp,
                          output longint taken);
    int wait_count = 0;
    while (read_busy) wait_axi_drive();
    read_busy = 1'b1;
    arvalid = 1'b1;
    araddr = addr;
    forever begin
      @(sample_event);
      if (arready) break;
      wait_axi_drive();
      if (++wait_count > AXI_PATIENCE) begin
        fail($sformatf("read of %02h not taken", addr));
        break;
      end
    end
    taken = edge_count + 1;
    wait_axi_drive();
    arvalid = 1'b0;
    araddr = '0;
    wait_count = 0;
    forever begin
      @(sample_event);
      if (rvalid && rready) break;
      wait_axi_drive();
      if (++wait_count > AXI_PATIENCE) begin
        fail($sformatf("no read response for %02h", addr));
        break;
      end
    end
    data = rdata;
    resp = rresp;
    read_busy = 1'b0;
    wait_axi_drive();
  endtask

  task automatic csr_write(logic [7:0] addr, logic [31:0] data, logic [3:0] strb = 4'hf,
                           logic [1:0] want_resp = OKAY);
    logic [1:0] resp;
    longint taken;
    axi_write(addr, data, strb, resp, taken);
    if (resp !== want_resp) fail($sformatf("write %02h: bresp %b, expected %b", addr, resp, want_resp));
  endtask

  task automatic csr_read(logic [7:0] addr, output logic [31:0] data, input logic [1:0] want_resp = OKAY);
    logic [1:0] resp;
    longint taken;
    axi_read(addr, data, resp, taken);
    if (resp !== want_resp) fail($sformatf("read %02h: rresp %b, expected %b", addr, resp, want_resp));
  endtask

  task automatic csr_expect(logic [7:0] addr, logic [31:0] want, string name);
    logic [31:0] data;
    csr_read(addr, data);
    if (data !== want) fail($sformatf("%s (%02h) reads %08h, expected %08h", name, addr, data, want));
  endtask

  // registers and counters
  function automatic logic [7:0] counter_addr(string name);
    if (name == "CELLS") return 8'h10;
    if (name == "LOST") return 8'h14;
    if (name == "SKIPPED") return 8'h18;
    if (name == "RESYNC") return 8'h1c;
    for (int p = 0; p < PLANES; p++)
      if (name == $sformatf("ERASED%0d", p)) return 8'(8'h20 + 4 * p);
    return 8'hff;
  endfunction

  string counter_names [$] = '{"CELLS", "LOST", "SKIPPED", "RESYNC", "ERASED0", "ERASED1", "ERASED2", "ERASED3",
                               "ERASED4", "ERASED5", "ERASED6", "ERASED7", "ERASED8", "ERASED9"};

  // read-and-clear pairs on CELLS in mid-traffic
  longint cleared_sum = 0;
  int clear_count = 0;

  // every counter only counts up between core resets and clears, and STATUS never shows lock state 3
  logic [31:0] polled [string];

  function automatic void check_status(logic [31:0] value, string when);
    if (value[29:20] != '0) fail($sformatf("STATUS %08h %s: bits 29 to 20 set", value, when));
    for (int p = 0; p < PLANES; p++)
      if (value[2*p+:2] == 2'd3) fail($sformatf("STATUS %08h %s: plane %0d in lock state 3", value, when, p));
  endfunction

  task automatic poll_registers(logic skip_cells);
    logic [31:0] data;
    int turn = 0;
    longint reset_seen;
    wait_case_edge(96);
    while (next_edge - case_base < stim.size()) begin
      wait_edges(48);
      wait_axi_drive();
      if (core_in_reset(next_edge) || axi_in_reset(next_edge) || !rst_n || !axi_rst_n) begin
        polled.delete();
        continue;
      end
      reset_seen = cells_reset_count;
      if (turn == counter_names.size()) begin
        csr_read(ADDR_STATUS, data);
        check_status(data, "in traffic");
        turn = 0;
        continue;
      end
      csr_read(counter_addr(counter_names[turn]), data);
      if (reset_seen == cells_reset_count && !(skip_cells && turn == 0) && polled.exists(counter_names[turn]) &&
          data < polled[counter_names[turn]])
        fail($sformatf("%s fell from %0d to %0d without a reset", counter_names[turn], polled[counter_names[turn]],
                       data));
      if (reset_seen == cells_reset_count) polled[counter_names[turn]] = data;
      else polled.delete();
      turn++;
    end
  endtask

  task automatic check_counters();
    logic [31:0] data;
    logic [31:0] final_value [string];
    if (meta.exists("STATUS")) csr_expect(ADDR_STATUS, 32'(parse_number(meta["STATUS"])), "STATUS after the drain");
    foreach (counter_names[i]) begin
      csr_read(counter_addr(counter_names[i]), data);
      final_value[counter_names[i]] = data;
      if (polled.exists(counter_names[i]) && data < polled[counter_names[i]] && !(clear_count > 0 && i == 0))
        fail($sformatf("%s ends at %0d, below %0d read in traffic", counter_names[i], data, polled[counter_names[i]]));
      if (!meta.exists(counter_names[i])) continue;
      if (counter_names[i] == "CELLS" && clear_count > 0 && meta["CELLS"] != "any") begin
        if (data + cleared_sum > parse_number(meta["CELLS"]) ||
            data + cleared_sum + clear_count < parse_number(meta["CELLS"]))
          fail($sformatf("CELLS %0d plus %0d read by %0d clears, expected %s", data, cleared_sum, clear_count,
                         meta["CELLS"]));
        else
          $display("CELLS %0d plus %0d read by %0d clears, %s released", data, cleared_sum, clear_count, meta["CELLS"]);
        continue;
      end
      if (meta[counter_names[i]] == "any") begin
        $display("%s = %0d (not checked)", counter_names[i], data);
        continue;
      end
      if (data !== 32'(parse_number(meta[counter_names[i]])))
        fail($sformatf("%s = %0d, expected %s", counter_names[i], data, meta[counter_names[i]]));
    end

    // every released cell leaves, rebuilt or lost
    if (clear_count == 0 && final_value["CELLS"] != 32'(cells_since_reset))
      fail($sformatf("CELLS = %0d, but %0d cells left since the last core reset", final_value["CELLS"],
                     cells_since_reset));
    if (final_value["LOST"] != 32'(lost_since_reset))
      fail($sformatf("LOST = %0d, but %0d lost cells left since the last core reset", final_value["LOST"],
                     lost_since_reset));
    foreach (counter_names[i])
      if ((i == 1 || i >= 4) && final_value[counter_names[i]] > final_value["CELLS"] && clear_count == 0)
        fail($sformatf("%s = %0d exceeds CELLS = %0d", counter_names[i], final_value[counter_names[i]],
                       final_value["CELLS"]));

    // every reload after released cells skips exactly the cells between the last one and the next
    if (meta.exists("skipped_from_gaps") && meta["skipped_from_gaps"] == "yes") begin
      if (final_value["SKIPPED"] != 32'(gap_sum))
        fail($sformatf("SKIPPED = %0d, but the delivered sequence skips %0d cells", final_value["SKIPPED"], gap_sum));
      if (final_value["RESYNC"] < 32'(gap_count))
        fail($sformatf("RESYNC = %0d, but the delivered sequence jumps %0d times", final_value["RESYNC"], gap_count));
    end

    clear_each_counter(final_value);
  endtask

  // Clear the counters one at a time after the drain, when none is counting, and read all of them after each
  // clear. Only the addressed counter may change.
  task automatic clear_each_counter(logic [31:0] value [string]);
    logic [31:0] data;
    foreach (counter_names[i]) begin
      csr_write(counter_addr(counter_names[i]), $urandom, 4'($urandom));
      value[counter_names[i]] = 32'h0;
      foreach (counter_names[j]) begin
        csr_read(counter_addr(counter_names[j]), data);
        if (data !== value[counter_names[j]])
          fail($sformatf("%s reads %0d after the clear of %s, expected %0d", counter_names[j], data, counter_names[i],
                         value[counter_names[j]]));
      end
    end
  endtask

  // case run
  longint drain_cycles;
  longint run_limit;
  logic [31:0] ctrl_start;
  logic [31:0] timeout_start;

  task automatic start_case();
    @(sample_event);
    case_base = next_edge + 2 - next_edge % 2;
    stim_index = 0;
    stim_on = 1'b1;
    monitor_on = 1'b1;
    expect_index = 0;
    done_edge.delete();
    ctrl_start = meta.exists("ctrl") ? 32'(parse_number(meta["ctrl"])) : CTRL_RESET;
    timeout_start = meta.exists("timeout") ? 32'(parse_number(meta["timeout"])) : TIMEOUT_RESET;
    drain_cycles = meta.exists("drain") ? parse_number(meta["drain"]) : 1000;
    drain_ready_low = meta.exists("drain_ready_low") ? parse_number(meta["drain_ready_low"]) : 0;
    run_limit = stim.size() + drain_cycles + WATCHDOG_MARGIN + CLEAR_EDGES;
  endtask

  task automatic wait_case_edge(longint at);
    while (next_edge - case_base < at) wait_drive();
  endtask

  task automatic case_csr_writes();
    wait_case_edge(16);
    if (ctrl_start != CTRL_RESET) csr_write(ADDR_CTRL, ctrl_start);
    if (timeout_start != TIMEOUT_RESET) csr_write(ADDR_TIMEOUT, timeout_start);
    csr_expect(ADDR_CTRL, ctrl_start, "CTRL");
    csr_expect(ADDR_TIMEOUT, timeout_start, "TIMEOUT");
    csr_expect(ADDR_STATUS, 32'h0, "STATUS before traffic");
    fork
      foreach (status_at[i]) begin
        wait_case_edge(status_at[i]);
        csr_expect(ADDR_STATUS, status_want[i], $sformatf("STATUS at edge %0d", status_at[i]));
      end
    join_none
    foreach (csr_writes[i]) begin
      wait_case_edge(csr_writes[i].at);
      if (next_edge - case_base != csr_writes[i].at) fail($sformatf("csr_write at %0d started late", csr_writes[i].at));
      csr_write(csr_writes[i].addr, csr_writes[i].data);
    end
  endtask

  task automatic finish_case();
    int missing;
    wait_case_edge(stim.size() + drain_cycles);
    if (beat != 0) fail($sformatf("cell %04h incomplete after the drain (%0d beats)", cell_seq, beat));
    missing = 0;
    while (expect_index < expect_lines.size()) begin
      if (expect_lines[expect_index][1559:1558] != 2'd3) begin
        if (missing < 4)
          fail($sformatf("cell %04h (status %0d, line %0d) never delivered", expect_lines[expect_index][1551:1536],
                         expect_lines[expect_index][1559:1558], expect_index));
        missing++;
      end
      expect_index++;
    end
    if (missing > 4) fail($sformatf("%0d expected cells never delivered in all", missing));
    check_counters();
    foreach (figure_names[i]) print_figure(figure_names[i], figure_first[i], figure_last[i]);
    $display("case %s: %0d cells delivered, %0d lost, %0d edges", case_name, cells_delivered, cells_lost,
             next_edge - case_base);
  endtask

  task automatic print_figure(string name, longint first, longint last);
    if (!done_edge.exists(int'(first)) || !done_edge.exists(int'(last)) || last <= first) begin
      fail($sformatf("figure %s: cells %04h and %04h not both delivered", name, first, last));
      return;
    end
    $display("FIGURE %s %.3f", name, real'(done_edge[int'(last)] - done_edge[int'(first)]) / real'(last - first));
  endtask

  task automatic run_case(string name, logic clear_cells = 1'b0);
    load_case(name);
    start_case();
    fork
      case_csr_writes();
      watch_resets();
      poll_registers(clear_cells);
    join_none
    if (clear_cells) begin
      fork
        clear_cells_in_traffic();
      join_none
    end
    finish_case();
    stim_on = 1'b0;
    monitor_on = 1'b0;
  endtask


  // access held through a reset
  // Whenever a reset begins during a case, a read and a write are offered while the domain is in reset.
  // Neither may be taken before both domains are out of reset, and both must be taken within one
  // axi_clk cycle after that.
  task automatic access_through_reset(logic core_side);
    logic [31:0] data;
    logic [1:0] read_resp;
    logic [1:0] write_resp;
    longint read_taken;
    longint write_taken;
    longint free_edge;
    logic [7:0] addr;
    logic [31:0] want;
    string side_name;

    side_name = core_side ? "core" : "register";
    addr = core_side ? ADDR_STATUS : ADDR_CTRL;
    want = core_side ? 32'h0 : CTRL_RESET;
    free_edge = next_edge;
    fork
      axi_read(addr, data, read_resp, read_taken);
      axi_write(ADDR_STATUS, 32'hffff_ffff, 4'hf, write_resp, write_taken);
    join
    while (free_edge < edge_count && (core_in_reset(free_edge) || axi_in_reset(free_edge))) free_edge += 2;
    if (read_taken > free_edge + 2 || write_taken > free_edge + 2)
      fail($sformatf("after a %0s reset the read was taken at edge %0d and the write at %0d, the domains run from %0d",
                     side_name, read_taken, write_taken, free_edge));
    $display("access through a %0s reset: read taken at edge %0d, write at %0d, domains run from %0d", side_name,
             read_taken - case_base, write_taken - case_base, free_edge - case_base);
    if (read_resp !== OKAY || write_resp !== OKAY)
      fail($sformatf("responses after a reset: read %b write %b", read_resp, write_resp));
    if (data !== want)
      fail($sformatf("read of %02h right after a %0s reset returned %08h, expected %08h", addr, side_name, data, want));
    if (!core_side) csr_expect(ADDR_TIMEOUT, TIMEOUT_RESET, "TIMEOUT after a register reset");
  endtask

  task automatic watch_resets();
    while (stim_on) begin
      wait_axi_drive();
      if (next_edge - case_base < 32) continue;
      if (awvalid || arvalid || bvalid || rvalid) continue;
      if (core_blocks_axi(next_edge)) access_through_reset(1'b1);
      else if (axi_in_reset(next_edge)) access_through_reset(1'b0);
    end
  endtask

  // register tests
  // reset domains: both pins low for eight edges, then both run
  task automatic reset_both();
    wait_axi_drive();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    wait_edges(8);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait_edges(6);
  endtask

  function automatic logic [31:0] merge(logic [31:0] old, logic [31:0] data, logic [3:0] strb, logic [31:0] mask);
    logic [31:0] value = old;
    for (int b = 0; b < 4; b++)
      if (strb[b]) value[8*b+:8] = data[8*b+:8];
    return value & mask;
  endfunction

  task automatic read_pair_at_one_edge(logic [7:0] read_addr, logic [7:0] write_addr, logic [31:0] write_data,
                                       logic [3:0] write_strb, output logic [31:0] data);
    logic [1:0] read_resp;
    logic [1:0] write_resp;
    longint read_taken;
    longint write_taken;
    fork
      axi_read(read_addr, data, read_resp, read_taken);
      axi_write(write_addr, write_data, write_strb, write_resp, write_taken);
    join
    if (read_taken != write_taken)
      fail($sformatf("read of %02h taken at edge %0d and write of %02h at %0d, expected one edge", read_addr,
                     read_taken, write_addr, write_taken));
    if (read_resp !== OKAY || write_resp !== OKAY)
      fail($sformatf("read of %02h and write of %02h at one edge: rresp %b bresp %b", read_addr, write_addr, read_resp,
                     write_resp));
  endtask

  task automatic register_tests();
    logic [31:0] data;
    logic [31:0] ctrl_model;
    logic [31:0] timeout_model;
    logic [31:0] value;
    logic [3:0] strb;
    logic [7:0] unmapped [$];
    logic [1:0] resp;
    longint taken;

    reset_both();

    // every register at reset
    csr_expect(ADDR_CTRL, CTRL_RESET, "CTRL");
    csr_expect(ADDR_TIMEOUT, TIMEOUT_RESET, "TIMEOUT");
    csr_expect(ADDR_STATUS, 32'h0, "STATUS");
    foreach (counter_names[i]) csr_expect(counter_addr(counter_names[i]), 32'h0, counter_names[i]);

    // unmapped and unaligned addresses
    unmapped = '{8'h0c, 8'h01, 8'h02, 8'h03, 8'h05, 8'h0a, 8'h0f, 8'h11, 8'h47};
    for (int a = 8'h48; a <= 8'hfc; a += 4) unmapped.push_back(8'(a));
    foreach (unmapped[i]) begin
      csr_read(unmapped[i], data, SLVERR);
      if (data !== 32'h0) fail($sformatf("read of unmapped %02h returned %08h", unmapped[i], data));
      csr_write(unmapped[i], 32'hffff_ffff, 4'hf, SLVERR);
    end
    csr_expect(ADDR_CTRL, CTRL_RESET, "CTRL after unmapped writes");
    csr_expect(ADDR_TIMEOUT, TIMEOUT_RESET, "TIMEOUT after unmapped writes");
    csr_expect(ADDR_STATUS, 32'h0, "STATUS after unmapped writes");

    // byte strobes
    ctrl_model = CTRL_RESET;
    timeout_model = TIMEOUT_RESET;
    for (int i = 0; i < 40; i++) begin
      value = (i < 16) ? ((i % 2) ? 32'hffff_ffff : 32'h0) : $urandom;
      strb = (i < 16) ? 4'(i) : 4'($urandom);
      csr_write(ADDR_CTRL, value, strb);
      ctrl_model = merge(ctrl_model, value, strb, 32'h3ff);
      csr_expect(ADDR_CTRL, ctrl_model, $sformatf("CTRL after %08h with strobes %b", value, strb));
      value = ~value;
      strb = ~strb;
      csr_write(ADDR_TIMEOUT, value, strb);
      timeout_model = merge(timeout_model, value, strb, 32'h7fff);
      csr_expect(ADDR_TIMEOUT, timeout_model, $sformatf("TIMEOUT after %08h with strobes %b", value, strb));
    end

    // status and counters ignore the data of a write
    csr_write(ADDR_STATUS, 32'hffff_ffff);
    csr_expect(ADDR_STATUS, 32'h0, "STATUS after a write");
    foreach (counter_names[i]) begin
      csr_write(counter_addr(counter_names[i]), $urandom, 4'h0);
      csr_expect(counter_addr(counter_names[i]), 32'h0, counter_names[i]);
    end
    csr_expect(ADDR_CTRL, ctrl_model, "CTRL after status and counter writes");
    csr_expect(ADDR_TIMEOUT, timeout_model, "TIMEOUT after status and counter writes");

    // read and write of one register at one edge
    read_pair_at_one_edge(ADDR_CTRL, ADDR_CTRL, 32'h0000_0155, 4'hf, data);
    if (data !== ctrl_model) fail($sformatf("CTRL read with a write at one edge returned %08h, expected old %08h", data,
                                            ctrl_model));
    ctrl_model = 32'h155;
    csr_expect(ADDR_CTRL, ctrl_model, "CTRL after the write");
    read_pair_at_one_edge(ADDR_TIMEOUT, ADDR_TIMEOUT, 32'h0000_2aaa, 4'hf, data);
    if (data !== timeout_model)
      fail($sformatf("TIMEOUT read with a write at one edge returned %08h, expected old %08h", data, timeout_model));
    timeout_model = 32'h2aaa;
    csr_expect(ADDR_TIMEOUT, timeout_model, "TIMEOUT after the write");

    // responses held until taken, and no second transfer meanwhile
    bready = 1'b0;
    rready = 1'b0;
    fork
      axi_write(ADDR_CTRL, 32'h0000_00f0, 4'hf, resp, taken);
      axi_read(ADDR_TIMEOUT, data, resp, taken);
      begin
        wait_edges(12);
        awvalid = 1'b1;
        wvalid = 1'b1;
        awaddr = ADDR_TIMEOUT;
        wdata = 32'h0;
        wstrb = 4'hf;
        arvalid = 1'b1;
        araddr = ADDR_CTRL;
        wait_edges(12);
        awvalid = 1'b0;
        wvalid = 1'b0;
        arvalid = 1'b0;
        wait_axi_drive();
        bready = 1'b1;
        rready = 1'b1;
      end
    join
    if (data !== timeout_model) fail($sformatf("held read of TIMEOUT returned %08h", data));
    ctrl_model = 32'h0f0;
    csr_expect(ADDR_CTRL, ctrl_model, "CTRL after the held write");
    csr_expect(ADDR_TIMEOUT, timeout_model, "TIMEOUT, whose write was offered while a response was pending");

    // core reset alone keeps the registers and a pending response
    bready = 1'b0;
    fork
      axi_write(ADDR_CTRL, 32'h0000_0321, 4'hf, resp, taken);
      begin
        wait_edges(6);
        rst_n = 1'b0;
        wait_edges(8);
        rst_n = 1'b1;
        wait_edges(6);
        bready = 1'b1;
      end
    join
    if (resp !== OKAY) fail($sformatf("write response held through a core reset: bresp %b", resp));
    ctrl_model = 32'h321;
    csr_expect(ADDR_CTRL, ctrl_model, "CTRL after a core reset");
    csr_expect(ADDR_TIMEOUT, timeout_model, "TIMEOUT after a core reset");

    // register reset alone drops a pending response and restores the registers
    bready = 1'b0;
    awvalid = 1'b1;
    wvalid = 1'b1;
    awaddr = ADDR_TIMEOUT;
    wdata = 32'h0000_0077;
    wstrb = 4'hf;
    do begin
      wait_axi_drive();
    end while (!bvalid);
    awvalid = 1'b0;
    wvalid = 1'b0;
    axi_rst_n = 1'b0;
    wait_edges(8);
    axi_rst_n = 1'b1;
    bready = 1'b1;
    wait_edges(4);
    csr_expect(ADDR_CTRL, CTRL_RESET, "CTRL after a register reset");
    csr_expect(ADDR_TIMEOUT, TIMEOUT_RESET, "TIMEOUT after a register reset");

    // accesses offered through each reset
    for (int side = 0; side < 3; side++) begin
      wait_axi_drive();
      if (side != 1) rst_n = 1'b0;
      if (side != 0) axi_rst_n = 1'b0;
      wait_edges(4);
      fork
        access_through_reset(side == 0);
        begin
          wait_edges(6);
          rst_n = 1'b1;
          axi_rst_n = 1'b1;
        end
      join
    end
    csr_expect(ADDR_TIMEOUT, TIMEOUT_RESET, "TIMEOUT after the resets");

    // accesses offered just before a reset begins, so that a ready raised earlier meets its first edge
    for (int side = 0; side < 2; side++)
      for (int offset = 0; offset < 4; offset++) begin
        logic [1:0] read_resp;
        logic [1:0] write_resp;
        longint read_taken;
        longint write_taken;
        wait_axi_drive();
        fork
          axi_read(ADDR_STATUS, data, read_resp, read_taken);
          axi_write(ADDR_STATUS, 32'h0, 4'hf, write_resp, write_taken);
          begin
            wait_edges(2 * offset);
            if (side == 0) rst_n = 1'b0;
            else axi_rst_n = 1'b0;
            wait_edges(8);
            rst_n = 1'b1;
            axi_rst_n = 1'b1;
          end
        join
        if (read_resp !== OKAY || write_resp !== OKAY)
          fail($sformatf("accesses around a reset: rresp %b bresp %b", read_resp, write_resp));
      end
  endtask

  // counter clears during traffic
  // Reads and clears of CELLS taken at one edge while cells are released. The clear acts after the
  // edge, so an increment at that very edge may be in neither the read nor the counter.

  task automatic clear_cells_in_traffic();
    logic [31:0] data;
    wait_case_edge(300);
    for (int i = 0; i < 24; i++) begin
      read_pair_at_one_edge(ADDR_CELLS, ADDR_CELLS, $urandom, 4'($urandom), data);
      cleared_sum += data;
      clear_count++;
      wait_edges(40 + 2 * i);
    end
  endtask

  // watchdog
  longint watchdog_edges = 100000;

  initial begin
    void'($value$plusargs("watchdog=%d", watchdog_edges));
    forever begin
      @(sample_event);
      if (edge_count > watchdog_edges || (stim_on && edge_count - case_base > run_limit)) begin
        $display("BENCH FAIL watchdog at edge %0d", edge_count);
        $error("watchdog");
        $finish;
      end
    end
  end

  // main
  string test;

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "workload";
    void'($value$plusargs("failure_limit=%d", failure_limit));
    wait_drive();
    if (test == "csr") begin
      register_tests();
      run_case("window", 1'b1);
    end else begin
      run_case(test);
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures", failures);
      $error("bench failed");
    end
    $finish;
  end

endmodule
