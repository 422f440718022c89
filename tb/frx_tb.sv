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

  // reset pins as each edge samples them
  logic core_pin [longint];
  logic axi_pin [longint];

  // directed tests drive the links from a plan instead of a case
  logic directed_on = 1'b0;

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
      // the pins as the edge samples them, also when a test moves rst_n between drive points
      core_pin[edge_count] = rst_n;
      if (axi_clk) axi_pin[edge_count] = axi_rst_n;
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

  // reset pins as sampled at each edge
  // The core logic is reset at edge k when rst_n was low at edge k-4 (two-flop synchroniser and two more
  // flops, synchronous reset behind them). The register domain is reset two of its own edges after its pin.
  longint case_base = 0;

  function automatic logic core_in_reset(longint k);
    if (k < 4) return 1'b1;
    if (!core_pin.exists(k - 4)) return 1'b1;
    return !core_pin[k - 4];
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
  longint cell_edge;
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

    // the core logic takes its first reset at edge 4, so the egress is undefined before it
    if (edge_count >= 4 && reset_last) begin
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
    end else if (edge_count >= 4 && monitor_on) begin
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
          cell_edge = edge_count + 1;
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
          if (directed_on) record_cell(cell_seq, cell_lost, cell_data, cell_edge);
          else check_cell(cell_seq, cell_lost, cell_data);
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
      blocked = core_in_reset(coming) || axi_in_reset(coming);
      if (blocked && ((awvalid && awready) || (wvalid && wready) || (arvalid && arready)))
        fail($sformatf("AXI transfer taken at edge %0d while a domain is in reset (core %0b, register %0b)", coming,
                       core_in_reset(coming), axi_in_reset(coming)));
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
      if (core_in_reset(next_edge)) access_through_reset(1'b1);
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

  // directed stimulus
  // A plan holds the beats of each plane by edge (key edge * 16 + plane), and the cells of a directed test
  // are checked against the payload that the plan sent.
  localparam logic [9:0] ALL_PLANES = 10'h3ff;
  localparam logic [7:0] ADDR_SKIPPED = 8'h18;
  localparam logic [7:0] ADDR_RESYNC = 8'h1c;
  // release to first beat at the egress with eg_ready high, beyond the 48 cycles that a deadline may be late
  localparam int EGRESS_MARGIN = 40;

  logic [33:0] plan [longint];
  longint ready_from = 0;
  logic ready_gaps = 1'b0;

  always @(drive_event) begin
    longint key;
    if (directed_on) begin
      for (int p = 0; p < PLANES; p++) begin
        key = next_edge * 16 + longint'(p);
        pl_valid[p] = 1'b0;
        pl_sos[p] = 1'b0;
        pl_data[p] = '0;
        if (plan.exists(key)) begin
          pl_valid[p] = plan[key][33];
          pl_sos[p] = plan[key][32];
          pl_data[p] = plan[key][31:0];
          plan.delete(key);
        end
      end
      // three cycles in four when gaps are asked for
      eg_ready = next_edge >= ready_from && !(ready_gaps && next_edge % 4 == 0);
    end
  end

  // module functions are inlined at every call by Verilator and class methods compiled once, which keeps the
  // bench quick to build
  class stimulus_math;

    static function automatic logic [15:0] crc_step(logic [15:0] crc, logic [31:0] data);
      for (int i = 31; i >= 0; i--) crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ data[i]) ? 16'h1021 : 16'h0000);
      return crc;
    endfunction

    static function automatic logic [7:0] gf_mul(logic [7:0] a, logic [7:0] b);
      logic [7:0] product = '0;
      for (int i = 7; i >= 0; i--) begin
        product = {product[6:0], 1'b0} ^ (product[7] ? 8'h1d : 8'h00);
        if (b[i]) product ^= a;
      end
      return product;
    endfunction

    // parity of one column, planes 6 to 9 in bits 31:24 to 7:0, data plane 0 in bits 47:40
    static function automatic logic [31:0] encode(logic [47:0] data);
      logic [31:0] parity = '0;
      logic [7:0] feedback;
      for (int p = 0; p < 6; p++) begin
        feedback = data[47-8*p-:8] ^ parity[31:24];
        parity = {parity[23:16] ^ gf_mul(feedback, 8'h0f), parity[15:8] ^ gf_mul(feedback, 8'h36),
                  parity[7:0] ^ gf_mul(feedback, 8'h78), gf_mul(feedback, 8'h40)};
      end
      return parity;
    endfunction

    static function automatic logic [7:0] data_byte(logic [15:0] seq, int plane, int n);
      int value = int'(seq) * 29 + (int'(seq) >> 8) * 7 + plane * 53 + n * 11 + 1;
      return value[7:0];
    endfunction

  endclass

  task automatic put_stripe(int plane, logic [15:0] seq, longint at, logic corrupt = 1'b0);
    logic [31:0] word [10];
    logic [47:0] column;
    logic [31:0] parity;
    logic [15:0] crc;
    word[0] = {seq, 12'h000, 4'(plane)};
    for (int n = 0; n < 32; n++) begin
      for (int p = 0; p < 6; p++) column[47-8*p-:8] = stimulus_math::data_byte(seq, p, n);
      parity = stimulus_math::encode(column);
      word[1+n/4][8*(n%4)+:8] = plane < 6 ? column[47-8*plane-:8] : parity[31-8*(plane-6)-:8];
    end
    crc = 16'hffff;
    for (int b = 0; b < 9; b++) crc = stimulus_math::crc_step(crc, word[b]);
    word[9] = {16'h0000, corrupt ? ~crc : crc};
    for (int b = 0; b < 10; b++) plan[(at + longint'(b)) * 16 + longint'(plane)] = {1'b1, b == 0, word[b]};
  endtask

  // count cells in step, one stripe every 10 edges on each plane of the mask
  task automatic put_cells(logic [9:0] planes, logic [15:0] first, int count, longint at, logic [9:0] corrupt = '0);
    for (int i = 0; i < count; i++)
      for (int p = 0; p < PLANES; p++)
        if (planes[p]) put_stripe(p, first + 16'(i), at + 10 * longint'(i), corrupt[p]);
  endtask

  // the worked figures of the interface, so that the plan itself is known good
  task automatic check_stimulus_code();
    logic [31:0] word;
    logic [15:0] crc = stimulus_math::crc_step(16'hffff, 32'h1234_0003);
    for (int b = 0; b < 8; b++) begin
      for (int j = 0; j < 4; j++) word[8*j+:8] = 8'(4 * b + j);
      crc = stimulus_math::crc_step(crc, word);
    end
    if (crc != 16'h8cd1) fail($sformatf("stimulus CRC of the worked stripe is %04h, not 8cd1", crc));
    if (stimulus_math::encode(48'h112233445566) != 32'hd4e9fab0)
      fail($sformatf("stimulus parity of the worked column is %08h, not d4e9fab0", stimulus_math::encode(48'h112233445566)));
  endtask

  // delivered cells
  logic [15:0] got_seq [$];
  logic got_lost [$];
  longint got_edge [$];

  function automatic void record_cell(logic [15:0] seq, logic lost, logic [1535:0] data, longint at);
    got_seq.push_back(seq);
    got_lost.push_back(lost);
    got_edge.push_back(at);
    if (lost) return;
    for (int lane = 0; lane < 6; lane++)
      for (int n = 0; n < 32; n++)
        if (data[256*lane+8*n+:8] !== stimulus_math::data_byte(seq, lane, n)) begin
          fail($sformatf("cell %04h lane %0d byte %0d: expected %02h, got %02h", seq, lane, n,
                         stimulus_math::data_byte(seq, lane, n), data[256*lane+8*n+:8]));
          return;
        end
  endfunction

  function automatic int find_cell(logic [15:0] seq);
    foreach (got_seq[i]) if (got_seq[i] == seq) return i;
    return -1;
  endfunction

  // cells index to index+count-1 must be first, first+1, ... with the given lost flag
  function automatic int expect_run(int index, logic [15:0] first, int count, logic lost, string what);
    for (int i = 0; i < count; i++) begin
      if (index + i >= got_seq.size()) begin
        fail($sformatf("%s: cell %04h never delivered (%0d cells in all)", what, first + 16'(i), got_seq.size()));
        return index + count;
      end
      if (got_seq[index+i] != first + 16'(i) || got_lost[index+i] != lost) begin
        fail($sformatf("%s: delivery %0d is cell %04h lost %0b, expected cell %04h lost %0b", what, index + i,
                       got_seq[index+i], got_lost[index+i], first + 16'(i), lost));
        return index + count;
      end
    end
    return index + count;
  endfunction

  task automatic expect_counter(string name, logic [31:0] want, string what);
    csr_expect(counter_addr(name), want, {what, ": ", name});
  endtask

  task automatic wait_until(longint at);
    while (next_edge < at) wait_drive();
  endtask

  task automatic directed_setup(logic [31:0] ctrl, logic [31:0] timeout);
    check_stimulus_code();
    directed_on = 1'b1;
    monitor_on = 1'b1;
    ready_from = 0;
    ready_gaps = 1'b0;
    reset_both();
    csr_write(ADDR_CTRL, ctrl);
    csr_write(ADDR_TIMEOUT, timeout);
    plan.delete();
    got_seq.delete();
    got_lost.delete();
    got_edge.delete();
  endtask

  // core reset alone, so that CTRL and TIMEOUT stay
  task automatic core_reset();
    wait_axi_drive();
    rst_n = 1'b0;
    wait_edges(8);
    rst_n = 1'b1;
    wait_edges(8);
    plan.delete();
    got_seq.delete();
    got_lost.delete();
    got_edge.delete();
  endtask

  // a released cell's first beat reaches the egress register 13 edges after rp advances, without
  // backpressure: the first read address at the fifth edge and eight cycles from read address to egress
  localparam int RELEASE_TO_EGRESS = 13;

  // reads offered back to back in turn from a list of addresses, each logged with the edge that took it
  longint read_edges [$];
  logic [7:0] read_addrs [$];
  logic [31:0] read_values [$];

  task automatic read_back_to_back(logic [7:0] addrs [$], longint stop_edge);
    int turn = 0;
    read_edges.delete();
    read_addrs.delete();
    read_values.delete();
    rready = 1'b1;
    while (next_edge < stop_edge || read_values.size() < read_edges.size()) begin
      wait_axi_drive();
      arvalid = next_edge < stop_edge && read_edges.size() == read_values.size();
      araddr = addrs[turn];
      @(sample_event);
      if (rvalid) read_values.push_back(rdata);
      if (arvalid && arready) begin
        read_edges.push_back(next_edge);
        read_addrs.push_back(addrs[turn]);
        turn = (turn + 1) % addrs.size();
      end
    end
    wait_axi_drive();
    arvalid = 1'b0;
    araddr = '0;
  endtask

  // 1. silent plane in SYNC
  task automatic silent_sync_test();
    logic [9:0] nine;
    longint t;
    longint trailer;
    longint due;
    longint relock;
    int index;
    int head;
    logic [15:0] reload;

    // nine planes lose lock at the stripe that files the last cell of the silent plane 3
    directed_setup(CTRL_RESET, 32'd168);
    nine = ALL_PLANES & ~10'(1 << 3);
    t = next_edge + 4;
    put_cells(ALL_PLANES, 16'hc029, 8, t);
    put_cells(ALL_PLANES, 16'hc031, 12, t + 120);
    put_cells(nine, 16'hc03d, 7, t + 240, ALL_PLANES);
    trailer = t + 240 + 69;
    wait_until(t + 250);
    csr_expect(ADDR_STATUS, 32'h800a_aaaa, "case A: STATUS after plane 3 falls silent");
    wait_until(trailer + 20);
    csr_expect(ADDR_STATUS, 32'h8000_0080, "case A: STATUS after the seventh bad stripe of the nine planes");
    due = trailer + 168 + 48 + EGRESS_MARGIN;
    wait_until(due);
    head = find_cell(16'hc043);
    if (head < 0) fail("case A: cell c043, filed by the planes that lost lock, never left");
    else if (got_edge[head] > due || got_edge[head] < trailer + 168)
      fail($sformatf("case A: cell c043 left at edge %0d, its last stripe ended at %0d and TIMEOUT is 168",
                     got_edge[head], trailer));
    csr_expect(ADDR_STATUS, 32'h0000_0000, "case A: STATUS after plane 3's seventh miss");

    // the nine planes lock again 40 cells on and the resync reloads from them
    relock = t + 700;
    put_cells(nine, 16'hc06b, 8, relock);
    put_cells(nine, 16'hc073, 20, relock + 120);
    wait_until(relock + 115);
    csr_expect(ADDR_STATUS, 32'h800a_aa2a, "case A: STATUS after the reload");
    wait_until(relock + 320 + 150);
    index = expect_run(0, 16'hc031, 12, 1'b0, "case A");
    index = expect_run(index, 16'hc03d, 7, 1'b1, "case A");
    index = expect_run(index, 16'hc073, 20, 1'b0, "case A after the reload");
    if (index != got_seq.size()) fail($sformatf("case A: %0d cells delivered, expected %0d", got_seq.size(), index));
    expect_counter("CELLS", 32'd39, "case A");
    expect_counter("LOST", 32'd7, "case A");
    expect_counter("RESYNC", 32'd1, "case A");
    expect_counter("SKIPPED", 32'h2f, "case A");
    for (int p = 0; p < PLANES; p++)
      expect_counter($sformatf("ERASED%0d", p), p == 3 ? 32'd27 : 32'd7, "case A");
    $display("case A: %0d cells delivered, c043 left at edge %0d, %0d edges after its last stripe", got_seq.size(),
             head < 0 ? -1 : got_edge[head], head < 0 ? -1 : got_edge[head] - trailer);
  endtask

  task automatic far_sync_test();
    logic [15:0] b = 16'h5a10;
    logic [9:0] nine;
    longint t;
    longint start;
    int index;
    int after;
    logic [15:0] reload;
    int lost_after;

    // plane 0 locks alone, falls silent, and the other nine start sixty cells later
    directed_setup(CTRL_RESET, 32'd168);
    nine = ALL_PLANES & ~10'h001;
    t = next_edge + 4;
    put_cells(10'h001, b, 8, t);
    wait_until(t + 110);
    csr_expect(ADDR_STATUS, 32'h8000_0002, "case B: STATUS with plane 0 alone in SYNC");
    start = t + 680;
    put_cells(nine, b + 16'd68, 250, start);
    wait_until(start + 60);
    if (got_seq.size() != 0) fail($sformatf("case B: cell %04h left before any cell started", got_seq[0]));
    wait_until(start + 2500 + 300);

    // the head's deadline runs once the nine far planes are in SYNC
    index = expect_run(0, b + 16'd8, 7, 1'b1, "case B");
    if (got_seq.size() > 0 && (got_edge[0] > start + 79 + 8 + 168 + 48 + EGRESS_MARGIN || got_edge[0] < start + 79 + 168))
      fail($sformatf("case B: cell %04h left at edge %0d, the nine planes reach SYNC about edge %0d", got_seq[0],
                     got_edge[0], start + 82));
    if (got_seq.size() <= index) begin
      fail("case B: no cell delivered after the resync");
      return;
    end
    reload = got_seq[index];
    after = int'(b + 16'd318 - reload);

    // The nine planes send back to back, so the headers of the first one or two cells after the reload
    // arrive before the pointers are valid and those cells leave lost.
    lost_after = 0;
    while (index + lost_after < got_seq.size() && lost_after < 3 && got_lost[index+lost_after]) lost_after++;
    if (lost_after > 2) fail($sformatf("case B: %0d cells lost after the reload at %04h", lost_after, reload));
    if (after < 50 || after > 250) fail($sformatf("case B: reload at cell %04h", reload));
    else begin
      index = expect_run(index, reload, lost_after, 1'b1, "case B after the reload");
      index = expect_run(index, reload + 16'(lost_after), after - lost_after, 1'b0, "case B after the reload");
    end
    if (index != got_seq.size()) fail($sformatf("case B: %0d cells delivered, expected %0d", got_seq.size(), index));
    csr_expect(ADDR_STATUS, 32'h800a_aaa8, "case B: STATUS at the end");
    expect_counter("CELLS", 32'(got_seq.size()), "case B");
    expect_counter("LOST", 32'(7 + lost_after), "case B");
    expect_counter("RESYNC", 32'd1, "case B");
    expect_counter("SKIPPED", 32'(reload - b - 16'd15), "case B");
    for (int p = 0; p < PLANES; p++)
      expect_counter($sformatf("ERASED%0d", p), p == 0 ? 32'(got_seq.size()) : 32'(7 + lost_after), "case B");
    $display("case B: %0d cells delivered, first at edge %0d, reload at cell %04h", got_seq.size(),
             got_seq.size() > 0 ? got_edge[0] - start : -1, reload);
  endtask

  // a cell that left with the given lost flag, its first beat from earliest to latest edges after from
  function automatic int expect_left(logic [15:0] seq, logic lost, longint from, longint earliest, longint latest,
                                     string what);
    int index = find_cell(seq);
    if (index < 0) begin
      fail($sformatf("%s: cell %04h never left", what, seq));
      return -1;
    end
    if (got_lost[index] != lost)
      fail($sformatf("%s: cell %04h left with lost %0b, expected %0b", what, seq, got_lost[index], lost));
    if (got_edge[index] - from < earliest || got_edge[index] - from > latest)
      fail($sformatf("%s: cell %04h left %0d edges after edge %0d, expected %0d to %0d", what, seq,
                     got_edge[index] - from, from, earliest, latest));
    return index;
  endfunction

  // every counter in the order of counter_names, with one failure that lists each difference
  task automatic expect_counters(logic [31:0] want [$], string what);
    logic [31:0] data;
    string wrong = "";
    foreach (counter_names[i]) begin
      csr_read(counter_addr(counter_names[i]), data);
      if (data !== want[i]) wrong = {wrong, $sformatf(" %s %0d (expected %0d)", counter_names[i], data, want[i])};
    end
    if (wrong != "") fail({what, ": counters", wrong});
  endtask

  // 7. six planes jump over the head at their seventh bad event, and plane 7 is silent in SYNC
  task automatic jump_over_head_test();
    logic [15:0] b = 16'h81c4;
    logic [15:0] c;
    logic [15:0] h;
    logic [9:0] seven = 10'h0bf;
    logic [9:0] data_planes = 10'h03f;
    longint t;
    longint trailer;
    int index;
    int head;
    int next;
    logic [31:0] status;
    logic [31:0] counts [$];

    directed_setup(CTRL_RESET, 32'd78);
    t = next_edge + 4;
    put_cells(ALL_PLANES, b, 8, t);
    put_cells(ALL_PLANES, b + 16'd8, 2, t + 120);

    // planes 6, 8 and 9 fall silent and take seven deadline misses
    put_cells(seven, b + 16'd10, 9, t + 140);

    // six bad stripes of planes 0 to 5, settled by the filings once 6, 8 and 9 have left SYNC
    c = b + 16'd19;
    h = c + 16'd6;
    put_cells(seven, c, 6, t + 230, data_planes);

    // Planes 0 to 5 skip h and plane 7 sends nothing more. The deadline releases of the silent cells still
    // hold the head well behind h at the jump, so h must start from the planes' pass and not as the head.
    put_cells(data_planes, h + 16'd1, 1, t + 300);
    trailer = t + 309;
    wait_until(trailer - 20);
    csr_read(ADDR_STATUS, status);
    if ((status & ~32'h000f_3000) !== 32'h8000_8aaa)
      fail($sformatf("jump over head: STATUS %08h before the jump, expected planes 0 to 5 and 7 in SYNC", status));
    wait_until(trailer + 40);
    csr_expect(ADDR_STATUS, 32'h8000_8000, "jump over head: STATUS after the jump and the seventh miss of 6, 8 and 9");

    // h starts as the planes' E passes it at the lock action, three edges after the trailer
    wait_until(trailer + 3 + 78 + 48 + RELEASE_TO_EGRESS + 60);
    index = expect_run(0, b + 16'd8, 11, 1'b0, "jump over head");
    index = expect_run(index, c, 6, 1'b1, "jump over head");
    head = expect_left(h, 1'b1, trailer, 3 + 78 + RELEASE_TO_EGRESS, 4 + 78 + 48 + RELEASE_TO_EGRESS,
                       "jump over head");
    next = expect_left(h + 16'd1, 1'b0, trailer, 3 + 78 + RELEASE_TO_EGRESS + 8,
                       4 + 78 + 48 + RELEASE_TO_EGRESS + 8, "jump over head");
    if (head >= 0 && next >= 0 && got_edge[next] - got_edge[head] != 8)
      fail($sformatf("jump over head: cell %04h left %0d edges after cell %04h, whose deadline had expired, expected 8",
                     h + 16'd1, got_edge[next] - got_edge[head], h));
    if (got_seq.size() != index + 2 || (head >= 0 && head != index) || (next >= 0 && next != index + 1))
      fail($sformatf("jump over head: %0d cells delivered, expected %0d ending with %04h and %04h", got_seq.size(),
                     index + 2, h, h + 16'd1));
    csr_expect(ADDR_STATUS, 32'h8000_8000, "jump over head: STATUS at the end");
    counts = '{32'd19, 32'd7, 32'd0, 32'd0, 32'd7, 32'd7, 32'd7, 32'd7, 32'd7, 32'd7, 32'd17, 32'd2, 32'd17, 32'd17};
    expect_counters(counts, "jump over head");
    $display("jump_over_head: %0d cells delivered, %04h left %0d edges after the jump's trailer and %04h %0d edges later",
             got_seq.size(), h, head < 0 ? -1 : got_edge[head] - trailer, h + 16'd1,
             head < 0 || next < 0 ? -1 : got_edge[next] - got_edge[head]);
  endtask

  // 8. six planes jump over the head as a CTRL write disables them, and parity plane 9 is silent in SYNC
  // The write is taken at edges T+3 to T+6, T being the edge that samples the six trailers. At T+3 the core
  // still has the planes enabled at their lock action and sees them disabled from T+4. An earlier write
  // reaches the planes at or before the lock action, where the interface leaves open whether the jump is
  // taken, so it is not tried.
  task automatic disable_at_pass_test();
    logic [15:0] b;
    logic [15:0] h;
    logic [9:0] senders = 10'h23f;
    logic [9:0] data_planes = 10'h03f;
    logic [1:0] resp;
    longint offered;
    longint taken;
    longint lag;
    longint t;
    longint trailer;
    int index;
    int head;
    int next;
    int rebuilt;
    string what;
    string leaves = "";
    logic [31:0] counts [$];

    directed_setup(CTRL_RESET, 32'd90);

    // edges from the offer of a write to the edge that takes it on an idle slave
    wait_axi_drive();
    offered = next_edge;
    axi_write(ADDR_TIMEOUT, 32'd90, 4'hf, resp, taken);
    lag = taken - offered;
    if (lag % 2 != 0) fail($sformatf("disable at pass: a write taken %0d edges after its offer", lag));

    // with two cells ahead of h the head is h at the jump, and with six cells held by a low eg_ready it is not
    for (int ahead = 2; ahead <= 6; ahead += 4)
      for (int position = 3; position <= 6; position++) begin
        what = $sformatf("disable at pass, %0d cells ahead, write at T+%0d", ahead, position);
        core_reset();
        csr_write(ADDR_CTRL, CTRL_RESET);
        b = 16'h3e7a + 16'(64 * position + 100 * ahead);
        h = b + 16'd8 + 16'(ahead);
        t = next_edge + 4;
        trailer = t + 120 + 10 * ahead + 19;
        if ((trailer + position) % 2 != 0) begin
          t++;
          trailer++;
        end
        if (ahead > 2) ready_from = trailer + 20;
        put_cells(senders, b, 8, t);
        put_cells(senders, b + 16'd8, ahead, t + 120);
        put_cells(data_planes, h + 16'd1, 1, trailer - 9);
        wait_until(trailer - 40);
        csr_expect(ADDR_STATUS, 32'h8008_0aaa, {what, ": STATUS before the jump"});

        wait_until(trailer + position - lag);
        axi_write(ADDR_CTRL, 32'h0000_03c0, 4'hf, resp, taken);
        if (taken != trailer + position) fail($sformatf("%s: CTRL write taken at T+%0d", what, taken - trailer));

        wait_until(trailer + 3 + 90 + 48 + RELEASE_TO_EGRESS + 60);
        ready_from = 0;
        // cells released once the core sees the write have planes 0 to 5 disabled and leave lost
        rebuilt = 0;
        while (rebuilt < ahead && rebuilt < got_seq.size() && !got_lost[rebuilt]) rebuilt++;
        if (ahead == 2 && rebuilt != 2)
          fail($sformatf("%s: %0d cells rebuilt ahead of h, expected 2 filed well before the jump", what, rebuilt));
        if (ahead > 2 && rebuilt == ahead)
          fail($sformatf("%s: all %0d cells ahead of h released before the write, so h was the head at the jump",
                         what, ahead));
        index = expect_run(0, b + 16'd8, rebuilt, 1'b0, what);
        index = expect_run(index, b + 16'd8 + 16'(rebuilt), ahead - rebuilt, 1'b1, what);
        head = expect_left(h, 1'b1, trailer, 3 + 90 + RELEASE_TO_EGRESS, 4 + 90 + 48 + RELEASE_TO_EGRESS, what);
        next = expect_left(h + 16'd1, 1'b1, trailer, 3 + 90 + RELEASE_TO_EGRESS + 8,
                           4 + 90 + 48 + RELEASE_TO_EGRESS + 8, what);
        if (head >= 0 && next >= 0 && got_edge[next] - got_edge[head] != 8)
          fail($sformatf("%s: cell %04h left %0d edges after cell %04h, expected 8", what, h + 16'd1,
                         got_edge[next] - got_edge[head], h));
        if (got_seq.size() != index + 2 || (head >= 0 && head != index) || (next >= 0 && next != index + 1))
          fail($sformatf("%s: %0d cells delivered, expected %0d ending with %04h and %04h", what, got_seq.size(),
                         index + 2, h, h + 16'd1));
        csr_expect(ADDR_STATUS, 32'h8008_0000, {what, ": STATUS at the end"});
        counts = '{32'(ahead + 2), 32'(ahead - rebuilt + 2), 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0,
                   32'(ahead + 2), 32'(ahead + 2), 32'(ahead + 2), 32'd2};
        expect_counters(counts, what);
        leaves = {leaves, $sformatf(" %0d", head < 0 ? -1 : got_edge[head] - trailer)};
      end
    $display("disable_at_pass: writes at T+3 to T+6 with 2 and then 6 cells ahead, h left%s edges after T", leaves);
  endtask

  // 9. plane 2, two cells ahead of the head, jumps at its seventh bad event to an E 34 cells past the head, beyond
  // reach and the write window, and plane 8, the other plane in SYNC, is silent at the head
  // h and h+1 start as the jumping plane passes them, each later cell as it becomes the head
  task automatic far_jump_trial(int plane, int silent, logic [15:0] b, string what, output int index,
                                output string intervals);
    logic [15:0] h = b + 16'd12;
    logic [9:0] jumper = 10'(1 << plane);
    logic [9:0] pair = jumper | 10'(1 << silent);
    longint t;
    longint trailer;
    int left [7];
    logic [31:0] counts [$];

    t = next_edge + 4;
    put_cells(pair, b, 8, t);
    put_cells(pair, b + 16'd8, 4, t + 120, jumper);
    put_cells(jumper, h, 2, t + 160, jumper);
    put_stripe(plane, h + 16'd33, t + 180);
    trailer = t + 189;
    wait_until(trailer + 4);
    csr_expect(ADDR_STATUS, 32'h8000_0000 | (32'd2 << (2 * silent)), {what, ": STATUS after the jump"});

    wait_until(trailer + 7 * (80 + 49) + 200);
    index = expect_run(0, b + 16'd8, 4, 1'b1, what);
    left[0] = expect_left(h, 1'b1, trailer - 20, 3 + 80 + RELEASE_TO_EGRESS, 4 + 80 + 48 + RELEASE_TO_EGRESS, what);
    left[1] = expect_left(h + 16'd1, 1'b1, trailer - 10, 3 + 80 + RELEASE_TO_EGRESS,
                          4 + 80 + 48 + RELEASE_TO_EGRESS + 8, what);
    for (int k = 2; k < 7; k++) left[k] = -1;
    for (int k = 2; k < 7 && left[k-1] >= 0; k++)
      left[k] = expect_left(h + 16'(k), 1'b1, got_edge[left[k-1]], 80, 80 + 49, what);
    index = expect_run(index, h, 7, 1'b1, what);
    if (index != got_seq.size()) fail($sformatf("%s: %0d cells delivered, expected %0d", what, got_seq.size(), index));
    csr_expect(ADDR_STATUS, 32'h0000_0000, {what, $sformatf(": STATUS after the seventh miss of plane %0d", silent)});
    counts = '{32'd11, 32'd11, 32'd0, 32'd0, 32'd11, 32'd11, 32'd11, 32'd11, 32'd11, 32'd11, 32'd11, 32'd11, 32'd11,
               32'd11};
    counts[4 + silent] = 32'd7;
    expect_counters(counts, what);
    intervals = "";
    for (int k = 1; k < 7; k++)
      intervals = {intervals, $sformatf(" %0d", left[k] < 0 || left[k-1] < 0 ? -1
                                                 : got_edge[left[k]] - got_edge[left[k-1]])};
  endtask

  task automatic far_jump_test();
    logic [15:0] b = 16'hffe9;
    logic [15:0] h = b + 16'd12;
    logic [15:0] r;
    longint relock;
    int index;
    string intervals;
    logic [31:0] counts [$];

    directed_setup(CTRL_RESET, 32'd80);
    far_jump_trial(2, 8, b, "far jump", index, intervals);

    // every plane locks again 200 cells on and the resync reloads from them
    r = h + 16'd200;
    relock = next_edge + 4;
    put_cells(ALL_PLANES, r, 8, relock);
    put_cells(ALL_PLANES, r + 16'd8, 6, relock + 120);
    wait_until(relock + 180 + 150);
    index = expect_run(index, r + 16'd8, 6, 1'b0, "far jump after the reload");
    if (index != got_seq.size())
      fail($sformatf("far jump: %0d cells delivered after the reload, expected %0d", got_seq.size(), index));
    csr_expect(ADDR_STATUS, 32'h800a_aaaa, "far jump: STATUS after the reload");
    counts = '{32'd17, 32'd11, 32'd201, 32'd1, 32'd11, 32'd11, 32'd11, 32'd11, 32'd11, 32'd11, 32'd11, 32'd11, 32'd7,
               32'd11};
    expect_counters(counts, "far jump after the reload");
    $display("far_jump: %0d cells delivered, %04h to %04h left at intervals of%s edges", got_seq.size(), h, h + 16'd6,
             intervals);
  endtask

  // 10. the far jump of test 9 by every plane in turn, each with another plane silent at the head
  // Bit 12 of the E after the jump is set for the odd planes, so that a kept E wrong in a high bit lies behind
  // the head.
  task automatic kept_far_e_test();
    logic [15:0] e_after;
    int index;
    string intervals;

    directed_setup(CTRL_RESET, 32'd80);
    for (int plane = 0; plane < PLANES; plane++) begin
      e_after = {3'(plane), plane % 2 == 1, 12'h040};
      core_reset();
      far_jump_trial(plane, (plane + 5) % PLANES, e_after - 16'd46, $sformatf("kept far E of plane %0d", plane), index,
                     intervals);
    end
  endtask

  // 11. a plane leaves SYNC twice while the E it first left with is still ahead of the head, the second time
  // further ahead and beyond reach, and the other plane in SYNC falls silent at a cell between the two E's
  task automatic kept_further_e_test();
    logic [15:0] b;
    logic [15:0] c;
    logic [9:0] jumper;
    logic [9:0] steady;
    int other;
    longint t;
    longint last_trailer;
    int index;
    int left [7];
    string what;

    directed_setup(CTRL_RESET, 32'd80);
    for (int plane = 0; plane < PLANES; plane++) begin
      other = (plane + 5) % PLANES;
      what = $sformatf("second leave of plane %0d", plane);
      jumper = 10'(1 << plane);
      steady = 10'(1 << other);
      b = 16'h7f30 + 16'(plane * 16'h0d11);
      c = b + 16'd50;
      core_reset();
      t = next_edge + 4;
      put_cells(jumper | steady, b, 8, t);

      // first leave: six erased cells and a jump 30 cells on, E at b+45
      put_cells(jumper, b + 16'd8, 6, t + 80, jumper);
      put_stripe(plane, b + 16'd44, t + 140);

      // relock far ahead, then six bad stripes and a jump, E at b+95 with the head near b+31
      put_cells(jumper, b + 16'd60, 8, t + 170);
      put_cells(jumper, b + 16'd68, 6, t + 250, jumper);
      put_stripe(plane, b + 16'd94, t + 310);

      // the other plane files every cell up to c-1 and then falls silent
      put_cells(steady, b + 16'd8, 42, t + 80);
      last_trailer = t + 80 + 410 + 9;
      wait_until(t + 330);
      csr_expect(ADDR_STATUS, 32'h8000_0000 | (32'd2 << (2 * other)), {what, ": STATUS after the second leave"});

      wait_until(last_trailer + 7 * (80 + 49) + 200);
      index = expect_run(0, b + 16'd8, 42, 1'b1, what);
      left[0] = expect_left(c, 1'b1, last_trailer, 3 + 80 + RELEASE_TO_EGRESS, 10 + 80 + 48 + RELEASE_TO_EGRESS, what);
      for (int k = 1; k < 7; k++) left[k] = -1;
      for (int k = 1; k < 7 && left[k-1] >= 0; k++)
        left[k] = expect_left(c + 16'(k), 1'b1, got_edge[left[k-1]], 80, 80 + 49, what);
      index = expect_run(index, c, 7, 1'b1, what);
      if (index != got_seq.size()) fail($sformatf("%s: %0d cells delivered, expected %0d", what, got_seq.size(), index));
      csr_expect(ADDR_STATUS, 32'h0000_0000, {what, ": STATUS after the seventh miss of the other plane"});
    end
  endtask

  // 12. pointer load by each plane in turn as the only plane in SYNC
  // The eighth stripe's trailer is sampled at edge t+79, so the lock state changes at X = t+82 and the pointers
  // are valid from X+11. A read taken at edge k shows the state left by edge k-1.
  task automatic load_by_plane_test();
    logic [15:0] b;
    longint t;
    longint lock_edge;
    logic [31:0] want;
    logic [7:0] status_only [$] = '{ADDR_STATUS};
    int wrong;
    int index;
    string what;

    directed_setup(CTRL_RESET, TIMEOUT_RESET);
    for (int plane = 0; plane < PLANES; plane++) begin
      what = $sformatf("load by plane %0d alone", plane);
      b = 16'h0bd0 + 16'(plane * 16'h1357);
      core_reset();
      t = next_edge + 10 + plane % 2;
      lock_edge = t + 82;
      put_cells(10'(1 << plane), b, 12, t);
      read_back_to_back(status_only, t + 110);
      wrong = 0;
      foreach (read_edges[i]) begin
        want = '0;
        if (read_edges[i] - 1 >= lock_edge) want[2*plane+:2] = 2'd2;
        else if (read_edges[i] - 1 >= t + 12) want[2*plane+:2] = 2'd1;
        if (read_edges[i] - 1 >= lock_edge + 11) want[31] = 1'b1;
        if (read_edges[i] >= t + 60 && read_values[i] !== want) begin
          if (wrong < 2)
            fail($sformatf("%s: STATUS %08h in a read taken at edge X+%0d, expected %08h", what, read_values[i],
                           read_edges[i] - lock_edge, want));
          wrong++;
        end
      end
      wait_until(t + 250);
      csr_expect(ADDR_STATUS, 32'h8000_0000 | (32'd2 << (2 * plane)), {what, ": STATUS at the end"});
      index = expect_run(0, b + 16'd8, 4, 1'b1, what);
      if (index != got_seq.size()) fail($sformatf("%s: %0d cells delivered, expected 4", what, got_seq.size()));
      expect_counter("CELLS", 32'd4, what);
    end
  endtask

  // 13. each plane files cell s valid and then sends an intact stripe for s+32, which shares its slot and lies
  // beyond the write window, while data plane 0 (plane 1 for plane 0) is behind at s and then erased in it
  task automatic outside_window_test();
    logic [15:0] b;
    logic [15:0] s;
    int behind;
    longint t;
    string what;

    directed_setup(CTRL_RESET, TIMEOUT_RESET);
    for (int plane = 0; plane < PLANES; plane++) begin
      behind = plane == 0 ? 1 : 0;
      what = $sformatf("stripe s+32 of plane %0d", plane);
      b = 16'h4e18 + 16'(plane * 16'h0b2d);
      s = b + 16'd8;
      core_reset();
      t = next_edge + 4;
      put_cells(ALL_PLANES, b, 8, t);
      put_cells(ALL_PLANES & ~10'(1 << behind), s, 1, t + 100);
      put_stripe(plane, s + 16'd32, t + 110);
      put_stripe(behind, s, t + 130, 1'b1);
      wait_until(t + 300);
      if (got_seq.size() != 1 || got_seq[0] != s || got_lost[0])
        fail($sformatf("%s: %0d cells delivered, expected cell %04h rebuilt alone", what, got_seq.size(), s));
      expect_counter("CELLS", 32'd1, what);
      expect_counter($sformatf("ERASED%0d", behind), 32'd1, what);
      expect_counter($sformatf("ERASED%0d", plane), 32'd0, what);
    end
  endtask

  // 14. pointers held at least eight edges after the resync flag as the only plane in SYNC is disabled
  // The core sees a CTRL write taken at edge W from edge W+1, so the flag is set no sooner than W+1 and the
  // pointers stay valid through edge W+8, which a read taken at edge W+9 shows. No slot holds a flag then.
  task automatic drain_age_test();
    logic [15:0] b;
    longint t;
    longint written;
    longint rel;
    longint first_invalid = 1000;
    logic [1:0] resp;
    logic [7:0] status_only [$] = '{ADDR_STATUS};
    string what;

    directed_setup(CTRL_RESET, TIMEOUT_RESET);
    for (int shift = 0; shift < 4; shift++) begin
      what = $sformatf("drain after a disable, phase %0d", shift);
      b = 16'h25e0 + 16'(shift * 16'h0101);
      core_reset();
      csr_write(ADDR_CTRL, CTRL_RESET);
      t = next_edge + 4;
      put_cells(10'h001, b, 12, t);
      wait_until(t + 220);
      csr_expect(ADDR_STATUS, 32'h8000_0002, {what, ": STATUS before the write"});
      fork
        read_back_to_back(status_only, t + 300);
        begin
          wait_until(t + 250 + 2 * shift);
          axi_write(ADDR_CTRL, 32'h0000_03fe, 4'hf, resp, written);
        end
      join
      foreach (read_edges[i]) begin
        rel = read_edges[i] - written;
        if (rel < 2) continue;
        if (read_values[i][1:0] != 2'd0)
          fail($sformatf("%s: plane 0 in lock state %0d in a read taken at W+%0d", what, read_values[i][1:0], rel));
        if (!read_values[i][31] && rel <= 9)
          fail($sformatf("%s: pointers invalid in a read taken at W+%0d, the write taken at W", what, rel));
        if (!read_values[i][31] && rel < first_invalid) first_invalid = rel;
      end
      if (read_values.size() == 0 || read_values[read_values.size()-1] !== 32'h0)
        fail($sformatf("%s: STATUS %08h at the end, expected 00000000", what,
                       read_values.size() == 0 ? 32'hx : read_values[read_values.size()-1]));
      if (expect_run(0, b + 16'd8, 4, 1'b1, what) != got_seq.size())
        fail($sformatf("%s: %0d cells delivered, expected 4", what, got_seq.size()));
    end
    $display("drain after a disable: the first read without pointers taken at W+%0d", first_invalid);
  endtask

  // 2 and 6. a late stripe of plane 1 for the head 92d3, around the edge of its deadline release
  localparam logic [15:0] LATE_HEAD = 16'h92d3;

  typedef struct {
    longint trailer;
    longint release_edge;
    logic [31:0] status_six;
    logic [31:0] status_seven;
    logic [31:0] erased;
  } late_result_t;

  longint late_calibration = -1;

  // plane 1's stripe of the head ends at the pins at edge trailer (or 400 edges after the others' when
  // trailer is negative), and six stripes of plane 1 with CRC errors follow in step with the others, then a
  // seventh
  task automatic late_trial(longint lead, output late_result_t result);
    longint t;
    longint next;
    int index;
    core_reset();
    t = next_edge + 4;
    put_cells(ALL_PLANES, LATE_HEAD - 16'd10, 8, t);
    put_cells(ALL_PLANES, LATE_HEAD - 16'd2, 2, t + 120);
    put_cells(ALL_PLANES & ~10'h002, LATE_HEAD, 1, t + 140);
    if (late_calibration < 0) result.trailer = t + 540;
    else result.trailer = t + late_calibration - lead;
    put_stripe(1, LATE_HEAD, result.trailer - 9);
    next = result.trailer + 20;
    if (late_calibration >= 0 && t + late_calibration + 20 > next) next = t + late_calibration + 20;
    put_cells(ALL_PLANES, LATE_HEAD + 16'd1, 6, next, 10'h002);
    wait_until(next + 100);
    csr_read(ADDR_STATUS, result.status_six);
    next = next_edge + 4;
    put_cells(ALL_PLANES, LATE_HEAD + 16'd7, 1, next, 10'h002);
    wait_until(next + 60);
    csr_read(ADDR_STATUS, result.status_seven);
    csr_read(counter_addr("ERASED1"), result.erased);
    result.release_edge = -1;
    foreach (got_seq[k])
      if (got_seq[k] == LATE_HEAD) result.release_edge = got_edge[k] - RELEASE_TO_EGRESS;
    index = expect_run(0, LATE_HEAD - 16'd2, 10, 1'b0, $sformatf("late stripe %0d edges ahead", lead));
    if (index != got_seq.size()) fail($sformatf("late stripe: %0d cells delivered, expected 10", got_seq.size()));
    if (late_calibration < 0) late_calibration = result.release_edge - t;
    result.trailer -= t;
    result.release_edge -= t;
  endtask

  late_result_t late_results [$];

  task automatic late_sweep();
    late_result_t result;
    directed_setup(CTRL_RESET, 32'd82);
    late_calibration = -1;
    late_trial(0, result);
    late_results.push_back(result);
    $display("late stripe: the head's deadline release advances rp at edge %0d", late_calibration);
    for (int lead = -3; lead <= 9; lead++) begin
      late_trial(lead, result);
      late_results.push_back(result);
      $display("late stripe: trailer at %0d, rp advances at %0d (%0d edges later), STATUS %08h then %08h, ERASED1 %0d",
               result.trailer, result.release_edge, result.release_edge - result.trailer, result.status_six,
               result.status_seven, result.erased);
    end
  endtask

  task automatic late_good_test();
    logic [9:0] covered = '0;
    longint t;
    logic [31:0] status;
    late_sweep();
    foreach (late_results[i]) begin
      if (late_results[i].status_six !== 32'h800a_aaaa)
        fail($sformatf("late stripe %0d edges before the release: STATUS %08h after six bad stripes, expected 800aaaaa",
                       late_results[i].release_edge - late_results[i].trailer, late_results[i].status_six));
      if (late_results[i].status_seven !== 32'h800a_aaa2)
        fail($sformatf("late stripe %0d edges before the release: STATUS %08h after seven bad stripes, expected 800aaaa2",
                       late_results[i].release_edge - late_results[i].trailer, late_results[i].status_seven));
      if (late_results[i].release_edge - late_results[i].trailer inside {[1:6]})
        covered[late_results[i].release_edge - late_results[i].trailer] = 1'b1;
    end
    if (covered[6:1] != 6'h3f) fail($sformatf("late stripe: leads 1 to 6 not all reached (%b)", covered[6:1]));

    // a silent plane still leaves SYNC at its seventh miss
    core_reset();
    t = next_edge + 4;
    put_cells(ALL_PLANES, 16'h4400, 8, t);
    put_cells(ALL_PLANES & ~10'h100, 16'h4408, 6, t + 120);
    wait_until(t + 180 + 82 + 48 + 20);
    csr_read(ADDR_STATUS, status);
    if (status !== 32'h800a_aaaa) fail($sformatf("STATUS %08h after six misses of plane 8, expected 800aaaaa", status));
    t = next_edge + 4;
    put_cells(ALL_PLANES & ~10'h100, 16'h440e, 1, t);
    wait_until(t + 10 + 82 + 48 + 20);
    csr_read(ADDR_STATUS, status);
    if (status !== 32'h8008_aaaa) fail($sformatf("STATUS %08h after seven misses of plane 8, expected 8008aaaa", status));
    if (expect_run(0, 16'h4408, 7, 1'b0, "silent plane 8") != got_seq.size())
      fail($sformatf("silent plane 8: %0d cells delivered, expected 7", got_seq.size()));
    expect_counter("ERASED8", 32'd7, "silent plane 8");
  endtask

  task automatic release_view_test();
    longint lead;
    longint seen_least = 1000;
    longint unseen_most = -1000;
    logic seen;
    if (late_results.size() == 0) late_sweep();
    foreach (late_results[i]) begin
      lead = late_results[i].release_edge - late_results[i].trailer;
      seen = late_results[i].erased == 32'd7;
      if (late_results[i].erased != 32'd7 && late_results[i].erased != 32'd8)
        fail($sformatf("ERASED1 %0d after the late stripe, expected 7 or 8", late_results[i].erased));
      if (seen && lead < seen_least) seen_least = lead;
      if (!seen && lead > unseen_most) unseen_most = lead;
      // ERASED1 shows the erasure mask, which sees a filing six or more edges before rp advances
      if (seen != (lead >= 6))
        fail($sformatf("plane 1's trailer sampled %0d edges before rp advanced is %0s by the release", lead,
                       seen ? "seen" : "not seen"));
    end
    $display("FIGURE release_view_least_seen %0d", seen_least);
    $display("FIGURE release_view_most_unseen %0d", unseen_most);
  endtask

  // 3. pointer load after a core reset, planes locking two cycles apart and each a cell behind the last
  // STATUS is read back to back from six stimulus phases, so that together the reads cover every edge.
  task automatic load_time_test();
    logic [15:0] b = 16'h3100;
    longint t;
    int status_plane0 [longint];
    int status_valid [longint];
    longint rel;
    longint sync_first = 1000;
    longint sync_last_not = -1000;
    longint valid_first = 1000;
    longint valid_last_not = -1000;
    longint port_sync;
    longint port_valid;
    int index;
    logic [7:0] status_only [$] = '{ADDR_STATUS};

    directed_setup(CTRL_RESET, TIMEOUT_RESET);
    for (int shift = 0; shift < 6; shift++) begin
      core_reset();
      t = next_edge + 10 + shift;
      for (int p = 0; p < PLANES; p++)
        for (int i = 0; i < 30 + p; i++) put_stripe(p, b - 16'(p) + 16'(i), t + 2 * p + 10 * i);
      read_back_to_back(status_only, t + 130);
      foreach (read_edges[i]) begin
        rel = read_edges[i] - t;
        if (read_values[i][1:0] == 2'd2 && rel < sync_first) sync_first = rel;
        if (read_values[i][1:0] != 2'd2 && rel > sync_last_not) sync_last_not = rel;
        if (read_values[i][31] && rel < valid_first) valid_first = rel;
        if (!read_values[i][31] && rel > valid_last_not) valid_last_not = rel;
      end
      wait_until(t + 500);

      // the first cell is the E that plane 2, the slowest in SYNC six edges before the load, had one edge before it
      index = expect_run(0, b + 16'd6, 24, 1'b0, $sformatf("load time, phase %0d", shift));
      if (index != got_seq.size())
        fail($sformatf("load time, phase %0d: %0d cells delivered, expected 24", shift, got_seq.size()));
    end

    // a read taken at edge k shows the state left by edge k-1
    if (sync_first != sync_last_not + 1 || valid_first != valid_last_not + 1) begin
      fail($sformatf("load time: the reads do not fix the edges (plane 0 in SYNC from %0d to %0d, pointers %0d to %0d)",
                     sync_last_not, sync_first - 1, valid_last_not, valid_first - 1));
    end else begin
      port_sync = sync_first - 1;
      port_valid = valid_first - 1;
      $display("FIGURE load_edges_after_sync %0d", port_valid - port_sync);
      if (port_valid - port_sync > 16)
        fail($sformatf("pointers valid %0d edges after the first plane reached SYNC, the limit is 16", port_valid - port_sync));
      if (port_valid - port_sync != 11)
        fail($sformatf("pointers valid from edge X+%0d, X being the edge at which the first plane reached SYNC, expected X+11",
                       port_valid - port_sync));
    end
  endtask

  // 4. LOST counts a lost cell at its release, also while the egress stalls
  task automatic lost_at_release_test();
    logic [15:0] b = 16'h6750;
    logic [9:0] enabled = 10'h1b3;
    logic [9:0] senders;
    logic [7:0] turns [$] = '{ADDR_STATUS, ADDR_LOST, ADDR_CELLS};
    longint t;
    logic [31:0] cells_before;
    logic [31:0] cells_after;
    logic hunt_seen;
    logic [31:0] lost_value;
    int index;

    directed_setup(32'h1b3, 32'd89);
    senders = enabled & ~10'h080;
    for (int stalled = 6; stalled <= 21; stalled++) begin
      core_reset();
      t = next_edge + 4;
      ready_from = t + 130 + 10 * stalled;
      ready_gaps = 1'b1;
      put_cells(enabled, b, 8, t);
      put_cells(senders, b + 16'd8, 40, t + 130);
      read_back_to_back(turns, t + 130 + 700);
      hunt_seen = 1'b0;
      cells_before = 0;
      foreach (read_edges[i]) begin
        if (read_addrs[i] == ADDR_STATUS && read_values[i][31] && read_values[i][15:14] == 2'd0) hunt_seen = 1'b1;
        if (read_addrs[i] == ADDR_CELLS) cells_before = read_values[i];
        if (read_addrs[i] != ADDR_LOST) continue;
        lost_value = read_values[i];
        cells_after = i + 1 < read_edges.size() ? read_values[i+1] : lost_value;
        if (lost_value < cells_before || lost_value > cells_after)
          fail($sformatf("eg_ready low for %0d cells: LOST %0d at edge %0d, CELLS %0d before and %0d after, every cell lost",
                         stalled, lost_value, read_edges[i] - t, cells_before, cells_after));
        if (hunt_seen && lost_value < 7)
          fail($sformatf("eg_ready low for %0d cells: LOST %0d at edge %0d after STATUS showed plane 7's seventh miss",
                         stalled, lost_value, read_edges[i] - t));
      end
      if (!hunt_seen) fail($sformatf("eg_ready low for %0d cells: plane 7 never seen in HUNT", stalled));
      ready_gaps = 1'b0;
      index = expect_run(0, b + 16'd8, 40, 1'b1, $sformatf("eg_ready low for %0d cells", stalled));
      if (index != got_seq.size()) fail($sformatf("%0d cells delivered, expected 40", got_seq.size()));
      expect_counter("CELLS", 32'd40, "lost at release");
      expect_counter("LOST", 32'd40, "lost at release");
      expect_counter("ERASED7", 32'd40, "lost at release");
      expect_counter("ERASED2", 32'd0, "lost at release");
    end
  endtask

  // 5. AXI transfers held offered while rst_n falls and rises at every position within two clk cycles
  longint write_takes [$];
  longint read_takes [$];
  logic log_takes = 1'b0;

  always @(sample_event) begin
    if (log_takes && next_edge[0] == 1'b0) begin
      if (awvalid && wvalid && awready && wready) write_takes.push_back(next_edge);
      if (arvalid && arready) read_takes.push_back(next_edge);
    end
  end

  function automatic longint first_axi_edge(longint k);
    return k[0] ? k + 1 : k;
  endfunction

  // edge 0 of a pin change: the first edge at or after from that samples rst_n at level
  function automatic longint first_sample(longint from, logic level);
    for (longint k = from; core_pin.exists(k); k++)
      if (core_pin[k] == level) return k;
    return -1;
  endfunction

  task automatic check_takes(longint takes [$], string kind, longint fall, longint rise, longint start,
                             inout int last_seen [2]);
    longint last_edge = first_axi_edge(fall + 2);
    longint first_edge = first_axi_edge(rise + 2) + 4;
    longint after = -1;
    foreach (takes[i]) begin
      if (takes[i] == last_edge) last_seen[last_edge - fall - 2]++;
      if (takes[i] > last_edge && takes[i] < first_edge)
        fail($sformatf("%s taken at edge %0d, rst_n sampled low from edge %0d and high from %0d (slave stops after %0d, starts at %0d)",
                       kind, takes[i] - start, fall - start, rise - start, last_edge - start, first_edge - start));
      if (takes[i] > last_edge && after < 0) after = takes[i];
    end
    if (after != first_edge)
      fail($sformatf("%s held through a core reset first taken at edge %0d, rst_n sampled high from %0d, expected edge %0d",
                     kind, after - start, rise - start, first_edge - start));
  endtask

  task automatic reset_axi_test();
    int write_last [2] = '{0, 0};
    int read_last [2] = '{0, 0};
    longint start;
    longint fall;
    longint rise;
    logic [15:0] b = 16'h2200;
    longint t;
    logic [31:0] status;

    reset_both();
    bready = 1'b1;
    rready = 1'b1;
    for (int offer = 0; offer < 3; offer++)
      for (int position = 0; position < 16; position++) begin
        wait_axi_drive();
        start = next_edge;
        awaddr = ADDR_STATUS;
        wdata = 32'h0;
        wstrb = 4'hf;
        araddr = ADDR_CTRL;
        awvalid = 1'b1;
        wvalid = 1'b1;
        arvalid = 1'b1;
        write_takes.delete();
        read_takes.delete();
        log_takes = 1'b1;
        wait_edges(6 + 2 * offer);
        @(posedge axi_clk);
        #(period_ns * (real'(position) + 0.5) / 8.0);
        rst_n = 1'b0;
        #(period_ns * 11.0);
        rst_n = 1'b1;
        wait_edges(20);
        awvalid = 1'b0;
        wvalid = 1'b0;
        arvalid = 1'b0;
        wait_edges(6);
        log_takes = 1'b0;
        fall = first_sample(start, 1'b0);
        rise = first_sample(fall, 1'b1);
        check_takes(write_takes, "write", fall, rise, start, write_last);
        check_takes(read_takes, "read", fall, rise, start, read_last);
      end
    foreach (write_last[i])
      if (write_last[i] == 0 || read_last[i] == 0)
        fail($sformatf("no transfer seen at edge %0d of a core reset, which the interface gives as the last that can take one",
                       i + 2));
    $display("transfers taken at the last edge before a core reset: writes %0d and %0d, reads %0d and %0d (edge 2, edge 3)",
             write_last[0], write_last[1], read_last[0], read_last[1]);

    // the core logic is reset at edge 4: a beat held by a low eg_ready stays up to edge 3
    directed_on = 1'b1;
    monitor_on = 1'b1;
    for (int position = 0; position < 4; position++) begin
      core_reset();
      ready_from = 1 << 40;
      t = next_edge + 4;
      put_cells(ALL_PLANES, b, 8, t);
      put_cells(ALL_PLANES, b + 16'd8, 1, t + 120);
      wait_until(t + 200);
      if (eg_valid !== 1'b1) fail("no beat offered with eg_ready low");
      @(posedge clk);
      #(period_ns * (real'(position) + 0.5) / 2.0);
      rst_n = 1'b0;
      fall = edge_count + 1;
      for (longint k = fall; k < fall + 6; k++) begin
        while (edge_count < k) @(sample_event);
        if (eg_valid !== (k < fall + 4))
          fail($sformatf("eg_valid %b after edge %0d of a core reset, the logic is reset from edge 4", eg_valid, k - fall));
      end
      ready_from = 0;

      // the links are read again from edge 4 after rst_n is sampled high
      wait_edges(4);
      rst_n = 1'b1;
      rise = next_edge;
      put_cells(ALL_PLANES, b, 8, rise + 3 + longint'(position % 2));
      wait_until(rise + 120);
      csr_read(ADDR_STATUS, status);
      if (status !== (position % 2 == 0 ? 32'h0005_5555 : 32'h800a_aaaa))
        fail($sformatf("STATUS %08h after eight stripes from edge %0d after rst_n rose, expected %08h", status,
                       3 + position % 2, position % 2 == 0 ? 32'h0005_5555 : 32'h800a_aaaa));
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
    // the directed tests ride on the case runs whose rules they test
    if (test == "csr") begin
      register_tests();
      run_case("window", 1'b1);
    end else begin
      run_case(test);
    end
    case (test)
      "timeout": begin
        silent_sync_test();
        far_sync_test();
        jump_over_head_test();
        far_jump_test();
        kept_far_e_test();
        kept_further_e_test();
      end
      "enable": disable_at_pass_test();
      "relock": begin
        late_good_test();
        release_view_test();
      end
      "lock": begin
        load_time_test();
        load_by_plane_test();
      end
      "lost": lost_at_release_test();
      "window": outside_window_test();
      "restart": drain_age_test();
      "resets": reset_axi_test();
      default: ;
    endcase
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures", failures);
      $error("bench failed");
    end
    $finish;
  end

endmodule
