// Transmit read side: fills each slot and executes the injection queue's head entry.
module slot_scheduler
  import xbar_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,
  input  logic                 slot,

  input  logic                 stream_valid,
  input  logic [32:0]          stream_word,
  input  logic                 stream_sof,
  input  logic                 stream_eof,
  input  logic                 stream_align,

  input  logic [FILL_BITS-1:0] fill,
  input  logic [34:0]          head,
  input  logic [34:0]          second,
  input  logic [1:0]           head_class,   // start of frame, primitive
  output logic                 fifo_write,
  output logic                 fifo_pop_one,
  output logic                 fifo_pop_two,
  output logic                 fifo_flush,

  input  logic                 entry_valid,
  input  logic [2:0]           entry_opcode,
  input  logic                 entry_cancelled,
  input  logic                 cancel,
  input  logic [15:0]          entry_argument,
  input  logic [32:0]          entry_word,
  input  logic                 entry_sof,
  input  logic                 entry_eof,
  input  logic                 run_ready,
  input  logic [3:0]           run_length,
  input  logic [FILL_BITS-1:0] run_limit,
  output logic                 queue_pop,

  input  logic                 generator_holding,
  output logic                 start_burst,
  output logic                 start_drop,

  input  logic [4:0]           low_mark,
  input  logic [4:0]           high_mark,
  input  logic                 lane_drop,

  output logic                 out_slot,
  output logic                 out_valid,
  output logic [32:0]          out_word,
  output logic                 out_sof,
  output logic                 out_align,

  output logic                 align_deleted_event,
  output logic                 discarded_event
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] ARMED = 3'd1;
  localparam logic [2:0] REPEAT = 3'd2;
  localparam logic [2:0] PLAY = 3'd3;
  localparam logic [2:0] WAITING = 3'd4;
  localparam logic [2:0] GENERATING = 3'd5;
  localparam logic [2:0] RELEASE = 3'd6;

  logic [2:0]  state;
  logic [15:0] count;           // wait cycles, or words to the target
  logic        anchor_sof;
  logic        sof_seen;
  logic [3:0]  run_remaining;
  logic        in_frame;
  logic        inserted_frame;  // opened by an inserted SOF, so the stream waits until an EOF is sent

  // HEAD ENTRY
  logic idle_ready;
  logic op_insert;
  logic op_substitute;
  logic op_drop;
  logic op_duplicate;
  logic op_lane_drop;
  logic op_burst;
  logic op_wait;
  logic op_nop;

  assign idle_ready = (state == IDLE) & entry_valid & ~lane_drop;
  assign op_insert = entry_opcode == OP_INSERT;
  assign op_substitute = entry_opcode == OP_SUBSTITUTE;
  assign op_drop = entry_opcode == OP_DROP;
  assign op_duplicate = entry_opcode == OP_DUPLICATE;
  assign op_lane_drop = entry_opcode == OP_LANE_DROP;
  assign op_burst = entry_opcode == OP_BURST;
  assign op_wait = entry_opcode == OP_WAIT;
  assign op_nop = entry_opcode == OP_NOP;

  // GENERATOR START
  // The slots of a burst or lane drop are filled by the impairment stage, so the read side holds.
  logic starting;
  logic blocked;

  assign start_burst = idle_ready & op_burst;
  assign start_drop = idle_ready & op_lane_drop;
  assign starting = start_burst | start_drop;
  assign blocked = starting | generator_holding | lane_drop;

  // WRITE SIDE
  logic discard;
  logic delete;
  logic arriving;

  assign discard = stream_valid & blocked;
  assign delete = stream_valid & ~blocked & stream_align & (fill >= high_mark);
  assign arriving = stream_valid & ~blocked & ~delete;
  assign fifo_flush = starting | lane_drop;

  // INSERT RUN
  logic run_start;
  logic play_send;
  logic repeat_send;

  assign run_start = slot & ~blocked & idle_ready & op_insert & run_ready & (inserted_frame | (~in_frame & (fill <= run_limit)));
  assign play_send = slot & ~blocked & (state == PLAY);
  assign repeat_send = slot & ~blocked & (state == REPEAT);

  // STREAM READ
  logic reading;
  logic head_ready;
  logic fall_through;
  logic taken;
  logic taken_primitive;
  logic taken_sof;

  assign reading = slot & ~blocked & ~run_start & (state != PLAY) & (state != REPEAT);
  assign head_ready = (fill != '0) & (fill >= low_mark) & ~inserted_frame;
  assign fall_through = (fill == '0) & (low_mark == 5'd0) & arriving & ~inserted_frame;
  assign taken = head_ready | fall_through;
  assign taken_primitive = head_ready ? head_class[0] : stream_word[32];
  assign taken_sof = head_ready ? head_class[1] : stream_sof;

  // TARGET
  // With the SOF anchor a count of 0 acts as 1.
  logic count_zero;
  logic count_one;
  logic hit;
  logic target;
  logic substitute;
  logic dropping;
  logic duplicate;

  assign count_zero = count[11:0] == 12'd0;
  assign count_one = count[11:1] == 11'd0;
  assign hit = anchor_sof ? (sof_seen & ~taken_primitive & count_one) : count_zero;
  assign target = reading & (state == ARMED) & taken & hit;
  assign substitute = target & op_substitute;
  assign dropping = target & op_drop;
  assign duplicate = target & op_duplicate;

  // After a drop at the head the slot is offered the next word under the same rules.
  logic second_ready;
  logic fall_after_drop;

  assign second_ready = (fill >= 5'd2) & (fill > low_mark);
  assign fall_after_drop = (fill == 5'd1) & (low_mark == 5'd0) & arriving;

  // SLOT SOURCE
  logic send_entry;
  logic send_second;
  logic send_stream;
  logic send_head;
  logic send_align;
  logic load;

  assign send_entry = run_start | play_send | substitute;
  assign send_second = dropping & head_ready & second_ready;
  assign send_stream = reading & ((fall_through & ~substitute & ~dropping) | (dropping & head_ready & fall_after_drop));
  assign send_head = reading & head_ready & ~substitute & ~dropping;
  assign send_align = reading & ~substitute & ~send_second & ~send_stream & ~send_head;
  assign load = send_entry | send_second | send_stream | send_head;

  assign fifo_pop_two = send_second;
  assign fifo_pop_one = reading & head_ready & ~send_second;
  assign fifo_write = arriving & ~(reading & (fall_through | (dropping & head_ready & fall_after_drop)));

  // The word is chosen from early selects that agree with the send decisions whenever a word is
  // loaded. An inserted ALIGN only sets out_align and is filled in by the impairment stage, so the
  // late decisions drive a clock gate and single bits instead of 33 select lines.
  logic        armed_hit;
  logic        pick_entry;
  logic        pick_second;
  logic        pick_stream;
  logic [32:0] word_next;
  logic        sof_next;
  logic        eof_next;

  assign armed_hit = (state == ARMED) & hit;
  assign pick_entry = run_start | play_send | (armed_hit & op_substitute);
  assign pick_second = armed_hit & op_drop & head_ready & second_ready;
  assign pick_stream = ~head_ready | (armed_hit & op_drop & (fill == 5'd1));

  always_comb begin
    if (pick_entry) begin
      word_next = entry_word;
    end else if (pick_second) begin
      word_next = second[32:0];
    end else if (pick_stream) begin
      word_next = stream_word;
    end else begin
      word_next = head[32:0];
    end
  end

  assign sof_next = (send_entry & entry_sof) | (send_second & second[33]) | (send_stream & stream_sof) | (send_head & head[33]);
  assign eof_next = (send_entry & entry_eof) | (send_second & second[34]) | (send_stream & stream_eof) | (send_head & head[34]);

  // QUEUE
  // A substitute or drop leaves the queue in the cycle after it acts, which keeps the late target
  // decision off the queue's pointers. A wait of 0 or 1 lasts one cycle.
  logic wait_over;

  assign wait_over = count[15:1] == 15'd0;
  assign queue_pop = (idle_ready & op_nop)
                   | ((state == WAITING) & wait_over)
                   | ((state == GENERATING) & ~generator_holding)
                   | (state == RELEASE)
                   | repeat_send
                   | run_start
                   | play_send;

  // STATE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      count <= '0;
      anchor_sof <= 1'b0;
      sof_seen <= 1'b0;
      run_remaining <= '0;
      in_frame <= 1'b0;
      inserted_frame <= 1'b0;
    end else begin
      if (sof_next) begin
        in_frame <= 1'b1;
      end else if (eof_next) begin
        in_frame <= 1'b0;
      end

      // A cancel lets the stream resume even inside a frame that the cancelled entries would have ended,
      // and an SOF from the rest of a run that plays on after the cancel holds nothing.
      if (cancel) begin
        inserted_frame <= 1'b0;
      end else if ((run_start | play_send) & entry_sof & ~entry_cancelled) begin
        inserted_frame <= 1'b1;
      end else if (eof_next) begin
        inserted_frame <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (idle_ready & op_wait) begin
            count <= entry_argument;
            state <= WAITING;
          end
          if (starting) begin
            state <= GENERATING;
          end
          if (idle_ready & (op_substitute | op_drop | op_duplicate)) begin
            count <= {4'd0, entry_argument[11:0]};
            anchor_sof <= entry_argument[15];
            sof_seen <= 1'b0;
            state <= ARMED;
          end
          if (run_start & (run_length != 4'd1)) begin
            run_remaining <= run_length - 1'b1;
            state <= PLAY;
          end
        end

        ARMED: begin
          if (target | entry_cancelled) begin
            state <= duplicate ? REPEAT : RELEASE;
          end else if (reading & taken) begin
            if (~anchor_sof) begin
              count <= count - 1'b1;
            end else if (~sof_seen) begin
              sof_seen <= taken_sof;
            end else if (~taken_primitive) begin
              count <= count - 1'b1;
            end
          end
        end

        REPEAT: begin
          if (repeat_send) begin
            state <= IDLE;
          end
        end

        RELEASE: begin
          state <= IDLE;
        end

        PLAY: begin
          if (play_send) begin
            run_remaining <= run_remaining - 1'b1;
            if (run_remaining == 4'd1) begin
              state <= IDLE;
            end
          end
        end

        WAITING: begin
          if (wait_over) begin
            state <= IDLE;
          end else begin
            count <= count - 1'b1;
          end
        end

        default: begin
          if (~generator_holding) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // SLOT REGISTER
  // The word is held between loads, which a duplicate sends again.
  logic word_clk;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    out_word <= word_next;
    out_sof <= sof_next;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_slot <= 1'b0;
      out_valid <= 1'b0;
      out_align <= 1'b0;
      align_deleted_event <= 1'b0;
      discarded_event <= 1'b0;
    end else begin
      out_slot <= slot;
      out_valid <= load | repeat_send | send_align;
      out_align <= send_align;
      align_deleted_event <= delete;
      discarded_event <= discard;
    end
  end

endmodule
