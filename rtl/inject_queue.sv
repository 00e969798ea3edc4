// Injection queue of one transmit lane, with the state of the insert run at its head.
module inject_queue
  import xbar_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,
  input  logic                 write,
  input  logic [54:0]          write_entry,   // end of frame, start of frame, argument, opcode, run end, primitive, dword
  input  logic                 cancel,
  input  logic                 pop,
  output logic [50:0]          head,         // end of frame, start of frame, argument, primitive, dword
  output logic                 head_valid,
  output logic [2:0]           head_opcode,   // no operation for a cancelled entry
  output logic                 head_cancelled,
  output logic                 run_ready,
  output logic [3:0]           run_length,
  output logic [FILL_BITS-1:0] run_limit,
  output logic [FILL_BITS-1:0] occupancy_out
);

  localparam int DEPTH = INJECT_DEPTH;
  localparam int OPCODE_LSB = 34;

  logic [3:0]          occupancy;
  logic [DEPTH-1:0]    write_slot;
  logic [DEPTH-1:0]    read_slot;
  logic [DEPTH*55-1:0] storage;

  // STORAGE
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [54:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write & write_slot[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= write_entry;
    end

    assign storage[55*i +: 55] = value;
  end

  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head = head | ({storage[55*i+37 +: 18], storage[55*i +: 33]} & {51{read_slot[i]}});
    end
  end

  // HEAD OPCODE
  // The head's opcode and valid are registered ahead of the head itself, so the slot scheduler's
  // decisions start from flip-flops instead of the read select.
  logic [DEPTH-1:0] read_next;
  logic [2:0]       opcode_here;
  logic [2:0]       opcode_next;
  logic             last_entry;

  assign read_next = {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
  assign last_entry = (occupancy == 4'd0) | ((occupancy == 4'd1) & pop);

  always_comb begin
    opcode_here = '0;
    opcode_next = '0;
    for (int i = 0; i < DEPTH; i++) begin
      opcode_here = opcode_here | (storage[55*i+OPCODE_LSB +: 3] & {3{read_slot[i]}});
      opcode_next = opcode_next | (storage[55*i+OPCODE_LSB +: 3] & {3{read_next[i]}});
    end
  end

  // CANCELLED ENTRIES
  // A cancel marks every stored entry, and the head then shows no operation, so the read side removes
  // the entries one a cycle without acting. Slots that are empty are marked too and cleared as written.
  logic [DEPTH-1:0] cancelled;
  logic             cancelled_next;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cancelled <= '0;
    end else if (cancel) begin
      cancelled <= '1;
    end else if (write) begin
      cancelled <= cancelled & ~write_slot;
    end
  end

  assign cancelled_next = cancel | (~last_entry & (pop ? |(cancelled & read_next) : |(cancelled & read_slot)));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      head_opcode <= '0;
      head_cancelled <= 1'b0;
    end else begin
      head_valid <= ~last_entry | write;
      head_cancelled <= cancelled_next;
      if (last_entry) begin
        head_opcode <= cancelled_next ? OP_NOP : write_entry[OPCODE_LSB +: 3];
      end else begin
        head_opcode <= cancelled_next ? OP_NOP : (pop ? opcode_next : opcode_here);
      end
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_slot <= {{(DEPTH-1){1'b0}}, 1'b1};
      read_slot <= {{(DEPTH-1){1'b0}}, 1'b1};
      occupancy <= '0;
      occupancy_out <= '0;
    end else begin
      occupancy_out <= {1'b0, occupancy};
      occupancy <= occupancy + {3'd0, write} - {3'd0, pop};
      if (write) begin
        write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
      end
      if (pop) begin
        read_slot <= read_next;
      end
    end
  end

  // ENTRIES IN QUEUE ORDER
  logic [DEPTH-1:0] present;
  logic [DEPTH-1:0] stored_insert;
  logic [DEPTH-1:0] stored_run_end;
  logic [DEPTH-1:0] insert;
  logic [DEPTH-1:0] run_end;

  for (genvar i = 0; i < DEPTH; i++) begin : g_flags
    assign present[i] = occupancy > 4'(i);
    assign stored_insert[i] = storage[55*i+OPCODE_LSB +: 3] == OP_INSERT;
    assign stored_run_end[i] = storage[55*i+RUN_END_BIT];
  end

  always_comb begin
    insert = '0;
    run_end = '0;
    for (int k = 0; k < DEPTH; k++) begin
      for (int i = 0; i < DEPTH; i++) begin
        insert[k] = insert[k] | (read_slot[i] & stored_insert[(i+k)%DEPTH]);
        run_end[k] = run_end[k] | (read_slot[i] & stored_run_end[(i+k)%DEPTH]);
      end
    end
  end

  // INSERT RUN AT THE HEAD
  // A run ends at its run-end entry, before a non-insert entry, or after INJECT_DEPTH entries; it is
  // complete once that end is in the queue.
  logic [DEPTH-1:0] stop;
  logic             stopped;
  logic             complete;
  logic [3:0]       length;

  assign stop = ~present | ~insert | run_end;

  always_comb begin
    stopped = 1'b0;
    complete = 1'b1;
    length = 4'(DEPTH);
    for (int i = 0; i < DEPTH; i++) begin
      if (stop[i] & ~stopped) begin
        stopped = 1'b1;
        complete = present[i];
        length = (insert[i] & run_end[i]) ? 4'(i + 1) : 4'(i);
      end
    end
  end

  // The run state is one cycle old, so it is not used in the cycle after a pop.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      run_ready <= 1'b0;
    end else begin
      run_ready <= complete & present[0] & insert[0] & ~pop;
    end
  end

  always_ff @(posedge clk) begin
    run_length <= length;
    run_limit <= FILL_BITS'(ELASTIC_DEPTH - 1) - {1'b0, length};
  end

endmodule
