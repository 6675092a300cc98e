// Frame sequencer and four-level scheduler

module sched
  import flexen_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                           clk,
  input  logic                           reset_n,
  input  logic                           frame_sync,
  input  logic                           enable,
  input  logic                           init_done,
  input  logic [15:0]                    frame_length,
  input  logic [11:0]                    max_overhead,
  input  logic [7:0]                     quantum,
  input  logic [2:0]                     poll_frames,
  input  logic [7:0]                     poll_units,
  output logic [NUM_BANKS-1:0]           request_valid,
  output bank_request_t [NUM_BANKS-1:0]  request,
  input  logic [NUM_BANKS-1:0]           result_valid,
  input  bank_op_t [NUM_BANKS-1:0]       result_op,
  input  logic [NUM_BANKS-1:0][63:0]     result_data,
  output logic [2:0]                     map_number,
  output logic [2:0]                     frame_poll_frames,
  output logic [7:0]                     frame_poll_units,
  output logic                           lookup_valid,
  output logic [7:0]                     lookup_onu,
  input  logic                           lookup_ready,
  input  logic [11:0]                    lookup_overhead,
  output logic                           final_start,
  output logic [15:0]                    final_frame_length,
  output logic                           final_valid,
  output logic [9:0]                     final_index,
  output final_result_t                  final_result,
  output logic                           final_done,
  input  logic [1:0]                     buffer_busy,
  output logic                           frame_start,
  output logic                           busy,
  output logic [31:0]                    frame_count,
  output logic [31:0]                    frame_ignored_count,
  output logic                           frame_ignored_flag,
  input  logic                           frame_ignored_clear
);

  // A frame runs the sweep, which fills one active list per level, then the four levels and the final pass.
  // The levels take their entries from a list reader and decide them in the grant engine, one per cycle.
  // At levels 2 and 3 each round writes its survivors into the spare list of level L-2 and the next round
  // reads them back from there, so the two lists swap roles every round.

  localparam int CREDITS = 4;
  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  typedef enum logic [3:0] {
    ST_IDLE,
    ST_SWEEP,
    ST_SWEEP_FLUSH,
    ST_SWEEP_WAIT,
    ST_LEVEL_SETUP,
    ST_PASS_START,
    ST_PASS_RUN,
    ST_ROUND_FLUSH,
    ST_ROUND_WAIT,
    ST_FINAL_WAIT,
    ST_FINAL_RUN
  } state_t;

  state_t state;
  logic frame_sync_reg;
  logic frame_accept;
  frame_config_t frame_config;

  logic [2:0] level;
  logic [2:0] quantum_shift;
  logic [1:0] source_list;
  logic [1:0] target_list;
  logic [10:0] pass_count;
  logic [9:0] pass_start;
  logic [3:0][9:0] resume;

  // Bank traffic
  logic [NUM_BANKS-1:0] credit_ok;
  logic [NUM_BANKS-1:0][CREDIT_BITS-1:0] credit_count;
  logic [NUM_BANKS-1:0] issue_any;
  logic [NUM_BANKS-1:0] pop_any;
  logic [NUM_BANKS-1:0] result_ready;
  logic [NUM_BANKS-1:0][24:0] result_head;
  bank_op_t expected_op;

  // Sweep
  logic sweep_start;
  logic [NUM_BANKS-1:0] sweep_issue;
  logic [NUM_BANKS-1:0][7:0] sweep_local_index;
  logic [NUM_BANKS-1:0] sweep_pop;
  logic [3:0][3:0] sweep_append_valid;
  logic [3:0][3:0][15:0] sweep_append_entry;
  logic [3:0][10:0] listed_count;
  logic [3:0][10:0] start_count;
  logic sweep_finished;

  // Lists and reader
  logic [3:0] list_fill_start;
  logic [3:0][3:0] list_append_valid;
  logic [3:0][3:0][15:0] list_append_entry;
  logic [3:0] list_flush;
  logic [3:0] list_idle;
  logic [3:0][10:0] list_entry_count;
  logic [3:0] list_read_enable;
  logic [3:0][63:0] list_read_data;

  logic reader_start;
  logic reader_halt;
  logic reader_read_enable;
  logic [7:0] reader_read_row;
  logic reader_entry_valid;
  logic [15:0] reader_entry;
  logic reader_entry_pop;
  logic reader_exhausted;

  // Grant engine
  logic [NUM_BANKS-1:0] grant_issue;
  logic [7:0] grant_local_index;
  logic [15:0] grant_request;
  logic [NUM_BANKS-1:0] grant_pop;
  logic survivor_valid;
  logic [15:0] survivor_entry;
  logic grant_pipe_empty;
  logic grant_settled;
  logic grant_ended;
  logic [9:0] grant_end_index;
  logic [9:0] grant_last_index;
  logic pass_done;

  // Final pass
  logic final_go;
  logic [NUM_BANKS-1:0] final_issue;
  logic [7:0] final_local_index;
  logic [NUM_BANKS-1:0] final_pop;

  // Frame start
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frame_sync_reg <= 1'b0;
    end
    else begin
      frame_sync_reg <= frame_sync;
    end
  end

  assign frame_accept = frame_sync_reg && state == ST_IDLE && enable && init_done;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      map_number <= 3'd7;
      frame_start <= 1'b0;
      frame_count <= '0;
      frame_ignored_count <= '0;
      frame_ignored_flag <= 1'b0;
    end
    else begin
      frame_start <= frame_accept;
      if (frame_accept) begin
        map_number <= map_number + 1'b1;
        frame_count <= frame_count + 1'b1;
      end
      if (frame_sync_reg && !frame_accept) begin
        frame_ignored_count <= frame_ignored_count + 1'b1;
      end
      if (frame_sync_reg && !frame_accept) begin
        frame_ignored_flag <= 1'b1;
      end
      else if (frame_ignored_clear) begin
        frame_ignored_flag <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_accept) begin
      frame_config.frame_length <= frame_length;
      frame_config.max_overhead <= max_overhead;
      frame_config.quantum <= quantum;
      frame_config.poll_frames <= poll_frames;
      frame_config.poll_units <= poll_units;
    end
  end

  assign frame_poll_frames = frame_config.poll_frames;
  assign frame_poll_units = frame_config.poll_units;
  assign final_frame_length = frame_config.frame_length;
  assign busy = state != ST_IDLE;

  // Sequence
  assign sweep_start = frame_start;
  assign pass_done = reader_exhausted && grant_pipe_empty && grant_settled;
  assign reader_start = state == ST_PASS_START && pass_count != '0;
  assign reader_halt = state == ST_PASS_RUN && grant_ended && grant_settled;
  assign final_go = state == ST_FINAL_WAIT && !buffer_busy[map_number[0]];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= ST_IDLE;
      level <= '0;
      quantum_shift <= '0;
      resume <= '0;
      final_start <= 1'b0;
    end
    else begin
      final_start <= final_go;
      case (state)
        ST_IDLE: begin
          if (frame_accept) begin
            state <= ST_SWEEP;
            level <= '0;
          end
        end
        ST_SWEEP: begin
          if (sweep_finished) begin
            state <= ST_SWEEP_FLUSH;
          end
        end
        ST_SWEEP_FLUSH: begin
          state <= ST_SWEEP_WAIT;
        end
        ST_SWEEP_WAIT: begin
          if (&list_idle) begin
            state <= ST_LEVEL_SETUP;
          end
        end
        ST_LEVEL_SETUP: begin
          quantum_shift <= '0;
          if (level[2]) begin
            state <= ST_FINAL_WAIT;
          end
          else begin
            state <= ST_PASS_START;
          end
        end
        ST_PASS_START: begin
          if (pass_count == '0) begin
            level <= level + 1'b1;
            state <= ST_LEVEL_SETUP;
          end
          else begin
            state <= ST_PASS_RUN;
          end
        end
        ST_PASS_RUN: begin
          if (grant_ended && grant_settled) begin
            resume[level[1:0]] <= grant_end_index;
            state <= ST_FINAL_WAIT;
          end
          else if (pass_done) begin
            if (level[1]) begin
              state <= ST_ROUND_FLUSH;
            end
            else begin
              resume[level[1:0]] <= grant_last_index + 1'b1;
              level <= level + 1'b1;
              state <= ST_LEVEL_SETUP;
            end
          end
        end
        ST_ROUND_FLUSH: begin
          state <= ST_ROUND_WAIT;
        end
        ST_ROUND_WAIT: begin
          if (list_idle[target_list]) begin
            if (list_entry_count[target_list] == '0) begin
              resume[level[1:0]] <= grant_last_index + 1'b1;
              level <= level + 1'b1;
              state <= ST_LEVEL_SETUP;
            end
            else begin
              if (quantum_shift != 3'd7) begin
                quantum_shift <= quantum_shift + 1'b1;
              end
              state <= ST_PASS_START;
            end
          end
        end
        ST_FINAL_WAIT: begin
          if (final_go) begin
            state <= ST_FINAL_RUN;
          end
        end
        ST_FINAL_RUN: begin
          if (final_done) begin
            state <= ST_IDLE;
          end
        end
        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  // Pass source and survivor target
  always_ff @(posedge clk) begin
    if (state == ST_LEVEL_SETUP) begin
      source_list <= level[1:0];
      target_list <= level[1:0] ^ 2'b10;
      pass_count <= listed_count[level[1:0]];
      pass_start <= (start_count[level[1:0]] == listed_count[level[1:0]]) ? '0 : start_count[level[1:0]][9:0];
    end
    else if (state == ST_ROUND_WAIT && list_idle[target_list]) begin
      source_list <= target_list;
      target_list <= source_list;
      pass_count <= list_entry_count[target_list];
      pass_start <= '0;
    end
  end

  // Sweep
  sched_sweep #(
    .NUM_BANKS (NUM_BANKS)
  ) u_sweep (
    .clk               (clk),
    .reset_n           (reset_n),
    .start             (sweep_start),
    .resume            (resume),
    .credit_ok         (credit_ok),
    .issue_valid       (sweep_issue),
    .issue_local_index (sweep_local_index),
    .result_ready      (result_ready),
    .result_head       (result_head),
    .result_pop        (sweep_pop),
    .append_valid      (sweep_append_valid),
    .append_entry      (sweep_append_entry),
    .listed_count      (listed_count),
    .start_count       (start_count),
    .finished          (sweep_finished)
  );

  // Active lists
  always_comb begin
    for (int list = 0; list < 4; list++) begin
      list_fill_start[list] = frame_start || (reader_start && level[1] && target_list == 2'(list));
      list_append_valid[list] = sweep_append_valid[list];
      list_append_entry[list] = sweep_append_entry[list];
      if (survivor_valid && target_list == 2'(list)) begin
        list_append_valid[list][0] = 1'b1;
        list_append_entry[list][0] = survivor_entry;
      end
      list_flush[list] = state == ST_SWEEP_FLUSH || (state == ST_ROUND_FLUSH && target_list == 2'(list));
      list_read_enable[list] = reader_read_enable && source_list == 2'(list);
    end
  end

  for (genvar list = 0; list < 4; list++) begin : g_list
    sched_level_list u_list (
      .clk          (clk),
      .reset_n      (reset_n),
      .fill_start   (list_fill_start[list]),
      .append_valid (list_append_valid[list]),
      .append_entry (list_append_entry[list]),
      .flush        (list_flush[list]),
      .idle         (list_idle[list]),
      .entry_count  (list_entry_count[list]),
      .read_enable  (list_read_enable[list]),
      .read_row     (reader_read_row),
      .read_data    (list_read_data[list])
    );
  end

  sched_list_reader u_reader (
    .clk            (clk),
    .reset_n        (reset_n),
    .start          (reader_start),
    .count          (pass_count),
    .start_position (pass_start),
    .halt           (reader_halt),
    .read_enable    (reader_read_enable),
    .read_row       (reader_read_row),
    .read_data      (list_read_data[source_list]),
    .entry_valid    (reader_entry_valid),
    .entry          (reader_entry),
    .entry_pop      (reader_entry_pop),
    .exhausted      (reader_exhausted)
  );

  // Levels
  sched_grant #(
    .NUM_BANKS   (NUM_BANKS),
    .ORDER_DEPTH (16)
  ) u_grant (
    .clk               (clk),
    .reset_n           (reset_n),
    .frame_clear       (frame_start),
    .frame_length      (frame_config.frame_length),
    .max_overhead      (frame_config.max_overhead),
    .quantum           (frame_config.quantum),
    .round_robin       (level[1]),
    .quantum_shift     (quantum_shift),
    .entry_valid       (reader_entry_valid && state == ST_PASS_RUN),
    .entry             (reader_entry),
    .entry_pop         (reader_entry_pop),
    .credit_ok         (credit_ok),
    .issue_valid       (grant_issue),
    .issue_local_index (grant_local_index),
    .issue_request     (grant_request),
    .result_ready      (result_ready),
    .result_head       (result_head),
    .result_pop        (grant_pop),
    .lookup_valid      (lookup_valid),
    .lookup_onu        (lookup_onu),
    .lookup_ready      (lookup_ready),
    .lookup_overhead   (lookup_overhead),
    .survivor_valid    (survivor_valid),
    .survivor_entry    (survivor_entry),
    .pipe_empty        (grant_pipe_empty),
    .settled           (grant_settled),
    .ended             (grant_ended),
    .end_index         (grant_end_index),
    .last_index        (grant_last_index)
  );

  // Final pass
  sched_final #(
    .NUM_BANKS (NUM_BANKS)
  ) u_final (
    .clk               (clk),
    .reset_n           (reset_n),
    .start             (final_start),
    .credit_ok         (credit_ok),
    .issue_valid       (final_issue),
    .issue_local_index (final_local_index),
    .result_ready      (result_ready),
    .result_head       (result_head),
    .result_pop        (final_pop),
    .final_valid       (final_valid),
    .final_index       (final_index),
    .final_result      (final_result),
    .done              (final_done)
  );

  // Requests to the banks
  assign issue_any = sweep_issue | grant_issue | final_issue;
  assign pop_any = sweep_pop | grant_pop | final_pop;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_valid <= '0;
    end
    else begin
      request_valid <= issue_any;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      request[bank].write_data <= '0;
      request[bank].level <= level[1:0];
      request[bank].request <= grant_request;
      if (state == ST_SWEEP) begin
        request[bank].op <= OP_SWEEP;
        request[bank].local_index <= sweep_local_index[bank];
      end
      else if (state == ST_FINAL_RUN) begin
        request[bank].op <= OP_FINAL;
        request[bank].local_index <= final_local_index;
      end
      else begin
        request[bank].op <= OP_GRANT;
        request[bank].local_index <= grant_local_index;
      end
    end
  end

  // Credits and result queues
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    logic [27:0] head;
    logic empty;

    sched_fifo #(
      .WIDTH (28),
      .DEPTH (CREDITS)
    ) u_result (
      .clk       (clk),
      .reset_n   (reset_n),
      .push      (result_valid[bank]),
      .push_data ({result_op[bank], result_data[bank][24:0]}),
      .pop       (pop_any[bank]),
      .head      (head),
      .empty     (empty),
      .full      (),
      .count     ()
    );

    assign result_ready[bank] = !empty;
    assign result_head[bank] = head[24:0];

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        credit_count[bank] <= '0;
      end
      else begin
        if (issue_any[bank] && !pop_any[bank]) begin
          credit_count[bank] <= credit_count[bank] + 1'b1;
        end
        else if (pop_any[bank] && !issue_any[bank]) begin
          credit_count[bank] <= credit_count[bank] - 1'b1;
        end
      end
    end

    assign credit_ok[bank] = credit_count[bank] < CREDIT_BITS'(CREDITS);

    credits_kept: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) credit_count[bank] <= CREDIT_BITS'(CREDITS));
    result_expected: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) pop_any[bank] |-> head[27:25] == expected_op);
  end

  always_comb begin
    case (state)
      ST_SWEEP: expected_op = OP_SWEEP;
      ST_FINAL_RUN: expected_op = OP_FINAL;
      default: expected_op = OP_GRANT;
    endcase
  end

  one_phase_issues: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    $onehot0({|sweep_issue, |grant_issue, |final_issue}));

endmodule
