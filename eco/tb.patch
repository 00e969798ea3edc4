--- a/design.json
+++ b/design.json
@@ -78,7 +78,7 @@
       "+test=burst",
       "+test=errors",
       "+test=elastic",
-      "+test=core_reset",
+      "+test=core_reset,rx_stage_reset",
       "+test=axi_reset",
       "+test=registers"
     ]
--- a/tb/alavus_xbar_tb.sv
+++ b/tb/alavus_xbar_tb.sv
@@ -13,6 +13,7 @@
   localparam int MAX_ERRORS = 20;
   localparam logic [31:0] ID_VALUE = 32'h414C_5801;
   localparam logic [31:0] HARD_RESET = 32'h5A3C_18BC;
+  localparam logic [31:0] RESET_MARKER = 32'h4B52_4DBC;   // K28.5 first, so that a lane would align on it
   localparam int QUAD_A_HOST = 0;
   localparam int QUAD_B_HOST = 1;
   localparam int QUAD_A_TARGET = 2;
@@ -128,6 +129,12 @@
   int watch_edge [$];
   int watch_idle_edge;                   // first edge with tx_elec_idle high, -1 before
 
+  // LINK COPIES
+  bit copy_link_a;                       // link B's receive lanes take link A's symbols
+  bit links_compared;
+  int marker_edge;
+  logic [41:0] port_before [16];         // valid, idle and data one edge back
+
   // COUNTER VIEWS
   // Each register counter or sticky bit is a view of an event count since reset, less the count at
   // its last clear; the clear lands somewhere in the clearing write's window.
@@ -373,15 +380,18 @@
   endfunction
 
   // RECEIVE SIDE
+  // A b_target word reaches its lane one edge after the pin, and is lost if either edge is in reset.
   function automatic void receive_step(int now);
     for (int lane = 0; lane < 16; lane++) begin
       item_t item;
+      bit staged;
+      staged = lane / 4 == STAGED_QUAD;
       stream_valid[lane][(now + 40) % 64] = 0;
-      if (!driven_valid[lane] || !core_live(now) || !first_reset_done)
+      if (!driven_valid[lane] || !core_live(now) || (staged && !core_live(now + 1)) || !first_reset_done)
         continue;
       if (receive[lane].capture(driven_data[lane], now, frames[lane / 4][0], frames[lane / 4][2], item)) begin
         int slot;
-        slot = (now + STREAM_DELAY + (receive[lane].delay > 0 ? 1 : 0)) % 64;
+        slot = (now + STREAM_DELAY + staged + (receive[lane].delay > 0 ? 1 : 0)) % 64;
         stream_valid[lane][slot] = 1;
         stream_item[lane][slot] = item;
         if (item.code_error)
@@ -475,35 +485,42 @@
   endfunction
 
   // TRANSMIT SIDE
+  // b_target's outputs follow their FIFO stage one edge later than the others, in reset too.
   function automatic void transmit_step(int now);
-    int step_edge;
     bit step_valid [16];
     item_t step_item [16];
-    step_edge = now - TX_DELAY;
+    bit staged_valid [16];
+    item_t staged_item [16];
     for (int lane = 0; lane < 16; lane++) begin
-      step_valid[lane] = stream_valid[lane][step_edge % 64];
-      step_item[lane] = stream_item[lane][step_edge % 64];
+      step_valid[lane] = stream_valid[lane][(now - TX_DELAY) % 64];
+      step_item[lane] = stream_item[lane][(now - TX_DELAY) % 64];
+      staged_valid[lane] = stream_valid[lane][(now - TX_DELAY - 1) % 64];
+      staged_item[lane] = stream_item[lane][(now - TX_DELAY - 1) % 64];
     end
     for (int index = 0; index < 16; index++) begin
       int quad;
       int lane;
+      int stage;
       bit seen_valid;
       bit seen_idle;
       logic [39:0] seen_data;
       quad = index / 4;
       lane = index % 4;
+      stage = quad == STAGED_QUAD;
       seen_valid = tx_valid[quad][lane];
       seen_idle = tx_elec_idle[quad][lane];
       seen_data = tx_data[quad][40*lane +: 40];
       if (!first_reset_done)
         continue;
-      if (now >= core_fall + CORE_RESET_STAGES && now < core_rise + CORE_RESET_STAGES) begin
+      if (seen_valid === 1'b1 && is_comma(seen_data[9:0]) && loose_decode(seen_data) == RESET_MARKER)
+        fail_stop($sformatf("output %0d sends the word marked in the last cycle of a core reset", index));
+      if (now >= core_fall + CORE_RESET_STAGES + stage && now < core_rise + CORE_RESET_STAGES + stage) begin
         if (seen_valid !== 1'b0 || seen_idle !== 1'b1 || seen_data !== '0)
           fail_stop($sformatf("output %0d in core reset: valid %b idle %b data %h", index, seen_valid,
                               seen_idle, seen_data));
         continue;
       end
-      if (now >= core_rise + CORE_RESET_STAGES && now < core_rise + CORE_RESET_STAGES + TX_DELAY) begin
+      if (now >= core_rise + CORE_RESET_STAGES + stage && now < core_rise + CORE_RESET_STAGES + stage + TX_DELAY) begin
         if (seen_valid !== 1'b0 || seen_data !== '0 || $isunknown(seen_idle))
           fail_stop($sformatf("output %0d leaving core reset (pin low from edge %0d to %0d): valid %b idle %b data %h",
                               index, core_fall, core_rise, seen_valid, seen_idle, seen_data));
@@ -511,8 +528,12 @@
       end
       if (tracker[index].active) begin
         string message;
-        message = tracker[index].step(step_edge, step_valid, step_item, frames[quad], seen_valid,
-                                      seen_data, seen_idle);
+        if (stage)
+          message = tracker[index].step(now - TX_DELAY - 1, staged_valid, staged_item, frames[quad], seen_valid,
+                                        seen_data, seen_idle);
+        else
+          message = tracker[index].step(now - TX_DELAY, step_valid, step_item, frames[quad], seen_valid,
+                                        seen_data, seen_idle);
         if (message != "")
           fail_stop(message);
         else begin
@@ -569,7 +590,13 @@
     for (int lane = 0; lane < 16; lane++) begin
       logic [39:0] word;
       bit valid;
-      if (single_word_edge[lane] >= 0) begin
+      if (copy_link_a && (lane / 4) % 2 == 1) begin
+        valid = driven_valid[lane - 4];
+        word = driven_data[lane - 4];
+      end else if (marker_edge == now + 1) begin
+        valid = 1;
+        word = encode_dword(RESET_MARKER, 1'b1, source[lane].rd);
+      end else if (single_word_edge[lane] >= 0) begin
         valid = single_word_edge[lane] == now + 1;
         if (valid) begin
           word = encode_dword(ALIGN_DWORD, 1'b1, source[lane].rd);
@@ -585,6 +612,24 @@
       rx_valid[lane / 4][lane % 4] = valid;
       rx_data[lane / 4][40*(lane % 4) +: 40] = valid ? word : 40'h0;
     end
+    if (marker_edge == now + 1)
+      marker_edge = -1;
+  endfunction
+
+  // LINK COMPARISON
+  // With link B's lanes copying link A's symbols, every link B output sends what its link A twin sent one
+  // edge before, since b_target's port stage is the only difference on either path.
+  function automatic void compare_links(int now);
+    logic [41:0] seen [16];
+    for (int index = 0; index < 16; index++)
+      seen[index] = {tx_valid[index / 4][index % 4], tx_elec_idle[index / 4][index % 4],
+                     tx_data[index / 4][40*(index % 4) +: 40]};
+    if (links_compared)
+      for (int index = 0; index < 16; index++)
+        if ((index / 4) % 2 == 1 && seen[index] !== port_before[index - 4])
+          fail($sformatf("output %0d at edge %0d: %h, output %0d one edge before: %h", index, now, seen[index],
+                         index - 4, port_before[index - 4]));
+    port_before = seen;
   endfunction
 
   // SEQUENCER STATUS
@@ -824,18 +869,21 @@
   endfunction
 
   // PER-CYCLE WORK
+  // b_target's outputs show their last word before a reset in its first cycle, so the scoreboards step
+  // before the models reset.
   always @(negedge clk_core) begin
     int now;
     now = cycle;
+    receive_step(now);
+    transmit_step(now);
+    watch_step(now);
     if (first_reset_done && now == core_fall + CORE_RESET_STAGES)
       core_reset_models(now);
     if (first_reset_done && now == core_rise + CORE_RESET_STAGES - 1)
       for (int index = 0; index < 16; index++)
         tracker[index].restart(core_rise + CORE_RESET_STAGES, core_rise + CORE_RESET_STAGES + 6,
                                straight_source(index));
-    receive_step(now);
-    transmit_step(now);
-    watch_step(now);
+    compare_links(now);
     axi_monitor(now);
     sequencer_check(now);
     status_check(now);
@@ -1438,25 +1486,30 @@
     check_counters();
   endtask
 
+  // Three groups at 3/10, 3/20 and 1/1, in which each output takes the next one's lane. Two b_target lanes
+  // stand together at 3/20, so that streams pass neither, either or both port stages there, and one stands
+  // in each other group.
   task automatic test_latency();
+    int order [16] = '{0, 1, 2, 3, 4, 12, 5, 6, 7, 13, 14, 8, 9, 10, 15, 11};
+    int group_start [4] = '{0, 6, 12, 16};
     int group_numerator [16];
     int group_denominator [16];
+    int output_group [16];
+    int stages [16];
     int worst;
     int worst_group [3];
-    for (int index = 0; index < 16; index++) begin
-      int group;
-      int source_lane;
-      group = index < 6 ? 0 : (index < 12 ? 1 : 2);
-      group_numerator[index] = group == 2 ? 1 : 3;
-      group_denominator[index] = group == 0 ? 10 : (group == 1 ? 20 : 1);
-      if (group == 0)
-        source_lane = (index + 1) % 6;
-      else if (group == 1)
-        source_lane = 6 + (index - 6 + 1) % 6;
-      else
-        source_lane = 12 + (index - 12 + 1) % 4;
-      configure_output(index, source_lane, group_numerator[index], group_denominator[index]);
-    end
+    for (int group = 0; group < 3; group++)
+      for (int position = group_start[group]; position < group_start[group + 1]; position++) begin
+        int index;
+        int source_lane;
+        index = order[position];
+        source_lane = order[position + 1 < group_start[group + 1] ? position + 1 : group_start[group]];
+        output_group[index] = group;
+        group_numerator[index] = group == 2 ? 1 : 3;
+        group_denominator[index] = group == 0 ? 10 : (group == 1 ? 20 : 1);
+        stages[index] = (source_lane / 4 == STAGED_QUAD) + (index / 4 == STAGED_QUAD);
+        configure_output(index, source_lane, group_numerator[index], group_denominator[index]);
+      end
     wait_cycles(WRITE_WINDOW);
     for (int lane = 0; lane < 16; lane++) begin
       int output_index;
@@ -1480,19 +1533,28 @@
     worst_group = '{0, 0, 0};
     for (int index = 0; index < 16; index++) begin
       int group;
-      group = index < 6 ? 0 : (index < 12 ? 1 : 2);
-      if (tracker[index].worst_latency > worst_group[group])
-        worst_group[group] = tracker[index].worst_latency;
-      if (tracker[index].worst_latency > worst)
-        worst = tracker[index].worst_latency;
+      int latency;
+      group = output_group[index];
+      latency = tracker[index].worst_latency;
+      $display("latency: output %0d from lane %0d at %0d/%0d, %0d port stages: %0d cycles", index,
+               select_source[index], group_numerator[index], group_denominator[index], stages[index], latency);
+      if (latency > worst_group[group])
+        worst_group[group] = latency;
+      if (latency > worst)
+        worst = latency;
+
+      // The fixed pipeline of 15, each port stage passed, and the longest wait for a slot
+      if (group == 2 && latency != 15 + stages[index])
+        fail($sformatf("latency %0d of output %0d at one dword per cycle, not %0d", latency, index,
+                       15 + stages[index]));
+      if ((group == 0 && latency > 19 + stages[index]) || (group == 1 && latency > 22 + stages[index]))
+        fail($sformatf("latency %0d of output %0d above the bound", latency, index));
     end
     $display("latency: %0d cycles at 3/10, %0d at 3/20, %0d at 1/1", worst_group[0], worst_group[1],
              worst_group[2]);
     $display("FIGURE rx_tx_latency_cycles %0d", worst);
-    if (worst_group[2] != 15)
-      fail($sformatf("latency %0d at one dword per cycle, not the fixed pipeline of 15", worst_group[2]));
-    if (worst_group[0] > 19 || worst_group[1] > 22)
-      fail("latency above the bound");
+    if (worst > 24)
+      fail($sformatf("latency %0d above 24 cycles", worst));
     check_counters();
   endtask
 
@@ -2574,6 +2636,48 @@
         end
   endtask
 
+  // Link B's lanes receive exactly the symbols of link A's, so that b_target's receive stage is the only
+  // difference between the targets. A marked word stands on every lane in the last cycle of each core
+  // reset, which no lane may take. Between the resets every output runs at one dword per cycle, where each
+  // link B output must send what its link A twin sent one edge before.
+  task automatic test_rx_stage_reset();
+    logic [31:0] data_a;
+    logic [31:0] data_b;
+    logic [1:0] response;
+    copy_link_a = 1;
+    for (int round = 0; round < 2; round++) begin
+      for (int index = 0; index < 16; index++)
+        configure_output(index, straight_source(index), 1, 1);
+      wait_cycles(WRITE_WINDOW);
+      if (round == 0)
+        for (int lane = 0; lane < 16; lane++)
+          if ((lane / 4) % 2 == 0)
+            source_frames(lane, 3, 10);
+      wait_cycles(100);
+      links_compared = 1;
+      wait_cycles(400);
+      links_compared = 0;
+
+      // Reset in mid-traffic, the marked word sampled at edge 3 of the release
+      core_reset(3 + round, round);
+      marker_edge = core_rise + CORE_RESET_STAGES - 1;
+      wait_cycles(300);
+    end
+    stop_sources();
+
+    // Both targets' receive counters since the last reset
+    for (int lane = 8; lane < 12; lane++)
+      for (int register_index = 8; register_index <= 10; register_index++) begin
+        reg_read(lane_address(lane, register_index), data_a, response);
+        reg_read(lane_address(lane + 4, register_index), data_b, response);
+        if (data_a !== data_b || (register_index == 8 && data_a == 0))
+          fail($sformatf("register %0d: lane %0d counts %0d and lane %0d counts %0d", register_index, lane,
+                         data_a, lane + 4, data_b));
+      end
+    copy_link_a = 0;
+    check_counters();
+  endtask
+
   task automatic test_registers();
     logic [15:0] unmapped [] = '{16'h000C, 16'h00FC, 16'h0180, 16'h01FC, 16'h0208, 16'h020C, 16'h0218,
                                  16'h0300, 16'h0FFC, 16'h2000, 16'h3FFC, 16'h4010, 16'h401C, 16'h403C,
@@ -2778,17 +2882,38 @@
   endtask
 
   // RUN
+  // A run may take several tests in turn, named with commas between them.
+  function automatic int test_limit(string name);
+    case (name)
+      "inject": return 30000;
+      "burst": return 20000;
+      "registers": return 16000;
+      default: return 12000;
+    endcase
+  endfunction
+
   initial begin
     bit tables_loaded;
     int traced;
+    string tests [$];
+    int start;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
+    start = 0;
+    for (int index = 0; index <= test_name.len(); index++)
+      if (index == test_name.len() || test_name[index] == ",") begin
+        tests.push_back(test_name.substr(start, index - 1));
+        start = index + 1;
+      end
     if (!$value$plusargs("skew=%d", skew))
       skew = 0;
     tables_loaded = load_tables();
     cycle = 0;
     errors = 0;
     first_reset_done = 0;
+    copy_link_a = 0;
+    links_compared = 0;
+    marker_edge = -1;
     core_fall = 0;
     core_rise = 0;
     axi_fall = -100;
@@ -2841,12 +2966,9 @@
     reset_views();
     if ($value$plusargs("trace=%d", traced) && traced >= 0 && traced < 16)
       tracker[traced].trace = 1;
-    case (test_name)
-      "inject": run_limit = 30000;
-      "burst": run_limit = 20000;
-      "registers": run_limit = 16000;
-      default: run_limit = 12000;
-    endcase
+    run_limit = 0;
+    foreach (tests[index])
+      run_limit += test_limit(tests[index]);
     if (!tables_loaded) begin
       $display("ERROR the code tables in tests/cases could not be read");
       $display("BENCH FAIL");
@@ -2867,19 +2989,21 @@
     core_rise = cycle + 1;
     wait_cycles(CORE_RESET_STAGES + 12);
 
-    case (test_name)
-      "workload": test_workload();
-      "latency": test_latency();
-      "inject": test_inject();
-      "impair": test_impair();
-      "burst": test_burst();
-      "errors": test_errors();
-      "elastic": test_elastic();
-      "core_reset": test_core_reset();
-      "axi_reset": test_axi_reset();
-      "registers": test_registers();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+    foreach (tests[index])
+      case (tests[index])
+        "workload": test_workload();
+        "latency": test_latency();
+        "inject": test_inject();
+        "impair": test_impair();
+        "burst": test_burst();
+        "errors": test_errors();
+        "elastic": test_elastic();
+        "core_reset": test_core_reset();
+        "axi_reset": test_axi_reset();
+        "registers": test_registers();
+        "rx_stage_reset": test_rx_stage_reset();
+        default: fail($sformatf("unknown test %s", tests[index]));
+      endcase
     wait_cycles(12);
     if (errors == 0)
       check_entries_done();
--- a/tb/xbar_tb_pkg.sv
+++ b/tb/xbar_tb_pkg.sv
@@ -5,6 +5,7 @@
   // PIPELINE OFFSETS
   localparam int STREAM_DELAY = 5;       // receive port register to stream output register
   localparam int TX_DELAY = 5;           // FIFO stage to transmit port register
+  localparam int STAGED_QUAD = 3;        // b_target, whose port registers add an edge each way
   localparam int ENTRY_LATENCY = 3;      // start write to the earliest entry in a queue
   localparam int HISTORY = 128;
   localparam int MAX_HYPOTHESES = 600;
@@ -881,7 +882,8 @@
       endcase
     endfunction
 
-    // One cycle of the FIFO stage; the result stands for the transmit port TX_DELAY edges later.
+    // One cycle of the FIFO stage; the result stands for the transmit port TX_DELAY edges later, one more
+    // on b_target.
     function void step(int step_edge, int choice, const ref bit stream_valid [16],
                        const ref item_t stream_item [16], input LaneEntries entries,
                        input logic [31:0] frames [4]);
@@ -1073,6 +1075,7 @@
     longint stream_words;
     longint slots;
     int worst_latency;
+    int port_delay;                // FIFO stage to the transmit pin
     bit measure_latency;
     bit last_stream;
     item_t last_item;
@@ -1090,6 +1093,7 @@
       stream_words = 0;
       slots = 0;
       worst_latency = 0;
+      port_delay = TX_DELAY + (index / 4 == STAGED_QUAD);
       measure_latency = 0;
       trace = 0;
       last_step = -1;
@@ -1264,7 +1268,7 @@
       if (last_stream) begin
         int latency;
         stream_words++;
-        latency = step_edge + TX_DELAY - last_item.origin + 1;
+        latency = step_edge + port_delay - last_item.origin + 1;
         if (measure_latency && latency > worst_latency)
           worst_latency = latency;
       end
