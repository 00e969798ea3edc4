// Self-checking testbench of the crossbar, written from its specification.
module alavus_xbar_tb;
  import xbar_pkg::*;
  import xbar_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // SETTINGS
  localparam int SETTLE = 14;            // core edges for a status change to reach the ports
  localparam int WRITE_WINDOW = 30;      // core edges from a write's acceptance to its effect
  localparam int CANCEL_WINDOW = 40;     // core edges from an abort's acceptance until its cancel is sent
  localparam int MAX_ERRORS = 20;
  localparam logic [31:0] ID_VALUE = 32'h414C_5801;
  localparam logic [31:0] HARD_RESET = 32'h5A3C_18BC;
  localparam int QUAD_A_HOST = 0;
  localparam int QUAD_B_HOST = 1;
  localparam int QUAD_A_TARGET = 2;
  localparam int QUAD_B_TARGET = 3;

  // RUN OPTIONS
  string test_name;
  real period_ns;
  int skew;
  int axi_phase;
  int run_limit;

  // CLOCKS, RESETS AND PORTS
  logic clk_core;
  logic clk_axi;
  logic rst_core_n;
  logic rst_axi_n;
  logic scan_en;
  logic [19:0] scan_in;
  logic [19:0] scan_out;
  logic [3:0][159:0] rx_data;
  logic [3:0][3:0] rx_valid;
  logic [3:0][159:0] tx_data;
  logic [3:0][3:0] tx_valid;
  logic [3:0][3:0] tx_elec_idle;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [15:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [15:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic status_irq;
  logic status_error;
  logic [1:0] status_seq_busy;

  alavus_xbar dut (
    .clk_core(clk_core),
    .clk_axi(clk_axi),
    .rst_core_n(rst_core_n),
    .rst_axi_n(rst_axi_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .phy_a_host_rx_data(rx_data[QUAD_A_HOST]),
    .phy_a_host_rx_valid(rx_valid[QUAD_A_HOST]),
    .phy_a_host_tx_data(tx_data[QUAD_A_HOST]),
    .phy_a_host_tx_valid(tx_valid[QUAD_A_HOST]),
    .phy_a_host_tx_elec_idle(tx_elec_idle[QUAD_A_HOST]),
    .phy_b_host_rx_data(rx_data[QUAD_B_HOST]),
    .phy_b_host_rx_valid(rx_valid[QUAD_B_HOST]),
    .phy_b_host_tx_data(tx_data[QUAD_B_HOST]),
    .phy_b_host_tx_valid(tx_valid[QUAD_B_HOST]),
    .phy_b_host_tx_elec_idle(tx_elec_idle[QUAD_B_HOST]),
    .phy_a_target_rx_data(rx_data[QUAD_A_TARGET]),
    .phy_a_target_rx_valid(rx_valid[QUAD_A_TARGET]),
    .phy_a_target_tx_data(tx_data[QUAD_A_TARGET]),
    .phy_a_target_tx_valid(tx_valid[QUAD_A_TARGET]),
    .phy_a_target_tx_elec_idle(tx_elec_idle[QUAD_A_TARGET]),
    .phy_b_target_rx_data(rx_data[QUAD_B_TARGET]),
    .phy_b_target_rx_valid(rx_valid[QUAD_B_TARGET]),
    .phy_b_target_tx_data(tx_data[QUAD_B_TARGET]),
    .phy_b_target_tx_valid(tx_valid[QUAD_B_TARGET]),
    .phy_b_target_tx_elec_idle(tx_elec_idle[QUAD_B_TARGET]),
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
    .status_irq(status_irq),
    .status_error(status_error),
    .status_seq_busy(status_seq_busy)
  );

  // MODELS
  LaneSource source [16];
  ReceiveModel receive [16];
  TxTracker tracker [16];
  ReceiveModel far_end [16];
  bit stream_valid [16][64];
  item_t stream_item [16][64];
  bit driven_valid [16];
  logic [39:0] driven_data [16];
  int single_word_edge [16];

  // OUTPUT WATCH
  // Decodes one output whose scoreboard is switched off, for cases beyond the scoreboard's model.
  int watch_output;                      // -1 when off
  ReceiveModel watch_decoder;
  item_t watch_word [$];                 // every dword but ALIGNs, in the order sent
  int watch_edge [$];
  int watch_idle_edge;                   // first edge with tx_elec_idle high, -1 before

  // COUNTER VIEWS
  // Each register counter or sticky bit is a view of an event count since reset, less the count at
  // its last clear; the clear lands somewhere in the clearing write's window.
  localparam int VIEW_RX = 5;
  localparam int VIEW_CODE = 6;
  localparam int VIEW_DISPARITY = 7;
  localparam int VIEW_DISCARD_STICKY = 8;
  localparam int VIEW_CODE_STICKY = 9;
  localparam int VIEW_DISPARITY_STICKY = 10;
  localparam int VIEWS = 11;
  localparam int OPEN_WINDOW = 32'h7FFF_FFFF;
  longint events_low [16][8][HISTORY];
  longint events_high [16][8][HISTORY];
  longint base_low [16][VIEWS];
  longint base_high [16][VIEWS];
  int clear_from [16][VIEWS];
  int clear_to [16][VIEWS];

  // CONFIGURATION MODEL
  logic [31:0] frames [4][4];
  bit select_enable [16];
  int select_source [16];
  logic [31:0] lane_ctrl [16];
  logic [31:0] lane_pace [16];
  logic [31:0] lane_elastic [16];
  logic [4:0] irq_enable;

  // STATUS MODEL
  logic model_error [HISTORY];
  logic model_irq [HISTORY];
  logic seen_error [HISTORY];
  logic seen_irq [HISTORY];
  logic [4:0] status_value;
  int status_settle [5];
  logic [4:0] status_unknown;

  // SEQUENCER MODEL
  logic [63:0] sequence_memory [2][256];
  bit sequence_known [2][256];
  logic [31:0] staging [2];
  bit staging_known [2];
  logic [7:0] start_entry [2];
  logic [7:0] last_entry [2];
  bit busy_model [2];
  bit busy_seen [2];
  bit busy_aborted [2];
  int busy_since [2];
  int busy_earliest_end [2];
  int busy_deadline [2];
  int busy_fell [2];
  int sequence_limit [2];
  int sequence_deadline [2];

  // RESET BOOKKEEPING
  int cycle;
  int core_fall;
  int core_rise;
  int axi_fall;
  int axi_rise;
  bit first_reset_done;

  // RESULTS
  int errors;
  event cycle_done;

  // AXI MASTER
  typedef struct {
    bit write;
    bit both;
    logic [15:0] address;
    logic [15:0] write_address;
    logic [31:0] data;
    logic [3:0] strobe;
    int ready_delay;
    int issue_edge;
  } request_t;

  request_t master_queue [$];
  request_t master_request;
  int master_state;                  // 0 idle, 1 a transfer in progress
  bit master_read_done;
  bit master_write_done;
  bit master_read_accepted;
  bit master_write_accepted;
  int master_delay;
  int master_done_count;
  logic [31:0] result_data;
  logic [1:0] result_read_response;
  logic [1:0] result_write_response;
  int result_read_accept;
  int result_write_accept;
  int result_done_edge;
  bit result_read_first;
  bit result_lost;
  bit reset_ready;                       // rready and bready in slave reset

  // DEFERRED READ CHECKS
  typedef struct {
    logic [15:0] address;
    int lane;
    int view;
    longint seen;
    int from_edge;
    int to_edge;
    longint base_low;
    longint base_high;
    bit clearing;
  } deferred_t;

  deferred_t deferred [$];

  // AXI MONITOR
  int outstanding_reads;
  int outstanding_writes;
  bit previous_setup;
  logic [38:0] previous_axi;
  logic previous_rvalid;
  logic previous_bvalid;
  logic [33:0] previous_read_response;
  logic [1:0] previous_write_response;

  // CLOCKS
  initial begin
    clk_core = 1'b0;
    clk_axi = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (!$value$plusargs("axi_phase=%d", axi_phase))
      axi_phase = 0;
    if (axi_phase != 0)
      clk_axi = 1'b1;
    forever begin
      #(period_ns / 2.0);
      clk_core = 1'b1;
      clk_axi = ~clk_axi;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  always @(posedge clk_core)
    cycle <= cycle + 1;

  function automatic bit axi_edge(int edge_index);
    return (edge_index % 2) == (axi_phase != 0 ? 0 : 1);
  endfunction

  // WATCHDOG
  initial begin
    int limit;
    if (!$value$plusargs("limit=%d", limit))
      limit = 0;
    wait (run_limit > 0);
    if (limit == 0)
      limit = run_limit;
    #(period_ns * limit);
    check_entries_done();
    $display("ERROR watchdog: run did not finish in %0d cycles", limit);
    $display("BENCH FAIL");
    $finish;
  end

  // REPORTING
  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // The scoreboard cannot follow the lanes after a mismatch, so the run ends there.
  function automatic void fail_stop(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    $display("run %s: stopped at cycle %0d", test_name, cycle);
    $display("BENCH FAIL");
    $finish;
  endfunction

  // ADDRESSES
  function automatic logic [15:0] lane_address(int output_index, int register_index);
    return 16'h4000 + 16'(16'h800 * (output_index / 4)) + 16'(16'h100 * (output_index % 4))
           + 16'(4 * register_index);
  endfunction

  function automatic logic [15:0] quad_address(int quad, int register_index);
    return 16'h4000 + 16'(16'h800 * quad) + 16'h400 + 16'(4 * register_index);
  endfunction

  function automatic int straight_source(int output_index);
    return output_index ^ 8;
  endfunction

  function automatic bit core_live(int edge_index);
    return !(edge_index >= core_fall + CORE_RESET_STAGES && edge_index < core_rise + CORE_RESET_STAGES);
  endfunction

  // MODEL RESET
  function automatic void reset_configuration();
    for (int quad = 0; quad < 4; quad++) begin
      frames[quad][0] = SOF_SAS_RESET;
      frames[quad][1] = EOF_SAS_RESET;
      frames[quad][2] = SOF_SATA_RESET;
      frames[quad][3] = EOF_SATA_RESET;
    end
    for (int index = 0; index < 16; index++) begin
      select_enable[index] = 1;
      select_source[index] = straight_source(index);
      lane_ctrl[index] = 32'h0;
      lane_pace[index] = 32'h0A03;
      lane_elastic[index] = 32'h0400;
      receive[index].reset();
      far_end[index].reset();
      for (int slot = 0; slot < 64; slot++)
        stream_valid[index][slot] = 0;
    end
    irq_enable = '0;
    status_value = '0;
    status_unknown = '0;
    for (int bit_index = 0; bit_index < 5; bit_index++)
      status_settle[bit_index] = cycle + SETTLE;
    for (int link = 0; link < 2; link++) begin
      staging_known[link] = 0;
      start_entry[link] = 8'h0;
      last_entry[link] = 8'h0;
      if (busy_model[link])
        busy_fell[link] = cycle;
      busy_model[link] = 0;
      busy_seen[link] = 0;
      busy_aborted[link] = 0;
    end
  endfunction

  // STATUS MODEL
  function automatic void status_event(int bit_index, int edge_index);
    if (!status_value[bit_index] || status_settle[bit_index] < edge_index + SETTLE) begin
      status_value[bit_index] = 1'b1;
      status_settle[bit_index] = edge_index + SETTLE;
    end
  endfunction

  function automatic bit status_settled(int bit_index, int edge_index);
    return status_settle[bit_index] < edge_index && !status_unknown[bit_index];
  endfunction

  // RECEIVE SIDE
  function automatic void receive_step(int now);
    for (int lane = 0; lane < 16; lane++) begin
      item_t item;
      stream_valid[lane][(now + 40) % 64] = 0;
      if (!driven_valid[lane] || !core_live(now) || !first_reset_done)
        continue;
      if (receive[lane].capture(driven_data[lane], now, frames[lane / 4][0], frames[lane / 4][2], item)) begin
        int slot;
        slot = (now + STREAM_DELAY + (receive[lane].delay > 0 ? 1 : 0)) % 64;
        stream_valid[lane][slot] = 1;
        stream_item[lane][slot] = item;
        if (item.code_error)
          status_event(1, now);
      end
    end
  endfunction

  // COUNTER VIEWS
  function automatic int view_source(int view);
    case (view)
      VIEW_DISCARD_STICKY: return COUNT_DISCARDED;
      VIEW_CODE_STICKY: return VIEW_CODE;
      VIEW_DISPARITY_STICKY: return VIEW_DISPARITY;
      default: return view;
    endcase
  endfunction

  function automatic void record_events(int now);
    for (int lane = 0; lane < 16; lane++) begin
      for (int counter = 0; counter < COUNTS; counter++) begin
        events_low[lane][counter][now % HISTORY] = tracker[lane].active ? tracker[lane].low_count[counter] : 0;
        events_high[lane][counter][now % HISTORY] = tracker[lane].active ? tracker[lane].high_count[counter] : 0;
      end
      events_low[lane][VIEW_RX][now % HISTORY] = receive[lane].rx_dwords;
      events_low[lane][VIEW_CODE][now % HISTORY] = receive[lane].code_errors;
      events_low[lane][VIEW_DISPARITY][now % HISTORY] = receive[lane].disparity_errors;
      for (int counter = VIEW_RX; counter <= VIEW_DISPARITY; counter++)
        events_high[lane][counter][now % HISTORY] = events_low[lane][counter][now % HISTORY];
      for (int view = 0; view < VIEWS; view++)
        if (clear_to[lane][view] >= 0 && clear_to[lane][view] != OPEN_WINDOW && now > clear_to[lane][view])
          close_clear(lane, view);
    end
  endfunction

  function automatic void reset_views();
    for (int lane = 0; lane < 16; lane++)
      for (int view = 0; view < VIEWS; view++) begin
        base_low[lane][view] = 0;
        base_high[lane][view] = 0;
        clear_to[lane][view] = -1;
      end
  endfunction

  function automatic void open_clear(int lane, int view, int edge_index);
    if (clear_to[lane][view] < 0)
      clear_from[lane][view] = edge_index - 2;
    clear_to[lane][view] = OPEN_WINDOW;
  endfunction

  function automatic void answer_clear(int lane, int view);
    if (clear_to[lane][view] == OPEN_WINDOW)
      clear_to[lane][view] = cycle + 7;
  endfunction

  // A clear at edge c leaves the events from c on, so the base is the count before c.
  function automatic void close_clear(int lane, int view);
    int source_index;
    source_index = view_source(view);
    base_low[lane][view] = events_low[lane][source_index][(clear_from[lane][view] - 1) % HISTORY];
    base_high[lane][view] = base_low[lane][view];
    for (int edge_index = clear_from[lane][view]; edge_index <= clear_to[lane][view]; edge_index++) begin
      longint low;
      longint high;
      low = events_low[lane][source_index][(edge_index - 1) % HISTORY];
      high = events_high[lane][source_index][(edge_index - 1) % HISTORY];
      if (low < base_low[lane][view])
        base_low[lane][view] = low;
      if (high > base_high[lane][view])
        base_high[lane][view] = high;
    end
    clear_to[lane][view] = -1;
  endfunction

  // Range of values that a read over these edges may return, given the clear state when it was answered.
  function automatic void view_range(deferred_t check, output longint low, output longint high);
    int source_index;
    source_index = view_source(check.view);
    low = events_low[check.lane][source_index][check.from_edge % HISTORY] - check.base_high;
    high = events_high[check.lane][source_index][check.to_edge % HISTORY] - check.base_low;
    if (low < 0 || check.clearing)
      low = 0;
    if (check.clearing)
      high = events_high[check.lane][source_index][check.to_edge % HISTORY];
    if (check.view >= VIEW_DISCARD_STICKY) begin
      low = low > 0;
      high = high > 0;
    end
    if (high > longint'(32'hFFFF_FFFF))
      high = 32'hFFFF_FFFF;
  endfunction

  // TRANSMIT SIDE
  function automatic void transmit_step(int now);
    int step_edge;
    bit step_valid [16];
    item_t step_item [16];
    step_edge = now - TX_DELAY;
    for (int lane = 0; lane < 16; lane++) begin
      step_valid[lane] = stream_valid[lane][step_edge % 64];
      step_item[lane] = stream_item[lane][step_edge % 64];
    end
    for (int index = 0; index < 16; index++) begin
      int quad;
      int lane;
      bit seen_valid;
      bit seen_idle;
      logic [39:0] seen_data;
      quad = index / 4;
      lane = index % 4;
      seen_valid = tx_valid[quad][lane];
      seen_idle = tx_elec_idle[quad][lane];
      seen_data = tx_data[quad][40*lane +: 40];
      if (!first_reset_done)
        continue;
      if (now >= core_fall + CORE_RESET_STAGES && now < core_rise + CORE_RESET_STAGES) begin
        if (seen_valid !== 1'b0 || seen_idle !== 1'b1 || seen_data !== '0)
          fail_stop($sformatf("output %0d in core reset: valid %b idle %b data %h", index, seen_valid,
                              seen_idle, seen_data));
        continue;
      end
      if (now >= core_rise + CORE_RESET_STAGES && now < core_rise + CORE_RESET_STAGES + TX_DELAY) begin
        if (seen_valid !== 1'b0 || seen_data !== '0 || $isunknown(seen_idle))
          fail_stop($sformatf("output %0d leaving core reset (pin low from edge %0d to %0d): valid %b idle %b data %h",
                              index, core_fall, core_rise, seen_valid, seen_idle, seen_data));
        continue;
      end
      if (tracker[index].active) begin
        string message;
        message = tracker[index].step(step_edge, step_valid, step_item, frames[quad], seen_valid,
                                      seen_data, seen_idle);
        if (message != "")
          fail_stop(message);
        else begin
          if (tracker[index].last_overflow)
            status_event(0, now);
          if (seen_valid)
            far_end_check(index, seen_data, now);
        end
      end
    end
  endfunction

  // FAR END RECEIVER
  function automatic void far_end_check(int index, logic [39:0] symbols, int now);
    item_t decoded;
    item_t expected;
    bit delivered;
    delivered = far_end[index].capture(symbols, now, frames[index / 4][0], frames[index / 4][2], decoded);
    expected = tracker[index].states[0].out_item;
    if (!delivered)
      return;
    if (decoded.code_error || decoded.primitive_flag !== expected.primitive_flag
        || decoded.dword !== expected.dword)
      fail_stop($sformatf("output %0d: far end decodes %h primitive %b error %b, sent %h primitive %b",
                          index, decoded.dword, decoded.primitive_flag, decoded.code_error,
                          expected.dword, expected.primitive_flag));
  endfunction

  // OUTPUT WATCH
  function automatic void watch_step(int now);
    int quad;
    int lane;
    item_t item;
    if (watch_output < 0 || !first_reset_done || now < core_rise + CORE_RESET_STAGES + TX_DELAY)
      return;
    quad = watch_output / 4;
    lane = watch_output % 4;
    if (tx_elec_idle[quad][lane] === 1'b1 && watch_idle_edge < 0)
      watch_idle_edge = now;
    if (tx_valid[quad][lane] !== 1'b1)
      return;
    if (!watch_decoder.capture(tx_data[quad][40*lane +: 40], now, frames[quad][0], frames[quad][2], item))
      return;
    if (item.code_error)
      fail($sformatf("output %0d sends symbols that do not decode: %h", watch_output, tx_data[quad][40*lane +: 40]));
    if (!is_align(item)) begin
      watch_word.push_back(item);
      watch_edge.push_back(now);
    end
  endfunction

  // SOURCES
  function automatic void drive_sources(int now);
    for (int lane = 0; lane < 16; lane++) begin
      logic [39:0] word;
      bit valid;
      if (single_word_edge[lane] >= 0) begin
        valid = single_word_edge[lane] == now + 1;
        if (valid) begin
          word = encode_dword(ALIGN_DWORD, 1'b1, source[lane].rd);
          single_word_edge[lane] = -1;
        end else begin
          word = '0;
        end
      end else begin
        valid = source[lane].next_word(word);
      end
      driven_valid[lane] = valid;
      driven_data[lane] = word;
      rx_valid[lane / 4][lane % 4] = valid;
      rx_data[lane / 4][40*(lane % 4) +: 40] = valid ? word : 40'h0;
    end
  endfunction

  // SEQUENCER STATUS
  function automatic void sequencer_check(int now);
    for (int link = 0; link < 2; link++) begin
      logic busy;
      busy = status_seq_busy[link];
      if (!first_reset_done || now < core_rise + CORE_RESET_STAGES + SETTLE)
        continue;
      if (busy_model[link]) begin
        if (busy === 1'b1)
          busy_seen[link] = 1;
        if (busy === 1'b0 && (busy_seen[link] || now > busy_since[link] + SETTLE)) begin
          if (now < busy_earliest_end[link])
            fail($sformatf("sequencer %0d idle at %0d, before its entries could be sent", link, now));
          busy_model[link] = 0;
          busy_fell[link] = now;
          if (!busy_aborted[link])
            status_event(2 + link, now);
          for (int index = 0; index < 16; index++)
            if ((index / 4) % 2 == link)
              tracker[index].entries.all_sent(now + 4);
        end else if (now > busy_deadline[link]) begin
          check_entries_done();
          fail_stop($sformatf("sequencer %0d still busy", link));
          busy_model[link] = 0;
        end
      end else if (busy !== 1'b0 && now > busy_fell[link] + SETTLE) begin
        fail($sformatf("status_seq_busy[%0d] high with no sequence running", link));
        busy_fell[link] = now;
      end
    end
  endfunction

  // STATUS OUTPUTS
  // The models learn some events a few cycles late, so an output is judged eight cycles on, against the
  // values that the models held around it.
  function automatic void status_check(int now);
    int then;
    bit error_matched;
    bit irq_matched;
    model_error[now % HISTORY] = status_value[0] | status_value[1] | status_value[4];
    model_irq[now % HISTORY] = |(status_value & irq_enable);
    seen_error[now % HISTORY] = status_error;
    seen_irq[now % HISTORY] = status_irq;
    then = now - 8;
    if (!first_reset_done || then < core_rise + CORE_RESET_STAGES + SETTLE || then < axi_rise + SETTLE
        || (then >= core_fall && then < core_rise + CORE_RESET_STAGES + SETTLE))
      return;
    error_matched = 0;
    irq_matched = 0;
    for (int edge_index = then - SETTLE; edge_index <= now; edge_index++) begin
      if (model_error[edge_index % HISTORY] === seen_error[then % HISTORY])
        error_matched = 1;
      if (model_irq[edge_index % HISTORY] === seen_irq[then % HISTORY])
        irq_matched = 1;
    end
    if (!error_matched)
      fail($sformatf("status_error %b at edge %0d, STATUS %b", seen_error[then % HISTORY], then, status_value));
    if (!irq_matched)
      fail($sformatf("status_irq %b at edge %0d, STATUS %b, IRQ_ENABLE %b", seen_irq[then % HISTORY], then,
                     status_value, irq_enable));
  endfunction

  // AXI MONITOR
  function automatic void axi_monitor(int now);
    logic [38:0] outputs;
    bit setup;
    setup = axi_edge(now + 1);
    // The ready outputs may close between clk_axi edges on a core reset; they are judged at the edges.
    outputs = {s_axi_bvalid, s_axi_bresp, s_axi_rvalid, s_axi_rresp, status_irq, status_error, status_seq_busy,
               s_axi_rdata[31:3]};
    if (!first_reset_done) begin
      previous_axi = outputs;
      previous_setup = setup;
      return;
    end
    if (!previous_setup && outputs !== previous_axi && now > axi_rise + 4)
      fail($sformatf("AXI or status outputs changed away from a clk_axi edge: %h to %h", previous_axi,
                     outputs));
    if (setup) begin
      int next_edge;
      next_edge = now + 1;
      if (s_axi_awready !== s_axi_wready)
        fail($sformatf("awready %b and wready %b differ", s_axi_awready, s_axi_wready));
      if (s_axi_awready === 1'b1 && !(s_axi_awvalid && s_axi_wvalid))
        fail("awready without both the address and the data");
      if (next_edge >= core_fall + 3 && next_edge <= core_rise + CORE_RESET_STAGES
          && (s_axi_arready !== 1'b0 || s_axi_awready !== 1'b0))
        fail($sformatf("AXI ready at edge %0d of a core reset (fall %0d, rise %0d)", next_edge, core_fall,
                       core_rise));
      if (next_edge >= axi_fall + 6 && next_edge <= axi_rise + 4
          && (s_axi_arready !== 1'b0 || s_axi_awready !== 1'b0 || s_axi_bvalid !== 1'b0
              || s_axi_rvalid !== 1'b0))
        fail($sformatf("AXI handshake signals active in slave reset at edge %0d", next_edge));
      if (next_edge >= axi_fall + 6 && next_edge <= axi_rise + 4
          && (s_axi_rdata !== '0 || s_axi_rresp !== 2'b00 || s_axi_bresp !== 2'b00))
        fail("AXI responses not cleared in slave reset");
      if (next_edge > axi_rise + 4) begin
        if ((outstanding_reads > 0 || outstanding_writes > 0)
            && (s_axi_arready === 1'b1 || s_axi_awready === 1'b1))
          fail("AXI slave ready while a transfer is outstanding");
        if (s_axi_rvalid === 1'b1 && outstanding_reads == 0)
          fail("rvalid with no read outstanding");
        if (s_axi_bvalid === 1'b1 && outstanding_writes == 0)
          fail("bvalid with no write outstanding");
      end
    end
    previous_axi = outputs;
    previous_setup = setup;
    if (setup)
      response_hold_check(now + 1);
  endfunction

  // A response changes only when a new one is presented, and returns to 0 in slave reset.
  function automatic void response_hold_check(int next_edge);
    bit read_taken;
    bit write_taken;
    bit in_reset;
    read_taken = previous_rvalid === 1'b1 && s_axi_rready;
    write_taken = previous_bvalid === 1'b1 && s_axi_bready;
    in_reset = next_edge >= axi_fall + 4 && next_edge <= axi_rise + 6;
    if (!in_reset && next_edge > axi_rise + 6) begin
      if ({s_axi_rdata, s_axi_rresp} !== previous_read_response
          && !(s_axi_rvalid === 1'b1 && (previous_rvalid !== 1'b1 || read_taken)))
        fail($sformatf("read response changed from %h to %h without a new response", previous_read_response,
                       {s_axi_rdata, s_axi_rresp}));
      if (s_axi_bresp !== previous_write_response
          && !(s_axi_bvalid === 1'b1 && (previous_bvalid !== 1'b1 || write_taken)))
        fail($sformatf("write response changed from %b to %b without a new response", previous_write_response,
                       s_axi_bresp));
      if (previous_rvalid === 1'b1 && !read_taken && s_axi_rvalid !== 1'b1)
        fail("rvalid fell before the read response was taken");
      if (previous_bvalid === 1'b1 && !write_taken && s_axi_bvalid !== 1'b1)
        fail("bvalid fell before the write response was taken");
    end
    previous_rvalid = s_axi_rvalid;
    previous_bvalid = s_axi_bvalid;
    previous_read_response = {s_axi_rdata, s_axi_rresp};
    previous_write_response = s_axi_bresp;
  endfunction

  // AXI MASTER
  function automatic void master_drive_idle();
    s_axi_arvalid = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
  endfunction

  function automatic void master_step(int now);
    int next_edge;
    if (!axi_edge(now + 1))
      return;
    next_edge = now + 1;
    if (!rst_axi_n) begin
      if (master_state != 0) begin
        result_lost = 1;
        master_state = 0;
        master_done_count++;
      end
      // A slave reset of any length discards the response that it finds.
      outstanding_reads = 0;
      outstanding_writes = 0;
      master_drive_idle();
      s_axi_rready = reset_ready;
      s_axi_bready = reset_ready;
      return;
    end
    if (master_state == 0) begin
      if (master_queue.size() == 0 || master_queue[0].issue_edge > next_edge)
        return;
      master_request = master_queue.pop_front();
      master_state = 1;
      master_read_done = master_request.write && !master_request.both;
      master_write_done = !master_request.write && !master_request.both;
      master_read_accepted = master_read_done;
      master_write_accepted = master_write_done;
      master_delay = master_request.ready_delay;
      result_lost = 0;
      result_read_first = 0;
      if (!master_read_done) begin
        s_axi_arvalid = 1'b1;
        s_axi_araddr = master_request.address;
      end
      if (!master_write_done) begin
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = master_request.both ? master_request.write_address : master_request.address;
        s_axi_wvalid = 1'b1;
        s_axi_wdata = master_request.data;
        s_axi_wstrb = master_request.strobe;
      end
    end else begin
      // A transfer that the last edge accepted drops its valid now.
      if (master_read_accepted && s_axi_arvalid)
        s_axi_arvalid = 1'b0;
      if (master_write_accepted && s_axi_awvalid) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end
      if (master_delay > 0)
        master_delay--;
    end
    s_axi_rready = master_delay == 0;
    s_axi_bready = master_delay == 0;

    // HANDSHAKES AT THE NEXT EDGE
    if (s_axi_arvalid && s_axi_arready === 1'b1) begin
      master_read_accepted = 1;
      result_read_accept = next_edge;
      if (!master_write_accepted)
        result_read_first = 1;
      outstanding_reads++;
    end
    if (s_axi_awvalid && s_axi_wvalid && s_axi_awready === 1'b1 && s_axi_wready === 1'b1) begin
      master_write_accepted = 1;
      result_write_accept = next_edge;
      outstanding_writes++;
      write_accepted(master_request.both ? master_request.write_address : master_request.address,
                     master_request.data, master_request.strobe, next_edge);
    end
    if (s_axi_rvalid === 1'b1 && s_axi_rready && outstanding_reads > 0) begin
      outstanding_reads--;
      master_read_done = 1;
      result_data = s_axi_rdata;
      result_read_response = s_axi_rresp;
    end
    if (s_axi_bvalid === 1'b1 && s_axi_bready && outstanding_writes > 0) begin
      outstanding_writes--;
      master_write_done = 1;
      result_write_response = s_axi_bresp;
    end
    if (master_read_done && master_write_done && master_state != 0) begin
      master_state = 0;
      result_done_edge = next_edge;
      master_done_count++;
    end
  endfunction

  // PER-CYCLE WORK
  always @(negedge clk_core) begin
    int now;
    now = cycle;
    if (first_reset_done && now == core_fall + CORE_RESET_STAGES)
      core_reset_models(now);
    if (first_reset_done && now == core_rise + CORE_RESET_STAGES - 1)
      for (int index = 0; index < 16; index++)
        tracker[index].restart(core_rise + CORE_RESET_STAGES, core_rise + CORE_RESET_STAGES + 6,
                               straight_source(index));
    receive_step(now);
    transmit_step(now);
    watch_step(now);
    axi_monitor(now);
    sequencer_check(now);
    status_check(now);
    record_events(now);
    check_deferred(now);
    drive_sources(now);
    master_step(now);
    -> cycle_done;
  end

  task automatic next_cycle();
    @(cycle_done);
  endtask

  task automatic wait_cycles(int count);
    repeat (count)
      @(cycle_done);
  endtask

  // CORE RESET
  function automatic void core_reset_models(int now);
    reset_configuration();
    reset_views();
    for (int index = 0; index < 16; index++)
      tracker[index].active = 0;
    status_value = '0;
    for (int bit_index = 0; bit_index < 5; bit_index++)
      status_settle[bit_index] = core_rise + CORE_RESET_STAGES + SETTLE;
    if (now != core_fall + CORE_RESET_STAGES)
      fail("core reset bookkeeping out of step");
  endfunction

  // Drives rst_core_n low so that the first edge sampling it is of the given parity.
  task automatic core_reset(int low_cycles, int fall_parity);
    while (((cycle + 1) % 2) != fall_parity)
      next_cycle();
    rst_core_n = 1'b0;
    core_fall = cycle + 1;
    core_rise = core_fall + 1000000;
    wait_cycles(low_cycles);
    rst_core_n = 1'b1;
    core_rise = cycle + 1;
  endtask

  // Drives rst_axi_n low for some clk_axi cycles, sampled first at an axi edge.
  task automatic axi_reset(int low_edges);
    while (!axi_edge(cycle + 1))
      next_cycle();
    rst_axi_n = 1'b0;
    axi_fall = cycle + 1;
    axi_rise = axi_fall + 1000000;
    wait_cycles(2 * low_edges);
    while (!axi_edge(cycle + 1))
      next_cycle();
    rst_axi_n = 1'b1;
    axi_rise = cycle + 1;
  endtask

  // REGISTER EFFECTS
  function automatic logic [31:0] merge_strobe(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] value;
    value = old_value;
    for (int index = 0; index < 4; index++)
      if (strobe[index])
        value[8*index +: 8] = data[8*index +: 8];
    return value;
  endfunction

  function automatic bit decode_lane(logic [15:0] address, output int output_index, output int register_index);
    int quad;
    int lane;
    output_index = -1;
    register_index = -1;
    if (address < 16'h4000 || address >= 16'h6000)
      return 0;
    quad = (address - 16'h4000) / 16'h800;
    lane = ((address - 16'h4000) % 16'h800) / 16'h100;
    register_index = ((address % 16'h100) / 4);
    output_index = quad * 4 + lane;
    if (lane == 4)
      output_index = 16 + quad;
    return lane <= 4;
  endfunction

  function automatic int register_view(int register_index);
    case (register_index)
      8: return VIEW_RX;
      9: return VIEW_CODE;
      10: return VIEW_DISPARITY;
      11: return COUNT_TX;
      12: return COUNT_INSERTED;
      13: return COUNT_DELETED;
      default: return COUNT_DISCARDED;
    endcase
  endfunction

  // Whether an address maps to a register.
  function automatic bit mapped(logic [15:0] address);
    int output_index;
    int register_index;
    address = {address[15:2], 2'b00};
    if (address <= 16'h0008)
      return 1;
    if (address >= 16'h0100 && address < 16'h0180)
      return 1;
    if (address == 16'h0200 || address == 16'h0204 || address == 16'h0210 || address == 16'h0214)
      return 1;
    if (address >= 16'h1000 && address < 16'h2000)
      return 1;
    if (!decode_lane(address, output_index, register_index))
      return 0;
    if (output_index >= 16)
      return register_index < 4;
    return register_index < 4 || (register_index >= 8 && register_index <= 14);
  endfunction

  function automatic bit memory_write_rejected(logic [15:0] address);
    return address >= 16'h1000 && address < 16'h2000 && busy_model[address >= 16'h1800];
  endfunction

  // Effects that must be known from the moment the slave takes a write.
  function automatic void write_accepted(logic [15:0] address, logic [31:0] data, logic [3:0] strobe,
                                         int edge_index);
    int output_index;
    int register_index;
    address = {address[15:2], 2'b00};
    if (!core_live(edge_index + 6) || strobe == 4'h0)
      return;
    if (address >= 16'h0100 && address < 16'h0140) begin
      logic [31:0] value;
      output_index = (address - 16'h0100) / 4;
      value = merge_strobe({27'h0, select_enable[output_index], 4'(select_source[output_index])}, data,
                           strobe);
      select_enable[output_index] = value[4];
      select_source[output_index] = value[3:0];
      tracker[output_index].set_select(value[4], value[3:0], edge_index - TX_DELAY + WRITE_WINDOW);
    end
    if (address >= 16'h0140 && address < 16'h0180)
      open_clear((address - 16'h0140) / 4, COUNT_OVERFLOW, edge_index);
    if (decode_lane(address, output_index, register_index) && output_index < 16) begin
      if (register_index >= 8 && register_index <= 14)
        open_clear(output_index, register_view(register_index), edge_index);
      if (register_index == 3 && strobe[0]) begin
        if (data[1])
          open_clear(output_index, VIEW_CODE_STICKY, edge_index);
        if (data[2])
          open_clear(output_index, VIEW_DISPARITY_STICKY, edge_index);
        if (data[3])
          open_clear(output_index, VIEW_DISCARD_STICKY, edge_index);
      end
      if (register_index == 2) begin
        logic [31:0] value;
        value = merge_strobe(lane_elastic[output_index], data, strobe) & 32'h1F1F;
        lane_elastic[output_index] = value;
        tracker[output_index].set_marks(value[4:0], value[12:8], edge_index + WRITE_WINDOW);
      end
      if (register_index == 1) begin
        logic [31:0] value;
        value = merge_strobe(lane_pace[output_index], data, strobe) & 32'h1F1F;
        lane_pace[output_index] = value;
        tracker[output_index].set_pace(value[4:0], value[12:8], edge_index + WRITE_WINDOW);
      end
      if (register_index == 0) begin
        logic [31:0] value;
        value = merge_strobe(lane_ctrl[output_index], data, strobe) & 32'h1FF;
        if (value[8] != lane_ctrl[output_index][8])
          tracker[output_index].set_lane_drop(value[8], edge_index + WRITE_WINDOW);
      end
    end
    if (memory_write_rejected(address))
      status_event(4, edge_index);
    if (address == 16'h0008) begin
      irq_enable = merge_strobe({27'h0, irq_enable}, data, strobe) & 5'h1F;
    end
    if ((address == 16'h0200 || address == 16'h0210) && strobe[0])
      sequencer_control(address == 16'h0210, merge_strobe({16'h0, start_entry[address == 16'h0210], 8'h0},
                                                          data, strobe), edge_index);
    if (address == 16'h0004 && strobe[0])
      for (int bit_index = 0; bit_index < 5; bit_index++)
        if (data[bit_index]) begin
          status_value[bit_index] = 1'b0;
          status_settle[bit_index] = edge_index + WRITE_WINDOW;
        end
  endfunction

  // Effects applied once the write is answered; the bench makes them only on quiet lanes.
  function automatic void write_answered(logic [15:0] address, logic [31:0] data, logic [3:0] strobe);
    int output_index;
    int register_index;
    address = {address[15:2], 2'b00};
    if (strobe == 4'h0)
      return;
    if (address >= 16'h0140 && address < 16'h0180)
      answer_clear((address - 16'h0140) / 4, COUNT_OVERFLOW);
    if (address >= 16'h1000 && address < 16'h2000 && !memory_write_rejected(address)) begin
      int link;
      int entry;
      link = address >= 16'h1800;
      entry = (address % 16'h800) / 8;
      if (!address[2]) begin
        staging[link] = merge_strobe(staging[link], data, strobe);
        staging_known[link] = strobe == 4'hF || staging_known[link];
      end else begin
        sequence_memory[link][entry] = {merge_strobe(sequence_memory[link][entry][63:32], data, strobe),
                                        staging[link]};
        sequence_known[link][entry] = staging_known[link] && (strobe == 4'hF || sequence_known[link][entry]);
      end
    end
    if (!decode_lane(address, output_index, register_index))
      return;
    if (output_index >= 16) begin
      if (register_index < 4)
        frames[output_index - 16][register_index] = merge_strobe(frames[output_index - 16][register_index],
                                                                 data, strobe);
      return;
    end
    case (register_index)
      0: begin
        logic [31:0] value;
        value = merge_strobe(lane_ctrl[output_index], data, strobe) & 32'h1FF;
        lane_ctrl[output_index] = value;
        receive[output_index].set_delay(value[7:0]);
      end
      3: begin
        answer_clear(output_index, VIEW_CODE_STICKY);
        answer_clear(output_index, VIEW_DISPARITY_STICKY);
        answer_clear(output_index, VIEW_DISCARD_STICKY);
      end
      8, 9, 10, 11, 12, 13, 14:
        answer_clear(output_index, register_view(register_index));
      default: ;
    endcase
  endfunction

  // SEQUENCER
  function automatic void sequencer_control(int link, logic [31:0] value, int edge_index);
    bit busy;
    busy = busy_model[link] || status_seq_busy[link] === 1'b1;
    // An abort also cancels the link's queues when idle, and busy stays high until every lane has the cancel.
    if (value[1]) begin
      if (busy_model[link]) begin
        busy_aborted[link] = 1;
        status_unknown[2 + link] = 1;
      end else begin
        busy_fell[link] = edge_index + CANCEL_WINDOW;
      end
      start_entry[link] = value[15:8];
      return;
    end
    if (!value[0]) begin
      if (!busy)
        start_entry[link] = value[15:8];
      return;
    end
    if (busy)
      return;
    start_entry[link] = value[15:8];
    busy_model[link] = 1;
    busy_seen[link] = 0;
    busy_aborted[link] = 0;
    busy_since[link] = edge_index;
    busy_deadline[link] = edge_index + sequence_deadline[link];
    busy_earliest_end[link] = edge_index;
    for (int position = 0; position < 256; position++) begin
      int entry_index;
      logic [63:0] entry;
      entry_index = (int'(start_entry[link]) + position) % 256;
      entry = sequence_memory[link][entry_index];
      if (!sequence_known[link][entry_index])
        fail($sformatf("sequence %0d started over unwritten entry %0d", link, entry_index));
      if (position >= sequence_limit[link])
        break;
      for (int lane = 0; lane < 8; lane++)
        if (entry[33 + lane]) begin
          int output_index;
          output_index = (lane / 4) * 8 + link * 4 + lane % 4;
          tracker[output_index].entries.add(entry | (64'(entry[45]) << 44), edge_index + ENTRY_LATENCY + position);
        end
      busy_earliest_end[link] = edge_index + ENTRY_LATENCY + position;
      last_entry[link] = 8'(entry_index);
      if (entry[45])
        break;
    end
  endfunction

  // AXI TRANSFERS
  task automatic axi_transfer(bit write, logic [15:0] address, logic [31:0] data, logic [3:0] strobe,
                              output logic [31:0] read_data, output logic [1:0] response,
                              input int ready_delay = 0, input int issue_edge = 0);
    request_t request;
    int done;
    request.write = write;
    request.both = 0;
    request.address = address;
    request.write_address = address;
    request.data = data;
    request.strobe = strobe;
    request.ready_delay = ready_delay;
    request.issue_edge = issue_edge;
    done = master_done_count;
    master_queue.push_back(request);
    while (master_done_count == done)
      next_cycle();
    read_data = result_data;
    response = write ? result_write_response : result_read_response;
    if (result_lost)
      response = 2'bxx;
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF,
                           input int ready_delay = 0, input int issue_edge = 0);
    logic [31:0] unused;
    logic [1:0] response;
    logic [1:0] expected;
    bit rejected;
    rejected = memory_write_rejected(address);
    expected = (!mapped(address) || rejected) ? 2'b10 : 2'b00;
    axi_transfer(1, address, data, strobe, unused, response, ready_delay, issue_edge);
    if (response !== expected)
      fail($sformatf("write %h: response %b, expected %b", address, response, expected));
    if (expected == 2'b00)
      write_answered(address, data, strobe);
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    axi_transfer(0, address, 32'h0, 4'h0, data, response, $urandom_range(0, 2));
  endtask

  // Expected read value: checked bits and value, or a counter to match against the models.
  function automatic void expect_register(logic [15:0] address, int first, output logic [31:0] value, output logic [31:0] mask,
                                          output int counter_output, output int counter);
    int output_index;
    int register_index;
    value = '0;
    mask = '1;
    counter_output = -1;
    counter = -1;
    address = {address[15:2], 2'b00};
    if (!mapped(address))
      return;
    case (address)
      16'h0000: value = ID_VALUE;
      16'h0004: begin
        value = {27'h0, status_value};
        for (int bit_index = 0; bit_index < 5; bit_index++)
          if (!status_settled(bit_index, first))
            mask[bit_index] = 1'b0;
      end
      16'h0008: value = {27'h0, irq_enable};
      16'h0200, 16'h0210: value = {16'h0, start_entry[address == 16'h0210], 8'h0};
      16'h0204, 16'h0214: begin
        int link;
        link = address == 16'h0214;
        value = {16'h0, last_entry[link], 7'h0, busy_model[link]};
        if (busy_model[link] || busy_aborted[link])
          mask = 32'hFFFF_00FE;
        if (busy_model[link] || busy_fell[link] + SETTLE >= first || busy_since[link] + SETTLE >= first)
          mask[0] = 1'b0;
      end
      default: ;
    endcase
    if (address >= 16'h0100 && address < 16'h0140) begin
      output_index = (address - 16'h0100) / 4;
      value = {27'h0, select_enable[output_index], 4'(select_source[output_index])};
    end
    if (address >= 16'h0140 && address < 16'h0180) begin
      counter_output = (address - 16'h0140) / 4;
      counter = COUNT_OVERFLOW;
      mask = '0;
    end
    if (address >= 16'h1000 && address < 16'h2000) begin
      int link;
      int entry;
      link = address >= 16'h1800;
      entry = (address % 16'h800) / 8;
      value = address[2] ? sequence_memory[link][entry][63:32] : sequence_memory[link][entry][31:0];
      if (!sequence_known[link][entry])
        mask = '0;
    end
    if (!decode_lane(address, output_index, register_index))
      return;
    if (output_index >= 16) begin
      value = frames[output_index - 16][register_index];
      return;
    end
    case (register_index)
      0: value = lane_ctrl[output_index];
      1: value = lane_pace[output_index];
      2: value = lane_elastic[output_index];
      3: begin
        value = {31'h0, receive[output_index].aligned()};
        counter_output = output_index;
        counter = VIEW_DISCARD_STICKY;
        mask = 32'hFFFF_FFF1;
      end
      8, 9, 10, 11, 12, 13, 14: begin
        counter_output = output_index;
        counter = register_view(register_index);
        mask = '0;
      end
      default: ;
    endcase
  endfunction

  // Reads a register and compares it with the models.
  task automatic check_read(logic [15:0] address);
    logic [31:0] data;
    logic [1:0] response;
    logic [31:0] value;
    logic [31:0] mask;
    int counter_output;
    int counter;
    int first;
    first = cycle;
    reg_read(address, data, response);
    expect_register(address, first, value, mask, counter_output, counter);
    if (response !== (mapped(address) ? 2'b00 : 2'b10)) begin
      fail($sformatf("read %h: response %b", address, response));
      return;
    end
    if (((data ^ value) & mask) != 0)
      fail($sformatf("read %h: %h, expected %h (mask %h)", address, data, value, mask));
    if (counter < 0)
      return;

    // Counters and sticky bits are judged once the history covers the read.
    if (counter == VIEW_DISCARD_STICKY) begin
      for (int view = VIEW_DISCARD_STICKY; view <= VIEW_DISPARITY_STICKY; view++) begin
        int bit_index;
        bit_index = view == VIEW_DISCARD_STICKY ? 3 : (view == VIEW_CODE_STICKY ? 1 : 2);
        defer_view(address, counter_output, view, data[bit_index]);
      end
    end else begin
      defer_view(address, counter_output, counter, data);
    end
  endtask

  function automatic void defer_view(logic [15:0] address, int lane, int view, longint seen);
    deferred_t check;
    check.address = address;
    check.lane = lane;
    check.view = view;
    check.seen = seen;
    check.from_edge = result_read_accept - 12;
    check.to_edge = result_done_edge + 7;
    check.base_low = base_low[lane][view];
    check.base_high = base_high[lane][view];
    check.clearing = clear_to[lane][view] >= 0;
    deferred.push_back(check);
  endfunction

  function automatic void check_deferred(int now);
    while (deferred.size() > 0 && deferred[0].to_edge < now) begin
      deferred_t check;
      longint low;
      longint high;
      check = deferred.pop_front();
      view_range(check, low, high);
      if (check.seen < low || check.seen > high)
        fail($sformatf("read %h: view %0d of lane %0d is %0d, expected %0d to %0d", check.address, check.view,
                       check.lane, check.seen, low, high));
    end
  endfunction

  // TRAFFIC SETUP
  function automatic void source_frames(int lane, int numerator, int denominator);
    source[lane].pace(numerator, denominator);
    source[lane].start_frames();
  endfunction

  task automatic configure_output(int output_index, int source_lane, int numerator, int denominator,
                                  int low = 0, int high = 8);
    reg_write(16'h0100 + 16'(4 * output_index), 32'h10 | source_lane);
    reg_write(lane_address(output_index, 2), {19'h0, 5'(high), 3'h0, 5'(low)});
    reg_write(lane_address(output_index, 1), {19'h0, 5'(denominator), 3'h0, 5'(numerator)});
  endtask

  // Every granted word leaves before the counters are read, so that no drop goes unseen.
  task automatic stop_sources();
    for (int lane = 0; lane < 16; lane++)
      source[lane].mode = 0;
    wait_cycles(200);
  endtask

  // Stops every slot so that the transmit counters hold still, then reads all lane counters.
  task automatic check_counters(int first_output = 0, int last_output = 15);
    stop_sources();
    for (int index = first_output; index <= last_output; index++)
      reg_write(lane_address(index, 1), 32'h0100);
    wait_cycles(WRITE_WINDOW + 10);
    for (int index = first_output; index <= last_output; index++) begin
      for (int register_index = 8; register_index <= 14; register_index++)
        check_read(lane_address(index, register_index));
      check_read(lane_address(index, 3));
      check_read(16'h0140 + 16'(4 * index));
    end
  endtask

  // Clears every counter while nothing counts, so that each clear must act on its own, then reads them.
  task automatic clear_counters();
    for (int index = 0; index < 16; index++) begin
      for (int register_index = 8; register_index <= 14; register_index++)
        reg_write(lane_address(index, register_index), 32'h0);
      reg_write(16'h0140 + 16'(4 * index), 32'h0);
    end
    wait_cycles(WRITE_WINDOW);
    for (int index = 0; index < 16; index++) begin
      for (int register_index = 8; register_index <= 14; register_index++)
        check_read(lane_address(index, register_index));
      check_read(16'h0140 + 16'(4 * index));
    end
  endtask

  task automatic wait_entries_done(int limit);
    for (int count = 0; count < limit; count++) begin
      bit pending;
      pending = 0;
      for (int index = 0; index < 16; index++)
        if (tracker[index].active && tracker[index].pending_entries() != 0)
          pending = 1;
      if (!pending)
        break;
      next_cycle();
    end
  endtask

  function automatic void check_entries_done();
    for (int index = 0; index < 16; index++)
      if (tracker[index].active && tracker[index].pending_entries() != 0)
        fail($sformatf("output %0d: %0d sequence entries never executed", index,
                       tracker[index].pending_entries()));
  endfunction

  // SEQUENCES
  task automatic write_entry(int link, int entry_index, logic [63:0] entry);
    logic [15:0] base;
    base = 16'h1000 + 16'(16'h800 * link) + 16'(8 * entry_index);
    reg_write(base, entry[31:0]);
    reg_write(base + 16'h4, entry[63:32]);
  endtask

  task automatic start_sequence(int link, int first_entry, int limit = 256, int deadline = 600);
    sequence_limit[link] = limit;
    sequence_deadline[link] = deadline;
    reg_write(16'h0200 + 16'(16'h10 * link), {16'h0, 8'(first_entry), 8'h01});
  endtask

  task automatic wait_sequence(int link);
    int limit;
    limit = cycle + 20000;
    while (busy_model[link] && cycle < limit)
      next_cycle();
  endtask

  // TESTS
  task automatic test_workload();
    int window;
    int start_edge;
    longint first_count [16];
    real worst;
    for (int lane = 0; lane < 16; lane++)
      reg_write(lane_address(lane, 0), 32'(skew));
    for (int index = 0; index < 16; index++)
      configure_output(index, (5 * index + 3) % 16, 1, 1);
    wait_cycles(WRITE_WINDOW);
    for (int lane = 0; lane < 16; lane++) begin
      source_frames(lane, 1, 1);
      source[lane].frame_min = 6;
      source[lane].frame_max = 40;
      source[lane].idle_min = 1;
      source[lane].idle_max = 5;
    end
    wait_cycles(skew + 200);

    // Measuring window
    window = 2400;
    start_edge = cycle;
    for (int index = 0; index < 16; index++)
      first_count[index] = tracker[index].stream_words;
    for (int chunk = 0; chunk < window / 200; chunk++) begin
      wait_cycles(200);
      check_read(lane_address(chunk % 16, 8));
    end
    worst = 2.0;
    for (int index = 0; index < 16; index++) begin
      real rate;
      rate = real'(tracker[index].stream_words - first_count[index]) / real'(cycle - start_edge);
      if (rate < worst)
        worst = rate;
    end
    $display("FIGURE stream_dwords_per_cycle %0.4f", worst);
    if (worst < 1.0)
      fail($sformatf("stream rate %0.4f below one dword per cycle", worst));

    // Every output from every stream, and disabled, with the traffic flowing
    for (int turn = 1; turn <= 17; turn++)
      for (int index = 0; index < 16; index++)
        reg_write(16'h0100 + 16'(4 * index), (turn == 17 ? 32'h00 : 32'h10) | ((index + turn) % 16));
    wait_cycles(40);
    check_counters();
  endtask

  task automatic test_latency();
    int group_numerator [16];
    int group_denominator [16];
    int worst;
    int worst_group [3];
    for (int index = 0; index < 16; index++) begin
      int group;
      int source_lane;
      group = index < 6 ? 0 : (index < 12 ? 1 : 2);
      group_numerator[index] = group == 2 ? 1 : 3;
      group_denominator[index] = group == 0 ? 10 : (group == 1 ? 20 : 1);
      if (group == 0)
        source_lane = (index + 1) % 6;
      else if (group == 1)
        source_lane = 6 + (index - 6 + 1) % 6;
      else
        source_lane = 12 + (index - 12 + 1) % 4;
      configure_output(index, source_lane, group_numerator[index], group_denominator[index]);
    end
    wait_cycles(WRITE_WINDOW);
    for (int lane = 0; lane < 16; lane++) begin
      int output_index;
      output_index = -1;
      for (int index = 0; index < 16; index++)
        if (select_source[index] == lane)
          output_index = index;
      source_frames(lane, group_numerator[output_index], group_denominator[output_index]);
    end
    wait_cycles(100);
    for (int index = 0; index < 16; index++) begin
      tracker[index].measure_latency = 1;
      tracker[index].worst_latency = 0;
    end
    for (int phase = 0; phase < 20; phase++) begin
      wait_cycles(70);
      for (int lane = 0; lane < 16; lane++)
        source[lane].hold = 1;
    end
    worst = 0;
    worst_group = '{0, 0, 0};
    for (int index = 0; index < 16; index++) begin
      int group;
      group = index < 6 ? 0 : (index < 12 ? 1 : 2);
      if (tracker[index].worst_latency > worst_group[group])
        worst_group[group] = tracker[index].worst_latency;
      if (tracker[index].worst_latency > worst)
        worst = tracker[index].worst_latency;
    end
    $display("latency: %0d cycles at 3/10, %0d at 3/20, %0d at 1/1", worst_group[0], worst_group[1],
             worst_group[2]);
    $display("FIGURE rx_tx_latency_cycles %0d", worst);
    if (worst_group[2] != 15)
      fail($sformatf("latency %0d at one dword per cycle, not the fixed pipeline of 15", worst_group[2]));
    if (worst_group[0] > 19 || worst_group[1] > 22)
      fail("latency above the bound");
    check_counters();
  endtask

  // Even outputs at 12 Gb/s, odd ones at one dword per cycle with pauses between frames. A low high mark
  // lets ALIGN deletion bring the fill down after a run, or a run of twelve would never find room again.
  task automatic mixed_traffic(int frame_min, int frame_max);
    for (int index = 0; index < 16; index++)
      configure_output(index, straight_source(index), index % 2 == 0 ? 3 : 1, index % 2 == 0 ? 10 : 1, 0, 3);
    wait_cycles(WRITE_WINDOW);
    for (int lane = 0; lane < 16; lane++) begin
      bit paced;
      paced = straight_source(lane) % 2 == 0;
      source_frames(lane, paced ? 3 : 1, paced ? 10 : 1);
      source[lane].frame_min = frame_min;
      source[lane].frame_max = frame_max;
      source[lane].idle_min = 6;
      source[lane].idle_max = 12;
      source[lane].idle_data_percent = 10;
      source[lane].pause_between_frames = paced ? 0 : 6;
    end
    wait_cycles(60);
  endtask

  task automatic test_inject();
    int index;
    mixed_traffic(16, 30);

    // Primitive triple, a whole frame, a single word, and a run of fourteen played as twelve and two
    for (int link = 0; link < 2; link++) begin
      logic [31:0] sof;
      logic [31:0] eof;
      sof = link == 0 ? SOF_SAS_RESET : SOF_SATA_RESET;
      eof = link == 0 ? EOF_SAS_RESET : EOF_SATA_RESET;
      index = 0;
      for (int count = 0; count < 3; count++) begin
        write_entry(link, index, make_entry(OP_INSERT, HARD_RESET, 1'b1, 8'hFF, count == 2));
        index++;
      end
      write_entry(link, index, make_entry(OP_INSERT, sof, 1'b1, 8'hFF));
      index++;
      for (int count = 0; count < 8; count++) begin
        write_entry(link, index, make_entry(OP_INSERT, 32'h1000_0000 * (link + 1) + count, 1'b0, 8'hFF));
        index++;
      end
      write_entry(link, index, make_entry(OP_INSERT, eof, 1'b1, 8'hFF, 1'b1));
      index++;
      write_entry(link, index, make_entry(OP_INSERT, HARD_RESET ^ 32'h00FF_0000, 1'b1, 8'hA5, 1'b1));
      index++;
      write_entry(link, index, make_entry(OP_INSERT, HARD_RESET ^ 32'h00FE_0000, 1'b1, 8'h5A, 1'b1));
      index++;
      for (int count = 0; count < 14; count++) begin
        write_entry(link, index, make_entry(OP_INSERT, HARD_RESET ^ 32'(count << 16), 1'b1, 8'hFF, 1'b0,
                                            count == 13));
        index++;
      end
      start_sequence(link, 0, 256, 3000);
    end
    wait_cycles(2500);
    check_entries_done();

    // Runs of every length up to twelve, each a sequence of its own that is sent before the run can
    // play, so that the run must start at the first gap between frames with room
    for (int link = 0; link < 2; link++) begin
      index = 100;
      for (int length = 1; length <= 12; length++)
        for (int count = 0; count < length; count++) begin
          write_entry(link, index, make_entry(OP_INSERT, HARD_RESET ^ 32'(length << 20) ^ 32'(count << 8),
                                              1'b1, 8'hFF, 1'b0, count == length - 1));
          index++;
        end
    end
    run_each_length();

    // The same runs into lanes with no traffic, where each plays as soon as it is complete
    for (int lane = 0; lane < 16; lane++)
      source[lane].finish = 1;
    wait_cycles(300);
    run_each_length();
    run_before_other_entry();
    run_over_stale_entries();
    check_read(16'h0004);
    check_read(16'h0204);
    check_read(16'h0214);
    reg_write(16'h0004, 32'h0C);
    wait_cycles(SETTLE);
    check_read(16'h0004);
    check_counters();

    // Cases beyond the scoreboard's model, decoded at a_host lane 0
    open_run_at_end();
    abort_in_frame();
    inserted_frame_held();
    inserted_frame_split();
    abort_before_run_sof();
    abort_during_cancel(0);
    abort_during_cancel(1);
  endtask

  task automatic run_each_length();
    for (int length = 1; length <= 12; length++) begin
      for (int link = 0; link < 2; link++)
        start_sequence(link, 100 + (length - 1) * length / 2, 256, 1500);
      wait_sequence(0);
      wait_sequence(1);
      wait_entries_done(800);
    end
    check_entries_done();
  endtask

  // Runs of every length up to eleven, each the tail of eleven inserts and closed by the NOP after them,
  // which has no run end. A one-word run ends each sequence, and the NOP's dword must never be sent.
  task automatic run_before_other_entry();
    for (int link = 0; link < 2; link++) begin
      for (int count = 0; count < 11; count++)
        write_entry(link, count, make_entry(OP_INSERT, HARD_RESET ^ 32'(count << 20), 1'b1, 8'hFF));
      write_entry(link, 11, make_entry(OP_NOP, 32'h4E4F_5000, 1'b0, 8'hFF));
      write_entry(link, 12, make_entry(OP_INSERT, HARD_RESET ^ 32'h00FF_FF00, 1'b1, 8'hFF, 1'b0, 1'b1));
    end
    for (int length = 0; length <= 11; length++) begin
      for (int link = 0; link < 2; link++)
        start_sequence(link, 11 - length, 256, 1500);
      wait_sequence(0);
      wait_sequence(1);
      wait_entries_done(800);
    end
    check_entries_done();
  endtask

  // Eleven NOPs over the run of eleven that run_each_length left, then its run of twelve, so that the
  // queue positions past the run's arrived part hold stale non-insert entries while it fills.
  task automatic run_over_stale_entries();
    for (int link = 0; link < 2; link++) begin
      for (int count = 0; count < 11; count++)
        write_entry(link, 155 + count, make_entry(OP_NOP, 32'h0, 1'b0, 8'hFF));
      start_sequence(link, 155, 256, 1500);
    end
    wait_sequence(0);
    wait_sequence(1);
    wait_entries_done(800);
    check_entries_done();
  endtask

  // CASES DECODED AT A_HOST LANE 0
  // Each case starts from a core reset, which sets every register to its reset value and clears what a
  // failing case left in a queue or a sequencer. Output 0 takes a_target lane 0's stream, and its
  // scoreboard is switched off.
  task automatic begin_watched_case();
    core_reset(2, 0);
    watch_decoder.reset();
    wait_cycles(CORE_RESET_STAGES + 12);
    tracker[0].active = 0;
    watch_word.delete();
    watch_edge.delete();
    watch_idle_edge = -1;
    watch_output = 0;
  endtask

  function automatic int watch_find(logic [31:0] dword, logic primitive_flag, int from);
    for (int index = from; index < watch_word.size(); index++)
      if (watch_word[index].dword == dword && watch_word[index].primitive_flag == primitive_flag)
        return index;
    return -1;
  endfunction

  function automatic string watch_list(int from, int count);
    string text;
    text = "";
    for (int index = from; index < watch_word.size() && index < from + count; index++) begin
      text = {text, $sformatf(" %h", watch_word[index].dword)};
      if (watch_word[index].primitive_flag)
        text = {text, "(K)"};
    end
    return text == "" ? " only ALIGNs" : text;
  endfunction

  // Index of the first such dword sent from the given index on, or -1 once the limit has passed.
  task automatic wait_watch(logic [31:0] dword, logic primitive_flag, int from, int limit, output int index);
    int stop;
    stop = cycle + limit;
    index = watch_find(dword, primitive_flag, from);
    while (index < 0 && cycle < stop) begin
      next_cycle();
      index = watch_find(dword, primitive_flag, from);
    end
  endtask

  task automatic case_write(string name, logic [15:0] address, logic [31:0] data, output bit written);
    logic [31:0] unused;
    logic [1:0] response;
    axi_transfer(1, address, data, 4'hF, unused, response);
    written = response === 2'b00;
    if (written)
      write_answered(address, data, 4'hF);
    else
      fail($sformatf("case %s: write of %h to %h answered %b", name, data, address, response));
  endtask

  task automatic case_read(string name, logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    reg_read(address, data, response);
    if (response !== 2'b00)
      fail($sformatf("case %s: read of %h answered %b", name, address, response));
  endtask

  // A sequence that ends while lane 0 holds an insert without run end and nothing behind it
  task automatic open_run_at_end();
    string name;
    int start_edge;
    int index;
    int count;
    logic [31:0] data;
    name = "open_run_at_end";
    begin_watched_case();
    write_entry(0, 0, 64'h0000_0002_1234_5678);
    write_entry(0, 1, 64'h0000_2E04_0000_0000);
    start_sequence(0, 0);
    start_edge = result_write_accept;
    wait_watch(32'h1234_5678, 1'b0, 0, 400, index);
    if (index < 0)
      fail($sformatf("case %s: a_host lane 0 sent%s in the 400 cycles after the start at edge %0d, not the inserted dword 12345678",
                     name, watch_list(0, 8), start_edge));
    else
      $display("case %s: 12345678 sent %0d cycles after the start", name, watch_edge[index] - start_edge);
    wait_cycles(200);
    count = 0;
    foreach (watch_word[position])
      if (watch_word[position].dword == 32'h1234_5678 && !watch_word[position].primitive_flag)
        count++;
    if (count > 1)
      fail($sformatf("case %s: the inserted dword 12345678 sent %0d times", name, count));
    case_read(name, 16'h0204, data);
    if (data[0] !== 1'b0 || data[15:8] !== 8'd1)
      fail($sformatf("case %s: SEQ_A_STATUS %h, expected idle after entry 1", name, data));
    case_read(name, 16'h0004, data);
    if (data[2] !== 1'b1)
      fail($sformatf("case %s: STATUS %h, seq_a_done not set", name, data));
  endtask

  // Fourteen inserts held behind a frame that the stream never ends, then an abort
  task automatic abort_in_frame();
    string name;
    int sof_index;
    int abort_edge;
    int start_edge;
    int count;
    bit written;
    logic [31:0] data;
    logic [63:0] drop;
    name = "abort_in_frame";
    begin_watched_case();
    for (int entry = 0; entry < 13; entry++)
      write_entry(0, entry, 64'h0000_0002_1111_0000 + 64'(entry));
    write_entry(0, 13, 64'h0000_1002_1111_000D);
    write_entry(0, 14, 64'h0000_2FFE_0000_0000);

    // Stream stops inside a frame
    source[8].pace(3, 10);
    source[8].mode = 1;
    for (int position = 0; position < 4; position++)
      source[8].send(ALIGN_DWORD, 1'b1);
    source[8].send(SOF_SAS_RESET, 1'b1);
    for (int position = 0; position < 6; position++)
      source[8].send(32'h5354_0000 + 32'(position), 1'b0);
    wait_watch(SOF_SAS_RESET, 1'b1, 0, 300, sof_index);
    wait_cycles(100);
    if (sof_index < 0 || watch_word.size() != sof_index + 7)
      fail($sformatf("case %s: a_host lane 0 sent%s, not the stream's SOF and six dwords", name, watch_list(0, 12)));

    // Sequence held, then aborted
    start_sequence(0, 0, 256, 6000);
    wait_cycles(3000);
    if (status_seq_busy[0] !== 1'b1)
      fail($sformatf("case %s: the sequence was not held before the abort", name));
    reg_write(16'h0200, 32'h2);
    abort_edge = result_write_accept;
    while (status_seq_busy[0] !== 1'b0 && cycle < abort_edge + 200)
      next_cycle();
    if (status_seq_busy[0] !== 1'b0)
      fail($sformatf("case %s: status_seq_busy[0] still high 200 cycles after the abort was accepted at edge %0d",
                     name, abort_edge));
    else
      $display("case %s: status_seq_busy[0] low %0d cycles after the abort", name, cycle - abort_edge);
    case_read(name, 16'h0204, data);
    if (data[0] !== 1'b0)
      fail($sformatf("case %s: SEQ_A_STATUS %h after the abort, busy", name, data));
    case_read(name, 16'h0004, data);
    if (data[2] !== 1'b0)
      fail($sformatf("case %s: STATUS %h after the abort, seq_a_done set", name, data));

    // Memory open again, and a lane drop not held behind the aborted entries
    drop = make_entry(OP_LANE_DROP, 32'h0, 1'b0, 8'h01, 1'b0, 1'b1, 16'd40);
    case_write(name, 16'h1000, drop[31:0], written);
    if (written)
      case_write(name, 16'h1004, drop[63:32], written);
    if (written) begin
      case_read(name, 16'h1000, data);
      if (data !== drop[31:0])
        fail($sformatf("case %s: SEQ_A_MEM[0] low word reads %h, written %h", name, data, drop[31:0]));
      case_read(name, 16'h1004, data);
      if (data !== drop[63:32])
        fail($sformatf("case %s: SEQ_A_MEM[0] high word reads %h, written %h", name, data, drop[63:32]));
    end
    start_sequence(0, 0);
    start_edge = result_write_accept;
    while ((watch_idle_edge < 0 || status_seq_busy[0] !== 1'b0) && cycle < start_edge + 300)
      next_cycle();
    if (watch_idle_edge < 0)
      fail($sformatf("case %s: lane drop started at edge %0d, a_host lane 0 not in electrical idle 300 cycles later",
                     name, start_edge));
    else
      $display("case %s: electrical idle %0d cycles after the lane drop's start", name, watch_idle_edge - start_edge);
    if (status_seq_busy[0] !== 1'b0)
      fail($sformatf("case %s: lane drop started at edge %0d, status_seq_busy[0] still high 300 cycles later",
                     name, start_edge));
    case_read(name, 16'h0004, data);
    if (data[2] !== 1'b1)
      fail($sformatf("case %s: STATUS %h after the lane drop sequence, seq_a_done not set", name, data));

    // The stream's frame ends, after which a run still queued would play
    wait_cycles(100);
    source[8].send(EOF_SAS_RESET, 1'b1);
    wait_cycles(300);
    if (watch_find(EOF_SAS_RESET, 1'b1, 0) < 0)
      fail($sformatf("case %s: the stream's EOF was not sent", name));
    count = 0;
    foreach (watch_word[position])
      if (watch_word[position].dword >= 32'h1111_0000 && watch_word[position].dword <= 32'h1111_000D
          && !watch_word[position].primitive_flag)
        count++;
    if (count > 0)
      fail($sformatf("case %s: a_host lane 0 sent %0d of the aborted sequence's inserted dwords", name, count));
    source[8].mode = 0;
  endtask

  // An SOF, fourteen data dwords and an EOF, more than the queue holds, into a lane with only ALIGNs
  task automatic inserted_frame_held();
    string name;
    int start_edge;
    int index;
    int first;
    item_t expected;
    name = "inserted_frame_held";
    begin_watched_case();
    source[8].pace(3, 10);
    source[8].mode = 1;
    write_entry(0, 0, 64'h0000_0003_F0F0_18BC);
    for (int entry = 1; entry <= 14; entry++)
      write_entry(0, entry, 64'h0000_0002_1000_0000 + 64'(entry - 1));
    write_entry(0, 15, 64'h0000_3003_9AF0_18BC);
    write_entry(0, 16, make_entry(OP_INSERT, 32'h5A5A_0016, 1'b0, 8'h01, 1'b1, 1'b1));
    start_sequence(0, 0);
    start_edge = result_write_accept;
    wait_watch(EOF_SAS_RESET, 1'b1, 0, 1500, index);
    if (index >= 0)
      $display("case %s: EOF sent %0d cycles after the start", name, watch_edge[index] - start_edge);
    for (int position = 0; position < 16; position++) begin
      if (position == 0)
        expected = make_item(SOF_SAS_RESET, 1'b1);
      else if (position == 15)
        expected = make_item(EOF_SAS_RESET, 1'b1);
      else
        expected = make_item(32'h1000_0000 + 32'(position - 1), 1'b0);
      if (position >= watch_word.size() || watch_word[position].dword != expected.dword
          || watch_word[position].primitive_flag != expected.primitive_flag) begin
        fail($sformatf("case %s: in the 1500 cycles after the start at edge %0d a_host lane 0 sent%s; word %0d should be %h",
                       name, start_edge, watch_list(0, 20), position, expected.dword));
        break;
      end
    end

    // A single insert after the frame, between frames
    first = watch_word.size();
    start_sequence(0, 16);
    start_edge = result_write_accept;
    wait_watch(32'h5A5A_0016, 1'b0, first, 300, index);
    if (index < 0)
      fail($sformatf("case %s: a single insert started at edge %0d not sent within 300 cycles", name, start_edge));
    source[8].mode = 0;
  endtask

  // A frame in two runs, SOF and then three data dwords with the EOF, into a lane that carries SAS frames.
  // The inserted frame is SATA, so that its SOF and EOF stand apart from the stream's.
  task automatic inserted_frame_split();
    string name;
    int start_edge;
    int first;
    int sof_index;
    int eof_index;
    item_t expected;
    name = "inserted_frame_split";
    begin_watched_case();
    write_entry(0, 20, make_entry(OP_INSERT, SOF_SATA_RESET, 1'b1, 8'h01, 1'b1));
    for (int count = 0; count < 3; count++)
      write_entry(0, 21 + count, make_entry(OP_INSERT, 32'h3000_0000 + 32'(count), 1'b0, 8'h01));
    write_entry(0, 24, make_entry(OP_INSERT, EOF_SATA_RESET, 1'b1, 8'h01, 1'b1, 1'b1));
    source[8].sas_only = 1;
    source[8].idle_min = 10;
    source[8].idle_max = 12;
    source[8].idle_data_percent = 0;
    source_frames(8, 3, 10);
    wait_cycles(200);

    // Started as a stream frame ends, so that the SOF plays in the gap and the stream's next frame waits
    wait_watch(EOF_SAS_RESET, 1'b1, watch_word.size(), 300, eof_index);
    if (eof_index < 0)
      fail($sformatf("case %s: no stream frame reached a_host lane 0 before the sequence", name));
    first = watch_word.size();
    start_sequence(0, 20);
    start_edge = result_write_accept;
    wait_watch(EOF_SATA_RESET, 1'b1, first, 1000, eof_index);
    sof_index = watch_find(SOF_SATA_RESET, 1'b1, first);
    if (sof_index >= 0 && eof_index > sof_index)
      $display("case %s: inserted SOF and EOF sent %0d and %0d cycles after the start", name,
               watch_edge[sof_index] - start_edge, watch_edge[eof_index] - start_edge);
    if (sof_index < 0 || eof_index < sof_index) begin
      fail($sformatf("case %s: in the 1000 cycles after the start at edge %0d a_host lane 0 sent%s, without the inserted SOF and EOF",
                     name, start_edge, watch_list(first, 40)));
    end else begin
      for (int position = 1; position <= 4; position++) begin
        expected = position == 4 ? make_item(EOF_SATA_RESET, 1'b1) : make_item(32'h3000_0000 + 32'(position - 1), 1'b0);
        if (watch_word[sof_index + position].dword != expected.dword
            || watch_word[sof_index + position].primitive_flag != expected.primitive_flag) begin
          fail($sformatf("case %s: after the inserted SOF a_host lane 0 sent%s; word %0d should be %h",
                         name, watch_list(sof_index + 1, eof_index - sof_index), position, expected.dword));
          break;
        end
      end
    end
    source[8].sas_only = 0;
    source[8].idle_min = 2;
    source[8].idle_max = 6;
    source[8].idle_data_percent = 33;
    source[8].finish = 1;
    wait_cycles(100);
  endtask

  // Eleven data dwords and an SATA SOF in one run, then eleven more and an SATA EOF in a second, aborted
  // while the first run plays. The SOF still goes out, and the stream must follow it, because the EOF is
  // cancelled.
  task automatic abort_before_run_sof();
    string name;
    int first_index;
    int sof_index;
    int resume_index;
    int abort_edge;
    int sof_edge;
    int stop;
    int expected;
    int count;
    logic [31:0] data;
    name = "abort_before_run_sof";
    begin_watched_case();
    for (int position = 0; position < 12; position++) begin
      write_entry(0, position, position == 11 ? make_entry(OP_INSERT, SOF_SATA_RESET, 1'b1, 8'h01, 1'b1)
                                              : make_entry(OP_INSERT, 32'h2200_0000 + 32'(position), 1'b0, 8'h01));
      write_entry(0, 12 + position, position == 11 ? make_entry(OP_INSERT, EOF_SATA_RESET, 1'b1, 8'h01, 1'b1, 1'b1)
                                                   : make_entry(OP_INSERT, 32'h22EE_0000 + 32'(position), 1'b0, 8'h01));
    end

    // Numbered SAS frames at 1/20 into a 6 Gb/s output, so that the run's twelve slots take about 80 cycles
    // and a held stream cannot overflow the FIFO within the case
    reg_write(lane_address(0, 1), 32'h1403);
    source[8].sas_only = 1;
    source[8].numbered = 1;
    source[8].numbered_next = 0;
    source[8].frame_min = 8;
    source[8].frame_max = 8;
    source[8].idle_min = 2;
    source[8].idle_max = 2;
    source[8].idle_data_percent = 0;
    source_frames(8, 1, 20);
    wait_cycles(300);

    // Abort as soon as the run's first word is seen
    start_sequence(0, 0, 256, 3000);
    wait_watch(32'h2200_0000, 1'b0, 0, 800, first_index);
    if (first_index >= 0) begin
      reg_write(16'h0200, 32'h2);
      abort_edge = result_write_accept;
      wait_watch(SOF_SATA_RESET, 1'b1, first_index, 300, sof_index);
    end
    if (first_index < 0 || sof_index < 0) begin
      fail($sformatf("case %s: the run's first word and its SOF were not both sent; a_host lane 0 sent%s",
                     name, watch_list(0, 60)));
      reg_write(16'h0200, 32'h2);
      abort_edge = result_write_accept;
      sof_index = watch_word.size() - 1;
      sof_edge = cycle;
    end else begin
      sof_edge = watch_edge[sof_index];
      $display("case %s: abort accepted %0d cycles after the run's first word was sent and %0d cycles before its SOF",
               name, abort_edge - watch_edge[first_index], sof_edge - abort_edge);
      if (sof_edge - abort_edge < CANCEL_WINDOW)
        fail($sformatf("case %s: abort accepted at edge %0d, only %0d cycles before the run's SOF was sent, so the cancel may have come after it",
                       name, abort_edge, sof_edge - abort_edge));
      if (sof_index != first_index + 11)
        fail($sformatf("case %s: the run went out as%s", name, watch_list(first_index, sof_index - first_index + 1)));
      for (int position = 0; position < 11 && sof_index == first_index + 11; position++)
        if (watch_word[first_index + position].dword != 32'h2200_0000 + 32'(position)
            || watch_word[first_index + position].primitive_flag) begin
          fail($sformatf("case %s: the run went out as%s", name, watch_list(first_index, 12)));
          break;
        end
    end

    // The stream from the word after the last one sent before the run
    expected = 32'h5354_0000;
    for (int index = 0; index <= sof_index; index++)
      if (!watch_word[index].primitive_flag && watch_word[index].dword[31:16] == 16'h5354)
        expected = watch_word[index].dword + 1;
    stop = sof_edge + 100;
    resume_index = -1;
    while (resume_index < 0 && cycle < stop) begin
      next_cycle();
      resume_index = watch_find(expected, 1'b0, sof_index + 1);
    end
    if (resume_index >= 0) begin
      $display("case %s: stream dword %h sent %0d cycles after the run's SOF", name, expected,
               watch_edge[resume_index] - sof_edge);
    end else begin
      fail($sformatf("case %s: in the 100 cycles after the run's SOF at edge %0d a_host lane 0 sent%s, not the stream's dword %h",
                     name, sof_edge, watch_list(sof_index + 1, 20), expected));
      source[8].mode = 0;
    end

    // Sequencer idle without done, and nothing of the cancelled run
    while (status_seq_busy[0] !== 1'b0 && cycle < abort_edge + 200)
      next_cycle();
    if (status_seq_busy[0] !== 1'b0)
      fail($sformatf("case %s: status_seq_busy[0] still high 200 cycles after the abort was accepted at edge %0d",
                     name, abort_edge));
    case_read(name, 16'h0204, data);
    if (data[0] !== 1'b0)
      fail($sformatf("case %s: SEQ_A_STATUS %h after the abort, busy", name, data));
    case_read(name, 16'h0004, data);
    if (data[2] !== 1'b0)
      fail($sformatf("case %s: STATUS %h after the abort, seq_a_done set", name, data));
    source[8].finish = 1;
    wait_cycles(300);
    count = 0;
    foreach (watch_word[index])
      if (watch_word[index].dword[31:16] == 16'h22EE || watch_word[index].dword == EOF_SATA_RESET)
        count++;
    if (count > 0)
      fail($sformatf("case %s: a_host lane 0 sent %0d words of the cancelled run:%s", name, count,
                     watch_list(sof_index + 1, 40)));

    // Every stream data dword sent once and in order
    expected = 32'h5354_0000;
    count = 0;
    foreach (watch_word[index])
      if (!watch_word[index].primitive_flag && watch_word[index].dword[31:16] == 16'h5354) begin
        if (watch_word[index].dword != expected && count < 3) begin
          fail($sformatf("case %s: stream dword %h sent where %h was due", name, watch_word[index].dword, expected));
          count++;
        end
        expected = watch_word[index].dword + 1;
      end
    source[8].mode = 0;
    source[8].sas_only = 0;
    source[8].numbered = 0;
    source[8].idle_min = 2;
    source[8].idle_max = 6;
    source[8].idle_data_percent = 33;
  endtask

  // A second abort while the first cancel waits for host lane 1 of the link, whose stream has a word in
  // every cycle. No lane that took the first cancel can have queued anything since, so the second abort
  // joins it: busy clears once lane 1 takes the cancel, although lane 0 has no free cycle by then.
  task automatic abort_during_cancel(int link);
    string name;
    int waiting;                         // output whose stream keeps the cancel waiting
    int full;                            // output that took the first cancel, streaming at the second
    int first_edge;
    int second_edge;
    int stop_edge;
    logic [15:0] control;
    logic [31:0] data;
    name = $sformatf("abort_during_cancel (link %s)", link == 0 ? "A" : "B");
    waiting = 4 * link + 1;
    full = 4 * link;
    control = 16'h0200 + 16'(16'h10 * link);
    begin_watched_case();
    tracker[waiting].active = 0;
    tracker[full].active = 0;
    write_entry(link, 30, make_entry(OP_INSERT, 32'h3300_0000, 1'b0, 8'h02, 1'b1, 1'b1));
    reg_write(lane_address(full, 1), 32'h0101);
    reg_write(lane_address(waiting, 1), 32'h0101);
    source[straight_source(waiting)].pace(1, 1);
    source[straight_source(waiting)].mode = 1;
    wait_cycles(60);

    // Entry held at lane 1, then the first abort
    start_sequence(link, 30, 256, 3000);
    wait_cycles(100);
    if (status_seq_busy[link] !== 1'b1)
      fail($sformatf("case %s: the entry for output %0d was not held before the abort", name, waiting));
    reg_write(control, 32'h2);
    first_edge = result_write_accept;
    wait_cycles(100);
    if (status_seq_busy[link] !== 1'b1)
      fail($sformatf("case %s: status_seq_busy[%0d] low 100 cycles after the abort at edge %0d, while output %0d had no free cycle",
                     name, link, first_edge, waiting));

    // Lane 0 without a free cycle, the second abort, then lane 1's stream stops
    source[straight_source(full)].pace(1, 1);
    source[straight_source(full)].mode = 1;
    wait_cycles(60);
    reg_write(control, 32'h2);
    second_edge = result_write_accept;
    if (status_seq_busy[link] !== 1'b1)
      fail($sformatf("case %s: status_seq_busy[%0d] low after the second abort at edge %0d", name, link, second_edge));
    wait_cycles(20);
    source[straight_source(waiting)].mode = 0;
    stop_edge = cycle;
    while (status_seq_busy[link] !== 1'b0 && cycle < stop_edge + 100)
      next_cycle();
    if (status_seq_busy[link] !== 1'b0)
      fail($sformatf("case %s: status_seq_busy[%0d] still high 100 cycles after output %0d's stream stopped at edge %0d, while output %0d's stream, running since before the second abort at edge %0d, left it no free cycle",
                     name, link, waiting, stop_edge, full, second_edge));
    else
      $display("case %s: status_seq_busy[%0d] low %0d cycles after output %0d's stream stopped", name, link,
               cycle - stop_edge, waiting);
    case_read(name, control + 16'h4, data);
    if (data[0] !== 1'b0)
      fail($sformatf("case %s: SEQ_%s_STATUS %h with output %0d still streaming, busy", name, link == 0 ? "A" : "B",
                     data, full));
    source[straight_source(full)].mode = 0;
    wait_cycles(60);
    case_read(name, 16'h0004, data);
    if (data[2 + link] !== 1'b0)
      fail($sformatf("case %s: STATUS %h after the aborts, done set", name, data));
  endtask

  task automatic test_impair();
    for (int index = 0; index < 16; index++)
      configure_output(index, straight_source(index), 3, index % 2 == 0 ? 10 : 20);
    wait_cycles(WRITE_WINDOW);
    for (int lane = 0; lane < 16; lane++) begin
      source_frames(lane, 3, 10);
      source[lane].frame_min = 12;
      source[lane].frame_max = 16;
      source[lane].idle_min = 4;
      source[lane].idle_max = 8;
    end
    wait_cycles(60);

    // Anchored operations, free ones, an empty mask, then a long lane drop
    for (int link = 0; link < 2; link++) begin
      write_entry(link, 0, make_entry(OP_SUBSTITUTE, 32'hDEAD_BEEF, 1'b0, 8'hFF, 0, 0, 16'h8004));
      write_entry(link, 1, make_entry(OP_DUPLICATE, 32'h0, 1'b0, 8'hFF, 0, 0, 16'h8002));
      write_entry(link, 2, make_entry(OP_DROP, 32'h0, 1'b0, 8'hFF, 0, 0, 16'h8003));
      write_entry(link, 3, make_entry(OP_SUBSTITUTE, ALIGN_DWORD, 1'b1, 8'hFF, 0, 0, 16'h8000));
      write_entry(link, 4, make_entry(OP_SUBSTITUTE, 32'h0BAD_F00D, 1'b0, 8'hFF, 0, 0, 16'h0005));
      write_entry(link, 5, make_entry(OP_DROP, 32'h0, 1'b0, 8'hFF, 0, 0, 16'h0000));
      write_entry(link, 6, make_entry(OP_DUPLICATE, 32'h0, 1'b0, 8'hFF, 0, 0, 16'h0001));
      write_entry(link, 7, make_entry(OP_NOP, 32'h0, 1'b0, 8'hFF));
      write_entry(link, 8, make_entry(OP_SUBSTITUTE, 32'h0, 1'b0, 8'h00, 0, 0, 16'h0001));
      write_entry(link, 9, make_entry(OP_DROP, 32'h0, 1'b0, 8'h0F, 0, 0, 16'h8000 | 16'(link + 5)));
      write_entry(link, 10, make_entry(OP_DUPLICATE, 32'h0, 1'b0, 8'hF0, 0, 0, 16'h8000 | 16'(link + 7)));
      write_entry(link, 11, make_entry(OP_LANE_DROP, 32'h0, 1'b0, 8'hFF, 0, 1'b1, link == 0 ? 16'd1100 : 16'd40));
      start_sequence(link, 0, 256, 1500);
    end
    wait_cycles(2200);
    check_entries_done();

    // Lane drop through LANE_CTRL, on every lane at a different time
    for (int index = 0; index < 16; index++)
      reg_write(lane_address(index, 0), 32'h100);
    wait_cycles(40);
    for (int index = 0; index < 16; index++)
      reg_write(lane_address(index, 0), 32'h000);
    wait_cycles(80);
    check_counters();
    clear_counters();
  endtask

  // Every kind of burst on every lane index of the quads, half of the lanes idle and half carrying frames
  // at 12 Gb/s.
  task automatic test_burst();
    for (int index = 0; index < 16; index++) begin
      configure_output(index, straight_source(index), 3, 10);
      if (index % 2 == 1)
        reg_write(16'h0100 + 16'(4 * index), 32'(straight_source(index)));
    end
    wait_cycles(WRITE_WINDOW);
    for (int lane = 0; lane < 16; lane++)
      if (straight_source(lane) % 2 == 0)
        source_frames(lane, 3, 10);
    wait_cycles(60);
    for (int link = 0; link < 2; link++) begin
      for (int lane = 0; lane < 8; lane++)
        write_entry(link, lane, make_entry(OP_BURST, 32'h0, 1'b0, 8'(1 << lane), 0, 0,
                                           16'((lane + link + 2 * (lane / 4)) % 4)));
      write_entry(link, 8, make_entry(OP_WAIT, 32'h0, 1'b0, 8'hFF, 0, 0, 16'd1100));
      write_entry(link, 9, make_entry(OP_WAIT, 32'h0, 1'b0, 8'h0F, 0, 0, 16'd0));
      write_entry(link, 10, make_entry(OP_INSERT, HARD_RESET, 1'b1, 8'hFF, 1'b1, 1'b1));
      start_sequence(link, 0);
    end
    wait_cycles(7800);
    check_entries_done();
    check_counters();
  endtask

  task automatic test_errors();
    // Lanes at every symbol offset, some with code and disparity errors
    for (int index = 0; index < 16; index++)
      configure_output(index, straight_source(index), index % 2 == 0 ? 1 : 3, index % 2 == 0 ? 1 : 10);
    wait_cycles(WRITE_WINDOW);
    for (int lane = 0; lane < 16; lane++) begin
      int output_index;
      output_index = straight_source(lane);
      source_frames(lane, output_index % 2 == 0 ? 1 : 3, output_index % 2 == 0 ? 1 : 10);
      source[lane].slip = lane % 4;
      source[lane].control_percent = 40;
    end
    source[7].mode = 3;
    wait_cycles(100);
    for (int round = 0; round < 12; round++) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (lane % 2 == 0)
          source[lane].code_error_symbol = 1 + (round + lane) % 3;
        else
          source[lane].disparity_error_symbol = (round + lane) % 4;
      end
      if (round % 4 == 3)
        for (int lane = 8; lane < 16; lane++)
          source[lane].slip = 1 + (round + lane) % 3;
      wait_cycles(60);
    end
    wait_cycles(100);
    check_read(16'h0004);
    check_counters();
    for (int index = 0; index < 16; index++)
      check_read(lane_address(index, 3));
    reg_write(16'h0008, 32'h02);
    wait_cycles(SETTLE);
    reg_write(lane_address(0, 3), 32'h6);
    reg_write(lane_address(1, 3), 32'h2);
    reg_write(lane_address(7, 9), 32'h0);
    check_read(lane_address(0, 3));
    check_read(lane_address(1, 3));
    check_read(lane_address(7, 3));
    check_read(lane_address(7, 8));
    reg_write(16'h0004, 32'h02);
    wait_cycles(SETTLE);
    check_read(16'h0004);
  endtask

  // Overflow on half the outputs, ALIGN insertion and deletion at the marks on the others, then swapped.
  task automatic test_elastic();
    for (int half = 0; half < 2; half++) begin
      for (int index = 0; index < 16; index++) begin
        int role;
        role = (index / 8 == half) ? 0 : 1 + index % 3;
        case (role)
          0: configure_output(index, straight_source(index), 3, 20);
          1: configure_output(index, straight_source(index), 3, 10, 4, 8);
          2: configure_output(index, straight_source(index), 3, 20, 0, 3);
          default: configure_output(index, straight_source(index), 3, 10, 2, 12);
        endcase
      end
      wait_cycles(WRITE_WINDOW);
      for (int index = 0; index < 16; index++) begin
        int lane;
        int role;
        lane = straight_source(index);
        role = (index / 8 == half) ? 0 : 1 + index % 3;
        source_frames(lane, role == 0 ? 1 : 3, role == 0 ? 1 : 10);
        source[lane].idle_data_percent = role == 0 ? 100 : (role == 2 ? 0 : 33);
        source[lane].idle_min = role == 2 ? 6 : 2;
        source[lane].idle_max = role == 2 ? 12 : 6;
        source[lane].frame_min = role == 2 ? 2 : 8;
        source[lane].frame_max = role == 2 ? 4 : 24;
        source[lane].gap_percent = role == 3 ? 30 : 0;
      end
      wait_cycles(700);
      check_read(16'h0004);
      check_read(16'h0140 + 16'(4 * (half * 8 + 3)));
      stop_sources();
    end

    // Each overflow counter clears alone
    for (int index = 0; index < 16; index++) begin
      reg_write(16'h0140 + 16'(4 * index), 32'h0);
      check_read(16'h0140 + 16'(4 * index));
      check_read(16'h0140 + 16'(4 * ((index + 1) % 16)));
    end
    reg_write(16'h0008, 32'h01);
    wait_cycles(SETTLE);
    check_counters();
    reg_write(16'h0004, 32'h01);
    wait_cycles(SETTLE);
    check_read(16'h0004);
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    logic [1:0] response;
    int done_before;
    for (int index = 0; index < 16; index++)
      configure_output(index, (index + 4) % 16, 3, 10);
    reg_write(16'h0008, 32'h1F);
    for (int round = 0; round < 2; round++) begin
      request_t request;
      wait_cycles(WRITE_WINDOW);
      for (int lane = 0; lane < 16; lane++)
        source_frames(lane, 3, 10);
      wait_cycles(300 + round * 7);

      // A write on the register bus when the reset falls, and a read waiting behind it
      request.write = 1;
      request.both = 0;
      request.address = 16'h0008;
      request.data = 32'h1F;
      request.strobe = 4'hF;
      request.ready_delay = 0;
      request.issue_edge = 0;
      master_queue.push_back(request);
      request.write = 0;
      request.issue_edge = cycle + 8;
      master_queue.push_back(request);
      for (int lane = 0; lane < 16; lane++)
        source[lane].mode = 1;
      while (!(master_state != 0 && master_write_accepted))
        next_cycle();
      done_before = master_done_count;
      core_reset(6 + 2 * round, round);
      while (master_done_count < done_before + 2)
        next_cycle();
      if (result_write_response !== 2'b00 && result_write_response !== 2'b10)
        fail($sformatf("write across the core reset answered %b", result_write_response));
      data = result_data;
      response = result_read_response;

      // The read waits at the slave and goes in the first cycle that ready rises.
      if (result_read_accept <= core_rise + CORE_RESET_STAGES
          || result_read_accept > core_rise + CORE_RESET_STAGES + 5)
        fail($sformatf("read accepted at edge %0d, rise %0d", result_read_accept, core_rise));
      if (response !== 2'b00 || data !== 32'h0)
        fail($sformatf("first read after the core reset: %h response %b", data, response));
      reg_write(16'h0008, 32'h1F);
      for (int lane = 0; lane < 16; lane++)
        source_frames(lane, 3, 10);
      wait_cycles(200);
    end

    // A one-cycle reset with a word received in every cycle on every lane. With no slots, each output's
    // FIFO stands at the high mark and deletes an ALIGN in every cycle up to the reset.
    for (int lane = 0; lane < 16; lane++) begin
      source[lane].pace(1, 1);
      source[lane].mode = 1;
    end
    wait_cycles(60);
    for (int index = 0; index < 16; index++)
      reg_write(lane_address(index, 1), 32'h0100);
    wait_cycles(WRITE_WINDOW);
    core_reset(1, 0);
    wait_cycles(300);

    // Every register back at its reset value
    for (int index = 0; index < 16; index++) begin
      check_read(16'h0100 + 16'(4 * index));
      for (int register_index = 0; register_index < 4; register_index++)
        check_read(lane_address(index, register_index));
    end
    for (int quad = 0; quad < 4; quad++)
      for (int register_index = 0; register_index < 4; register_index++)
        check_read(quad_address(quad, register_index));
    check_read(16'h0000);
    check_read(16'h0004);
    check_read(16'h0008);
    check_read(16'h0200);
    check_read(16'h0210);
    check_counters();
    reset_write_sweep();
  endtask

  // The high word of a sequence memory entry, accepted from three core edges before edge 0 of a core reset
  // to two after it. Its answer must agree with its effect on the entry, which the reset does not clear.
  task automatic reset_write_sweep();
    localparam logic [63:0] KNOWN = 64'h0000_2468_1357_9BDF;
    string name;
    string outcome;
    int latency;
    int accepted;
    name = "reset_write_sweep";
    for (int offset = -3; offset <= 2; offset++) begin
      request_t request;
      int issue;
      int done;
      logic [31:0] low;
      logic [31:0] high;
      logic [1:0] response;
      write_entry(1, 100, KNOWN);
      issue = cycle + 20;
      while (!axi_edge(issue))
        issue++;
      reg_write(16'h1B20, 32'hAAAA_0005, 4'hF, 0, issue);
      latency = result_write_accept - issue;

      // High word, issued so that edge 0 of the reset falls offset edges before its acceptance
      issue = cycle + 20;
      while (!axi_edge(issue))
        issue++;
      request.write = 1;
      request.both = 0;
      request.address = 16'h1B24;
      request.write_address = 16'h1B24;
      request.data = 32'hBBBB_0005;
      request.strobe = 4'hF;
      request.ready_delay = 0;
      request.issue_edge = issue;
      done = master_done_count;
      master_queue.push_back(request);
      while (cycle + 1 < issue + latency - offset)
        next_cycle();
      rst_core_n = 1'b0;
      core_fall = cycle + 1;
      core_rise = core_fall + 1000000;
      wait_cycles(3);
      rst_core_n = 1'b1;
      core_rise = cycle + 1;
      while (master_done_count == done)
        next_cycle();
      accepted = result_write_accept - core_fall;
      response = result_write_response;
      wait_cycles(CORE_RESET_STAGES + 20);
      case_read(name, 16'h1B20, low);
      case_read(name, 16'h1B24, high);
      outcome = response === 2'b00 ? "OKAY" : (response === 2'b10 ? "SLVERR" : $sformatf("%b", response));
      $display("case %s: high word for edge %0d accepted at core edge %0d of the reset, %s, SEQ_B_MEM[100] %h_%h",
               name, offset, accepted, outcome, high, low);

      // SLVERR leaves the entry, OKAY writes it; a write taken after the reset finds the staging register
      // either kept or at its reset value.
      if (accepted >= 0 && accepted < core_rise - core_fall + CORE_RESET_STAGES && response !== 2'b10)
        fail($sformatf("case %s: write accepted at core edge %0d of the reset answered %s", name, accepted, outcome));
      if (response === 2'b10 && {high, low} !== KNOWN)
        fail($sformatf("case %s: write accepted at core edge %0d answered SLVERR, but SEQ_B_MEM[100] reads %h_%h, not %h",
                       name, accepted, high, low, KNOWN));
      if (response === 2'b00 && accepted < 0 && {high, low} !== 64'hBBBB_0005_AAAA_0005)
        fail($sformatf("case %s: write accepted at core edge %0d answered OKAY, but SEQ_B_MEM[100] reads %h_%h",
                       name, accepted, high, low));
      if (response === 2'b00 && accepted >= 0 && (high !== 32'hBBBB_0005 || (low !== 32'hAAAA_0005 && low !== 32'h0)))
        fail($sformatf("case %s: write accepted at core edge %0d, after the reset, answered OKAY, but SEQ_B_MEM[100] reads %h_%h",
                       name, accepted, high, low));
      if (response !== 2'b00 && response !== 2'b10)
        fail($sformatf("case %s: write accepted at core edge %0d answered %s", name, accepted, outcome));
    end
    write_entry(1, 100, KNOWN);
  endtask

  task automatic test_axi_reset();
    logic [31:0] data;
    logic [1:0] response;
    request_t request;
    for (int index = 0; index < 16; index++)
      configure_output(index, (index + 4) % 16, 3, 10);
    reg_write(lane_address(3, 0), 32'h0);
    reg_write(quad_address(1, 1), 32'h1234_5678);
    wait_cycles(WRITE_WINDOW);
    for (int lane = 0; lane < 16; lane++)
      source_frames(lane, 3, 10);
    wait_cycles(200);

    for (int round = 0; round < 2; round++) begin
      // A read outstanding when the slave resets
      request.write = round == 1;
      request.both = 0;
      request.address = round == 0 ? quad_address(1, 1) : 16'h0008;
      request.data = 32'h15;
      request.strobe = 4'hF;
      request.ready_delay = 30;
      request.issue_edge = 0;
      master_queue.push_back(request);
      while (!(master_read_accepted && master_write_accepted) || master_state == 0)
        next_cycle();
      if (round == 1)
        irq_enable = 5'h15;
      axi_reset(3);

      // A read in the first cycle after release
      axi_transfer(0, 16'h0000, 32'h0, 4'h0, data, response);
      if (response !== 2'b00 || data !== ID_VALUE)
        fail($sformatf("first read after the slave reset: %h response %b", data, response));
      if (result_read_accept < axi_rise + 4)
        fail("read accepted before the slave left reset");
      wait_cycles(100);
    end
    check_read(16'h0008);
    check_read(quad_address(1, 1));
    for (int index = 0; index < 16; index++)
      check_read(16'h0100 + 16'(4 * index));
    check_read(lane_address(3, 1));
    wait_cycles(200);
    check_counters();
    slave_reset_valids();
  endtask

  // A response waiting for its ready when the slave reset pin falls, just after a clk_axi edge, for one to
  // three clk_axi cycles. The master holds ready high in reset, then low. The valids are registered, so
  // they must be low from just after edge 0, the first edge that samples the pin low, through the first
  // edge that samples it high.
  task automatic slave_reset_valids();
    string name;
    name = "slave_reset_valids";
    for (int level = 1; level >= 0; level--)
      for (int length = 1; length <= 3; length++)
        for (int kind = 0; kind < 2; kind++) begin
          request_t request;
          string seen;
          logic [4:0] value;
          logic [31:0] data;
          logic [1:0] response;
          int limit;
          int first_edge;
          value = 5'(3 * length + 7 * kind + 11 * level);
          request.write = kind == 0;
          request.both = 0;
          request.address = kind == 0 ? 16'h0008 : 16'h0000;
          request.write_address = request.address;
          request.data = {27'h0, value};
          request.strobe = 4'hF;
          request.ready_delay = 40;
          request.issue_edge = 0;
          master_queue.push_back(request);
          limit = cycle + 100;
          next_cycle();
          while (!(master_state != 0 && (kind == 0 ? master_write_accepted : master_read_accepted)
                   && (kind == 0 ? s_axi_bvalid : s_axi_rvalid) === 1'b1) && cycle < limit)
            next_cycle();
          if ((kind == 0 ? s_axi_bvalid : s_axi_rvalid) !== 1'b1)
            fail($sformatf("case %s: no response waiting before the reset, bvalid %b rvalid %b", name, s_axi_bvalid,
                           s_axi_rvalid));

          // Pin low from edge 0, high again at edge length
          while (!axi_edge(cycle))
            next_cycle();
          reset_ready = level;
          rst_axi_n = 1'b0;
          axi_fall = cycle + 2;
          axi_rise = axi_fall + 1000000;
          first_edge = axi_fall;
          seen = "";
          for (int step = 1; step <= 2 * length + 1; step++) begin
            next_cycle();
            if (step == 2 * length) begin
              rst_axi_n = 1'b1;
              axi_rise = cycle + 2;
            end
            if (axi_edge(cycle + 1) && cycle + 1 > first_edge) begin
              if (s_axi_bvalid !== 1'b0)
                seen = {seen, $sformatf(" bvalid %b at edge %0d", s_axi_bvalid, (cycle + 1 - first_edge) / 2)};
              if (s_axi_rvalid !== 1'b0)
                seen = {seen, $sformatf(" rvalid %b at edge %0d", s_axi_rvalid, (cycle + 1 - first_edge) / 2)};
            end
          end
          if (seen != "")
            fail($sformatf("case %s: %s waiting, rst_axi_n low at clk_axi edges 0 to %0d and high at edge %0d, ready %0d in reset:%s",
                           name, kind == 0 ? "bvalid" : "rvalid", length - 1, length, level, seen));
          reset_ready = 0;

          // The write took effect, and the slave answers new transfers
          wait_cycles(20);
          reg_read(16'h0000, data, response);
          if (response !== 2'b00 || data !== ID_VALUE)
            fail($sformatf("case %s: read of ID after the reset: %h, response %b", name, data, response));
          if (kind == 0) begin
            reg_read(16'h0008, data, response);
            if (response !== 2'b00 || data !== {27'h0, value})
              fail($sformatf("case %s: IRQ_ENABLE %h after the reset, response %b, written %h", name, data, response,
                             value));
          end
          reg_write(16'h0008, 32'h0);
          reg_read(16'h0008, data, response);
          if (response !== 2'b00 || data !== 32'h0)
            fail($sformatf("case %s: IRQ_ENABLE %h after a write of 0, response %b", name, data, response));
        end
  endtask

  task automatic test_registers();
    logic [15:0] unmapped [] = '{16'h000C, 16'h00FC, 16'h0180, 16'h01FC, 16'h0208, 16'h020C, 16'h0218,
                                 16'h0300, 16'h0FFC, 16'h2000, 16'h3FFC, 16'h4010, 16'h401C, 16'h403C,
                                 16'h40FC, 16'h4410, 16'h4420, 16'h4500, 16'h47FC, 16'h4B3C, 16'h6000,
                                 16'hFFFC};

    // Reset values
    check_read(16'h0000);
    check_read(16'h0004);
    check_read(16'h0008);
    check_read(16'h0200);
    check_read(16'h0204);
    check_read(16'h0210);
    check_read(16'h0214);
    for (int index = 0; index < 16; index++) begin
      check_read(16'h0100 + 16'(4 * index));
      check_read(16'h0140 + 16'(4 * index));
      for (int register_index = 0; register_index < 4; register_index++)
        check_read(lane_address(index, register_index));
      for (int register_index = 8; register_index <= 14; register_index++)
        check_read(lane_address(index, register_index));
    end
    for (int quad = 0; quad < 4; quad++)
      for (int register_index = 0; register_index < 4; register_index++)
        check_read(quad_address(quad, register_index));

    // Unmapped addresses
    foreach (unmapped[index]) begin
      check_read(unmapped[index]);
      reg_write(unmapped[index], 32'hFFFF_FFFF);
    end
    check_read(16'h0006);

    // Access types and byte strobes
    reg_write(16'h0000, 32'h0);
    check_read(16'h0000);
    for (int index = 0; index < 16; index += 5) begin
      reg_write(16'h0100 + 16'(4 * index), 32'hFFFF_FFFF);
      check_read(16'h0100 + 16'(4 * index));
      reg_write(16'h0100 + 16'(4 * index), 32'h0000_0000, 4'h2);
      check_read(16'h0100 + 16'(4 * index));
      reg_write(16'h0100 + 16'(4 * index), 32'h10 | straight_source(index));
    end
    for (int index = 0; index < 16; index += 3) begin
      reg_write(lane_address(index, 2), 32'hFFFF_FFFF);
      check_read(lane_address(index, 2));
      reg_write(lane_address(index, 2), 32'h0000_0000, 4'h1);
      check_read(lane_address(index, 2));
      reg_write(lane_address(index, 2), 32'h0000_0800);
      reg_write(lane_address(index, 1), 32'h0000_0000, 4'h0);
      check_read(lane_address(index, 1));
      reg_write(lane_address(index, 1), 32'h0000_FF1F, 4'h2);
      check_read(lane_address(index, 1));
      reg_write(lane_address(index, 0), 32'h0000_FE05, 4'h1);
      check_read(lane_address(index, 0));
      reg_write(lane_address(index, 0), 32'h0000_0100, 4'h2);
      check_read(lane_address(index, 0));
      reg_write(lane_address(index, 0), 32'h0);
      reg_write(lane_address(index, 3), 32'h0000_000E, 4'h2);
      reg_write(lane_address(index, 3), 32'hFFFF_FFFF);
      check_read(lane_address(index, 3));
      reg_write(lane_address(index, 11), 32'h0, 4'h0);
      check_read(lane_address(index, 11));
    end
    for (int quad = 0; quad < 4; quad++)
      for (int register_index = 0; register_index < 4; register_index++) begin
        logic [31:0] original;
        original = frames[quad][register_index];
        reg_write(quad_address(quad, register_index), 32'hFFFF_FFFF);
        check_read(quad_address(quad, register_index));
        reg_write(quad_address(quad, register_index), 32'h0000_0000, 4'(5 << (register_index % 2)));
        check_read(quad_address(quad, register_index));
        reg_write(quad_address(quad, register_index), original);
      end
    reg_write(16'h0008, 32'hFFFF_FFFF);
    check_read(16'h0008);
    reg_write(16'h0008, 32'h0, 4'h0);
    check_read(16'h0008);
    reg_write(16'h0204, 32'hFFFF_FFFF);
    check_read(16'h0204);
    read_and_write_together();

    // Sequence memory
    write_entry(0, 255, 64'hC123_4567_89AB_CDEF);
    write_entry(1, 0, 64'h8000_0000_0000_0001);
    check_read(16'h1000 + 16'd8 * 255);
    check_read(16'h1004 + 16'd8 * 255);
    check_read(16'h1800);
    check_read(16'h1804);
    reg_write(16'h1000, 32'h1111_1111);
    reg_write(16'h1804, 32'h2222_2222);
    check_read(16'h1000);
    check_read(16'h1804);
    reg_write(16'h1000 + 16'd8 * 255, 32'h4444_4444, 4'h9);
    reg_write(16'h1004 + 16'd8 * 255, 32'h5555_5555, 4'h5);
    check_read(16'h1000 + 16'd8 * 255);
    check_read(16'h1004 + 16'd8 * 255);

    // A sequence stuck behind a lane that never leaves a free cycle
    configure_output(0, 8, 1, 1);
    wait_cycles(WRITE_WINDOW);
    source[8].pace(1, 1);
    source[8].mode = 1;
    wait_cycles(40);
    write_entry(0, 10, make_entry(OP_NOP, 32'h0, 1'b0, 8'h01));
    write_entry(0, 11, make_entry(OP_INSERT, HARD_RESET, 1'b1, 8'h01, 1'b1, 1'b1));
    start_sequence(0, 10, 1, 2000);
    wait_cycles(40);
    check_read(16'h0204);
    reg_write(16'h1000 + 16'd8 * 11, 32'h3333_3333);
    reg_write(16'h1004 + 16'd8 * 11, 32'h3333_3333);
    check_read(16'h1000 + 16'd8 * 11);
    check_read(16'h1004 + 16'd8 * 11);
    wait_cycles(SETTLE);
    check_read(16'h0004);
    reg_write(16'h0200, 32'h0000_0A01);
    check_read(16'h0200);
    reg_write(16'h0200, 32'h0000_0A02);
    wait_cycles(40);
    check_read(16'h0204);
    source[8].mode = 0;
    wait_sequence(0);
    wait_cycles(40);
    check_read(16'h0204);
    check_read(16'h0004);

    // Start and abort together
    reg_write(16'h0004, 32'h1F);
    reg_write(16'h0200, 32'h0000_0A03);
    wait_cycles(60);
    check_read(16'h0204);
    check_read(16'h0004);

    // Sticky bits and clearing writes against events
    sweep_clear();
    check_read(16'h0004);
    reg_write(16'h0004, 32'h0);
    check_read(16'h0004);
    check_counters();
  endtask

  // A read and a write valid in the same idle cycle: the read goes first.
  task automatic read_and_write_together();
    request_t request;
    int done;
    request.write = 0;
    request.both = 1;
    request.address = 16'h0000;
    request.write_address = 16'h0008;
    request.data = 32'h0000_0012;
    request.strobe = 4'hF;
    request.ready_delay = 1;
    request.issue_edge = 0;
    done = master_done_count;
    wait_cycles(8);
    master_queue.push_back(request);
    while (master_done_count == done)
      next_cycle();
    if (!result_read_first || result_read_accept >= result_write_accept)
      fail($sformatf("read accepted at %0d and write at %0d: the read must go first", result_read_accept,
                     result_write_accept));
    if (result_data !== ID_VALUE || result_read_response !== 2'b00 || result_write_response !== 2'b00)
      fail($sformatf("read and write together: %h %b %b", result_data, result_read_response,
                     result_write_response));
    write_answered(16'h0008, 32'h0000_0012, 4'hF);
    check_read(16'h0008);
  endtask

  // A single received word at each offset around a write that clears RX_DWORDS: the count is 0 when
  // the word comes first and 1 when it comes with or after the clear, with one step between them.
  task automatic sweep_clear();
    int previous;
    int steps;
    logic [31:0] data;
    logic [1:0] response;
    configure_output(10, 2, 1, 1);
    wait_cycles(WRITE_WINDOW);
    source[2].pace(1, 1);
    source[2].mode = 1;
    wait_cycles(40);
    source[2].mode = 0;
    wait_cycles(40);
    previous = 0;
    steps = 0;
    for (int offset = -4; offset <= 20; offset++) begin
      int issue;
      issue = cycle + 30;
      while (!axi_edge(issue))
        issue++;
      single_word_edge[2] = issue + offset;
      reg_write(lane_address(2, 8), 32'h0, 4'hF, 0, issue);
      wait_cycles(30);
      reg_read(lane_address(2, 8), data, response);
      if (data > 1 || (data < previous))
        fail($sformatf("RX_DWORDS %0d after a clear with a word at offset %0d", data, offset));
      if (data != previous)
        steps++;
      previous = data;
    end
    if (steps != 1 || previous != 1)
      fail($sformatf("clear sweep made %0d steps and ended at %0d", steps, previous));
  endtask

  // RUN
  initial begin
    bit tables_loaded;
    int traced;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("skew=%d", skew))
      skew = 0;
    tables_loaded = load_tables();
    cycle = 0;
    errors = 0;
    first_reset_done = 0;
    core_fall = 0;
    core_rise = 0;
    axi_fall = -100;
    axi_rise = -100;
    master_state = 0;
    master_done_count = 0;
    outstanding_reads = 0;
    outstanding_writes = 0;
    previous_rvalid = 1'b0;
    previous_bvalid = 1'b0;
    previous_read_response = '0;
    previous_write_response = '0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_awaddr = '0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_rready = 1'b1;
    s_axi_bready = 1'b1;
    rx_data = '0;
    rx_valid = '0;
    for (int index = 0; index < 16; index++) begin
      source[index] = new();
      receive[index] = new();
      far_end[index] = new();
      tracker[index] = new(index);
      single_word_edge[index] = -1;
      driven_valid[index] = 0;
    end
    for (int link = 0; link < 2; link++) begin
      busy_model[link] = 0;
      busy_fell[link] = 0;
      busy_since[link] = 0;
      sequence_limit[link] = 256;
      sequence_deadline[link] = 600;
      for (int entry = 0; entry < 256; entry++)
        sequence_known[link][entry] = 0;
    end
    watch_output = -1;
    watch_decoder = new();
    watch_idle_edge = -1;
    reset_ready = 0;
    reset_configuration();
    reset_views();
    if ($value$plusargs("trace=%d", traced) && traced >= 0 && traced < 16)
      tracker[traced].trace = 1;
    case (test_name)
      "inject": run_limit = 30000;
      "burst": run_limit = 20000;
      "registers": run_limit = 16000;
      default: run_limit = 12000;
    endcase
    if (!tables_loaded) begin
      $display("ERROR the code tables in tests/cases could not be read");
      $display("BENCH FAIL");
      $finish;
    end

    // Both resets, with core reset sampled from the first edge
    core_fall = 1;
    core_rise = 1000000;
    axi_fall = 1;
    repeat (12)
      @(negedge clk_core);
    first_reset_done = 1;
    rst_axi_n = 1'b1;
    axi_rise = cycle + 1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    core_rise = cycle + 1;
    wait_cycles(CORE_RESET_STAGES + 12);

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "inject": test_inject();
      "impair": test_impair();
      "burst": test_burst();
      "errors": test_errors();
      "elastic": test_elastic();
      "core_reset": test_core_reset();
      "axi_reset": test_axi_reset();
      "registers": test_registers();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(12);
    if (errors == 0)
      check_entries_done();
    $display("run %s: %0d cycles, %0d errors", test_name, cycle, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end
endmodule
