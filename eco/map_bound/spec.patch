diff -ruN a/rtl/bank_pipe.sv b/rtl/bank_pipe.sv
--- a/rtl/bank_pipe.sv
+++ b/rtl/bank_pipe.sv
@@ -4,8 +4,9 @@
 // runs one read-modify-write of an estimate row per cycle. Reports and the scheduler's grant, sweep and final-pass
 // operations share the pipeline: arbitration into cycle 3 where the reads are issued, the newest row selected in
 // cycle 4, the loop in cycle 5 and the write in cycle 6. A report never waits. Other operations wait while a write
-// to their index is in cycle 4 or 5, and the rows still in flight are forwarded from the write register into the
-// loop and into cycle 4, and from a copy of the last written row into cycle 4.
+// to their index is in cycle 4, and the rows still in flight are forwarded from the write register into the loop
+// and into cycle 4, and from a copy of the last written row into cycle 4. Where the estimates fill two macros, a
+// report of one macro can run in a side lane beside an operation of the other.
 
 module bank_pipe
   import flexen_pkg::*;
@@ -49,6 +50,7 @@
   localparam int HISTORY_BITS = $clog2(HISTORY_DEPTH);
   localparam int CREDITS = 4;
   localparam int RESULT_BITS = $bits(grant_result_t);
+  localparam bit SIDE_LANE = LOCAL_COUNT > 128;
 
   typedef struct packed {
     bank_op_t              op;
@@ -88,6 +90,7 @@
   logic                  read_hit_loop;
   logic                  read_hit_write;
   logic                  read_hit_last;
+  logic                  read_hit_side;
   logic [LOCAL_BITS-1:0] read_index;
   logic [2:0]            read_map_number;
   logic [23:0]           read_backlog;
@@ -107,7 +110,14 @@
   logic [1:0]            loop_level;
   logic [15:0]           loop_request;
   estimate_row_t         loop_row;
-  contract_row_t         loop_contract;
+  logic [7:0]            loop_onu;
+  logic [3:0]            loop_weight;
+  logic                  loop_enabled;
+  logic                  loop_fixed_set;
+  logic                  loop_assured_set;
+  logic                  loop_nonassured_set;
+  logic [5:0]            loop_fixed_bound;
+  logic [5:0]            loop_assured_bound;
   logic [15:0]           loop_snapshot;
   logic [24:0]           loop_sum_plain;
   logic [24:0]           loop_sum_wrapped;
@@ -126,6 +136,20 @@
   estimate_row_t         write_row;
   estimate_row_t         last_row;
 
+  // Side lane, a report in one macro of the estimate stack beside an operation in the other
+  logic                  side_take;
+  logic                  side_issue;
+  logic                  side_read;
+  logic                  side_loop;
+  logic                  side_write;
+  logic [LOCAL_BITS-1:0] side_issue_index;
+  logic [LOCAL_BITS-1:0] side_read_index;
+  logic [LOCAL_BITS-1:0] side_loop_index;
+  logic [LOCAL_BITS-1:0] side_write_index;
+  logic [15:0]           side_loop_delivered;
+  logic [23:0]           side_write_estimate;
+  logic [63:0]           side_read_data;
+
   // Memory ports
   logic                    estimate_read;
   logic [63:0]             estimate_read_data;
@@ -224,7 +248,10 @@
   // Arbitration
 
   logic                  head_busy;
+  logic                  head_side_busy;
   logic                  head_row_wait;
+  logic [LOCAL_BITS-1:0] report_index;
+  logic                  report_hazard;
   logic                  row_closing;
   logic                  config_open;
   logic                  config_is_estimate;
@@ -236,15 +263,29 @@
                     || (read_final && read_index[1:0] == 2'd3)
                     || (loop_final && loop_index[1:0] == 2'd3);
   assign head_row_wait = head.op == OP_FINAL && head.index[1:0] == 2'd0 && (row_pending || row_closing);
-  assign head_busy = (issue_writer && issue_index == head.index) || (read_writer && read_index == head.index);
-  assign take_queue = head_valid && !report_valid && !head_busy && !head_row_wait && !init_running;
+
+  // An operation waits one cycle behind a write of its index, whose row reaches cycle 4 from the write register
+  // one cycle later. Behind a side write it also waits in the cycle where that write meets its read, since only
+  // the estimate written by the side lane is kept for one cycle.
+  assign head_side_busy = (side_issue && side_issue_index == head.index) || (side_loop && side_loop_index == head.index);
+  assign head_busy = (issue_writer && issue_index == head.index) || head_side_busy;
+
+  // A report goes to the side lane when the queue head waits for the other macro and no write of the report's
+  // index is in flight, since the side lane reads the memory and forwards nothing. A report still never waits.
+  assign report_index = report.local_index[LOCAL_BITS-1:0];
+  assign report_hazard = (issue_writer && issue_index == report_index) || (read_writer && read_index == report_index)
+                      || (loop_writer && loop_index == report_index);
+  assign side_take = SIDE_LANE && report_valid && head_valid && !head_busy && !head_row_wait && !init_running
+                  && report_index[0] != head.index[0] && !report_hazard;
+  assign take_queue = head_valid && (!report_valid || side_take) && !head_busy && !head_row_wait && !init_running;
 
   assign config_open = config_valid && !config_taken && !init_running;
   assign config_is_estimate = config_request.op == OP_ESTIMATE_READ;
   assign config_index = config_request.local_index[LOCAL_BITS-1:0];
-  assign config_busy = (issue_writer && issue_index == config_index) || (read_writer && read_index == config_index);
+  assign config_busy = issue_writer && issue_index == config_index;
   assign take_config_estimate = config_open && config_is_estimate && !report_valid && !take_queue && !config_busy;
-  assign take_config_contract = config_open && !config_is_estimate && !take_queue;
+  // A contract access returns its row through the loop row, so it never shares a stage with a report
+  assign take_config_contract = config_open && !config_is_estimate && !report_valid && !take_queue;
 
   assign take_row_write = row_pending && !history_row_write && !report_valid && !init_running;
 
@@ -265,7 +306,7 @@
       config_accept <= 1'b0;
     end
     else begin
-      issue_report <= report_valid;
+      issue_report <= report_valid && !side_take;
       issue_grant <= take_queue && head.op == OP_GRANT;
       issue_sweep <= take_queue && head.op == OP_SWEEP;
       issue_final <= take_queue && head.op == OP_FINAL;
@@ -300,8 +341,8 @@
   );
 
   always_ff @(posedge issue_clk) begin
-    if (report_valid) begin
-      issue_index <= report.local_index[LOCAL_BITS-1:0];
+    if (report_valid && !side_take) begin
+      issue_index <= report_index;
     end
     else if (take_queue) begin
       issue_index <= head.index;
@@ -345,7 +386,14 @@
     .read_data     (estimate_read_data),
     .write_enable  (write_enable),
     .write_address (write_index),
-    .write_data    (write_row)
+    .write_data    (write_row),
+    .side_read_enable   (side_issue),
+    .side_read_address  (side_issue_index),
+    .side_read_data     (side_read_data),
+    .side_write_enable  (side_write),
+    .side_write_address (side_write_index),
+    .side_write_data    ({write_row[63:24], side_write_estimate}),
+    .side_write_mask    (64'h0000_0000_00ff_ffff)
   );
 
   sram_256x64 #(
@@ -402,7 +450,7 @@
   logic read_load;
   logic read_clk;
 
-  assign read_load = estimate_read || issue_config;
+  assign read_load = estimate_read || issue_config || side_issue;
 
   clock_gate u_read_gate (
     .clk         (clk),
@@ -422,20 +470,30 @@
   // Cycle 4: newest row
 
   estimate_row_t read_row;
+  estimate_row_t stored_row;
   contract_row_t read_contract;
   logic          gather_hit;
   logic [15:0]   snapshot;
+  logic [LOCAL_BITS-1:0] report_read_index;
 
   // The register file returns the old row when it is written in the same cycle, so the last written row is kept
-  assign read_row = read_hit_write ? write_row
-                  : read_hit_last  ? last_row
-                  :                  estimate_row_t'(estimate_read_data);
+  assign stored_row = read_hit_write ? write_row
+                    : read_hit_last  ? last_row
+                    :                  estimate_row_t'(estimate_read_data);
+
+  always_comb begin
+    read_row = stored_row;
+    if (read_hit_side) begin
+      read_row.estimate = side_write_estimate;
+    end
+  end
   assign read_contract = contract_row_t'(contract_read_data);
 
   // A completed row of snapshots still waiting for the history port is read from the gather register
-  assign gather_hit = row_pending && row_address == {read_map_number, read_index[LOCAL_BITS-1:2]};
-  assign snapshot = gather_hit ? gather_row[16 * read_index[1:0] +: 16]
-                  :              history_read_data[16 * read_index[1:0] +: 16];
+  assign report_read_index = side_read ? side_read_index : read_index;
+  assign gather_hit = row_pending && row_address == {read_map_number, report_read_index[LOCAL_BITS-1:2]};
+  assign snapshot = gather_hit ? gather_row[16 * report_read_index[1:0] +: 16]
+                  :              history_read_data[16 * report_read_index[1:0] +: 16];
 
   // Report plus snapshot, for both cases of the modulo. The corrected value that the loop selects always lies
   // between -2^20 and 2^24, so 25 bits modulo 2^25 are enough.
@@ -445,6 +503,10 @@
   assign sum_plain = 25'(read_backlog) + 25'({snapshot, 3'b000});
   assign sum_wrapped = 25'(read_backlog) + {6'h3f, snapshot, 3'b000};
 
+  function automatic logic [5:0] steps_of_128(input logic [11:0] amount);
+    steps_of_128 = 6'(amount[11:7]) + 6'(amount[6:0] != 7'd0);
+  endfunction
+
   // Grant room against both caps
   logic [1:0]  cap_level;
   logic [7:0]  poll_grant;
@@ -505,7 +567,7 @@
   logic loop_load;
   logic loop_clk;
 
-  assign loop_load = read_report || read_grant || read_sweep || read_final || read_estimate || read_config;
+  assign loop_load = read_report || read_grant || read_sweep || read_final || read_estimate || read_config || side_read;
 
   clock_gate u_loop_gate (
     .clk         (clk),
@@ -518,8 +580,17 @@
     loop_index <= read_index;
     loop_level <= read_level;
     loop_request <= read_request;
-    loop_row <= read_row;
-    loop_contract <= read_contract;
+    loop_row <= (read_config && !read_estimate) ? estimate_row_t'(read_contract) : read_row;
+    loop_onu <= read_contract.onu;
+    loop_weight <= read_contract.weight;
+    loop_enabled <= read_contract.maximum != 16'd0;
+    loop_fixed_set <= !fixed_zero;
+    loop_assured_set <= read_contract.assured != 12'd0;
+    loop_nonassured_set <= read_contract.nonassured != 12'd0;
+    loop_fixed_bound <= !fixed_zero ? steps_of_128(read_contract.fixed)
+                      : poll_due    ? steps_of_128({4'd0, poll_grant})
+                      :               6'd0;
+    loop_assured_bound <= steps_of_128(read_contract.assured);
     loop_snapshot <= snapshot;
     loop_sum_plain <= sum_plain;
     loop_sum_wrapped <= sum_wrapped;
@@ -536,6 +607,7 @@
   // Cycle 5: loop
 
   estimate_row_t newest;
+  logic [15:0]   delivered_high;
   logic [18:0]   delivered;
   logic          snapshot_behind;
   logic [24:0]   corrected_plain;
@@ -545,8 +617,9 @@
 
   // Only a report can follow a write to its index by one cycle
   assign newest = loop_hit ? write_row : loop_row;
-  assign delivered = {newest.granted_total[18:3], 3'b000};
-  assign snapshot_behind = newest.granted_total[18:3] >= loop_snapshot;
+  assign delivered_high = side_loop ? side_loop_delivered : newest.granted_total[18:3];
+  assign delivered = {delivered_high, 3'b000};
+  assign snapshot_behind = delivered_high >= loop_snapshot;
   assign corrected_plain = loop_sum_plain - 25'(delivered);
   assign corrected_wrapped = loop_sum_wrapped - 25'(delivered);
   assign corrected_raw = snapshot_behind ? corrected_plain : corrected_wrapped;
@@ -594,36 +667,24 @@
   logic          has_estimate;
   logic          enabled;
 
-  function automatic logic [5:0] steps_of_128(input logic [11:0] amount);
-    steps_of_128 = 6'(amount[11:7]) + 6'(amount[6:0] != 7'd0);
-  endfunction
-
-  assign enabled = loop_contract.maximum != 16'd0;
+  assign enabled = loop_enabled;
   assign has_estimate = loop_row.estimate != 24'd0;
 
   always_comb begin
-    sweep_result.listed[0] = enabled && (loop_contract.fixed != 12'd0 || loop_poll_due);
-    sweep_result.listed[1] = enabled && loop_contract.assured != 12'd0 && has_estimate;
-    sweep_result.listed[2] = enabled && loop_contract.nonassured != 12'd0 && has_estimate;
+    sweep_result.listed[0] = enabled && (loop_fixed_set || loop_poll_due);
+    sweep_result.listed[1] = enabled && loop_assured_set && has_estimate;
+    sweep_result.listed[2] = enabled && loop_nonassured_set && has_estimate;
     sweep_result.listed[3] = !loop_cap_at_max && has_estimate;
-    if (loop_contract.fixed != 12'd0) begin
-      sweep_result.fixed_bound = steps_of_128(loop_contract.fixed);
-    end
-    else if (loop_poll_due) begin
-      sweep_result.fixed_bound = steps_of_128({4'd0, poll_grant});
-    end
-    else begin
-      sweep_result.fixed_bound = 6'd0;
-    end
-    sweep_result.assured_bound = steps_of_128(loop_contract.assured);
-    sweep_result.weight = loop_contract.weight;
+    sweep_result.fixed_bound = loop_fixed_bound;
+    sweep_result.assured_bound = loop_assured_bound;
+    sweep_result.weight = loop_weight;
   end
 
   assign grant_result.grant = grant;
-  assign grant_result.onu = loop_contract.onu;
+  assign grant_result.onu = loop_onu;
   assign grant_result.remains = remains;
   assign final_result.frame_grant = loop_row.frame_grant;
-  assign final_result.onu = loop_contract.onu;
+  assign final_result.onu = loop_onu;
 
   logic loop_result;
   logic result_clk;
@@ -663,9 +724,9 @@
 
   assign result_data = 64'(result_value);
 
-  // A configuration access returns from the loop registers, which hold the contract it read or the newest row
+  // A configuration access returns from the loop row, which holds the contract it read or the newest row
   assign config_result_valid = loop_config;
-  assign config_result_data = loop_estimate ? 64'(loop_row) : loop_contract;
+  assign config_result_data = 64'(loop_row);
 
   // Cycle 6: write
 
@@ -682,7 +743,7 @@
   logic write_clk;
   logic last_clk;
 
-  assign write_load = loop_writer || init_running;
+  assign write_load = loop_writer || init_running || side_loop;
 
   clock_gate u_write_gate (
     .clk         (clk),
@@ -708,6 +769,59 @@
     last_row <= write_row;
   end
 
+  // Side lane registers, where the estimate stack has a second macro
+  if (SIDE_LANE) begin : g_side
+    always_ff @(posedge clk) begin
+      if (!reset_n) begin
+        side_issue <= 1'b0;
+        side_read <= 1'b0;
+        side_loop <= 1'b0;
+        side_write <= 1'b0;
+      end
+      else begin
+        side_issue <= side_take;
+        side_read <= side_issue;
+        side_loop <= side_read;
+        side_write <= side_loop;
+      end
+    end
+
+    always_ff @(posedge issue_clk) begin
+      side_issue_index <= report_index;
+    end
+
+    always_ff @(posedge clk) begin
+      read_hit_side <= side_loop && side_loop_index == issue_index;
+    end
+
+    always_ff @(posedge read_clk) begin
+      side_read_index <= side_issue_index;
+    end
+
+    always_ff @(posedge loop_clk) begin
+      side_loop_index <= side_read_index;
+      side_loop_delivered <= side_read_data[18 + 24:3 + 24];
+    end
+
+    always_ff @(posedge write_clk) begin
+      side_write_index <= side_loop_index;
+      side_write_estimate <= corrected;
+    end
+  end
+  else begin : g_no_side
+    assign side_issue = 1'b0;
+    assign side_read = 1'b0;
+    assign side_loop = 1'b0;
+    assign side_write = 1'b0;
+    assign side_issue_index = '0;
+    assign side_read_index = '0;
+    assign side_loop_index = '0;
+    assign side_write_index = '0;
+    assign side_loop_delivered = '0;
+    assign side_write_estimate = '0;
+    assign read_hit_side = 1'b0;
+  end
+
   // Snapshot gathering
 
   logic gather_clk;
@@ -767,9 +881,16 @@
   // Design rules
 
   // Every report enters the pipeline at once and is written four cycles after it reaches the bank
-  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) report_valid |=> issue_report);
+  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) report_valid |=> issue_report || side_issue);
+  assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
+    $past(report_valid, 4) |-> (write_enable && write_index == $past(report_index, 4))
+                            || (side_write && side_write_index == $past(report_index, 4)));
+
+  // The two lanes use different macros of the estimate stack
+  assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
+    side_issue |-> SIDE_LANE && !(estimate_read && issue_index[0] == side_issue_index[0]));
   assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
-    $past(report_valid, 4) |-> write_enable && write_index == $past(report.local_index[LOCAL_BITS-1:0], 4));
+    side_write |-> !(write_enable && write_index[0] == side_write_index[0]));
 
   // Nothing arrives before the memories are cleared
   assert property (@(posedge clk) disable iff (reset_n !== 1'b1) !init_done |-> !report_valid && !request_valid && !config_valid);
@@ -779,9 +900,9 @@
   assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
     request_valid |-> request.op == OP_GRANT || request.op == OP_SWEEP || request.op == OP_FINAL);
 
-  // Only reports are forwarded in the loop or from the write register
+  // Only reports are forwarded inside the loop
   assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
-    (read_grant || read_sweep || read_final || read_estimate) |-> !read_hit_loop && !read_hit_write);
+    (read_grant || read_sweep || read_final || read_estimate) |-> !read_hit_loop);
 
   // One user for each single-port memory, and one operation in each stage
   assert property (@(posedge clk) disable iff (reset_n !== 1'b1) history_write |-> !issue_report);
diff -ruN a/rtl/map_build.sv b/rtl/map_build.sv
--- a/rtl/map_build.sv
+++ b/rtl/map_build.sv
@@ -349,7 +349,6 @@
   logic [1:0]  map_pending;
   logic [9:0]  buffer_structures [2];
   logic [2:0]  buffer_number [2];
-  logic [31:0] buffer_cycles [2];
   logic        streaming;
   logic        stream_start;
   logic        start_buffer;
@@ -518,10 +517,10 @@
   // Frame and map cycle counts
   logic [31:0] frame_cycles;
 
-  // Each count holds the cycles since the frame_sync pin, a map's one less, so it is exact when latched a cycle late
+  // The count is one less than the cycles since the frame_sync pin, so it is exact when latched a cycle late
   always_ff @(posedge clk) begin
     if (frame_start) begin
-      frame_cycles <= 32'(FRAME_START_DELAY + 1);
+      frame_cycles <= 32'(FRAME_START_DELAY);
     end
     else begin
       frame_cycles <= frame_cycles + 32'd1;
@@ -532,10 +531,6 @@
     always_ff @(posedge clk) begin
       if (final_start && (final_map_number[0] == 1'(b))) begin
         buffer_number[b] <= final_map_number;
-        buffer_cycles[b] <= frame_cycles;
-      end
-      else if (buffer_busy[b]) begin
-        buffer_cycles[b] <= buffer_cycles[b] + 32'd1;
       end
       if (s4_done && (build_buffer == 1'(b))) begin
         buffer_structures[b] <= structure_count;
@@ -544,7 +539,8 @@
   end
 
   // Buffer state and counters. A map that ends streaming after a later frame has started leaves
-  // MAP_CYCLES alone, since the register follows the last started frame.
+  // MAP_CYCLES alone, since the register follows the last started frame. The map of the last started
+  // frame takes the frame's own count, which no later frame_sync has restarted.
   logic [9:0] last_structures;
   logic [1:0] buffer_latest;
 
@@ -574,7 +570,7 @@
         buffer_busy[stream_buffer] <= 1'b0;
         map_pending[stream_buffer] <= 1'b0;
         if (buffer_latest[stream_buffer]) begin
-          map_cycles <= buffer_cycles[stream_buffer];
+          map_cycles <= frame_cycles;
         end
       end
 
diff -ruN a/rtl/rpt_ingress.sv b/rtl/rpt_ingress.sv
--- a/rtl/rpt_ingress.sv
+++ b/rtl/rpt_ingress.sv
@@ -35,7 +35,7 @@
 );
 
   localparam int BANK_BITS = $clog2(NUM_BANKS);
-  localparam int RUN_LIMIT = 2;
+  localparam int RUN_LIMIT = 4;
 
   logic                 accept;
   logic [BANK_BITS-1:0] pin_bank;
diff -ruN a/rtl/sched.sv b/rtl/sched.sv
--- a/rtl/sched.sv
+++ b/rtl/sched.sv
@@ -642,26 +642,47 @@
     end
   end
 
+  // One operation goes to the banks at a time, so only the local indices of the sweep differ between banks
+  bank_op_t                         request_op;
+  logic [1:0]                       request_level;
+  logic [15:0]                      request_amount;
+  logic [NUM_BANKS-1:0][7:0]        request_local_index;
+
   always_ff @(posedge clk) begin
+    request_level <= level[1:0];
+    request_amount <= grant_request;
+    if (state == ST_SWEEP) begin
+      request_op <= OP_SWEEP;
+    end
+    else if (state == ST_FINAL_RUN) begin
+      request_op <= OP_FINAL;
+    end
+    else begin
+      request_op <= OP_GRANT;
+    end
     for (int bank = 0; bank < NUM_BANKS; bank++) begin
-      request[bank].write_data <= '0;
-      request[bank].level <= level[1:0];
-      request[bank].request <= grant_request;
       if (state == ST_SWEEP) begin
-        request[bank].op <= OP_SWEEP;
-        request[bank].local_index <= sweep_local_index[bank];
+        request_local_index[bank] <= sweep_local_index[bank];
       end
       else if (state == ST_FINAL_RUN) begin
-        request[bank].op <= OP_FINAL;
-        request[bank].local_index <= final_local_index;
+        request_local_index[bank] <= final_local_index;
       end
       else begin
-        request[bank].op <= OP_GRANT;
-        request[bank].local_index <= grant_local_index;
+        request_local_index[bank] <= grant_local_index;
       end
     end
   end
 
+  always_comb begin
+    for (int bank = 0; bank < NUM_BANKS; bank++) begin
+      request[bank].op = request_op;
+      request[bank].local_index = request_local_index[bank];
+      request[bank].level = request_level;
+      request[bank].request = request_amount;
+      request[bank].write_data = '0;
+    end
+  end
+
   // Credits and result queues
   for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
     logic [27:0] head;
diff -ruN a/rtl/sram_regfile_128x64.sv b/rtl/sram_regfile_128x64.sv
--- a/rtl/sram_regfile_128x64.sv
+++ b/rtl/sram_regfile_128x64.sv
@@ -9,7 +9,16 @@
   output logic [63:0]              read_data,
   input  logic                     write_enable,
   input  logic [$clog2(DEPTH)-1:0] write_address,
-  input  logic [63:0]              write_data
+  input  logic [63:0]              write_data,
+
+  // second read and masked write, to another macro of the stack than the first pair in the same cycle
+  input  logic                     side_read_enable,
+  input  logic [$clog2(DEPTH)-1:0] side_read_address,
+  output logic [63:0]              side_read_data,
+  input  logic                     side_write_enable,
+  input  logic [$clog2(DEPTH)-1:0] side_write_address,
+  input  logic [63:0]              side_write_data,
+  input  logic [63:0]              side_write_mask
 );
 
   // A read of the row written in the same cycle returns the old row
@@ -18,44 +27,64 @@
   localparam int MACROS = DEPTH / MACRO_DEPTH;
   localparam int ADDRESS_BITS = $clog2(DEPTH);
   localparam int ROW_BITS = $clog2(MACRO_DEPTH);
+  localparam int STACK_BITS = (MACROS > 1) ? $clog2(MACROS) : 1;
 
   logic [63:0] stack_data [MACROS];
 
+  // The low address bits pick the macro, so that neighbouring words sit in different macros
+  function automatic logic [STACK_BITS-1:0] stack_of(input logic [ADDRESS_BITS-1:0] address);
+    stack_of = (MACROS > 1) ? STACK_BITS'(address % MACROS) : '0;
+  endfunction
+
+  function automatic logic [ROW_BITS-1:0] row_of(input logic [ADDRESS_BITS-1:0] address);
+    row_of = ROW_BITS'(address / MACROS);
+  endfunction
+
   // Macro stack, both ports on clk
   for (genvar k = 0; k < MACROS; k++) begin : g_stack
     logic read_selected;
     logic write_selected;
+    logic side_read_selected;
+    logic side_write_selected;
 
-    assign read_selected = (read_address >> ROW_BITS) == ADDRESS_BITS'(k);
-    assign write_selected = (write_address >> ROW_BITS) == ADDRESS_BITS'(k);
+    assign read_selected = read_enable && stack_of(read_address) == STACK_BITS'(k);
+    assign write_selected = write_enable && stack_of(write_address) == STACK_BITS'(k);
+    assign side_read_selected = side_read_enable && stack_of(side_read_address) == STACK_BITS'(k);
+    assign side_write_selected = side_write_enable && stack_of(side_write_address) == STACK_BITS'(k);
 
     fakeregfile_128x64 u_macro (
       .rclk      (clk),
-      .ren_in    (read_enable && read_selected),
-      .raddr_in  (read_address[ROW_BITS-1:0]),
+      .ren_in    (read_selected || side_read_selected),
+      .raddr_in  (side_read_selected ? row_of(side_read_address) : row_of(read_address)),
       .rdata_out (stack_data[k]),
       .wclk      (clk),
-      .wen_in    (write_enable && write_selected),
-      .waddr_in  (write_address[ROW_BITS-1:0]),
-      .wdata_in  (write_data),
-      .wmask_in  ({64{1'b1}})
+      .wen_in    (write_selected || side_write_selected),
+      .waddr_in  (side_write_selected ? row_of(side_write_address) : row_of(write_address)),
+      .wdata_in  (side_write_selected ? side_write_data : write_data),
+      .wmask_in  (side_write_selected ? side_write_mask : {64{1'b1}})
     );
   end
 
   // Read data select
   if (MACROS > 1) begin : g_select
-    logic [ADDRESS_BITS-ROW_BITS-1:0] read_stack;
+    logic [STACK_BITS-1:0] read_stack;
+    logic [STACK_BITS-1:0] side_read_stack;
 
     always_ff @(posedge clk) begin
       if (read_enable) begin
-        read_stack <= read_address[ADDRESS_BITS-1:ROW_BITS];
+        read_stack <= stack_of(read_address);
+      end
+      if (side_read_enable) begin
+        side_read_stack <= stack_of(side_read_address);
       end
     end
 
     assign read_data = stack_data[read_stack];
+    assign side_read_data = stack_data[side_read_stack];
   end
   else begin : g_single
     assign read_data = stack_data[0];
+    assign side_read_data = stack_data[0];
   end
 
 endmodule
diff -ruN a/tb/flexen_dba_tb.sv b/tb/flexen_dba_tb.sv
--- a/tb/flexen_dba_tb.sv
+++ b/tb/flexen_dba_tb.sv
@@ -344,7 +344,7 @@
       run_bank = bank;
       run_length = 1;
     end
-    if (run_length == 2) begin
+    if (run_length == 4) begin
       low_cycle_due = 1'b1;
       run_length = 0;
     end
@@ -1325,6 +1325,53 @@
     check_counters("flood");
   endtask
 
+  // The flood again on bank 3, with the Alloc-IDs moved to indices 4m + 3 and 4m + 2, so that at four banks
+  // another bank's side lane carries it. The map follows the three frames of the first flood.
+  task automatic test_flood_mirror();
+    map_record observed;
+    longint cycles;
+    bit [63:0] words [$];
+    contract_t moved [ALLOC_IDS];
+    flooded_bank_contracts();
+    moved = model.contract;
+    clear_contracts();
+    for (int m = 0; m < ONUS; m++) begin
+      model.contract[4 * m + 3] = moved[4 * m];
+      model.contract[4 * m + 2] = moved[4 * m + 1];
+    end
+    program_all_contracts();
+    set_poll(0, 1);
+    report_use = REPORTS_APPLY;
+    report_source = SOURCE_QUEUE;
+    for (int i = 0; i < ALLOC_IDS; i++)
+      if (model.contract[i].maximum > 0)
+        words.push_back(model.report_word(i, 0, 60000));
+    send_reports(words);
+
+    report_use = REPORTS_COUNT;
+    backlog_low = 8000;
+    backlog_high = 60000;
+    flood_bank = 3;
+    start_ordered_flood();
+    map_ready_percent = 100;
+    wait_cycles(300);
+    pulse_frame();
+    frames_started++;
+    wait_map(3, MAP_CYCLE_LIMIT + 2000, observed);
+    stop_ordered_flood();
+    report_source = SOURCE_OFF;
+    if (observed != null) begin
+      check_map_shape("flood on bank 3", observed, MAP_LIMIT, int'(model.frame_len), 1'b1);
+      check_full_grants("flood on bank 3", observed);
+      cycles = observed.last_edge - frame_edge;
+      $display("flood on bank 3: %0d structures, %0d cycles", observed.words.size(), cycles);
+      if (cycles > MAP_CYCLE_LIMIT)
+        fail($sformatf("flood on bank 3: map took %0d cycles, limit %0d", cycles, MAP_CYCLE_LIMIT));
+    end
+    wait_idle(20000);
+    check_counters("flood on bank 3");
+  endtask
+
   // Reports to one bank's Alloc-IDs in index order, kept a few words ahead in the report queue. In order,
   // no Alloc-ID comes back within four cycles, as the map bound asks of the MAC.
   bit ordered_flood;
@@ -1696,6 +1743,108 @@
     check_counters("quantum_load");
   endtask
 
+  // Reports to distinct Alloc-IDs of one bank, one offered every cycle with no frame running. No grant
+  // update needs the bank, so the only low cycles of rpt_ready are those of the same-bank rule: four
+  // reports accepted in every five cycles.
+  localparam int RATE_REPORTS = 400;
+
+  task automatic test_report_rate();
+    bit [63:0] words [$];
+    longint first_edge;
+    longint cycles;
+    int accepted_before;
+    int low_before;
+    for (int bank = 0; bank < 2; bank++) begin
+      words.delete();
+      for (int k = 0; k < RATE_REPORTS; k++)
+        words.push_back(model.report_word(bank + BANKS * (k % (ALLOC_IDS / BANKS)), 0, rng.range(1, 5000)));
+      report_use = REPORTS_APPLY;
+      report_source = SOURCE_QUEUE;
+      accept_log.delete();
+      accept_logging = 1'b1;
+      accepted_before = reports_accepted;
+      low_before = ready_low_cycles;
+      send_reports(words);
+      accept_logging = 1'b0;
+      cycles = accept_log[accept_log.size() - 1] - accept_log[0] + 1;
+      $display("report_rate bank %0d: %0d reports accepted in %0d cycles, %0d ready-low cycles", bank,
+               reports_accepted - accepted_before, cycles, ready_low_cycles - low_before);
+      if (4 * cycles > 5 * RATE_REPORTS)
+        fail($sformatf("report_rate bank %0d: %0d same-bank reports took %0d cycles, more than five for every four",
+                       bank, RATE_REPORTS, cycles));
+    end
+    wait_idle(2000);
+    check_counters("report_rate");
+  endtask
+
+  // Reports on every Alloc-ID in index order, one every cycle, so that the banks take turns and no
+  // same-bank run forms
+  bit rotating_reports;
+  bit rotating_feeder_running;
+  int rotating_position;
+
+  task automatic rotating_feeder();
+    forever begin
+      while (rotating_reports && report_queue.size() < 4) begin
+        report_queue.push_back(model.report_word(rotating_position, report_map_field,
+                                                 rng.range(backlog_low, backlog_high)));
+        rotating_position = (rotating_position + 1) % ALLOC_IDS;
+      end
+      @(core_cb);
+    end
+  endtask
+
+  task automatic start_rotating_reports();
+    rotating_position = 0;
+    rotating_reports = 1'b1;
+    report_source = SOURCE_QUEUE;
+    if (!rotating_feeder_running) begin
+      rotating_feeder_running = 1'b1;
+      fork
+        rotating_feeder();
+      join_none
+    end
+  endtask
+
+  function automatic void stop_rotating_reports();
+    rotating_reports = 1'b0;
+    report_queue.delete();
+  endfunction
+
+  // 512 Alloc-IDs in pairs at indices 4m and 4m + 1, so that at four banks they fill banks 0 and 1 and
+  // leave the other two idle, at QUANTUM 0. Each pass of levels 2 and 3 then runs at the rate of two banks.
+  task automatic test_half_banks();
+    longint worst;
+    int nonassured;
+    worst = 0;
+    clear_contracts();
+    for (int m = 0; m < ONUS; m++)
+      for (int j = 0; j < 2; j++) begin
+        nonassured = 1 + (8673 * (4 * m + j)) % 150;
+        model.contract[4 * m + j] = make_contract(m, 0, 0, 1, nonassured,
+                                                  nonassured + 2 + (389 * (4 * m + j)) % 3000);
+      end
+    pair_profiles();
+    program_all_contracts();
+    program_all_profiles();
+    low_overhead_registers(0, 46000);
+    set_enable(1'b1);
+    pair_estimates(0);
+
+    report_use = REPORTS_COUNT;
+    backlog_low = DEEP_BACKLOG_LOW;
+    backlog_high = DEEP_BACKLOG_HIGH;
+    start_rotating_reports();
+    wait_cycles(50);
+    spaced_frames("half_banks", 2, worst);
+    stop_rotating_reports();
+    wait_idle(SPACED_MAP_WAIT);
+
+    $display("half_banks worst map %0d cycles", worst);
+    $display("FIGURE half_banks_map_cycles %0d", worst);
+    check_counters("half_banks");
+  endtask
+
   // Bank 1 flooded while every one of its Alloc-IDs is listed in every level. The first set-up keeps
   // QUANTUM above FRAME_LEN / 600. The other two seeds give the most grant updates of seeds 1 to 1,000 in
   // the sequential algorithm, drawing F and A of 1 to 8, N of 1 to 64, M up to 300, weights 0 to 3 and
@@ -3331,8 +3480,9 @@
     quiet_reports_for_block();
     exact_frame("resets: frame before the resets");
 
-    for (int round = 0; round < 3; round++) begin
-      // Core reset alone, while reports arrive, a map streams and a command is in flight
+    for (int round = 0; round < 4; round++) begin
+      // Core reset alone, while reports arrive, a map streams and a command is in flight. The last round
+      // resets the core inside the sweep, while the banks' results wait to retire.
       traffic_on();
       pulse_frame();
       frames_started++;
@@ -3340,6 +3490,9 @@
         while (current_map == null || current_map.words.size() < 5)
           @(core_cb);
       end
+      else if (round == 3) begin
+        wait_cycles(rng.range(20, 200));
+      end
       else begin
         wait_cycles(rng.range(1, 2500));
       end
@@ -4358,13 +4511,15 @@
     // the bench's build from about seven minutes to under one.
     case (test_name)
       "workload": fork test_workload(); join
-      "flood": fork test_flood(); join
+      "flood": fork begin test_report_rate(); test_flood(); test_flood_mirror(); end join
       "quantum_floor": fork test_quantum_floor(); join
       "quantum_load": fork test_quantum_load(); join
       "flood_worst": fork test_flood_worst(); join
       "quantum_random": fork test_quantum_random(); join
       "block_resume": fork test_block_resume(); join
-      "exact": fork begin test_exact(); test_quantum_floor(); test_block_resume(); end join
+      "report_rate": fork test_report_rate(); join
+      "half_banks": fork test_half_banks(); join
+      "exact": fork begin test_exact(); test_quantum_floor(); test_block_resume(); test_half_banks(); end join
       "forward": fork test_forward(); join
       "wrap": fork test_wrap(); join
       "overload": fork begin test_overload(); test_quantum_random(); end join
