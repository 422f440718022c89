module frx_csr (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        core_rst_notice,
  input  logic        axi_clk,
  input  logic        axi_rst,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [7:0]  s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [7:0]  s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  input  logic [19:0] lock_state,
  input  logic        ptr_valid,
  input  logic        resync_pending,
  input  logic        count_cell,
  input  logic        count_lost,
  input  logic        count_skip,
  input  logic [15:0] skip_amount,
  input  logic        count_resync,
  input  logic [9:0]  count_erased,

  output logic [9:0]  plane_enable,
  output logic [14:0] timeout
);

  // counters in address order from 0x10: CELLS, LOST, SKIPPED, RESYNC, ERASED[0..9]
  localparam int Counters = 14;
  localparam int CounterBase = 4;
  localparam int ErasedBase = 4;

  localparam logic [1:0] RespOkay = 2'b00;
  localparam logic [1:0] RespSlverr = 2'b10;

  logic              any_rst;
  logic              core_block;
  logic              write_offer;
  logic              read_offer;
  logic              write_accept;
  logic              read_accept;
  logic [5:0]        write_word;
  logic [5:0]        read_word;
  logic [3:0]        read_counter;
  logic              write_mapped;
  logic              read_mapped;
  logic [31:0]       read_value;
  logic [Counters-1:0] clear_request;
  logic [Counters-1:0] clear_seen;
  logic [Counters-1:0] clear_pulse;
  logic [15:0]       increment [Counters];
  logic [31:0]       counter [Counters];

  // core reset as the register domain sees it, ahead of the core logic
  always_ff @(posedge axi_clk) begin
    core_block <= core_rst_notice;
  end

  assign any_rst = axi_rst | core_block;

  // address decode, full byte address
  assign write_word = s_axi_awaddr[7:2];
  assign read_word = s_axi_araddr[7:2];
  assign read_counter = read_word[3:0] - 4'(CounterBase);
  assign write_mapped = (s_axi_awaddr[1:0] == 2'b00) && (write_word != 6'd3) && (write_word < 6'(CounterBase + Counters));
  assign read_mapped = (s_axi_araddr[1:0] == 2'b00) && (read_word != 6'd3) && (read_word < 6'(CounterBase + Counters));

  // write channel
  // The ready is registered so that no path runs from a valid input to a ready output. Because it is set one
  // edge ahead, it is also masked by both resets, or a transfer could be taken at the first edge of a reset.
  assign s_axi_awready = write_offer & !any_rst;
  assign s_axi_wready = write_offer & !any_rst;
  assign write_accept = s_axi_awready & s_axi_awvalid & s_axi_wvalid;

  always_ff @(posedge axi_clk) begin
    if (any_rst) begin
      write_offer <= 1'b0;
    end else begin
      write_offer <= s_axi_awvalid & s_axi_wvalid & !write_offer & !s_axi_bvalid;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RespOkay;
    end else if (write_accept) begin
      s_axi_bvalid <= 1'b1;
      s_axi_bresp <= write_mapped ? RespOkay : RespSlverr;
    end else if (s_axi_bready) begin
      s_axi_bvalid <= 1'b0;
    end
  end

  // control registers, byte lanes 0 and 1
  function automatic logic [15:0] write_lanes(logic [15:0] current, logic [15:0] data, logic [1:0] strobe);
    return {strobe[1] ? data[15:8] : current[15:8], strobe[0] ? data[7:0] : current[7:0]};
  endfunction

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      plane_enable <= 10'h3ff;
    end else if (write_accept && s_axi_awaddr == 8'h00) begin
      plane_enable <= 10'(write_lanes({6'b0, plane_enable}, s_axi_wdata[15:0], s_axi_wstrb[1:0]));
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      timeout <= 15'h0100;
    end else if (write_accept && s_axi_awaddr == 8'h04) begin
      timeout <= 15'(write_lanes({1'b0, timeout}, s_axi_wdata[15:0], s_axi_wstrb[1:0]));
    end
  end

  // read channel
  assign s_axi_arready = read_offer & !any_rst;
  assign read_accept = s_axi_arready & s_axi_arvalid;

  always_ff @(posedge axi_clk) begin
    if (any_rst) begin
      read_offer <= 1'b0;
    end else begin
      read_offer <= s_axi_arvalid & !read_offer & !s_axi_rvalid;
    end
  end

  always_comb begin
    read_value = '0;
    case (read_word)
      6'd0: read_value[9:0] = plane_enable;
      6'd1: read_value[14:0] = timeout;
      6'd2: read_value = {ptr_valid, resync_pending, 10'b0, lock_state};
      default: begin
        if (read_mapped) begin
          read_value = counter[read_counter];
        end
      end
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= RespOkay;
      s_axi_rdata <= '0;
    end else if (read_accept) begin
      s_axi_rvalid <= 1'b1;
      s_axi_rresp <= read_mapped ? RespOkay : RespSlverr;
      s_axi_rdata <= read_mapped ? read_value : '0;
    end else if (s_axi_rready) begin
      s_axi_rvalid <= 1'b0;
    end
  end

  // counter clear, toggled in the register domain and seen one core cycle later
  // register reset leaves the toggles alone because it must not clear a counter
  always_ff @(posedge axi_clk) begin
    if (core_rst) begin
      clear_request <= '0;
    end else if (write_accept && write_mapped) begin
      for (int index = 0; index < Counters; index++) begin
        if (write_word == 6'(CounterBase + index)) begin
          clear_request[index] <= !clear_request[index];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      clear_seen <= '0;
    end else begin
      clear_seen <= clear_request;
    end
  end

  assign clear_pulse = clear_request ^ clear_seen;

  // counters
  assign increment[0] = {15'b0, count_cell};
  assign increment[1] = {15'b0, count_lost};
  assign increment[2] = count_skip ? skip_amount : 16'd0;
  assign increment[3] = {15'b0, count_resync};

  for (genvar plane = 0; plane < 10; plane++) begin : g_erased_increment
    assign increment[ErasedBase + plane] = {15'b0, count_erased[plane]};
  end

  for (genvar index = 0; index < Counters; index++) begin : g_counter
    always_ff @(posedge clk) begin
      if (core_rst) begin
        counter[index] <= '0;
      end else if (clear_pulse[index]) begin
        counter[index] <= {16'b0, increment[index]};
      end else begin
        counter[index] <= counter[index] + {16'b0, increment[index]};
      end
    end
  end

endmodule
