// Injection sequencer of one link: sequence memory, entry fetch and per-lane offers.
module injection_sequencer
  import xbar_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,

  // CONTROL
  input  logic                    start,
  input  logic                    abort,
  input  logic [7:0]              start_entry,
  output logic                    busy,
  output logic [7:0]              entry_index,
  output logic                    done,

  // MEMORY ACCESS
  input  logic                    memory_enable,  // low while the core enters reset
  input  logic                    memory_valid,   // one cycle; the other fields hold until the next access
  input  logic                    memory_write,
  input  logic                    memory_high,
  input  logic [7:0]              memory_entry,
  input  logic [31:0]             memory_wdata,
  input  logic [3:0]              memory_wstrb,
  output logic                    memory_response,
  output logic                    memory_error,
  output logic [31:0]             memory_rdata,
  output logic                    rejected,

  // ENTRY TO THE ARBITERS
  output logic [WORD_BITS-1:0]    entry_word,
  output logic [CMD_BITS-1:0]     entry_command,
  output logic                    entry_cancel,   // the offer is a cancel, which needs no queue room
  output logic [2*QUAD_LANES-1:0] entry_offered,  // 3:0 host quad, 7:4 target quad
  input  logic [2*QUAD_LANES-1:0] entry_taken
);

  // ENTRY FORMAT
  localparam int ENTRY_PRIMITIVE = 32;
  localparam int ENTRY_LANES = 33;
  localparam int ENTRY_OPCODE = 41;
  localparam int ENTRY_RUN_END = 44;
  localparam int ENTRY_LAST = 45;
  localparam int ENTRY_ARGUMENT = 46;

  typedef enum logic [2:0] {
    IDLE,
    READ,
    LOAD,
    SEND,
    CLOSE,
    CANCEL
  } state_t;

  state_t                  state;
  logic                    entry_last;
  logic [2*QUAD_LANES-1:0] remaining;
  logic [2*QUAD_LANES-1:0] taken;
  logic                    entry_finished;
  logic                    entry_opens_run;
  logic [2*QUAD_LANES-1:0] open_runs;       // the lane's last entry was an insert without run end
  logic [2*QUAD_LANES-1:0] open_runs_next;
  logic                    cancelling;
  logic                    closing;

  logic                    access_valid;

  logic                    memory_read;
  logic                    staging_write;
  logic                    merge_start;
  logic                    merge_pending;
  logic                    read_pending;
  logic [31:0]             staging;
  logic [31:0]             merged_high;

  logic                    bus_port;
  logic                    fetch;
  logic                    sram_enable;
  logic [7:0]              sram_address;
  logic [63:0]             read_data;

  logic                    entry_load;
  logic                    entry_clk;
  logic                    command_load;
  logic                    command_clk;
  logic                    staging_enable;
  logic                    staging_clk;

  assign busy = (state != IDLE);

  // MEMORY ACCESS DECODE
  // A high-word write reads the entry first so that its unselected bytes keep their old value. Accesses
  // stop as the core enters reset, since the register bus then answers with an error and the memory
  // keeps its entries through the reset.
  assign access_valid = memory_valid & memory_enable;
  assign memory_read = access_valid & ~memory_write;
  assign rejected = access_valid & memory_write & busy;
  assign staging_write = access_valid & memory_write & ~busy & ~memory_high;
  assign merge_start = access_valid & memory_write & ~busy & memory_high & (|memory_wstrb);

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      merged_high[8*b +: 8] = memory_wstrb[b] ? memory_wdata[8*b +: 8] : read_data[32+8*b +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pending <= 1'b0;
      merge_pending <= 1'b0;
      memory_response <= 1'b0;
      memory_error <= 1'b0;
    end else begin
      read_pending <= memory_read;
      merge_pending <= merge_start;
      memory_response <= (access_valid & ~memory_read & ~merge_start) | read_pending | merge_pending;
      memory_error <= rejected;
    end
  end

  always_ff @(posedge clk) begin
    if (!read_pending) begin
      memory_rdata <= '0;
    end else if (memory_high) begin
      memory_rdata <= read_data[63:32];
    end else begin
      memory_rdata <= read_data[31:0];
    end
  end

  // STAGING REGISTER
  assign staging_enable = staging_write | ~reset_n;

  clock_gate u_staging_gate (
    .clk(clk),
    .enable(staging_enable),
    .test_enable(scan_en),
    .gated_clk(staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    if (!reset_n) begin
      staging <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (memory_wstrb[b]) begin
          staging[8*b +: 8] <= memory_wdata[8*b +: 8];
        end
      end
    end
  end

  // SEQUENCE MEMORY
  // Register accesses take the port first; a fetch waits for the next free cycle.
  assign bus_port = memory_read | merge_start | merge_pending;
  assign fetch = (state == READ) & ~bus_port;
  assign sram_enable = bus_port | fetch;
  assign sram_address = bus_port ? memory_entry : entry_index;

  sram_256x64 u_memory (
    .clk(clk),
    .enable(sram_enable),
    .write(merge_pending & memory_enable),
    .address(sram_address),
    .write_data({merged_high, staging}),
    .read_data(read_data)
  );

  // ENTRY REGISTER
  assign entry_load = (state == LOAD);

  clock_gate u_entry_gate (
    .clk(clk),
    .enable(entry_load),
    .test_enable(scan_en),
    .gated_clk(entry_clk)
  );

  // The last entry always closes its insert run.
  always_ff @(posedge entry_clk) begin
    entry_word[31:0] <= read_data[31:0];
    entry_word[PRIMITIVE_BIT] <= read_data[ENTRY_PRIMITIVE];
    entry_word[RUN_END_BIT] <= read_data[ENTRY_RUN_END] | read_data[ENTRY_LAST];
    entry_last <= read_data[ENTRY_LAST];
  end

  // COMMAND REGISTER
  // A closing or cancelling offer is a no-operation entry, with argument bit 0 marking the cancel, so
  // that bit is cleared in a no-operation entry read from the memory.
  assign command_load = entry_load | cancelling | closing;

  clock_gate u_command_gate (
    .clk(clk),
    .enable(command_load),
    .test_enable(scan_en),
    .gated_clk(command_clk)
  );

  always_ff @(posedge command_clk) begin
    if (cancelling || closing) begin
      entry_command <= {{(CMD_BITS-4){1'b0}}, cancelling, OP_NOP};
    end else begin
      entry_command[2:0] <= read_data[ENTRY_OPCODE +: 3];
      entry_command[3] <= read_data[ENTRY_ARGUMENT] & (read_data[ENTRY_OPCODE +: 3] != OP_NOP);
      entry_command[CMD_BITS-1:4] <= read_data[ENTRY_ARGUMENT+1 +: CMD_BITS-4];
    end
  end

  // OPEN RUNS
  // A sequence ends by sending a no-operation entry to each lane whose insert run it left open.
  assign taken = entry_offered & entry_taken;
  assign entry_opens_run = (entry_command[2:0] == OP_INSERT) & ~entry_word[RUN_END_BIT];
  assign open_runs_next = (open_runs & ~taken) | (taken & {(2*QUAD_LANES){entry_opens_run}});

  // SEQUENCE CONTROL
  // An abort in any state withdraws the current entry and cancels what the link's queues hold.
  assign remaining = entry_offered & ~entry_taken;
  assign entry_finished = (state == SEND) & (remaining == '0);
  assign cancelling = abort & (state != CANCEL);
  assign closing = ~cancelling & entry_finished & entry_last & (open_runs_next != '0);
  assign entry_cancel = (state == CANCEL);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      entry_index <= '0;
      entry_offered <= '0;
      open_runs <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      open_runs <= open_runs_next;
      if (cancelling) begin
        state <= CANCEL;
        entry_offered <= '1;
      end else begin
        case (state)
          IDLE: begin
            if (start) begin
              state <= READ;
              entry_index <= start_entry;
            end
          end
          READ: begin
            if (fetch) begin
              state <= LOAD;
            end
          end
          LOAD: begin
            state <= SEND;
            entry_offered <= read_data[ENTRY_LANES +: 2*QUAD_LANES];
          end
          SEND: begin
            entry_offered <= remaining;
            if (closing) begin
              state <= CLOSE;
              entry_offered <= open_runs_next;
            end else if (entry_finished && entry_last) begin
              state <= IDLE;
              done <= 1'b1;
            end else if (entry_finished) begin
              state <= READ;
              entry_index <= entry_index + 1'b1;
            end
          end
          CLOSE: begin
            entry_offered <= remaining;
            if (remaining == '0) begin
              state <= IDLE;
              done <= 1'b1;
            end
          end
          default: begin
            entry_offered <= remaining;
            if (remaining == '0) begin
              state <= IDLE;
            end
          end
        endcase
      end
    end
  end

endmodule
