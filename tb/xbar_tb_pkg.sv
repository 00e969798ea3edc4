// Reference model, stimulus sources and transmit scoreboard of the crossbar testbench.
package xbar_tb_pkg;
  import xbar_pkg::*;

  // PIPELINE OFFSETS
  localparam int STREAM_DELAY = 5;       // receive port register to stream output register
  localparam int TX_DELAY = 5;           // FIFO stage to transmit port register
  localparam int ENTRY_LATENCY = 3;      // start write to the earliest entry in a queue
  localparam int HISTORY = 128;
  localparam int MAX_HYPOTHESES = 600;

  // COUNTERS OF A TRANSMIT LANE
  localparam int COUNT_TX = 0;
  localparam int COUNT_INSERTED = 1;
  localparam int COUNT_DELETED = 2;
  localparam int COUNT_DISCARDED = 3;
  localparam int COUNT_OVERFLOW = 4;
  localparam int COUNTS = 5;

  // IDLE STATES
  localparam int IDLE_NONE = 0;
  localparam int IDLE_DROP = 1;
  localparam int IDLE_BURST = 2;
  localparam int IDLE_GAP = 3;

  // CHOICES OF A STEP
  localparam int CHOOSE_PACE = 1;
  localparam int CHOOSE_DROP = 2;
  localparam int CHOOSE_QUEUE = 4;
  localparam int CHOOSE_PACE_HOLD = 8;   // the restart step itself has no slot
  localparam int CHOOSE_SELECT = 16;
  localparam int CHOOSE_MARKS = 32;
  localparam int CHOICES = 64;

  typedef struct packed {
    int          origin;       // capture edge of the dword's last symbol, -1 when made inside
    logic        code_error;
    logic        primitive_flag;
    logic [31:0] dword;
  } item_t;

  // CODE TABLES
  logic [11:0] encode_table [1024];
  logic [10:0] decode_table [1024];
  logic [9:0] comma_negative;
  logic [9:0] comma_positive;
  logic [9:0] invalid_neutral;

  function automatic bit load_tables();
    int valid;
    $readmemh("tests/cases/encode_8b10b.memh", encode_table);
    $readmemh("tests/cases/decode_8b10b.memh", decode_table);
    valid = 0;
    foreach (decode_table[symbol])
      if (decode_table[symbol][10:9] != 2'b00)
        valid++;
    comma_negative = encode_table[{1'b0, 1'b1, 8'hBC}][9:0];
    comma_positive = encode_table[{1'b1, 1'b1, 8'hBC}][9:0];
    invalid_neutral = '0;
    for (int symbol = 1023; symbol >= 0; symbol--)
      if (decode_table[symbol][10:9] == 2'b00 && $countones(symbol[9:0]) == 5)
        invalid_neutral = symbol[9:0];
    return valid == 464 && comma_negative == 10'h17C && comma_positive == 10'h283;
  endfunction

  function automatic logic [9:0] encode_symbol(logic [7:0] value, logic control, inout logic rd);
    logic [11:0] entry;
    entry = encode_table[{rd, control, value}];
    if (!entry[11])
      entry = encode_table[{rd, 1'b0, value}];
    rd = entry[10];
    return entry[9:0];
  endfunction

  function automatic logic [39:0] encode_dword(logic [31:0] dword, logic primitive_flag, inout logic rd);
    logic [39:0] symbols;
    for (int index = 0; index < 4; index++)
      symbols[10*index +: 10] = encode_symbol(dword[8*index +: 8], primitive_flag && index == 0, rd);
    return symbols;
  endfunction

  function automatic logic disparity_after(logic [9:0] symbol, logic rd);
    int ones;
    ones = $countones(symbol);
    if (ones > 5)
      return 1'b1;
    if (ones < 5)
      return 1'b0;
    return rd;
  endfunction

  function automatic logic [31:0] loose_decode(logic [39:0] symbols);
    logic [31:0] dword;
    for (int index = 0; index < 4; index++)
      dword[8*index +: 8] = decode_table[symbols[10*index +: 10]][7:0];
    return dword;
  endfunction

  function automatic bit is_comma(logic [9:0] symbol);
    return symbol == comma_negative || symbol == comma_positive;
  endfunction

  localparam logic [7:0] CONTROL_CHARACTERS [12] = '{8'h1C, 8'h3C, 8'h5C, 8'h7C, 8'h9C, 8'hBC, 8'hDC, 8'hFC,
                                                      8'hF7, 8'hFB, 8'hFD, 8'hFE};

  // SCRAMBLER
  function automatic logic [31:0] scrambler_mask(inout logic [15:0] state);
    logic [31:0] mask;
    logic out;
    for (int index = 0; index < 32; index++) begin
      out = state[15];
      mask[index] = out;
      state = {state[14:0], 1'b0} ^ (out ? SCRAMBLER_TAPS : 16'h0000);
    end
    return mask;
  endfunction

  // WORDS AND ENTRIES
  function automatic item_t make_item(logic [31:0] dword, logic primitive_flag, int origin = -1);
    item_t item;
    item.origin = origin;
    item.code_error = 1'b0;
    item.primitive_flag = primitive_flag;
    item.dword = dword;
    return item;
  endfunction

  function automatic bit is_align(item_t item);
    return item.primitive_flag && item.dword == ALIGN_DWORD;
  endfunction

  function automatic logic [63:0] make_entry(logic [2:0] opcode, logic [31:0] dword = 32'h0,
                                             logic primitive_flag = 1'b0, logic [7:0] lanes = 8'h0,
                                             logic run_end = 1'b0, logic last = 1'b0,
                                             logic [15:0] argument = 16'h0);
    return {2'b00, argument, last, run_end, opcode, lanes, primitive_flag, dword};
  endfunction

  function automatic logic [2:0] entry_opcode(logic [63:0] entry);
    return entry[43:41];
  endfunction

  function automatic logic [15:0] entry_argument(logic [63:0] entry);
    return entry[61:46];
  endfunction

  function automatic item_t entry_item(logic [63:0] entry);
    return make_item(entry[31:0], entry[32]);
  endfunction

  function automatic longint mix(longint hash, longint value);
    return (hash ^ value) * 64'h0000_0100_0000_01B3 + 64'h9E37_79B9;
  endfunction

  // FAR END
  class LaneSource;
    int mode;                      // 0 silent, 1 ALIGNs only, 2 frames, 3 data with no comma
    int numerator;
    int denominator;
    int accumulator;
    int hold;                      // cycles to skip, to move the pacing phase
    int gap_percent;
    int frame_min;
    int frame_max;
    int idle_min;
    int idle_max;
    bit sata;                      // framing of the frame being sent, chosen per frame
    bit sas_only;                  // every frame in SAS framing
    bit numbered;                  // frame data dwords count up from 0x53540000 instead of random values
    int numbered_next;
    int idle_data_percent;         // scrambled idle dwords between frames, the rest ALIGNs
    int control_percent;           // primitives on other K characters between frames
    int pause_between_frames;      // rx_valid low cycles after each EOF
    bit finish;                    // falls silent at the next frame gap
    logic [9:0] symbols [$];
    logic rd;
    logic [15:0] scrambler;
    int frame_left;
    int idle_left;
    int pause_left;
    int code_error_symbol;
    int disparity_error_symbol;
    int slip;
    longint frames;

    function new();
      mode = 0;
      numerator = 1;
      denominator = 1;
      accumulator = 0;
      hold = 0;
      gap_percent = 0;
      frame_min = 8;
      frame_max = 24;
      idle_min = 2;
      idle_max = 6;
      sata = 0;
      sas_only = 0;
      numbered = 0;
      numbered_next = 0;
      idle_data_percent = 33;
      control_percent = 0;
      pause_between_frames = 0;
      finish = 0;
      rd = 1'b0;
      scrambler = SCRAMBLER_SEED;
      frame_left = -1;
      idle_left = 4;
      pause_left = 0;
      code_error_symbol = -1;
      disparity_error_symbol = -1;
      slip = 0;
      frames = 0;
    endfunction

    function void push_symbol(logic [9:0] symbol);
      symbols.push_back(symbol);
    endfunction

    function void send(logic [31:0] dword, logic primitive_flag);
      logic [31:0] wire_dword;
      logic [9:0] symbol;
      wire_dword = dword;
      if (primitive_flag) begin
        if (dword == SOF_SAS_RESET || dword == SOF_SATA_RESET)
          scrambler = SCRAMBLER_SEED;
      end else begin
        wire_dword = dword ^ scrambler_mask(scrambler);
      end
      for (int index = 0; index < slip; index++)
        push_symbol(10'h155);
      slip = 0;
      for (int index = 0; index < 4; index++) begin
        if (index == disparity_error_symbol) begin
          logic wrong;
          wrong = !rd;
          symbol = encode_symbol(8'h20, 1'b0, wrong);
          rd = disparity_after(symbol, rd);
        end else if (index == code_error_symbol) begin
          symbol = invalid_neutral;
        end else begin
          symbol = encode_symbol(wire_dword[8*index +: 8], primitive_flag && index == 0, rd);
        end
        push_symbol(symbol);
      end
      code_error_symbol = -1;
      disparity_error_symbol = -1;
    endfunction

    function void next_dword();
      if (mode == 3) begin
        send($urandom, 1'b0);
        return;
      end
      if (mode == 1) begin
        send(ALIGN_DWORD, 1'b1);
        return;
      end
      if (frame_left < 0) begin
        if (finish) begin
          mode = 0;
          send(ALIGN_DWORD, 1'b1);
          return;
        end
        if (idle_left > 0) begin
          idle_left--;
          if (frames > 0 && $urandom_range(0, 99) < idle_data_percent)
            send($urandom, 1'b0);
          else if ($urandom_range(0, 99) < control_percent)
            send({24'($urandom), CONTROL_CHARACTERS[$urandom_range(0, 11)]}, 1'b1);
          else
            send(ALIGN_DWORD, 1'b1);
          return;
        end
        sata = sas_only ? 0 : $urandom_range(0, 1);
        send(sata ? SOF_SATA_RESET : SOF_SAS_RESET, 1'b1);
        frame_left = $urandom_range(frame_min, frame_max);
        return;
      end
      if (frame_left > 0) begin
        frame_left--;
        if (numbered) begin
          send(32'h5354_0000 + 32'(numbered_next), 1'b0);
          numbered_next++;
        end else begin
          send($urandom, 1'b0);
        end
        return;
      end
      send(sata ? EOF_SATA_RESET : EOF_SAS_RESET, 1'b1);
      frames++;
      frame_left = -1;
      idle_left = $urandom_range(idle_min, idle_max);
      pause_left = pause_between_frames;
    endfunction

    // Returns 1 with four symbols when the PHY delivers a word this cycle.
    function bit next_word(output logic [39:0] data);
      data = '0;
      if (mode == 0 && symbols.size() < 4)
        return 0;
      if (hold > 0) begin
        hold--;
        return 0;
      end
      accumulator += numerator;
      if (accumulator < denominator)
        return 0;
      accumulator -= denominator;
      if (pause_left > 0) begin
        pause_left--;
        return 0;
      end
      if (gap_percent > 0 && $urandom_range(0, 99) < gap_percent)
        return 0;
      while (symbols.size() < 4)
        next_dword();
      for (int index = 0; index < 4; index++)
        data[10*index +: 10] = symbols.pop_front();
      return 1;
    endfunction

    // Starts frames after a few ALIGNs, so that no data dword comes before an SOF.
    function void start_frames(int aligns = 4);
      mode = 2;
      finish = 0;
      frame_left = -1;
      idle_left = aligns;
    endfunction

    function void pace(int numerator_value, int denominator_value);
      numerator = numerator_value;
      denominator = denominator_value;
      accumulator = 0;
    endfunction
  endclass

  // RECEIVE LANE
  class ReceiveModel;
    logic [9:0] previous [4];
    int offset;
    logic rd;
    logic [15:0] scrambler;
    item_t ring [256];
    int delay;
    int pointer;
    int written;
    longint rx_dwords;
    longint code_errors;
    longint disparity_errors;

    function new();
      reset();
    endfunction

    function void reset();
      offset = -1;
      rd = 1'b0;
      scrambler = SCRAMBLER_SEED;
      delay = 0;
      pointer = 0;
      written = 0;
      rx_dwords = 0;
      code_errors = 0;
      disparity_errors = 0;
      foreach (previous[index])
        previous[index] = '0;
    endfunction

    function void set_delay(int value);
      if (value == delay)
        return;
      delay = value;
      pointer = 0;
      written = 0;
    endfunction

    function bit aligned();
      return offset >= 0;
    endfunction

    // One valid received word; returns 1 when a stream word leaves the skew buffer.
    function bit capture(logic [39:0] data, int origin, logic [31:0] sof_sas, logic [31:0] sof_sata,
                         output item_t item);
      logic [9:0] symbols [4];
      logic [9:0] delivered [4];
      int comma;
      int use_offset;
      logic [31:0] dword;
      logic primitive_flag;
      logic code_error;
      logic disparity_error;
      item_t stream;
      item = '0;
      comma = -1;
      for (int index = 0; index < 4; index++) begin
        symbols[index] = data[10*index +: 10];
        if (comma < 0 && is_comma(symbols[index]))
          comma = index;
      end
      use_offset = comma == 0 ? 0 : offset;
      for (int index = 0; index < 4; index++) begin
        int position;
        position = use_offset + index;
        delivered[index] = position < 4 ? (use_offset == 0 ? symbols[index] : previous[position])
                                        : symbols[position - 4];
      end
      if (comma >= 0)
        offset = comma;
      previous = symbols;
      if (use_offset < 0)
        return 0;

      // DECODE
      dword = '0;
      primitive_flag = 1'b0;
      code_error = 1'b0;
      disparity_error = 1'b0;
      for (int index = 0; index < 4; index++) begin
        logic [10:0] entry;
        entry = decode_table[delivered[index]];
        if (entry[10:9] == 2'b00) begin
          code_error = 1'b1;
        end else begin
          dword[8*index +: 8] = entry[7:0];
          if (index == 0)
            primitive_flag = entry[8];
          if (!entry[9 + rd])
            disparity_error = 1'b1;
        end
        rd = disparity_after(delivered[index], rd);
      end
      rx_dwords++;
      if (code_error)
        code_errors++;
      if (disparity_error)
        disparity_errors++;

      // DESCRAMBLE
      if (primitive_flag) begin
        if (dword == sof_sas || dword == sof_sata)
          scrambler = SCRAMBLER_SEED;
      end else begin
        dword ^= scrambler_mask(scrambler);
      end
      stream.origin = origin;
      stream.code_error = code_error || disparity_error;
      stream.primitive_flag = primitive_flag;
      stream.dword = dword;

      // SKEW RING
      if (delay == 0) begin
        item = stream;
        return 1;
      end
      item = ring[pointer];
      ring[pointer] = stream;
      pointer = pointer == delay - 1 ? 0 : pointer + 1;
      written++;
      return written > delay;
    endfunction
  endclass

  // ENTRIES OF ONE TRANSMIT LANE
  class LaneEntries;
    logic [63:0] entry [$];
    int earliest [$];
    int certain_count;             // entries surely in the queue from certain_step on
    int certain_step;

    function new();
      certain_count = 0;
      certain_step = 0;
    endfunction

    // Once the sequencer is idle, every entry that it sent is in the queue or done.
    function void all_sent(int step);
      certain_count = entry.size();
      certain_step = step;
    endfunction

    function void add(logic [63:0] value, int edge_value);
      entry.push_back(value);
      earliest.push_back(edge_value);
    endfunction

    function int available(int step);
      int count;
      count = 0;
      while (count < earliest.size() && earliest[count] <= step)
        count++;
      return count;
    endfunction
  endclass

  // TRANSMIT LANE HYPOTHESIS
  // The specification leaves some timing open, such as the cycle in which a register write lands or a
  // sequence entry reaches its queue. The tracker keeps one state for each timing that the transmit
  // port still allows, and every state predicts every output bit of every cycle.
  class TxState;
    // PACING
    int numerator;
    int denominator;
    int accumulator;
    bit pace_pending;
    int pending_numerator;
    int pending_denominator;
    // LANE DROP REGISTER
    bit lane_drop;
    bit drop_pending;
    bit pending_drop;
    // DESTINATION SELECT
    bit select_enable;
    int select_source;
    bit select_pending;
    bit pending_enable;
    int pending_source;
    // ARBITER AND GRANT LOOP
    bit recent [3];
    bit pipe_valid [4];
    item_t pipe_item [4];
    // ELASTIC FIFO
    item_t fifo [32];
    int fifo_head;
    int fifo_count;
    int low_mark;
    int high_mark;
    bit marks_pending;
    int pending_low;
    int pending_high;
    // INJECTION QUEUE
    int head;
    int head_since;
    int lenient_until;             // entries behind a wait of unknown start are not forced
    int current_step;
    bit playing;
    int run_next;
    int run_stop;
    bit op_armed;
    bit op_seen_sof;
    int op_seen;
    int wait_left;
    // IDLE AND BURSTS
    int idle_state;
    int idle_timer;
    int burst_index;
    int burst_gap;
    bit repeat_valid;
    item_t repeat_item;
    bit in_frame;
    // ENCODER
    logic [15:0] scrambler;
    logic rd;
    logic [39:0] tx_data;
    // EVENT COUNTS SINCE RESET
    longint count [8];
    bit overflow_event;
    // LAST STEP
    bit out_valid;
    bit out_idle;
    bit out_stream;
    item_t out_item;

    function new();
      numerator = 3;
      denominator = 10;
      accumulator = 0;
      pace_pending = 0;
      pending_numerator = 3;
      pending_denominator = 10;
      lane_drop = 0;
      drop_pending = 0;
      pending_drop = 0;
      select_enable = 1;
      select_source = 0;
      select_pending = 0;
      pending_enable = 1;
      pending_source = 0;
      foreach (recent[index])
        recent[index] = 0;
      foreach (pipe_valid[index]) begin
        pipe_valid[index] = 0;
        pipe_item[index] = '0;
      end
      foreach (fifo[index])
        fifo[index] = '0;
      fifo_head = 0;
      fifo_count = 0;
      // LANE_ELASTIC reset value
      low_mark = 0;
      high_mark = 4;
      marks_pending = 0;
      pending_low = 0;
      pending_high = 4;
      head = 0;
      head_since = 0;
      lenient_until = 0;
      current_step = 0;
      playing = 0;
      run_next = 0;
      run_stop = 0;
      op_armed = 0;
      op_seen_sof = 0;
      op_seen = 0;
      wait_left = 0;
      idle_state = IDLE_NONE;
      idle_timer = 0;
      burst_index = 0;
      burst_gap = 0;
      repeat_valid = 0;
      repeat_item = '0;
      in_frame = 0;
      scrambler = SCRAMBLER_SEED;
      rd = 1'b0;
      tx_data = '0;
      foreach (count[index])
        count[index] = 0;
      overflow_event = 0;
      out_valid = 0;
      out_idle = 0;
      out_stream = 0;
      out_item = '0;
    endfunction

    function TxState copy();
      TxState twin;
      twin = new this;
      return twin;
    endfunction

    function longint signature();
      longint hash;
      hash = 64'hCBF2_9CE4_8422_2325;
      hash = mix(hash, {numerator[15:0], denominator[15:0], accumulator[15:0], 13'h0, pace_pending,
                        lane_drop, drop_pending});
      hash = mix(hash, {pending_numerator[15:0], pending_denominator[15:0], 28'h0, pending_drop,
                        recent[0], recent[1], recent[2]});
      hash = mix(hash, {select_enable, select_pending, pending_enable, marks_pending, 12'h0, select_source[7:0],
                        pending_source[7:0], pending_low[7:0], pending_high[7:0]});
      for (int index = 0; index < 4; index++)
        hash = mix(hash, {pipe_valid[index], pipe_item[index][33:0], pipe_item[index].origin[28:0]});
      for (int index = 0; index < fifo_count; index++) begin
        item_t item;
        item = fifo[(fifo_head + index) % 32];
        hash = mix(hash, {item[33:0], item.origin[29:0]});
      end
      hash = mix(hash, {fifo_count[15:0], low_mark[7:0], high_mark[7:0], head[15:0], run_next[15:0]});
      hash = mix(hash, {head_since, lenient_until});
      hash = mix(hash, {run_stop[15:0], playing, op_armed, op_seen_sof, repeat_valid, in_frame,
                        11'h0, op_seen[15:0], wait_left[15:0]});
      hash = mix(hash, {idle_state[7:0], idle_timer[23:0], burst_index[7:0], burst_gap[23:0]});
      hash = mix(hash, {repeat_item[33:0], repeat_item.origin[29:0]});
      hash = mix(hash, {scrambler, rd, 7'h0, tx_data});
      for (int index = 0; index < COUNTS; index++)
        hash = mix(hash, count[index]);
      return hash;
    endfunction

    // SHARED STATE
    function bit is_sof(item_t item, logic [31:0] frames [4]);
      return item.primitive_flag && (item.dword == frames[0] || item.dword == frames[2]);
    endfunction

    function bit is_eof(item_t item, logic [31:0] frames [4]);
      return item.primitive_flag && (item.dword == frames[1] || item.dword == frames[3]);
    endfunction

    function bit next_is_slot();
      return accumulator + numerator >= denominator;
    endfunction

    function bit stopped();
      return idle_state != IDLE_NONE || lane_drop;
    endfunction

    // Only words that arrive during a burst or lane drop count as discarded, not those emptied.
    function void empty_fifo();
      fifo_count = 0;
    endfunction

    // Length of the insert run at the head, or 0 when it is not complete. A queued non-insert entry
    // closes the run of inserts ahead of it.
    function int run_length(LaneEntries entries, int available);
      int length;
      length = 0;
      for (int index = head; index < available; index++) begin
        if (entry_opcode(entries.entry[index]) != OP_INSERT)
          return length;
        length++;
        if (entries.entry[index][44] || length == INJECT_DEPTH)
          return length;
      end
      return 0;
    endfunction

    function void next_head(int value);
      head = value;
      head_since = current_step;
    endfunction

    // Choices that this state may take at this step, besides doing nothing, and those it must take.
    function int options(int step, LaneEntries entries, output int must);
      int result;
      int available;
      bit reads;
      result = 0;
      must = 0;
      if (pace_pending)
        result |= CHOOSE_PACE | CHOOSE_PACE_HOLD;
      if (drop_pending)
        result |= CHOOSE_DROP;
      if (select_pending)
        result |= CHOOSE_SELECT;
      if (marks_pending)
        result |= CHOOSE_MARKS;
      if (idle_state != IDLE_NONE || playing || op_armed || repeat_valid || wait_left > 0 || lane_drop)
        return result;
      available = entries.available(step);
      if (head >= available)
        return result;
      reads = next_is_slot() && !lane_drop && !repeat_valid;
      case (entry_opcode(entries.entry[head]))
        OP_LANE_DROP, OP_BURST:
          result |= CHOOSE_QUEUE;
        OP_SUBSTITUTE, OP_DROP, OP_DUPLICATE:
          if (reads)
            result |= CHOOSE_QUEUE;
        OP_INSERT: begin
          int length;
          length = run_length(entries, available);
          if (reads && !in_frame && length > 0 && fifo_count + length + 1 <= ELASTIC_DEPTH)
            result |= CHOOSE_QUEUE;
        end
        default: ;
      endcase
      if ((result & CHOOSE_QUEUE) && head < entries.certain_count && head >= lenient_until
          && step >= (head_since > entries.certain_step ? head_since : entries.certain_step) + 2)
        must = CHOOSE_QUEUE;
      return result;
    endfunction

    function int forced(int step, int pace_until, int drop_until, int select_until, int marks_until);
      int result;
      result = 0;
      if (marks_pending && step >= marks_until)
        result |= CHOOSE_MARKS;
      if (pace_pending && step >= pace_until)
        result |= CHOOSE_PACE;
      if (drop_pending && step >= drop_until)
        result |= CHOOSE_DROP;
      if (select_pending && step >= select_until)
        result |= CHOOSE_SELECT;
      return result;
    endfunction

    // QUEUE READ SIDE
    function void advance_queue(int step, int choice, LaneEntries entries);
      logic [63:0] entry;
      if (idle_state != IDLE_NONE || playing || op_armed || repeat_valid || lane_drop)
        return;
      if (wait_left > 0) begin
        wait_left--;
        if (wait_left == 0)
          next_head(head + 1);
        return;
      end
      if (head >= entries.available(step))
        return;
      entry = entries.entry[head];
      case (entry_opcode(entry))
        OP_NOP:
          next_head(head + 1);
        OP_WAIT: begin
          wait_left = entry_argument(entry) == 0 ? 1 : int'(entry_argument(entry));
          wait_left--;
          lenient_until = entries.entry.size();
          if (wait_left == 0)
            next_head(head + 1);
        end
        OP_LANE_DROP:
          if (choice & CHOOSE_QUEUE) begin
            next_head(head + 1);
            idle_state = IDLE_DROP;
            idle_timer = entry_argument(entry) == 0 ? 65536 : int'(entry_argument(entry));
            empty_fifo();
          end
        OP_BURST:
          if (choice & CHOOSE_QUEUE) begin
            next_head(head + 1);
            idle_state = IDLE_BURST;
            idle_timer = BURST_CYCLES;
            burst_index = 0;
            case (entry_argument(entry) & 16'h3)
              1: burst_gap = COMWAKE_GAP_CYCLES;
              2: burst_gap = COMSAS_GAP_CYCLES;
              default: burst_gap = COMINIT_GAP_CYCLES;
            endcase
            empty_fifo();
          end
        OP_SUBSTITUTE, OP_DROP, OP_DUPLICATE:
          if (choice & CHOOSE_QUEUE) begin
            op_armed = 1;
            op_seen = 0;
            op_seen_sof = 0;
          end
        OP_INSERT:
          if (choice & CHOOSE_QUEUE) begin
            playing = 1;
            run_next = head;
            run_stop = head + run_length(entries, entries.available(step));
            next_head(run_stop);
          end
        default: ;
      endcase
    endfunction

    // FIFO READ SIDE
    function bit offer(inout bit arrival_valid, input item_t arrival, output item_t word);
      if (fifo_count > 0 && fifo_count >= low_mark) begin
        word = fifo[fifo_head];
        fifo_head = (fifo_head + 1) % 32;
        fifo_count--;
        return 1;
      end
      if (fifo_count == 0 && low_mark == 0 && arrival_valid) begin
        word = arrival;
        arrival_valid = 0;
        return 1;
      end
      word = make_item(ALIGN_DWORD, 1'b1);
      count[COUNT_INSERTED]++;
      return 0;
    endfunction

    function bit is_target(item_t word, logic [63:0] entry, logic [31:0] frames [4]);
      int wanted;
      wanted = int'(entry_argument(entry) & 16'h0FFF);
      if (entry_argument(entry)[15]) begin
        if (wanted == 0)
          wanted = 1;
        if (!op_seen_sof) begin
          op_seen_sof = is_sof(word, frames);
          return 0;
        end
        if (word.primitive_flag)
          return 0;
        op_seen++;
        return op_seen == wanted;
      end
      op_seen++;
      return op_seen - 1 == wanted;
    endfunction

    function bit read(inout bit arrival_valid, input item_t arrival, LaneEntries entries,
                      logic [31:0] frames [4], output item_t word);
      bit stream;
      logic [63:0] entry;
      stream = offer(arrival_valid, arrival, word);
      if (!stream || !op_armed)
        return stream;
      entry = entries.entry[head];
      if (!is_target(word, entry, frames))
        return 1;
      // A duplicate stays at the head of the queue until its second copy has gone.
      op_armed = 0;
      case (entry_opcode(entry))
        OP_SUBSTITUTE: begin
          next_head(head + 1);
          word = entry_item(entry);
          return 0;
        end
        OP_DUPLICATE: begin
          repeat_valid = 1;
          repeat_item = word;
          return 1;
        end
        default: begin
          next_head(head + 1);
          return offer(arrival_valid, arrival, word);
        end
      endcase
    endfunction

    // One cycle of the FIFO stage; the result stands for the transmit port TX_DELAY edges later.
    function void step(int step_edge, int choice, const ref bit stream_valid [16],
                       const ref item_t stream_item [16], input LaneEntries entries,
                       input logic [31:0] frames [4]);
      bit arrival_valid;
      item_t arrival;
      bit slot;
      bit was_stopped;
      bit elec_idle;
      bit burst_slot;
      bit sent_valid;
      bit sent_stream;
      item_t sent;
      bit grant;
      int fill;
      int start_fill;
      bit source_valid;
      overflow_event = 0;
      current_step = step_edge;

      // REGISTER CHANGES
      if (choice & CHOOSE_PACE) begin
        numerator = pending_numerator;
        denominator = pending_denominator;
        accumulator = 0;
        pace_pending = 0;
      end
      if (choice & CHOOSE_DROP) begin
        if (pending_drop && !lane_drop)
          empty_fifo();
        lane_drop = pending_drop;
        drop_pending = 0;
      end
      if (choice & CHOOSE_SELECT) begin
        select_enable = pending_enable;
        select_source = pending_source;
        select_pending = 0;
      end
      if (choice & CHOOSE_MARKS) begin
        low_mark = pending_low;
        high_mark = pending_high;
        marks_pending = 0;
      end

      // GRANT LOOP
      arrival_valid = pipe_valid[0];
      arrival = pipe_item[0];
      for (int index = 0; index < 3; index++) begin
        pipe_valid[index] = pipe_valid[index + 1];
        pipe_item[index] = pipe_item[index + 1];
      end

      // PACING
      slot = 0;
      if (!(choice & CHOOSE_PACE_HOLD)) begin
        accumulator += numerator;
        if (accumulator >= denominator) begin
          accumulator -= denominator;
          slot = 1;
        end
      end

      advance_queue(step_edge, choice, entries);
      start_fill = fifo_count;

      // IDLE TIMERS
      was_stopped = stopped();
      elec_idle = lane_drop;
      burst_slot = 0;
      if (idle_state != IDLE_NONE) begin
        idle_timer--;
        case (idle_state)
          IDLE_DROP: begin
            elec_idle = 1;
            if (idle_timer == 0)
              idle_state = IDLE_NONE;
          end
          IDLE_BURST: begin
            burst_slot = 1;
            if (idle_timer == 0) begin
              idle_state = IDLE_GAP;
              idle_timer = burst_gap;
            end
          end
          default: begin
            elec_idle = 1;
            if (idle_timer == 0) begin
              burst_index++;
              idle_state = burst_index < BURST_COUNT ? IDLE_BURST : IDLE_NONE;
              idle_timer = BURST_CYCLES;
            end
          end
        endcase
      end

      // SLOT
      sent_valid = 0;
      sent_stream = 0;
      sent = '0;
      if (was_stopped) begin
        if (slot && burst_slot && !lane_drop) begin
          sent_valid = 1;
          sent = make_item(ALIGN_DWORD, 1'b1);
        end
      end else if (slot) begin
        sent_valid = 1;
        if (repeat_valid) begin
          sent = repeat_item;
          sent_stream = 1;
          repeat_valid = 0;
          next_head(head + 1);
        end else if (playing) begin
          sent = entry_item(entries.entry[run_next]);
          run_next++;
          if (run_next == run_stop)
            playing = 0;
        end else begin
          sent_stream = read(arrival_valid, arrival, entries, frames, sent);
        end
      end
      if (sent_valid) begin
        if (is_sof(sent, frames))
          in_frame = 1;
        else if (is_eof(sent, frames))
          in_frame = 0;
      end

      // FIFO WRITE SIDE
      if (arrival_valid) begin
        if (was_stopped) begin
          count[COUNT_DISCARDED]++;
        end else if (is_align(arrival) && start_fill >= high_mark) begin
          count[COUNT_DELETED]++;
        end else if (fifo_count < 32) begin
          fifo[(fifo_head + fifo_count) % 32] = arrival;
          fifo_count++;
        end
      end

      // SCRAMBLER AND ENCODER
      if (sent_valid) begin
        logic [31:0] dword;
        dword = sent.dword;
        if (sent.primitive_flag) begin
          if (is_sof(sent, frames))
            scrambler = SCRAMBLER_SEED;
        end else begin
          dword ^= scrambler_mask(scrambler);
        end
        tx_data = encode_dword(dword, sent.primitive_flag, rd);
        count[COUNT_TX]++;
      end else if (elec_idle) begin
        tx_data = '0;
      end
      out_valid = sent_valid;
      out_idle = elec_idle;
      out_stream = sent_stream;
      out_item = sent;

      // ARBITER
      fill = fifo_count + recent[0] + recent[1] + recent[2];
      source_valid = select_enable && stream_valid[select_source];
      grant = source_valid && fill < ELASTIC_DEPTH;
      if (source_valid && !grant) begin
        count[COUNT_OVERFLOW]++;
        overflow_event = 1;
      end
      recent[2] = recent[1];
      recent[1] = recent[0];
      recent[0] = grant;
      pipe_valid[3] = grant;
      pipe_item[3] = grant ? stream_item[select_source] : '0;
    endfunction
  endclass

  // TRANSMIT SCOREBOARD OF ONE OUTPUT
  class TxTracker;
    int output_index;
    bit active;
    TxState states [$];
    LaneEntries entries;
    int pace_until;
    int drop_until;
    int select_until;
    int marks_until;
    longint low_count [COUNTS];
    longint high_count [COUNTS];
    int last_step;
    // STATISTICS
    longint stream_words;
    longint slots;
    int worst_latency;
    bit measure_latency;
    bit last_stream;
    item_t last_item;
    bit last_overflow;
    bit trace;

    function new(int index);
      output_index = index;
      entries = new();
      active = 0;
      pace_until = 0;
      drop_until = 0;
      select_until = 0;
      marks_until = 0;
      stream_words = 0;
      slots = 0;
      worst_latency = 0;
      measure_latency = 0;
      trace = 0;
      last_step = -1;
      foreach (low_count[counter]) begin
        low_count[counter] = 0;
        high_count[counter] = 0;
      end
    endfunction

    // Starts from reset; the pacing starts within the window.
    function void restart(int from_step, int until_step, int source);
      TxState state;
      state = new();
      state.select_source = source;
      state.numerator = 0;
      state.pace_pending = 1;
      state.pending_numerator = 3;
      state.pending_denominator = 10;
      states.delete();
      states.push_back(state);
      entries = new();
      pace_until = until_step;
      foreach (low_count[counter]) begin
        low_count[counter] = 0;
        high_count[counter] = 0;
      end
      active = 1;
      last_step = from_step - 1;
    endfunction

    function void set_pace(int numerator, int denominator, int until_step);
      foreach (states[index]) begin
        states[index].pace_pending = 1;
        states[index].pending_numerator = numerator;
        states[index].pending_denominator = denominator == 0 ? 1 : denominator;
      end
      pace_until = until_step;
    endfunction

    function void set_lane_drop(bit value, int until_step);
      foreach (states[index]) begin
        states[index].drop_pending = 1;
        states[index].pending_drop = value;
      end
      drop_until = until_step;
    endfunction

    function void set_select(bit enable, int source, int until_step);
      foreach (states[index]) begin
        states[index].select_pending = 1;
        states[index].pending_enable = enable;
        states[index].pending_source = source;
      end
      select_until = until_step;
    endfunction

    function void set_marks(int low, int high, int until_step);
      foreach (states[index]) begin
        states[index].marks_pending = 1;
        states[index].pending_low = low;
        states[index].pending_high = high;
      end
      marks_until = until_step;
    endfunction

    // Steps every hypothesis and keeps those that match the transmit port.
    function string step(int step_edge, const ref bit stream_valid [16], const ref item_t stream_item [16],
                         input logic [31:0] frames [4], input bit seen_valid, input logic [39:0] seen_data,
                         input bit seen_idle);
      TxState next [$];
      longint seen [$];
      TxState first;
      string message;
      if (!active)
        return "";
      if (trace)
        $display("trace output %0d step %0d: seen valid %0b idle %0b data %h", output_index, step_edge,
                 seen_valid, seen_idle, seen_data);
      last_step = step_edge;
      first = null;
      foreach (states[index]) begin
        int optional;
        int must;
        optional = states[index].options(step_edge, entries, must);
        must |= states[index].forced(step_edge, pace_until, drop_until, select_until, marks_until);
        if (optional == 0) begin
          states[index].step(step_edge, 0, stream_valid, stream_item, entries, frames);
          if (trace)
            $display("trace output %0d step %0d state %0d: valid %0b idle %0b data %h dword %h fifo %0d",
                     output_index, step_edge, index, states[index].out_valid, states[index].out_idle,
                     states[index].tx_data, states[index].out_item.dword, states[index].fifo_count);
          if (first == null)
            first = states[index];
          if (states[index].out_valid === seen_valid && states[index].out_idle === seen_idle
              && states[index].tx_data === seen_data)
            next.push_back(states[index]);
          continue;
        end
        for (int choice = 0; choice < CHOICES; choice++) begin
          TxState candidate;
          if ((choice & ~optional) != 0 || (choice & must) != must)
            continue;
          if ((choice & CHOOSE_PACE_HOLD) && !(choice & CHOOSE_PACE))
            continue;
          candidate = states[index].copy();
          candidate.step(step_edge, choice, stream_valid, stream_item, entries, frames);
          if (trace)
            $display("trace output %0d step %0d state %0d choice %0d: valid %0b idle %0b data %h dword %h fifo %0d",
                     output_index, step_edge, index, choice, candidate.out_valid, candidate.out_idle,
                     candidate.tx_data, candidate.out_item.dword, candidate.fifo_count);
          if (first == null)
            first = candidate;
          if (candidate.out_valid !== seen_valid || candidate.out_idle !== seen_idle
              || candidate.tx_data !== seen_data)
            continue;
          next.push_back(candidate);
        end
      end
      if (next.size() == 0) begin
        if (first == null)
          return $sformatf("output %0d: no hypothesis left", output_index);
        message = $sformatf("output %0d at step %0d: expected valid %0b idle %0b data %h (dword %h)",
                            output_index, step_edge, first.out_valid, first.out_idle, first.tx_data,
                            first.out_item.dword);
        message = {message, $sformatf(", seen valid %0b idle %0b data %h (dword %h)", seen_valid, seen_idle,
                                      seen_data, loose_decode(seen_data))};
        message = {message, $sformatf("; %0d hypotheses, fifo %0d, head %0d", states.size(), first.fifo_count,
                                      first.head)};
        return message;
      end

      // MERGE
      states.delete();
      foreach (next[index]) begin
        longint hash;
        bit known;
        hash = next[index].signature();
        known = 0;
        foreach (seen[other])
          if (seen[other] == hash)
            known = 1;
        if (!known) begin
          seen.push_back(hash);
          states.push_back(next[index]);
        end
      end
      if (states.size() > MAX_HYPOTHESES)
        return $sformatf("output %0d: %0d hypotheses", output_index, states.size());

      // STATISTICS
      for (int counter = 0; counter < COUNTS; counter++) begin
        longint low;
        longint high;
        low = states[0].count[counter];
        high = low;
        foreach (states[index]) begin
          if (states[index].count[counter] < low)
            low = states[index].count[counter];
          if (states[index].count[counter] > high)
            high = states[index].count[counter];
        end
        low_count[counter] = low;
        high_count[counter] = high;
      end
      last_stream = states[0].out_stream && states[0].out_item.origin >= 0;
      last_item = states[0].out_item;
      last_overflow = 0;
      foreach (states[index])
        last_overflow |= states[index].overflow_event;
      if (seen_valid)
        slots++;
      if (last_stream) begin
        int latency;
        stream_words++;
        latency = step_edge + TX_DELAY - last_item.origin + 1;
        if (measure_latency && latency > worst_latency)
          worst_latency = latency;
      end
      return "";
    endfunction

    // Entries that no surviving hypothesis has executed.
    function int pending_entries();
      int pending;
      pending = 0;
      foreach (states[index]) begin
        int left;
        left = entries.entry.size() - states[index].head + states[index].op_armed
               + (states[index].wait_left > 0);
        if (index == 0 || left < pending)
          pending = left;
      end
      return pending;
    endfunction
  endclass
endpackage
