// Transmit lane: elastic FIFO, injection, impairment, scrambling and encoding at the PHY's pace.
module lane_tx
  import xbar_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,
  input  logic [WORD_BITS-1:0] xbar_word,
  input  logic [CMD_BITS-1:0]  xbar_cmd,
  input  logic                 xbar_valid,
  input  logic                 xbar_inject,
  output logic [FILL_BITS-1:0] fill_out,
  output logic [FILL_BITS-1:0] inject_fill_out,
  input  logic                 lane_drop,
  input  logic [4:0]           rate_n,
  input  logic [4:0]           rate_m,
  input  logic                 pace_restart,
  input  logic [4:0]           low_mark,
  input  logic [4:0]           high_mark,
  input  logic [31:0]          sof_sas,
  input  logic [31:0]          eof_sas,
  input  logic [31:0]          sof_sata,
  input  logic [31:0]          eof_sata,
  output logic [39:0]          tx_data,
  output logic                 tx_valid,
  output logic                 tx_elec_idle,
  output logic                 align_inserted_event,
  output logic                 align_deleted_event,
  output logic                 discarded_event
);

  // TRANSMIT INPUT REGISTER
  logic [WORD_BITS-1:0] input_word;
  logic [CMD_BITS-1:0]  input_cmd;
  logic                 input_valid;
  logic                 input_inject;

  always_ff @(posedge clk) begin
    input_word <= xbar_word;
    input_cmd <= xbar_cmd;
    input_inject <= xbar_inject;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= xbar_valid;
    end
  end

  // INPUT WORD CLASS
  logic stream_valid;
  logic word_sof;
  logic word_eof;
  logic stream_align;

  assign stream_valid = input_valid & ~input_inject;
  assign stream_align = input_word[PRIMITIVE_BIT] & (input_word[31:0] == ALIGN_DWORD);

  frame_match u_word_sof (
    .word   (input_word[32:0]),
    .first  (sof_sas),
    .second (sof_sata),
    .match  (word_sof)
  );

  frame_match u_word_eof (
    .word   (input_word[32:0]),
    .first  (eof_sas),
    .second (eof_sata),
    .match  (word_eof)
  );

  // PACING
  logic slot;

  tx_pacing u_pacing (
    .clk     (clk),
    .reset_n (reset_n),
    .rate_n  (rate_n),
    .rate_m  (rate_m),
    .restart (pace_restart),
    .slot    (slot)
  );

  // ELASTIC FIFO
  logic                 fifo_write;
  logic                 fifo_pop_one;
  logic                 fifo_pop_two;
  logic                 fifo_flush;
  logic [34:0]          fifo_head;
  logic [34:0]          fifo_second;
  logic [1:0]           fifo_head_class;
  logic [FILL_BITS-1:0] fill;

  elastic_fifo u_fifo (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .write      (fifo_write),
    .write_data ({word_eof, word_sof, input_word[32:0]}),
    .pop_one    (fifo_pop_one),
    .pop_two    (fifo_pop_two),
    .flush      (fifo_flush),
    .head       (fifo_head),
    .second     (fifo_second),
    .head_class (fifo_head_class),
    .fill       (fill),
    .fill_out   (fill_out)
  );

  // INJECTION QUEUE
  // A cancel comes as a no-operation entry with argument bit 0 set, and is not queued.
  logic                 cancel;
  logic                 queue_pop;
  logic [50:0]          entry;
  logic                 entry_valid;
  logic [2:0]           entry_opcode;
  logic                 entry_cancelled;
  logic                 run_ready;
  logic [3:0]           run_length;
  logic [FILL_BITS-1:0] run_limit;

  assign cancel = input_valid & input_inject & (input_cmd[2:0] == OP_NOP) & input_cmd[3];

  inject_queue u_queue (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .write          (input_valid & input_inject & ~cancel),
    .write_entry    ({word_eof, word_sof, input_cmd, input_word}),
    .cancel         (cancel),
    .pop            (queue_pop),
    .head           (entry),
    .head_valid     (entry_valid),
    .head_opcode    (entry_opcode),
    .head_cancelled (entry_cancelled),
    .run_ready      (run_ready),
    .run_length     (run_length),
    .run_limit      (run_limit),
    .occupancy_out  (inject_fill_out)
  );

  // SLOT SCHEDULER
  logic        generator_holding;
  logic        start_burst;
  logic        start_drop;
  logic        slot_q;
  logic        slot_valid;
  logic [32:0] slot_word;
  logic        slot_sof;
  logic        slot_align;

  slot_scheduler u_scheduler (
    .clk                  (clk),
    .reset_n              (reset_n),
    .scan_en              (scan_en),
    .slot                 (slot),
    .stream_valid         (stream_valid),
    .stream_word          (input_word[32:0]),
    .stream_sof           (word_sof),
    .stream_eof           (word_eof),
    .stream_align         (stream_align),
    .fill                 (fill),
    .head                 (fifo_head),
    .second               (fifo_second),
    .head_class           (fifo_head_class),
    .fifo_write           (fifo_write),
    .fifo_pop_one         (fifo_pop_one),
    .fifo_pop_two         (fifo_pop_two),
    .fifo_flush           (fifo_flush),
    .entry_valid          (entry_valid),
    .entry_opcode         (entry_opcode),
    .entry_cancelled      (entry_cancelled),
    .cancel               (cancel),
    .entry_argument       (entry[48:33]),
    .entry_word           (entry[32:0]),
    .entry_sof            (entry[49]),
    .entry_eof            (entry[50]),
    .run_ready            (run_ready),
    .run_length           (run_length),
    .run_limit            (run_limit),
    .queue_pop            (queue_pop),
    .generator_holding    (generator_holding),
    .start_burst          (start_burst),
    .start_drop           (start_drop),
    .low_mark             (low_mark),
    .high_mark            (high_mark),
    .lane_drop            (lane_drop),
    .out_slot             (slot_q),
    .out_valid            (slot_valid),
    .out_word             (slot_word),
    .out_sof              (slot_sof),
    .out_align            (slot_align),
    .align_deleted_event  (align_deleted_event),
    .discarded_event      (discarded_event)
  );

  assign align_inserted_event = slot_align;

  // IMPAIRMENT AND BURST STAGE
  logic        impaired_valid;
  logic        impaired_idle;
  logic [32:0] impaired_word;
  logic        impaired_sof;

  impairment_stage u_impairment (
    .clk               (clk),
    .reset_n           (reset_n),
    .in_slot           (slot_q),
    .in_valid          (slot_valid),
    .in_word           (slot_word),
    .in_sof            (slot_sof),
    .in_align          (slot_align),
    .lane_drop         (lane_drop),
    .start_burst       (start_burst),
    .start_drop        (start_drop),
    .argument          (entry[48:33]),
    .generator_holding (generator_holding),
    .out_valid         (impaired_valid),
    .out_idle          (impaired_idle),
    .out_word          (impaired_word),
    .out_sof           (impaired_sof)
  );

  // SCRAMBLER
  logic        scrambled_valid;
  logic        scrambled_idle;
  logic [32:0] scrambled_word;

  scrambler u_scrambler (
    .clk       (clk),
    .reset_n   (reset_n),
    .in_valid  (impaired_valid),
    .in_idle   (impaired_idle),
    .in_word   (impaired_word),
    .in_sof    (impaired_sof),
    .out_valid (scrambled_valid),
    .out_idle  (scrambled_idle),
    .out_word  (scrambled_word)
  );

  // ENCODER
  logic        encoded_valid;
  logic        encoded_idle;
  logic [39:0] encoded_symbols;

  encoder_8b10b u_encoder (
    .clk         (clk),
    .reset_n     (reset_n),
    .in_valid    (scrambled_valid),
    .in_idle     (scrambled_idle),
    .in_word     (scrambled_word),
    .out_valid   (encoded_valid),
    .out_idle    (encoded_idle),
    .out_symbols (encoded_symbols)
  );

  // TRANSMIT PORT REGISTER
  // The symbols of the last slot stay on the port until the next slot, and read 0 in electrical idle.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tx_data <= '0;
      tx_valid <= 1'b0;
      tx_elec_idle <= 1'b1;
    end else begin
      tx_valid <= encoded_valid;
      tx_elec_idle <= encoded_idle;
      if (encoded_idle) begin
        tx_data <= '0;
      end else if (encoded_valid) begin
        tx_data <= encoded_symbols;
      end
    end
  end

endmodule

