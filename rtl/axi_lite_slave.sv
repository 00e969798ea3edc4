// AXI4-Lite slave in clk_axi, one transfer at a time, handed to the register bus in clk_core.
module axi_lite_slave (
  input  logic        clk_axi,
  input  logic        reset_pin_n,
  input  logic        core_reset_pin_n,
  input  logic        core_released,   // every stage of the core reset pipeline high

  // AXI4-LITE
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // REGISTER BUS, CORE DOMAIN
  input  logic        bus_idle,
  input  logic        bus_response_valid,
  input  logic        bus_response_error,
  input  logic [31:0] bus_response_rdata,
  output logic        request_valid,
  output logic        request_write,
  output logic [13:0] request_address,
  output logic [31:0] request_wdata,
  output logic [3:0]  request_wstrb
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic reset_first_n;
  logic reset_n;
  logic read_ready;
  logic write_ready;
  logic read_accept;
  logic write_accept;
  logic can_accept;
  logic core_open;

  // RESET PIPELINE
  always_ff @(posedge clk_axi) begin
    reset_first_n <= reset_pin_n;
    reset_n <= reset_first_n;
  end

  // READY OUTPUTS
  // The ready registers are closed by the core reset pin itself as well as by the pipeline, so that in
  // either clk_axi phase they are low at every clk_axi edge from core edge 2 after the pin falls until
  // the pipeline has released the logic.
  assign core_open = core_reset_pin_n & core_released;

  assign s_axi_arready = read_ready;
  assign s_axi_awready = write_ready;
  assign s_axi_wready = s_axi_awready;

  assign read_accept = s_axi_arready & s_axi_arvalid;
  assign write_accept = s_axi_awready & s_axi_awvalid & s_axi_wvalid;

  // A new transfer waits for the register bus to be idle, which also covers a response still in flight
  // from before a slave reset.
  assign can_accept = ~read_ready & ~write_ready & ~request_valid & ~s_axi_bvalid & ~s_axi_rvalid & bus_idle;

  // Ready drops one edge ahead of the slave's own reset, so no transfer is taken at the edge that resets it.
  always_ff @(posedge clk_axi) begin
    if (!reset_n || !reset_first_n || !core_open) begin
      read_ready <= 1'b0;
      write_ready <= 1'b0;
    end else if (can_accept && s_axi_arvalid) begin
      read_ready <= 1'b1;
    end else if (can_accept && s_axi_awvalid && s_axi_wvalid) begin
      write_ready <= 1'b1;
    end else begin
      read_ready <= read_ready & ~read_accept;
      write_ready <= write_ready & ~write_accept;
    end
  end

  // REQUEST
  always_ff @(posedge clk_axi) begin
    if (!reset_n) begin
      request_valid <= 1'b0;
    end else if (read_accept || write_accept) begin
      request_valid <= 1'b1;
    end else if (bus_response_valid) begin
      request_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_axi) begin
    if (read_accept) begin
      request_write <= 1'b0;
      request_address <= s_axi_araddr[15:2];
    end else if (write_accept) begin
      request_write <= 1'b1;
      request_address <= s_axi_awaddr[15:2];
      request_wdata <= s_axi_wdata;
      request_wstrb <= s_axi_wstrb;
    end
  end

  // RESPONSE
  // The valids clear from the pin and the first stage as well, so that they are low at every edge of a
  // slave reset (AXI A3.1.2). A transfer in flight still completes in the core, and its response is dropped.
  logic response_reset;
  logic write_answer;
  logic read_answer;

  assign response_reset = ~reset_pin_n | ~reset_first_n | ~reset_n;
  assign write_answer = request_valid & bus_response_valid & request_write;
  assign read_answer = request_valid & bus_response_valid & ~request_write;

  always_ff @(posedge clk_axi) begin
    if (response_reset) begin
      s_axi_bvalid <= 1'b0;
    end else if (write_answer) begin
      s_axi_bvalid <= 1'b1;
    end else if (s_axi_bready) begin
      s_axi_bvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk_axi) begin
    if (response_reset) begin
      s_axi_rvalid <= 1'b0;
    end else if (read_answer) begin
      s_axi_rvalid <= 1'b1;
    end else if (s_axi_rready) begin
      s_axi_rvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk_axi) begin
    if (!reset_n) begin
      s_axi_bresp <= RESP_OKAY;
      s_axi_rdata <= '0;
      s_axi_rresp <= RESP_OKAY;
    end else if (write_answer) begin
      s_axi_bresp <= bus_response_error ? RESP_SLVERR : RESP_OKAY;
    end else if (read_answer) begin
      s_axi_rdata <= bus_response_rdata;
      s_axi_rresp <= bus_response_error ? RESP_SLVERR : RESP_OKAY;
    end
  end

endmodule
