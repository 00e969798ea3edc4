// Register bus in clk_core: takes one transfer from the AXI4-Lite slave, routes it and returns its response.
module register_bus
  import xbar_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,

  // TRANSFER FROM THE SLAVE
  input  logic                 request_valid,
  input  logic                 request_write,
  input  logic [13:0]          request_address,  // word address
  input  logic [31:0]          request_wdata,
  input  logic [3:0]           request_wstrb,
  output logic                 idle,
  output logic                 response_valid,
  output logic                 response_error,
  output logic [31:0]          response_rdata,

  // REQUEST
  output logic                 global_valid,
  output logic [1:0]           sequence_valid,
  output logic [QUADS-1:0]     quad_valid,
  output logic                 write,            // this and the fields below hold until the next transfer
  output logic [9:0]           address,
  output logic [31:0]          wdata,
  output logic [3:0]           wstrb,

  // RESPONSES
  input  logic                 global_response,
  input  logic                 global_error,
  input  logic [31:0]          global_rdata,
  input  logic [1:0]           sequence_response,
  input  logic [1:0]           sequence_error,
  input  logic [63:0]          sequence_rdata,
  input  logic [QUADS-1:0]     quad_response,
  input  logic [QUADS-1:0]     quad_error,
  input  logic [32*QUADS-1:0]  quad_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    BUSY,
    DONE
  } state_t;

  state_t      state;
  logic        take;
  logic        unmapped_valid;
  logic        global_hit;
  logic        sequence_hit;
  logic        quad_hit;
  logic        answer;
  logic        answer_error;
  logic [31:0] answer_rdata;

  // DECODE
  assign take = (state == IDLE) & request_valid;
  assign global_hit = (request_address[13:10] == 4'h0);
  assign sequence_hit = (request_address[13:10] == 4'h1);
  assign quad_hit = (request_address[13:11] == 3'h2);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      global_valid <= 1'b0;
      sequence_valid <= '0;
      quad_valid <= '0;
      unmapped_valid <= 1'b0;
    end else begin
      global_valid <= take & global_hit;
      sequence_valid[0] <= take & sequence_hit & ~request_address[9];
      sequence_valid[1] <= take & sequence_hit & request_address[9];
      for (int q = 0; q < QUADS; q++) begin
        quad_valid[q] <= take & quad_hit & (request_address[10:9] == 2'(q));
      end
      unmapped_valid <= take & ~global_hit & ~sequence_hit & ~quad_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      write <= request_write;
      address <= request_address[9:0];
      wdata <= request_wdata;
      wstrb <= request_wstrb;
    end
  end

  // RESPONSE
  assign answer = global_response | (|sequence_response) | (|quad_response) | unmapped_valid;
  assign answer_error = global_error | (|sequence_error) | (|(quad_response & quad_error)) | unmapped_valid;

  // Only the quads' read data is qualified here; the top's own targets return zero when not answering.
  always_comb begin
    answer_rdata = global_rdata;
    for (int q = 0; q < QUADS; q++) begin
      if (quad_response[q]) begin
        answer_rdata = answer_rdata | quad_rdata[32*q +: 32];
      end
    end
    for (int l = 0; l < 2; l++) begin
      answer_rdata = answer_rdata | sequence_rdata[32*l +: 32];
    end
  end

  // TRANSFER STATE
  // A core reset leaves an unfinished transfer with an error, so that a slave still waiting answers
  // SLVERR. A response already waiting for the slave keeps its answer, because its target has acted.
  logic keep_response;

  assign keep_response = request_valid & (state == DONE) & ~response_error;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= DONE;
      if (!keep_response) begin
        response_error <= 1'b1;
        response_rdata <= '0;
      end
    end else begin
      case (state)
        IDLE: begin
          if (request_valid) begin
            state <= BUSY;
          end
        end
        BUSY: begin
          if (answer) begin
            state <= DONE;
            response_error <= answer_error;
            response_rdata <= answer_error ? '0 : answer_rdata;
          end
        end
        default: begin
          if (!request_valid) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign idle = (state == IDLE);
  assign response_valid = (state == DONE);

endmodule
