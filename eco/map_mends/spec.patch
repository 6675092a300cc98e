diff -ruN a/rtl/bank_pipe.sv b/rtl/bank_pipe.sv
--- a/rtl/bank_pipe.sv
+++ b/rtl/bank_pipe.sv
@@ -282,7 +282,10 @@
   assign config_open = config_valid && !config_taken && !init_running;
   assign config_is_estimate = config_request.op == OP_ESTIMATE_READ;
   assign config_index = config_request.local_index[LOCAL_BITS-1:0];
-  assign config_busy = issue_writer && issue_index == config_index;
+  // An estimate command reads the row as an operation does: it waits one cycle behind a main-lane write of its
+  // index, and behind a side write in the same two cycles as an operation
+  assign config_busy = (issue_writer && issue_index == config_index)
+                    || (side_issue && side_issue_index == config_index) || (side_loop && side_loop_index == config_index);
   assign take_config_estimate = config_open && config_is_estimate && !report_valid && !take_queue && !config_busy;
   // A contract access returns its row through the loop row, so it never shares a stage with a report
   assign take_config_contract = config_open && !config_is_estimate && !report_valid && !take_queue;
@@ -892,6 +895,12 @@
   assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
     side_write |-> !(write_enable && write_index[0] == side_write_index[0]));
 
+  // An operation or an estimate command never reads its row while a side report of its index is in the side
+  // lane's read or write cycle, where neither the memory nor a register holds that report's estimate
+  assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
+    (issue_grant || issue_sweep || issue_final || issue_estimate)
+      |-> !(side_read && side_read_index == issue_index) && !(side_write && side_write_index == issue_index));
+
   // Nothing arrives before the memories are cleared
   assert property (@(posedge clk) disable iff (reset_n !== 1'b1) !init_done |-> !report_valid && !request_valid && !config_valid);
 
diff -ruN a/tb/flexen_dba_tb.sv b/tb/flexen_dba_tb.sv
--- a/tb/flexen_dba_tb.sv
+++ b/tb/flexen_dba_tb.sv
@@ -1845,6 +1845,133 @@
     check_counters("half_banks");
   endtask
 
+  // Estimate commands one edge behind a report of their own Alloc-ID, while a frame runs. The set-up is that
+  // of half_banks with both Alloc-IDs of every ONU m with m mod 8 of 3 or 6 disabled. At four banks the queue
+  // heads of banks 0 and 1 are then grant updates for most of the frame, and a report of the other estimate
+  // macro runs beside them in the side lane. A disabled Alloc-ID gets no grant, so its estimate is that of its
+  // last report, which carries the number of a map already streamed. The same offset outside a frame reads the
+  // new estimate, so the report reaches its bank ahead of the command, and the command must wait while the
+  // report's write is in flight.
+  localparam int SIDE_TRIALS = 64;
+  localparam int SIDE_QUIET_TRIALS = 8;
+
+  int side_write_latency = 4;
+
+  function automatic bit side_disabled(int m);
+    return m % 8 == 3 || m % 8 == 6;
+  endfunction
+
+  // One report accepted at an even edge e and the command's address and data at the AXI edge e + 1, from the
+  // edges that the block took to accept the last command write. Returns 1 when both were taken at those edges;
+  // the estimate is judged then.
+  task automatic side_estimate_trial(int index, string label, output bit judged);
+    bit [63:0] word;
+    bit [31:0] low;
+    bit [1:0] response;
+    bit answered;
+    longint due;
+    longint start;
+    int backlog;
+    judged = 1'b0;
+    if (shadow_estimate_index != index) begin
+      write_register(ADDR_ESTIMATE_INDEX, index);
+      shadow_estimate_index = index;
+    end
+    // A map already streamed, so that the model's snapshot is the block's
+    backlog = rng.range(1, 24'hFF_FFFF);
+    word = model.report_word(index, (model.map_number + 8 - rng.range(1, 7)) % 8, backlog);
+    due = edge_count + 6 + side_write_latency;
+    if (due % 2 == 1)
+      due++;
+    accept_log.delete();
+    accept_logging = 1'b1;
+    report_source = SOURCE_TIMED;
+    report_queue.push_back(word);
+    report_due.push_back(due);
+    while (edge_count < due + 1 - side_write_latency)
+      @(core_cb);
+    start = edge_count;
+    axi_write(ADDR_ESTIMATE_COMMAND, 32'd2, 4'hF, response, answered);
+    side_write_latency = int'(write_accept_edge - start);
+    accept_logging = 1'b0;
+    report_source = SOURCE_QUEUE;
+    if (!answered || response != RESP_OKAY) begin
+      fail($sformatf("%s: estimate command for index %0d answered %s", label, index, response_name(response)));
+      return;
+    end
+    read_register(ADDR_ESTIMATE_LOW, low);
+    if (accept_log.size() != 1 || accept_log[0] != due || write_accept_edge != due + 1)
+      return;
+    judged = 1'b1;
+    if (low[23:0] !== model.estimate[index])
+      fail($sformatf("%s: estimate command taken one edge after a report to index %0d read %0d, expected %0d from the report's backlog %0d",
+                     label, index, low[23:0], model.estimate[index], backlog));
+  endtask
+
+  task automatic test_side_estimate(bit fresh);
+    map_record observed;
+    bit [63:0] expected [$];
+    int disabled [$];
+    int nonassured;
+    int index;
+    int in_frame;
+    int quiet;
+    bit judged;
+    if (fresh) begin
+      clear_contracts();
+      for (int m = 0; m < ONUS; m++)
+        for (int j = 0; j < 2; j++) begin
+          nonassured = 1 + (8673 * (4 * m + j)) % 150;
+          model.contract[4 * m + j] = make_contract(m, 0, 0, 1, nonassured,
+                                                    nonassured + 2 + (389 * (4 * m + j)) % 3000);
+        end
+      pair_profiles();
+      program_all_contracts();
+      program_all_profiles();
+    end
+    for (int m = 0; m < ONUS; m++)
+      if (side_disabled(m))
+        for (int j = 0; j < 2; j++) begin
+          nonassured = 1 + (8673 * (4 * m + j)) % 150;
+          program_contract(4 * m + j, make_contract(m, 0, 0, 1, nonassured, 0));
+          disabled.push_back(4 * m + j);
+        end
+    low_overhead_registers(0, 46000);
+    set_enable(1'b1);
+    pair_estimates(0);
+
+    model.run_frame();
+    expected = model.map_words;
+    report_use = REPORTS_APPLY;
+    map_ready_percent = 100;
+    pulse_frame();
+    frames_started++;
+    wait_cycles(300);
+    in_frame = 0;
+    for (int t = 0; t < SIDE_TRIALS && maps.size() == 0 && current_map == null; t++) begin
+      index = disabled[rng.range(0, disabled.size() - 1)];
+      side_estimate_trial(index, "side_estimate", judged);
+      if (judged && maps.size() == 0 && current_map == null)
+        in_frame++;
+    end
+    wait_map(model.map_number, SPACED_MAP_WAIT, observed);
+    if (observed != null)
+      compare_map("side_estimate", observed, expected);
+    wait_idle(SPACED_MAP_WAIT);
+
+    quiet = 0;
+    for (int t = 0; t < SIDE_QUIET_TRIALS; t++) begin
+      side_estimate_trial(disabled[rng.range(0, disabled.size() - 1)], "side_estimate outside a frame", judged);
+      quiet += judged;
+    end
+    $display("side_estimate: %0d commands one edge behind their report inside the frame, %0d outside", in_frame,
+             quiet);
+    if (in_frame < SIDE_TRIALS / 2 || quiet < SIDE_QUIET_TRIALS / 2)
+      fail($sformatf("side_estimate: only %0d and %0d commands were taken one edge behind their report", in_frame,
+                     quiet));
+    check_counters("side_estimate");
+  endtask
+
   // Bank 1 flooded while every one of its Alloc-IDs is listed in every level. The first set-up keeps
   // QUANTUM above FRAME_LEN / 600. The other two seeds give the most grant updates of seeds 1 to 1,000 in
   // the sequential algorithm, drawing F and A of 1 to 8, N of 1 to 64, M up to 300, weights 0 to 3 and
@@ -3132,6 +3259,160 @@
     check_counters("races");
   endtask
 
+  // Reports that carry the number of the map being finalized, to the last row of snapshots of a bank. The final
+  // pass ends each bank with that row, and a completed row waits for the history port in a cycle where its bank
+  // takes no report, so a flood of the bank holds it in the gather register while reports reach it. Such a
+  // report corrects with the snapshot of its map number from before or from after the final pass records it,
+  // so the estimate must be one of those two. The row's lane-1 Alloc-ID is disabled, so no grant moves its K
+  // during the test. Lanes 0, 2 and 3 have fixed grants of their own sizes in every frame, so the other lanes
+  // of the row hold snapshots unlike its own. The flood comes in runs of four reports to the bank with a low
+  // rpt_ready cycle after each, and the lane-1 Alloc-ID is the third of each run, so that it keeps to one
+  // report in five cycles and its own operations find a free cycle. A frame with the flood kept up past the
+  // map's first structure gives the time of that structure. In each of the LANE_STOPS frames after it, the
+  // lane-1 reports stop one edge earlier, starting LANE_STOP_BASE edges before that time, plus one edge for
+  // each bank whose last row comes after this bank's, so that in some of them the last lane-1 report comes
+  // while the row waits. Those edges follow the block's own timing, which the specification leaves free.
+  localparam int LANE_STOP_BASE = 18;
+  localparam int LANE_STOPS = 7;
+  localparam int LANE_FIXED [4] = '{600, 0, 1000, 1400};
+
+  bit lane_flood;
+  bit lane_feeder_running;
+  int lane_target;
+  int lane_bank;
+  int lane_map;
+  int lane_words;
+  longint lane_stop_edge;
+  int lane_backlog = 1000;
+
+  function automatic int lane_index(int bank, int local_index);
+    return bank + BANKS * local_index;
+  endfunction
+
+  // Fillers are the disabled lane-1 Alloc-IDs of the bank's other rows, in turn
+  task automatic lane_feeder();
+    forever begin
+      while (lane_flood && report_queue.size() < 2) begin
+        if (lane_words % 4 == 2 && edge_count < lane_stop_edge) begin
+          lane_backlog++;
+          report_queue.push_back(model.report_word(lane_target, lane_map, lane_backlog));
+        end
+        else begin
+          report_queue.push_back(model.report_word(
+              lane_index(lane_bank, 4 * (lane_words % (ALLOC_IDS / BANKS / 4 - 1)) + 1), (lane_map + 7) % 8,
+              rng.range(0, 4000000)));
+        end
+        lane_words++;
+      end
+      @(core_cb);
+    end
+  endtask
+
+  // One frame with bank `bank` flooded from frame_sync on. Returns the edge of the map's first structure after
+  // frame_sync, and the edge of the last accepted lane-1 report.
+  task automatic lane_frame(int bank, longint stop_after, string label, output longint first_structure,
+                            output longint last_target);
+    map_record observed;
+    bit [63:0] expected [$];
+    bit [63:0] row;
+    int last_backlog;
+    bit [15:0] snapshot_before;
+    int in_flight_before;
+    int estimate_before;
+    lane_target = lane_index(bank, ALLOC_IDS / BANKS - 3);
+    snapshot_before = model.history[lane_target][model.next_map];
+    model.run_frame();
+    expected = model.map_words;
+    lane_bank = bank;
+    lane_map = model.map_number;
+    lane_words = 0;
+    // A report to another bank starts the flood's first run afresh
+    report_source = SOURCE_QUEUE;
+    send_report(lane_index((bank + 1) % BANKS, 0), 0, 0);
+    collected_words.delete();
+    collected_edges.delete();
+    report_use = REPORTS_COLLECT;
+    pulse_frame();
+    frames_started++;
+    lane_stop_edge = (stop_after < 0) ? 64'h7fff_ffff_ffff : frame_edge + stop_after;
+    lane_flood = 1'b1;
+    if (!lane_feeder_running) begin
+      lane_feeder_running = 1'b1;
+      fork
+        lane_feeder();
+      join_none
+    end
+    wait_map(model.map_number, SPACED_MAP_WAIT, observed);
+    lane_flood = 1'b0;
+    while (report_queue.size() > 0 || rpt_valid)
+      @(core_cb);
+    wait_cycles(12);
+    report_use = REPORTS_APPLY;
+    first_structure = (observed != null) ? observed.first_edge - frame_edge : -1;
+    if (observed != null)
+      compare_map(label, observed, expected);
+    wait_idle(SPACED_MAP_WAIT);
+    last_target = -1;
+    last_backlog = -1;
+    foreach (collected_words[k]) begin
+      void'(model.report(collected_words[k]));
+      if (model.index_of(collected_words[k][63:50]) == lane_target) begin
+        last_target = collected_edges[k] - frame_edge;
+        last_backlog = int'(collected_words[k][23:0]);
+      end
+    end
+    if (last_backlog < 0) begin
+      fail($sformatf("%s: no report reached index %0d", label, lane_target));
+      return;
+    end
+    // The model has applied the report after the final pass; the other order takes the snapshot before it
+    in_flight_before = int'(16'(model.count[lane_target][18:3] - snapshot_before)) * 8;
+    estimate_before = (last_backlog > in_flight_before) ? last_backlog - in_flight_before : 0;
+    fetch_estimate(lane_target, row);
+    if (row[42:24] != model.count[lane_target]
+        || (row[23:0] != model.estimate[lane_target] && row[23:0] != 24'(estimate_before)))
+      fail($sformatf("%s: index %0d holds estimate %0d and K %0d after its last report of map %0d with backlog %0d, %0d edges after frame_sync; expected K %0d and estimate %0d or %0d",
+                     label, lane_target, row[23:0], row[42:24], lane_map, last_backlog, last_target,
+                     model.count[lane_target], estimate_before, model.estimate[lane_target]));
+    model.estimate[lane_target] = row[23:0];
+  endtask
+
+  task automatic test_final_lanes(bit fresh);
+    longint first_structure;
+    longint last_target;
+    longint calibrated;
+    int index;
+    clear_contracts();
+    for (int b = 0; b < BANKS; b++)
+      for (int lane = 0; lane < 4; lane++)
+        if (LANE_FIXED[lane] > 0) begin
+          index = lane_index(b, ALLOC_IDS / BANKS - 4 + lane);
+          model.contract[index] = make_contract(index / 4, 0, LANE_FIXED[lane], 0, 0, LANE_FIXED[lane]);
+        end
+    if (fresh) begin
+      pair_profiles();
+      program_all_profiles();
+    end
+    program_all_contracts();
+    set_frame_len(65535);
+    set_max_overhead(0);
+    set_quantum(16);
+    set_poll(0, 1);
+    set_enable(1'b1);
+    map_ready_percent = 100;
+    for (int b = 0; b < BANKS; b++) begin
+      lane_frame(b, -1, $sformatf("final_lanes: bank %0d, flood through the final pass", b), calibrated, last_target);
+      $display("final_lanes: bank %0d, first structure %0d edges after frame_sync", b, calibrated);
+      for (int d = LANE_STOP_BASE + BANKS - 1 - b; d < LANE_STOP_BASE + BANKS - 1 - b + LANE_STOPS; d++) begin
+        lane_frame(b, calibrated - d, $sformatf("final_lanes: bank %0d, lane-1 reports stopped %0d edges before", b, d),
+                   first_structure, last_target);
+        $display("final_lanes: bank %0d, stop %0d: last lane-1 report %0d edges after frame_sync, first structure %0d",
+                 b, d, last_target, first_structure);
+      end
+    end
+    check_counters("final_lanes");
+  endtask
+
   // Resets
   task automatic core_reset_pulse(int cycles);
     rst_n = 1'b0;
@@ -4519,7 +4800,9 @@
       "block_resume": fork test_block_resume(); join
       "report_rate": fork test_report_rate(); join
       "half_banks": fork test_half_banks(); join
-      "exact": fork begin test_exact(); test_quantum_floor(); test_block_resume(); test_half_banks(); end join
+      "side_estimate": fork test_side_estimate(1'b1); join
+      "exact": fork begin test_exact(); test_quantum_floor(); test_block_resume(); test_half_banks();
+                 test_side_estimate(1'b0); end join
       "forward": fork test_forward(); join
       "wrap": fork test_wrap(); join
       "overload": fork begin test_overload(); test_quantum_random(); end join
@@ -4532,7 +4815,8 @@
       "map_cycles": fork test_map_cycles(); join
       "reset_handshakes": fork test_reset_handshakes(); join
       "registers": fork begin test_registers(); test_alloc_base(); test_map_cycles(); end join
-      "races": fork test_races(); join
+      "races": fork begin test_races(); test_final_lanes(1'b0); end join
+      "final_lanes": fork test_final_lanes(1'b1); join
       default: fail($sformatf("unknown run %s", test_name));
     endcase
     wait_cycles(20);
