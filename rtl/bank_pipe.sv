// Bank pipeline
//
// One bank keeps the queue estimates, grant history and contracts of the Alloc-IDs whose index falls in it, and
// runs one read-modify-write of an estimate row per cycle. Reports and the scheduler's grant, sweep and final-pass
// operations share the pipeline: arbitration into cycle 3 where the reads are issued, the newest row selected in
// cycle 4, the loop in cycle 5 and the write in cycle 6. A report never waits. Other operations wait while a write
// to their index is in cycle 4 or 5, and the rows still in flight are forwarded from the write register into the
// loop and into cycle 4, and from a copy of the last written row into cycle 4.

module bank_pipe
  import flexen_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic          clk,
  input  logic          reset_n,
  input  logic          scan_en,

  // reports
  input  logic          report_valid,
  input  bank_report_t  report,

  // scheduler requests and results
  input  logic          request_valid,
  input  bank_request_t request,
  output logic          result_valid,
  output bank_op_t      result_op,
  output logic [63:0]   result_data,

  // configuration accesses
  input  logic          config_valid,
  input  bank_request_t config_request,
  output logic          config_accept,
  output logic          config_result_valid,
  output logic [63:0]   config_result_data,

  // frame settings
  input  logic [2:0]    map_number,
  input  logic [2:0]    poll_frames,
  input  logic [7:0]    poll_units,

  output logic          init_done
);

  localparam int BANK_BITS = $clog2(NUM_BANKS);
  localparam int LOCAL_BITS = INDEX_BITS - BANK_BITS;
  localparam int LOCAL_COUNT = ALLOC_IDS / NUM_BANKS;
  localparam int HISTORY_DEPTH = 8 * LOCAL_COUNT / 4;
  localparam int HISTORY_BITS = $clog2(HISTORY_DEPTH);
  localparam int CREDITS = 4;
  localparam int RESULT_BITS = $bits(grant_result_t);

  typedef struct packed {
    bank_op_t              op;
    logic [LOCAL_BITS-1:0] index;
    logic [1:0]            level;
    logic [15:0]           request;
  } queue_entry_t;

  // Arbitration decisions
  logic take_queue;
  logic take_config_estimate;
  logic take_config_contract;
  logic take_row_write;

  // Cycle 3: issue
  logic                  issue_report;
  logic                  issue_grant;
  logic                  issue_sweep;
  logic                  issue_final;
  logic                  issue_estimate;
  logic                  issue_config;
  logic                  issue_writer;
  logic [LOCAL_BITS-1:0] issue_index;
  logic [2:0]            issue_map_number;
  logic [23:0]           issue_backlog;
  logic [1:0]            issue_level;
  logic [15:0]           issue_request;

  // Cycle 4: read
  logic                  read_report;
  logic                  read_grant;
  logic                  read_sweep;
  logic                  read_final;
  logic                  read_estimate;
  logic                  read_config;
  logic                  read_writer;
  logic                  read_hit_loop;
  logic                  read_hit_write;
  logic                  read_hit_last;
  logic [LOCAL_BITS-1:0] read_index;
  logic [2:0]            read_map_number;
  logic [23:0]           read_backlog;
  logic [1:0]            read_level;
  logic [15:0]           read_request;

  // Cycle 5: loop
  logic                  loop_report;
  logic                  loop_grant;
  logic                  loop_sweep;
  logic                  loop_final;
  logic                  loop_estimate;
  logic                  loop_config;
  logic                  loop_writer;
  logic                  loop_hit;
  logic [LOCAL_BITS-1:0] loop_index;
  logic [1:0]            loop_level;
  logic [15:0]           loop_request;
  estimate_row_t         loop_row;
  contract_row_t         loop_contract;
  logic [15:0]           loop_snapshot;
  logic [24:0]           loop_sum_plain;
  logic [24:0]           loop_sum_wrapped;
  logic [16:0]           loop_room_cap;
  logic [16:0]           loop_room_max;
  logic                  loop_cap_at_max;
  logic                  loop_cap_off;
  logic [15:0]           loop_grant_limit;
  logic                  loop_request_below;
  logic                  loop_poll_due;
  logic [2:0]            loop_age_next;

  // Cycle 6: write, and the row written before it
  logic                  write_enable;
  logic [LOCAL_BITS-1:0] write_index;
  estimate_row_t         write_row;
  estimate_row_t         last_row;

  // Memory ports
  logic                    estimate_read;
  logic [63:0]             estimate_read_data;
  logic                    history_enable;
  logic                    history_write;
  logic                    history_row_write;
  logic                    history_clear;
  logic [HISTORY_BITS-1:0] history_address;
  logic [63:0]             history_write_data;
  logic [63:0]             history_read_data;
  logic                    contract_enable;
  logic                    contract_write;
  logic [LOCAL_BITS-1:0]   contract_address;
  logic [63:0]             contract_read_data;

  // Snapshot gathering for the final pass
  logic [63:0]             gather_row;
  logic                    row_pending;
  logic [HISTORY_BITS-1:0] row_address;

  // Initialization
  logic                    init_running;
  logic [HISTORY_BITS-1:0] init_count;

  logic                  config_taken;
  logic [RESULT_BITS-1:0] result_value;

  assign issue_writer = issue_report || issue_grant || issue_final;
  assign read_writer = read_report || read_grant || read_final;
  assign loop_writer = loop_report || loop_grant || loop_final;

  // Request queue

  queue_entry_t          queue [CREDITS];
  logic [1:0]            queue_head;
  logic [1:0]            queue_tail;
  logic [2:0]            queue_count;
  logic                  queue_push;
  logic                  queue_pop;
  queue_entry_t          incoming;
  queue_entry_t          head;
  logic                  head_valid;

  always_comb begin
    incoming.op = request.op;
    incoming.index = request.local_index[LOCAL_BITS-1:0];
    incoming.level = request.level;
    incoming.request = request.request;
  end

  // An empty queue passes the request straight to arbitration
  assign head_valid = request_valid || queue_count != 3'd0;
  assign head = (queue_count != 3'd0) ? queue[queue_head] : incoming;
  assign queue_pop = take_queue && queue_count != 3'd0;
  assign queue_push = request_valid && !(take_queue && queue_count == 3'd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end
    else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      if (queue_push && !queue_pop) begin
        queue_count <= queue_count + 3'd1;
      end
      else if (queue_pop && !queue_push) begin
        queue_count <= queue_count - 3'd1;
      end
    end
  end

  // Datapath registers load only while their stage takes an operation, so each group runs on a clock gated
  // with that condition. Nothing reads them without the stage's valid bit, so they may hold stale values.
  logic queue_clk;

  clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (request_valid),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (queue_push) begin
      queue[queue_tail] <= incoming;
    end
  end

  // Arbitration

  logic                  head_busy;
  logic                  head_row_wait;
  logic                  row_closing;
  logic                  config_open;
  logic                  config_is_estimate;
  logic [LOCAL_BITS-1:0] config_index;
  logic                  config_busy;

  // A final that starts a history row waits until the previous row has left the gather register
  assign row_closing = (issue_final && issue_index[1:0] == 2'd3)
                    || (read_final && read_index[1:0] == 2'd3)
                    || (loop_final && loop_index[1:0] == 2'd3);
  assign head_row_wait = head.op == OP_FINAL && head.index[1:0] == 2'd0 && (row_pending || row_closing);
  assign head_busy = (issue_writer && issue_index == head.index) || (read_writer && read_index == head.index);
  assign take_queue = head_valid && !report_valid && !head_busy && !head_row_wait && !init_running;

  assign config_open = config_valid && !config_taken && !init_running;
  assign config_is_estimate = config_request.op == OP_ESTIMATE_READ;
  assign config_index = config_request.local_index[LOCAL_BITS-1:0];
  assign config_busy = (issue_writer && issue_index == config_index) || (read_writer && read_index == config_index);
  assign take_config_estimate = config_open && config_is_estimate && !report_valid && !take_queue && !config_busy;
  assign take_config_contract = config_open && !config_is_estimate && !take_queue;

  assign take_row_write = row_pending && !history_row_write && !report_valid && !init_running;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_report <= 1'b0;
      issue_grant <= 1'b0;
      issue_sweep <= 1'b0;
      issue_final <= 1'b0;
      issue_estimate <= 1'b0;
      issue_config <= 1'b0;
      history_enable <= 1'b0;
      history_write <= 1'b0;
      history_row_write <= 1'b0;
      contract_enable <= 1'b0;
      contract_write <= 1'b0;
      config_taken <= 1'b0;
      config_accept <= 1'b0;
    end
    else begin
      issue_report <= report_valid;
      issue_grant <= take_queue && head.op == OP_GRANT;
      issue_sweep <= take_queue && head.op == OP_SWEEP;
      issue_final <= take_queue && head.op == OP_FINAL;
      issue_estimate <= take_config_estimate;
      issue_config <= take_config_estimate || take_config_contract;
      history_enable <= report_valid || take_row_write || init_running;
      history_write <= !report_valid && (take_row_write || init_running);
      history_row_write <= take_row_write;
      contract_enable <= take_queue || take_config_contract;
      contract_write <= take_config_contract && config_request.op == OP_CONTRACT_WRITE;
      config_accept <= take_config_estimate || take_config_contract;
      if (take_config_estimate || take_config_contract) begin
        config_taken <= 1'b1;
      end
      else if (!config_valid) begin
        config_taken <= 1'b0;
      end
    end
  end

  // Issue registers
  logic issue_load;
  logic issue_clk;

  assign issue_load = report_valid || head_valid || config_valid || row_pending || init_running;

  clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue_load),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    if (report_valid) begin
      issue_index <= report.local_index[LOCAL_BITS-1:0];
    end
    else if (take_queue) begin
      issue_index <= head.index;
    end
    else begin
      issue_index <= config_index;
    end
    issue_map_number <= report.map_number;
    issue_backlog <= report.backlog;
    issue_level <= head.level;
    issue_request <= head.request;

    if (report_valid) begin
      history_address <= {report.map_number, report.local_index[LOCAL_BITS-1:2]};
    end
    else if (init_running) begin
      history_address <= init_count;
    end
    else begin
      history_address <= row_address;
    end

    contract_address <= take_queue ? head.index : config_index;
  end

  always_ff @(posedge clk) begin
    history_clear <= init_running;
  end

  // Memories

  assign estimate_read = issue_report || issue_grant || issue_sweep || issue_final || issue_estimate;
  assign history_write_data = history_clear ? 64'd0 : gather_row;

  sram_regfile_128x64 #(
    .DEPTH (LOCAL_COUNT)
  ) u_estimate (
    .clk           (clk),
    .read_enable   (estimate_read),
    .read_address  (issue_index),
    .read_data     (estimate_read_data),
    .write_enable  (write_enable),
    .write_address (write_index),
    .write_data    (write_row)
  );

  sram_256x64 #(
    .DEPTH (HISTORY_DEPTH)
  ) u_history (
    .clk        (clk),
    .enable     (history_enable),
    .write      (history_write),
    .address    (history_address),
    .write_data (history_write_data),
    .read_data  (history_read_data)
  );

  // Contract write data comes straight from the access, which holds it until the result returns
  sram_128x64 #(
    .DEPTH (LOCAL_COUNT)
  ) u_contract (
    .clk        (clk),
    .enable     (contract_enable),
    .write      (contract_write),
    .address    (contract_address),
    .write_data (config_request.write_data),
    .read_data  (contract_read_data)
  );

  // Cycle 3: forwarding hits

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_report <= 1'b0;
      read_grant <= 1'b0;
      read_sweep <= 1'b0;
      read_final <= 1'b0;
      read_estimate <= 1'b0;
      read_config <= 1'b0;
    end
    else begin
      read_report <= issue_report;
      read_grant <= issue_grant;
      read_sweep <= issue_sweep;
      read_final <= issue_final;
      read_estimate <= issue_estimate;
      read_config <= issue_config;
    end
  end

  always_ff @(posedge clk) begin
    read_hit_loop <= read_writer && read_index == issue_index;
    read_hit_write <= loop_writer && loop_index == issue_index;
    read_hit_last <= write_enable && write_index == issue_index;
  end

  // Read registers
  logic read_load;
  logic read_clk;

  assign read_load = estimate_read || issue_config;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_index <= issue_index;
    read_map_number <= issue_map_number;
    read_backlog <= issue_backlog;
    read_level <= issue_level;
    read_request <= issue_request;
  end

  // Cycle 4: newest row

  estimate_row_t read_row;
  contract_row_t read_contract;
  logic          gather_hit;
  logic [15:0]   snapshot;

  // The register file returns the old row when it is written in the same cycle, so the last written row is kept
  assign read_row = read_hit_write ? write_row
                  : read_hit_last  ? last_row
                  :                  estimate_row_t'(estimate_read_data);
  assign read_contract = contract_row_t'(contract_read_data);

  // A completed row of snapshots still waiting for the history port is read from the gather register
  assign gather_hit = row_pending && row_address == {read_map_number, read_index[LOCAL_BITS-1:2]};
  assign snapshot = gather_hit ? gather_row[16 * read_index[1:0] +: 16]
                  :              history_read_data[16 * read_index[1:0] +: 16];

  // Report plus snapshot, for both cases of the modulo. The corrected value that the loop selects always lies
  // between -2^20 and 2^24, so 25 bits modulo 2^25 are enough.
  logic [24:0] sum_plain;
  logic [24:0] sum_wrapped;

  assign sum_plain = 25'(read_backlog) + 25'({snapshot, 3'b000});
  assign sum_wrapped = 25'(read_backlog) + {6'h3f, snapshot, 3'b000};

  // Grant room against both caps
  logic [1:0]  cap_level;
  logic [7:0]  poll_grant;
  logic        fixed_zero;
  logic        poll_due;
  logic [11:0] fixed_term;
  logic [11:0] assured_term;
  logic [11:0] nonassured_term;
  logic        cap_at_max;
  logic [16:0] room_cap;
  logic [16:0] room_max;
  logic        estimate_below;
  logic        request_below;
  logic [2:0]  age_next;

  // The sweep compares the sum of all three rates with the maximum, as level 2 does
  assign cap_level = read_sweep ? 2'd2 : read_level;
  assign poll_grant = (poll_units == 8'd0) ? 8'd1 : poll_units;
  assign fixed_zero = read_contract.fixed == 12'd0;
  assign poll_due = poll_frames != 3'd0 && read_row.age >= poll_frames;
  assign fixed_term = (read_grant && read_level == 2'd0 && fixed_zero) ? {4'd0, poll_grant} : read_contract.fixed;
  assign assured_term = (cap_level != 2'd0) ? read_contract.assured : 12'd0;
  assign nonassured_term = cap_level[1] ? read_contract.nonassured : 12'd0;
  assign cap_at_max = cap_level == 2'd3
                   || 16'(fixed_term) + 16'(assured_term) + 16'(nonassured_term) >= read_contract.maximum;
  assign room_cap = 17'(fixed_term) + 17'(assured_term) + 17'(nonassured_term) - 17'(read_row.frame_grant);
  assign room_max = 17'(read_contract.maximum) - 17'(read_row.frame_grant);
  assign estimate_below = read_row.estimate < 24'(read_request);
  assign request_below = 24'(read_request) < read_row.estimate;
  assign age_next = (read_row.frame_grant != 16'd0) ? 3'd0
                  : (read_row.age == 3'd7)          ? 3'd7
                  :                                   read_row.age + 3'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      loop_report <= 1'b0;
      loop_grant <= 1'b0;
      loop_sweep <= 1'b0;
      loop_final <= 1'b0;
      loop_estimate <= 1'b0;
      loop_config <= 1'b0;
    end
    else begin
      loop_report <= read_report;
      loop_grant <= read_grant;
      loop_sweep <= read_sweep;
      loop_final <= read_final;
      loop_estimate <= read_estimate;
      loop_config <= read_config;
    end
  end

  always_ff @(posedge clk) begin
    loop_hit <= read_hit_loop;
  end

  // Loop registers
  logic loop_load;
  logic loop_clk;

  assign loop_load = read_report || read_grant || read_sweep || read_final || read_estimate || read_config;

  clock_gate u_loop_gate (
    .clk         (clk),
    .enable      (loop_load),
    .test_enable (scan_en),
    .gated_clk   (loop_clk)
  );

  always_ff @(posedge loop_clk) begin
    loop_index <= read_index;
    loop_level <= read_level;
    loop_request <= read_request;
    loop_row <= read_row;
    loop_contract <= read_contract;
    loop_snapshot <= snapshot;
    loop_sum_plain <= sum_plain;
    loop_sum_wrapped <= sum_wrapped;
    loop_room_cap <= room_cap;
    loop_room_max <= room_max;
    loop_cap_at_max <= cap_at_max;
    loop_cap_off <= read_level == 2'd0 && fixed_zero && !poll_due;
    loop_grant_limit <= (read_level != 2'd0 && estimate_below) ? read_row.estimate[15:0] : read_request;
    loop_request_below <= request_below;
    loop_poll_due <= poll_due;
    loop_age_next <= age_next;
  end

  // Cycle 5: loop

  estimate_row_t newest;
  logic [18:0]   delivered;
  logic          snapshot_behind;
  logic [24:0]   corrected_plain;
  logic [24:0]   corrected_wrapped;
  logic [24:0]   corrected_raw;
  logic [23:0]   corrected;

  // Only a report can follow a write to its index by one cycle
  assign newest = loop_hit ? write_row : loop_row;
  assign delivered = {newest.granted_total[18:3], 3'b000};
  assign snapshot_behind = newest.granted_total[18:3] >= loop_snapshot;
  assign corrected_plain = loop_sum_plain - 25'(delivered);
  assign corrected_wrapped = loop_sum_wrapped - 25'(delivered);
  assign corrected_raw = snapshot_behind ? corrected_plain : corrected_wrapped;
  assign corrected = corrected_raw[24] ? 24'd0 : corrected_raw[23:0];

  // Grant
  logic [16:0] room_raw;
  logic [15:0] room;
  logic [15:0] grant;
  logic        remains;
  logic [24:0] estimate_left;

  assign room_raw = loop_cap_off    ? 17'd0
                  : loop_cap_at_max ? loop_room_max
                  :                   loop_room_cap;
  assign room = room_raw[16] ? 16'd0 : room_raw[15:0];
  assign grant = (room < loop_grant_limit) ? room : loop_grant_limit;
  assign remains = loop_request < room && (loop_level == 2'd0 || loop_request_below);
  assign estimate_left = {1'b0, loop_row.estimate} - 25'(grant);

  estimate_row_t next_row;

  always_comb begin
    next_row = loop_row;
    if (loop_report) begin
      next_row = newest;
      next_row.estimate = corrected;
    end
    if (loop_grant) begin
      next_row.estimate = estimate_left[24] ? 24'd0 : estimate_left[23:0];
      next_row.granted_total = loop_row.granted_total + 19'(grant);
      next_row.frame_grant = loop_row.frame_grant + grant;
    end
    if (loop_final) begin
      next_row.frame_grant = 16'd0;
      next_row.age = loop_age_next;
    end
    next_row.spare = 2'd0;
  end

  // Results
  sweep_result_t sweep_result;
  grant_result_t grant_result;
  final_result_t final_result;
  logic          has_estimate;
  logic          enabled;

  function automatic logic [5:0] steps_of_128(input logic [11:0] amount);
    steps_of_128 = 6'(amount[11:7]) + 6'(amount[6:0] != 7'd0);
  endfunction

  assign enabled = loop_contract.maximum != 16'd0;
  assign has_estimate = loop_row.estimate != 24'd0;

  always_comb begin
    sweep_result.listed[0] = enabled && (loop_contract.fixed != 12'd0 || loop_poll_due);
    sweep_result.listed[1] = enabled && loop_contract.assured != 12'd0 && has_estimate;
    sweep_result.listed[2] = enabled && loop_contract.nonassured != 12'd0 && has_estimate;
    sweep_result.listed[3] = !loop_cap_at_max && has_estimate;
    if (loop_contract.fixed != 12'd0) begin
      sweep_result.fixed_bound = steps_of_128(loop_contract.fixed);
    end
    else if (loop_poll_due) begin
      sweep_result.fixed_bound = steps_of_128({4'd0, poll_grant});
    end
    else begin
      sweep_result.fixed_bound = 6'd0;
    end
    sweep_result.assured_bound = steps_of_128(loop_contract.assured);
    sweep_result.weight = loop_contract.weight;
  end

  assign grant_result.grant = grant;
  assign grant_result.onu = loop_contract.onu;
  assign grant_result.remains = remains;
  assign final_result.frame_grant = loop_row.frame_grant;
  assign final_result.onu = loop_contract.onu;

  logic loop_result;
  logic result_clk;

  assign loop_result = loop_grant || loop_sweep || loop_final;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_valid <= 1'b0;
    end
    else begin
      result_valid <= loop_result;
    end
  end

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (loop_result),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (loop_grant) begin
      result_op <= OP_GRANT;
      result_value <= grant_result;
    end
    else if (loop_sweep) begin
      result_op <= OP_SWEEP;
      result_value <= RESULT_BITS'(sweep_result);
    end
    else begin
      result_op <= OP_FINAL;
      result_value <= RESULT_BITS'(final_result);
    end
  end

  assign result_data = 64'(result_value);

  // A configuration access returns from the loop registers, which hold the contract it read or the newest row
  assign config_result_valid = loop_config;
  assign config_result_data = loop_estimate ? 64'(loop_row) : loop_contract;

  // Cycle 6: write

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_enable <= 1'b0;
    end
    else begin
      write_enable <= init_running ? init_count < HISTORY_BITS'(LOCAL_COUNT) : loop_writer;
    end
  end

  logic write_load;
  logic write_clk;
  logic last_clk;

  assign write_load = loop_writer || init_running;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_load),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_index <= init_running ? init_count[LOCAL_BITS-1:0] : loop_index;
    write_row <= init_running ? estimate_row_t'(64'd0) : next_row;
  end

  // Only a read in the cycle of a write takes the last row
  clock_gate u_last_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (last_clk)
  );

  always_ff @(posedge last_clk) begin
    last_row <= write_row;
  end

  // Snapshot gathering

  logic gather_clk;

  clock_gate u_gather_gate (
    .clk         (clk),
    .enable      (loop_final),
    .test_enable (scan_en),
    .gated_clk   (gather_clk)
  );

  // The final pass visits a bank's indices in order, so four finals fill one history row before it is written whole.
  // Each lane is written under its own constant select: a variable part-select on the left-hand side becomes a
  // part-select with a negative base in a netlist written from synthesis's reading, which the simulator then misreads.
  always_ff @(posedge gather_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (loop_index[1:0] == 2'(lane)) begin
        gather_row[16 * lane +: 16] <= loop_row.granted_total[18:3];
      end
    end
    if (loop_index[1:0] == 2'd3) begin
      row_address <= {map_number, loop_index[LOCAL_BITS-1:2]};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      row_pending <= 1'b0;
    end
    else if (loop_final && loop_index[1:0] == 2'd3) begin
      row_pending <= 1'b1;
    end
    else if (history_row_write) begin
      row_pending <= 1'b0;
    end
  end

  // Initialization

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      init_running <= 1'b1;
      init_count <= '0;
      init_done <= 1'b0;
    end
    else begin
      if (init_running) begin
        init_count <= init_count + HISTORY_BITS'(1);
      end
      if (init_running && init_count == HISTORY_BITS'(HISTORY_DEPTH - 1)) begin
        init_running <= 1'b0;
      end
      init_done <= !init_running;
    end
  end

  // Design rules

  // Every report enters the pipeline at once and is written four cycles after it reaches the bank
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) report_valid |=> issue_report);
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    $past(report_valid, 4) |-> write_enable && write_index == $past(report.local_index[LOCAL_BITS-1:0], 4));

  // Nothing arrives before the memories are cleared
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) !init_done |-> !report_valid && !request_valid && !config_valid);

  // The centre keeps to its credits, so the request queue never overflows
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) request_valid |-> queue_count != 3'(CREDITS));
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    request_valid |-> request.op == OP_GRANT || request.op == OP_SWEEP || request.op == OP_FINAL);

  // Only reports are forwarded in the loop or from the write register
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    (read_grant || read_sweep || read_final || read_estimate) |-> !read_hit_loop && !read_hit_write);

  // One user for each single-port memory, and one operation in each stage
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) history_write |-> !issue_report);
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) $onehot0({take_queue, take_config_contract}));
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    $onehot0({loop_report, loop_grant, loop_sweep, loop_final, loop_estimate}));

  // A completed row of snapshots is never overwritten before it is written
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) loop_final |-> !row_pending);

endmodule
