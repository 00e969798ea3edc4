// Arbiter of one crossbar output between its selected stream word and its link's sequence entry.
module lane_arbiter
  import xbar_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic [WORD_BITS-1:0] stream_word,
  input  logic                 stream_valid,
  input  logic [WORD_BITS-1:0] entry_word,
  input  logic                 entry_cancel,    // a cancel is not queued, so it needs no room
  input  logic                 entry_offered,
  input  logic [FILL_BITS-1:0] fill,
  input  logic [FILL_BITS-1:0] inject_fill,
  output logic [WORD_BITS-1:0] tx_word,
  output logic                 tx_valid,
  output logic                 tx_inject,
  output logic                 overflow
);

  logic [LOOP_WORDS-1:0] grant_history;     // stream grants, newest in bit 0
  logic [LOOP_WORDS-1:0] send_history;      // entry sends, newest in bit 0
  logic [LOOP_WORDS:0]   grants_in_flight;  // one-hot count of grants not yet in the fill
  logic [LOOP_WORDS:0]   sends_in_flight;   // one-hot count of sends not yet in the queue occupancy
  logic [LOOP_WORDS:0]   grants_in_flight_next;
  logic [LOOP_WORDS:0]   sends_in_flight_next;
  logic                  grant_leaving;     // the oldest grant, now shown in the fill
  logic                  send_leaving;
  logic                  stream_room;
  logic                  queue_room;
  logic                  grant;
  logic                  send;
  logic                  queued;

  // ROOM
  // The counts in flight are kept one-hot, so the fill from the partition's edge meets only comparisons
  // with constants and one AND-OR.
  always_comb begin
    stream_room = 1'b0;
    queue_room = 1'b0;
    for (int k = 0; k <= LOOP_WORDS; k++) begin
      if (grants_in_flight[k] && fill < FILL_BITS'(ELASTIC_DEPTH - k)) begin
        stream_room = 1'b1;
      end
      if (sends_in_flight[k] && inject_fill < FILL_BITS'(INJECT_DEPTH - k)) begin
        queue_room = 1'b1;
      end
    end
  end

  // DECISION
  // The sequencer clears its offer one cycle after the send, so the cycle after a send offers nothing new.
  assign grant = stream_valid & stream_room;
  assign send = entry_offered & ~stream_valid & ~tx_inject & (queue_room | entry_cancel);
  assign queued = send & ~entry_cancel;

  // COUNTS IN FLIGHT
  assign grant_leaving = grant_history[LOOP_WORDS-1];
  assign send_leaving = send_history[LOOP_WORDS-1];

  always_comb begin
    grants_in_flight_next = grants_in_flight;
    if (grant && !grant_leaving) begin
      grants_in_flight_next = grants_in_flight << 1;
    end
    if (!grant && grant_leaving) begin
      grants_in_flight_next = grants_in_flight >> 1;
    end
  end

  always_comb begin
    sends_in_flight_next = sends_in_flight;
    if (queued && !send_leaving) begin
      sends_in_flight_next = sends_in_flight << 1;
    end
    if (!queued && send_leaving) begin
      sends_in_flight_next = sends_in_flight >> 1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      grant_history <= '0;
      send_history <= '0;
      grants_in_flight <= (LOOP_WORDS+1)'(1);
      sends_in_flight <= (LOOP_WORDS+1)'(1);
    end else begin
      grant_history <= {grant_history[LOOP_WORDS-2:0], grant};
      send_history <= {send_history[LOOP_WORDS-2:0], queued};
      grants_in_flight <= grants_in_flight_next;
      sends_in_flight <= sends_in_flight_next;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (stream_valid) begin
      tx_word <= stream_word;
    end else begin
      tx_word <= entry_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tx_valid <= 1'b0;
      tx_inject <= 1'b0;
      overflow <= 1'b0;
    end else begin
      tx_valid <= grant | send;
      tx_inject <= send;
      overflow <= stream_valid & ~stream_room;
    end
  end

endmodule
