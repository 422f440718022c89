`timescale 1ns / 1ps

module frx_reset_x_tb;

  localparam realtime CorePeriod = 0.889;
  localparam realtime AxiPeriod = 1.778;
  localparam int IdleCycles = 400;
  localparam int ResponseTimeout = 8;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  logic [31:0] pl0_data = '0, pl1_data = '0, pl2_data = '0, pl3_data = '0, pl4_data = '0;
  logic [31:0] pl5_data = '0, pl6_data = '0, pl7_data = '0, pl8_data = '0, pl9_data = '0;
  logic pl0_valid = 1'b0, pl1_valid = 1'b0, pl2_valid = 1'b0, pl3_valid = 1'b0, pl4_valid = 1'b0;
  logic pl5_valid = 1'b0, pl6_valid = 1'b0, pl7_valid = 1'b0, pl8_valid = 1'b0, pl9_valid = 1'b0;
  logic pl0_sos = 1'b0, pl1_sos = 1'b0, pl2_sos = 1'b0, pl3_sos = 1'b0, pl4_sos = 1'b0;
  logic pl5_sos = 1'b0, pl6_sos = 1'b0, pl7_sos = 1'b0, pl8_sos = 1'b0, pl9_sos = 1'b0;

  logic [191:0] eg_data;
  logic [15:0] eg_seq;
  logic eg_lost, eg_last, eg_valid;
  logic eg_ready = 1'b0;

  logic s_axi_awvalid = 1'b0, s_axi_wvalid = 1'b0, s_axi_arvalid = 1'b0;
  logic s_axi_bready = 1'b0, s_axi_rready = 1'b0;
  logic [7:0] s_axi_awaddr = '0, s_axi_araddr = '0;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid;
  logic [1:0] s_axi_bresp, s_axi_rresp;
  logic [31:0] s_axi_rdata;

  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  frx dut (.*);

  // axi_clk rises with every second rising edge of clk
  initial begin
    forever begin
      #0.444;
      clk = 1'b1;
      axi_clk = !axi_clk;
      #0.445;
      clk = 1'b0;
    end
  end

  // resets
  // Each pin is released 0.1 ns after it has been low for its minimum number of periods, so it is also
  // sampled low by exactly that many rising edges of its own clock.
  int core_reset_cycles = 4;
  int axi_reset_cycles = 4;

  // The ready inputs are held low until the register reads unless +ready_high is given, because a valid
  // register without reset would take a known value from a high ready and hide the fault.
  initial begin
    if ($test$plusargs("ready_high")) begin
      eg_ready = 1'b1;
      s_axi_bready = 1'b1;
      s_axi_rready = 1'b1;
    end
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("axi_reset_cycles=%d", axi_reset_cycles));
    $display("RESET_X rst_n low for %0d clk cycles, axi_rst_n low for %0d axi_clk cycles, ready inputs %b",
             core_reset_cycles, axi_reset_cycles, eg_ready);
    fork
      begin
        #(core_reset_cycles * CorePeriod + 0.1);
        rst_n = 1'b1;
      end
      begin
        #(axi_reset_cycles * AxiPeriod + 0.1);
        axi_rst_n = 1'b1;
      end
    join
  end

  // output check
  // Each output is checked in the middle of every clk cycle from the first one after its own domain's
  // reset pin rises. The first cycle in which a signal is unknown is reported.
  int unknown_samples = 0;
  int checked_cycles = 0;
  logic [15:0] reported = '0;

  function automatic void check(int index, string name, logic unknown, string value);
    if (unknown) begin
      unknown_samples++;
      if (!reported[index]) begin
        reported[index] = 1'b1;
        $display("RESET_X unknown %s = %s at %0.3f ns", name, value, $realtime);
      end
    end
  endfunction

  task automatic check_outputs(string stage);
    int unknown_at_start = unknown_samples;
    if (rst_n) begin
      check(0, "eg_valid", $isunknown(eg_valid), $sformatf("%b", eg_valid));
      check(1, "eg_last", $isunknown(eg_last), $sformatf("%b", eg_last));
      check(2, "eg_lost", $isunknown(eg_lost), $sformatf("%b", eg_lost));
      check(3, "scan_out", $isunknown(scan_out), $sformatf("%b", scan_out));
    end
    if (axi_rst_n) begin
      check(4, "s_axi_awready", $isunknown(s_axi_awready), $sformatf("%b", s_axi_awready));
      check(5, "s_axi_wready", $isunknown(s_axi_wready), $sformatf("%b", s_axi_wready));
      check(6, "s_axi_bvalid", $isunknown(s_axi_bvalid), $sformatf("%b", s_axi_bvalid));
      check(7, "s_axi_bresp", $isunknown(s_axi_bresp), $sformatf("%b", s_axi_bresp));
      check(8, "s_axi_arready", $isunknown(s_axi_arready), $sformatf("%b", s_axi_arready));
      check(9, "s_axi_rvalid", $isunknown(s_axi_rvalid), $sformatf("%b", s_axi_rvalid));
      check(10, "s_axi_rresp", $isunknown(s_axi_rresp), $sformatf("%b", s_axi_rresp));
    end
    if (stage != "") begin
      $display("RESET_X %s check at %0.3f ns: %0d unknown", stage, $realtime, unknown_samples - unknown_at_start);
    end
  endtask

  bit core_seen = 0;
  bit axi_seen = 0;

  string stage;

  always @(negedge clk) begin
    stage = "";
    if (rst_n && !core_seen) begin
      core_seen = 1;
      stage = "first cycle after rst_n release";
    end
    if (axi_rst_n && !axi_seen) begin
      axi_seen = 1;
      stage = stage == "" ? "first cycle after axi_rst_n release" : "first cycle after both releases";
    end
    if (rst_n || axi_rst_n) begin
      check_outputs(stage);
    end
    if (rst_n && axi_rst_n) begin
      checked_cycles++;
    end
  end

  // register reads
  // STATUS and the counters carry the core's status, so each mapped address is read once after the idle
  // time and must return a known OKAY response with its reset value.
  int read_errors = 0;

  task automatic read_register(logic [7:0] address, logic [31:0] expected);
    int cycles = 0;
    @(posedge axi_clk);
    #0.1;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    do begin
      @(posedge axi_clk);
      cycles++;
    end while (s_axi_arready !== 1'b1 && cycles < ResponseTimeout);
    #0.1;
    s_axi_arvalid = 1'b0;
    do begin
      @(posedge axi_clk);
      cycles++;
    end while (s_axi_rvalid !== 1'b1 && cycles < ResponseTimeout);
    if (s_axi_rvalid !== 1'b1) begin
      read_errors++;
      $display("RESET_X read 0x%02h got no response in %0d axi_clk cycles", address, ResponseTimeout);
    end else if (s_axi_rresp !== 2'b00 || s_axi_rdata !== expected) begin
      read_errors++;
      $display("RESET_X read 0x%02h returned %h resp %b, expected %h OKAY", address, s_axi_rdata, s_axi_rresp, expected);
    end
  endtask

  // Registers must start unknown, or a two-state start would pass the check without testing the resets.
  initial begin
    #0.3;
    if (!$isunknown(eg_valid) || !$isunknown(s_axi_bvalid)) begin
      $display("RESET_X FAIL state known before the first clock edge (eg_valid %b, s_axi_bvalid %b)",
               eg_valid, s_axi_bvalid);
      $fatal(1, "state did not start unknown");
    end
    $display("RESET_X before the first clock edge: eg_valid %b, s_axi_bvalid %b", eg_valid, s_axi_bvalid);
  end

  initial begin
    wait (rst_n && axi_rst_n);
    repeat (IdleCycles) @(posedge clk);
    @(negedge clk);
    #0.1;
    check_outputs("end of idle");

    eg_ready = 1'b1;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;

    read_register(8'h00, 32'h0000_03ff);
    read_register(8'h04, 32'h0000_0100);
    read_register(8'h08, 32'h0000_0000);
    for (int address = 8'h10; address <= 8'h44; address += 4) begin
      read_register(8'(address), 32'h0);
    end
    repeat (4) @(posedge clk);
    @(negedge clk);
    #0.1;
    check_outputs("end");

    // data outputs are reported, not checked
    $display("RESET_X data at end: eg_data %0s, eg_seq %0s, s_axi_rdata %0s",
             $isunknown(eg_data) ? "unknown" : "known", $isunknown(eg_seq) ? "unknown" : "known",
             $isunknown(s_axi_rdata) ? "unknown" : "known");
    $display("RESET_X %0d cycles checked with both resets released, %0d unknown samples, %0d read errors",
             checked_cycles, unknown_samples, read_errors);
    if (unknown_samples == 0 && read_errors == 0) begin
      $display("RESET_X PASS");
      $finish;
    end
    $display("RESET_X FAIL");
    $fatal(1, "control output unknown after reset");
  end

  initial begin
    #2000;
    $display("RESET_X FAIL time limit");
    $fatal(1, "time limit");
  end

endmodule
