// Impairment crossbar of the storage link exerciser: four lane quads, crossbar, sequencers and registers.
module alavus_xbar
  import xbar_pkg::*;
(
  input  logic         clk_core,
  input  logic         clk_axi,
  input  logic         rst_core_n,
  input  logic         rst_axi_n,

  // SCAN
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out,

  // PHY, HOST SIDE
  input  logic [159:0] phy_a_host_rx_data,
  input  logic [3:0]   phy_a_host_rx_valid,
  output logic [159:0] phy_a_host_tx_data,
  output logic [3:0]   phy_a_host_tx_valid,
  output logic [3:0]   phy_a_host_tx_elec_idle,
  input  logic [159:0] phy_b_host_rx_data,
  input  logic [3:0]   phy_b_host_rx_valid,
  output logic [159:0] phy_b_host_tx_data,
  output logic [3:0]   phy_b_host_tx_valid,
  output logic [3:0]   phy_b_host_tx_elec_idle,

  // PHY, TARGET SIDE
  input  logic [159:0] phy_a_target_rx_data,
  input  logic [3:0]   phy_a_target_rx_valid,
  output logic [159:0] phy_a_target_tx_data,
  output logic [3:0]   phy_a_target_tx_valid,
  output logic [3:0]   phy_a_target_tx_elec_idle,
  input  logic [159:0] phy_b_target_rx_data,
  input  logic [3:0]   phy_b_target_rx_valid,
  output logic [159:0] phy_b_target_tx_data,
  output logic [3:0]   phy_b_target_tx_valid,
  output logic [3:0]   phy_b_target_tx_elec_idle,

  // AXI4-LITE
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [15:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  // STATUS
  output logic         status_irq,
  output logic         status_error,
  output logic [1:0]   status_seq_busy
);

  localparam int QUAD_WORD_BITS = QUAD_LANES * WORD_BITS;
  localparam int QUAD_FILL_BITS = QUAD_LANES * FILL_BITS;
  localparam int LINK_LANES = 2 * QUAD_LANES;

  // RESETS
  logic [QUADS-1:0]             quad_reset_n;
  logic                         logic_reset_n;
  logic                         core_released;
  logic                         bus_reset_n;

  // STREAMS AND OUTPUTS, INDEXED 4 * QUAD + LANE
  logic [LANES*WORD_BITS-1:0]   stream_word;
  logic [LANES-1:0]             stream_valid;
  logic [LANES*WORD_BITS-1:0]   tx_word;
  logic [LANES-1:0]             tx_valid;
  logic [LANES-1:0]             tx_inject;
  logic [LANES*FILL_BITS-1:0]   fill;
  logic [LANES*FILL_BITS-1:0]   inject_fill;
  logic [LANES-1:0]             overflow;
  logic [LANES-1:0]             select_enable;
  logic [4*LANES-1:0]           select_source;
  logic [LANES-1:0]             entry_offered;
  logic [QUADS-1:0]             code_error;

  // SEQUENCERS, LINK A IN BIT 0
  logic [2*WORD_BITS-1:0]       entry_word;
  logic [2*CMD_BITS-1:0]        entry_command;
  logic [1:0]                   entry_cancel;
  logic [2*LINK_LANES-1:0]      link_offered;
  logic [2*LINK_LANES-1:0]      link_taken;
  logic [1:0]                   sequence_start;
  logic [1:0]                   sequence_abort;
  logic [15:0]                  sequence_start_entry;
  logic [1:0]                   sequence_busy;
  logic [15:0]                  sequence_entry;
  logic [1:0]                   sequence_done;
  logic [1:0]                   sequence_rejected;
  logic [1:0]                   sequence_response;
  logic [1:0]                   sequence_error;
  logic [63:0]                  sequence_rdata;

  // REGISTER BUS
  logic                         request_valid;
  logic                         request_write;
  logic [13:0]                  request_address;
  logic [31:0]                  request_wdata;
  logic [3:0]                   request_wstrb;
  logic                         bus_idle;
  logic                         bus_response_valid;
  logic                         bus_response_error;
  logic [31:0]                  bus_response_rdata;
  logic                         global_valid;
  logic [1:0]                   sequence_valid;
  logic [QUADS-1:0]             quad_valid;
  logic                         bus_write;
  logic [9:0]                   bus_address;
  logic [31:0]                  bus_wdata;
  logic [3:0]                   bus_wstrb;
  logic                         global_response;
  logic                         global_error;
  logic [31:0]                  global_rdata;
  logic [QUADS-1:0]             quad_response;
  logic [QUADS-1:0]             quad_error;
  logic [32*QUADS-1:0]          quad_rdata;
  logic                         interrupt;
  logic                         error;

  // RESET PIPELINE
  core_reset_pipeline u_core_reset (
    .clk(clk_core),
    .reset_pin_n(rst_core_n),
    .quad_reset_n(quad_reset_n),
    .logic_reset_n(logic_reset_n),
    .released(core_released),
    .bus_reset_n(bus_reset_n)
  );

  // LANE QUADS
  lane_quad u_quad_a_host (
    .clk_core(clk_core),
    .rst_core_n(quad_reset_n[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .phy_rx_data(phy_a_host_rx_data),
    .phy_rx_valid(phy_a_host_rx_valid),
    .phy_tx_data(phy_a_host_tx_data),
    .phy_tx_valid(phy_a_host_tx_valid),
    .phy_tx_elec_idle(phy_a_host_tx_elec_idle),
    .xbar_rx_word(stream_word[0*QUAD_WORD_BITS +: QUAD_WORD_BITS]),
    .xbar_rx_valid(stream_valid[0*QUAD_LANES +: QUAD_LANES]),
    .xbar_tx_word(tx_word[0*QUAD_WORD_BITS +: QUAD_WORD_BITS]),
    .xbar_tx_cmd({QUAD_LANES{entry_command[0*CMD_BITS +: CMD_BITS]}}),
    .xbar_tx_valid(tx_valid[0*QUAD_LANES +: QUAD_LANES]),
    .xbar_tx_inject(tx_inject[0*QUAD_LANES +: QUAD_LANES]),
    .xbar_fill(fill[0*QUAD_FILL_BITS +: QUAD_FILL_BITS]),
    .xbar_inject_fill(inject_fill[0*QUAD_FILL_BITS +: QUAD_FILL_BITS]),
    .reg_req_valid(quad_valid[0]),
    .reg_req_write(bus_write),
    .reg_req_addr(bus_address[8:0]),
    .reg_req_wdata(bus_wdata),
    .reg_req_wstrb(bus_wstrb),
    .reg_rsp_valid(quad_response[0]),
    .reg_rsp_rdata(quad_rdata[0*32 +: 32]),
    .reg_rsp_error(quad_error[0])
  );

  lane_quad u_quad_b_host (
    .clk_core(clk_core),
    .rst_core_n(quad_reset_n[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .phy_rx_data(phy_b_host_rx_data),
    .phy_rx_valid(phy_b_host_rx_valid),
    .phy_tx_data(phy_b_host_tx_data),
    .phy_tx_valid(phy_b_host_tx_valid),
    .phy_tx_elec_idle(phy_b_host_tx_elec_idle),
    .xbar_rx_word(stream_word[1*QUAD_WORD_BITS +: QUAD_WORD_BITS]),
    .xbar_rx_valid(stream_valid[1*QUAD_LANES +: QUAD_LANES]),
    .xbar_tx_word(tx_word[1*QUAD_WORD_BITS +: QUAD_WORD_BITS]),
    .xbar_tx_cmd({QUAD_LANES{entry_command[1*CMD_BITS +: CMD_BITS]}}),
    .xbar_tx_valid(tx_valid[1*QUAD_LANES +: QUAD_LANES]),
    .xbar_tx_inject(tx_inject[1*QUAD_LANES +: QUAD_LANES]),
    .xbar_fill(fill[1*QUAD_FILL_BITS +: QUAD_FILL_BITS]),
    .xbar_inject_fill(inject_fill[1*QUAD_FILL_BITS +: QUAD_FILL_BITS]),
    .reg_req_valid(quad_valid[1]),
    .reg_req_write(bus_write),
    .reg_req_addr(bus_address[8:0]),
    .reg_req_wdata(bus_wdata),
    .reg_req_wstrb(bus_wstrb),
    .reg_rsp_valid(quad_response[1]),
    .reg_rsp_rdata(quad_rdata[1*32 +: 32]),
    .reg_rsp_error(quad_error[1])
  );

  lane_quad u_quad_a_target (
    .clk_core(clk_core),
    .rst_core_n(quad_reset_n[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .phy_rx_data(phy_a_target_rx_data),
    .phy_rx_valid(phy_a_target_rx_valid),
    .phy_tx_data(phy_a_target_tx_data),
    .phy_tx_valid(phy_a_target_tx_valid),
    .phy_tx_elec_idle(phy_a_target_tx_elec_idle),
    .xbar_rx_word(stream_word[2*QUAD_WORD_BITS +: QUAD_WORD_BITS]),
    .xbar_rx_valid(stream_valid[2*QUAD_LANES +: QUAD_LANES]),
    .xbar_tx_word(tx_word[2*QUAD_WORD_BITS +: QUAD_WORD_BITS]),
    .xbar_tx_cmd({QUAD_LANES{entry_command[0*CMD_BITS +: CMD_BITS]}}),
    .xbar_tx_valid(tx_valid[2*QUAD_LANES +: QUAD_LANES]),
    .xbar_tx_inject(tx_inject[2*QUAD_LANES +: QUAD_LANES]),
    .xbar_fill(fill[2*QUAD_FILL_BITS +: QUAD_FILL_BITS]),
    .xbar_inject_fill(inject_fill[2*QUAD_FILL_BITS +: QUAD_FILL_BITS]),
    .reg_req_valid(quad_valid[2]),
    .reg_req_write(bus_write),
    .reg_req_addr(bus_address[8:0]),
    .reg_req_wdata(bus_wdata),
    .reg_req_wstrb(bus_wstrb),
    .reg_rsp_valid(quad_response[2]),
    .reg_rsp_rdata(quad_rdata[2*32 +: 32]),
    .reg_rsp_error(quad_error[2])
  );

  lane_quad u_quad_b_target (
    .clk_core(clk_core),
    .rst_core_n(quad_reset_n[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .phy_rx_data(phy_b_target_rx_data),
    .phy_rx_valid(phy_b_target_rx_valid),
    .phy_tx_data(phy_b_target_tx_data),
    .phy_tx_valid(phy_b_target_tx_valid),
    .phy_tx_elec_idle(phy_b_target_tx_elec_idle),
    .xbar_rx_word(stream_word[3*QUAD_WORD_BITS +: QUAD_WORD_BITS]),
    .xbar_rx_valid(stream_valid[3*QUAD_LANES +: QUAD_LANES]),
    .xbar_tx_word(tx_word[3*QUAD_WORD_BITS +: QUAD_WORD_BITS]),
    .xbar_tx_cmd({QUAD_LANES{entry_command[1*CMD_BITS +: CMD_BITS]}}),
    .xbar_tx_valid(tx_valid[3*QUAD_LANES +: QUAD_LANES]),
    .xbar_tx_inject(tx_inject[3*QUAD_LANES +: QUAD_LANES]),
    .xbar_fill(fill[3*QUAD_FILL_BITS +: QUAD_FILL_BITS]),
    .xbar_inject_fill(inject_fill[3*QUAD_FILL_BITS +: QUAD_FILL_BITS]),
    .reg_req_valid(quad_valid[3]),
    .reg_req_write(bus_write),
    .reg_req_addr(bus_address[8:0]),
    .reg_req_wdata(bus_wdata),
    .reg_req_wstrb(bus_wstrb),
    .reg_rsp_valid(quad_response[3]),
    .reg_rsp_rdata(quad_rdata[3*32 +: 32]),
    .reg_rsp_error(quad_error[3])
  );

  // The flow stitches the top's own chains 16 to 19.
  assign scan_out[19:16] = '0;

  // CROSSBAR
  // Link A serves quads 0 and 2 and link B quads 1 and 3; each link numbers its host quad's lanes first.
  assign entry_offered = {link_offered[15:12], link_offered[7:4], link_offered[11:8], link_offered[3:0]};
  assign link_taken = {tx_inject[15:12], tx_inject[7:4], tx_inject[11:8], tx_inject[3:0]};

  for (genvar o = 0; o < LANES; o++) begin : g_output
    localparam int LINK = (o / QUAD_LANES) % 2;

    logic [WORD_BITS-1:0] selected_word;
    logic                 selected_valid;

    stream_select u_select (
      .clk(clk_core),
      .reset_n(logic_reset_n),
      .stream_word(stream_word),
      .stream_valid(stream_valid),
      .select_enable(select_enable[o]),
      .select_source(select_source[4*o +: 4]),
      .word(selected_word),
      .valid(selected_valid)
    );

    lane_arbiter u_arbiter (
      .clk(clk_core),
      .reset_n(logic_reset_n),
      .stream_word(selected_word),
      .stream_valid(selected_valid),
      .entry_word(entry_word[LINK*WORD_BITS +: WORD_BITS]),
      .entry_cancel(entry_cancel[LINK]),
      .entry_offered(entry_offered[o]),
      .fill(fill[o*FILL_BITS +: FILL_BITS]),
      .inject_fill(inject_fill[o*FILL_BITS +: FILL_BITS]),
      .tx_word(tx_word[o*WORD_BITS +: WORD_BITS]),
      .tx_valid(tx_valid[o]),
      .tx_inject(tx_inject[o]),
      .overflow(overflow[o])
    );
  end

  // CODE ERRORS
  // Registered per quad at the partition's edge, ahead of the status logic at the west end.
  for (genvar q = 0; q < QUADS; q++) begin : g_code_error
    logic [QUAD_LANES-1:0] lane_error;

    for (genvar l = 0; l < QUAD_LANES; l++) begin : g_lane
      assign lane_error[l] = stream_valid[q*QUAD_LANES+l] & stream_word[(q*QUAD_LANES+l)*WORD_BITS+CODE_ERROR_BIT];
    end

    always_ff @(posedge clk_core) begin
      if (!logic_reset_n) begin
        code_error[q] <= 1'b0;
      end else begin
        code_error[q] <= |lane_error;
      end
    end
  end

  // INJECTION SEQUENCERS
  injection_sequencer u_sequencer_a (
    .clk(clk_core),
    .reset_n(logic_reset_n),
    .scan_en(scan_en),
    .start(sequence_start[0]),
    .abort(sequence_abort[0]),
    .start_entry(sequence_start_entry[7:0]),
    .busy(sequence_busy[0]),
    .entry_index(sequence_entry[7:0]),
    .done(sequence_done[0]),
    .memory_enable(core_released),
    .memory_valid(sequence_valid[0]),
    .memory_write(bus_write),
    .memory_high(bus_address[0]),
    .memory_entry(bus_address[8:1]),
    .memory_wdata(bus_wdata),
    .memory_wstrb(bus_wstrb),
    .memory_response(sequence_response[0]),
    .memory_error(sequence_error[0]),
    .memory_rdata(sequence_rdata[31:0]),
    .rejected(sequence_rejected[0]),
    .entry_word(entry_word[0*WORD_BITS +: WORD_BITS]),
    .entry_command(entry_command[0*CMD_BITS +: CMD_BITS]),
    .entry_cancel(entry_cancel[0]),
    .entry_offered(link_offered[0*LINK_LANES +: LINK_LANES]),
    .entry_taken(link_taken[0*LINK_LANES +: LINK_LANES])
  );

  injection_sequencer u_sequencer_b (
    .clk(clk_core),
    .reset_n(logic_reset_n),
    .scan_en(scan_en),
    .start(sequence_start[1]),
    .abort(sequence_abort[1]),
    .start_entry(sequence_start_entry[15:8]),
    .busy(sequence_busy[1]),
    .entry_index(sequence_entry[15:8]),
    .done(sequence_done[1]),
    .memory_enable(core_released),
    .memory_valid(sequence_valid[1]),
    .memory_write(bus_write),
    .memory_high(bus_address[0]),
    .memory_entry(bus_address[8:1]),
    .memory_wdata(bus_wdata),
    .memory_wstrb(bus_wstrb),
    .memory_response(sequence_response[1]),
    .memory_error(sequence_error[1]),
    .memory_rdata(sequence_rdata[63:32]),
    .rejected(sequence_rejected[1]),
    .entry_word(entry_word[1*WORD_BITS +: WORD_BITS]),
    .entry_command(entry_command[1*CMD_BITS +: CMD_BITS]),
    .entry_cancel(entry_cancel[1]),
    .entry_offered(link_offered[1*LINK_LANES +: LINK_LANES]),
    .entry_taken(link_taken[1*LINK_LANES +: LINK_LANES])
  );

  // REGISTERS
  axi_lite_slave u_axi_slave (
    .clk_axi(clk_axi),
    .reset_pin_n(rst_axi_n),
    .core_reset_pin_n(rst_core_n),
    .core_released(core_released),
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
    .bus_idle(bus_idle),
    .bus_response_valid(bus_response_valid),
    .bus_response_error(bus_response_error),
    .bus_response_rdata(bus_response_rdata),
    .request_valid(request_valid),
    .request_write(request_write),
    .request_address(request_address),
    .request_wdata(request_wdata),
    .request_wstrb(request_wstrb)
  );

  register_bus u_register_bus (
    .clk(clk_core),
    .reset_n(bus_reset_n),
    .request_valid(request_valid),
    .request_write(request_write),
    .request_address(request_address),
    .request_wdata(request_wdata),
    .request_wstrb(request_wstrb),
    .idle(bus_idle),
    .response_valid(bus_response_valid),
    .response_error(bus_response_error),
    .response_rdata(bus_response_rdata),
    .global_valid(global_valid),
    .sequence_valid(sequence_valid),
    .quad_valid(quad_valid),
    .write(bus_write),
    .address(bus_address),
    .wdata(bus_wdata),
    .wstrb(bus_wstrb),
    .global_response(global_response),
    .global_error(global_error),
    .global_rdata(global_rdata),
    .sequence_response(sequence_response),
    .sequence_error(sequence_error),
    .sequence_rdata(sequence_rdata),
    .quad_response(quad_response),
    .quad_error(quad_error),
    .quad_rdata(quad_rdata)
  );

  global_registers u_global_registers (
    .clk(clk_core),
    .reset_n(logic_reset_n),
    .scan_en(scan_en),
    .access_valid(global_valid),
    .access_write(bus_write),
    .access_address(bus_address),
    .access_wdata(bus_wdata),
    .access_wstrb(bus_wstrb),
    .response_valid(global_response),
    .response_error(global_error),
    .response_rdata(global_rdata),
    .overflow(overflow),
    .code_error(code_error),
    .sequence_done(sequence_done),
    .sequence_rejected(sequence_rejected),
    .select_enable(select_enable),
    .select_source(select_source),
    .sequence_start(sequence_start),
    .sequence_abort(sequence_abort),
    .sequence_start_entry(sequence_start_entry),
    .sequence_busy(sequence_busy),
    .sequence_entry(sequence_entry),
    .interrupt(interrupt),
    .error(error)
  );

  // STATUS OUTPUTS
  always_ff @(posedge clk_axi) begin
    status_irq <= interrupt;
    status_error <= error;
    status_seq_busy <= sequence_busy;
  end

endmodule
