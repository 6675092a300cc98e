// Grant engine: one allocation decision per cycle, grant issue to the banks and in-order retire

module sched_grant
  import flexen_pkg::*;
#(
  parameter int NUM_BANKS = 8,
  parameter int ORDER_DEPTH = 16
) (
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        frame_clear,
  input  logic [15:0]                 frame_length,
  input  logic [11:0]                 max_overhead,
  input  logic [7:0]                  quantum,
  input  logic                        round_robin,
  input  logic [2:0]                  quantum_shift,
  input  logic                        entry_valid,
  input  logic [15:0]                 entry,
  output logic                        entry_pop,
  input  logic [NUM_BANKS-1:0]        credit_ok,
  output logic [NUM_BANKS-1:0]        issue_valid,
  output logic [7:0]                  issue_local_index,
  output logic [15:0]                 issue_request,
  input  logic [NUM_BANKS-1:0]        result_ready,
  input  logic [NUM_BANKS-1:0][24:0]  result_head,
  output logic [NUM_BANKS-1:0]        result_pop,
  output logic                        lookup_valid,
  output logic [7:0]                  lookup_onu,
  input  logic                        lookup_ready,
  input  logic [11:0]                 lookup_overhead,
  output logic                        survivor_valid,
  output logic [15:0]                 survivor_entry,
  output logic                        pipe_empty,
  output logic                        settled,
  output logic                        ended,
  output logic [9:0]                  end_index,
  output logic [9:0]                  last_index
);

  // Each request reserves its full size, plus MAX_OVERHEAD for an Alloc-ID without a structure, at issue,
  // and the unused part is credited back at retire. A request that fits the reserved free capacity gets the
  // same answer as in one-at-a-time order, so it goes at once. Any other request waits at the decision stage
  // until nothing is outstanding, and is then cut or ends the frame's scheduling on exact figures.

  localparam int BANK_BITS = $clog2(NUM_BANKS);
  localparam int ORDER_WIDTH = 32;
  localparam int FREE_BITS = 24;

  // Frame bookkeeping
  logic [ALLOC_IDS-1:0] opened;
  logic [255:0] charged;
  logic signed [FREE_BITS-1:0] free;
  logic [9:0] structures;
  logic overhead_excess;

  // Decision pipeline
  logic advance;

  logic s1_valid;
  logic [5:0] s1_code;
  logic [9:0] s1_index;
  logic s1_opened;
  logic [12:0] s1_base;

  logic s2_valid;
  logic [3:0] s2_weight;
  logic [9:0] s2_index;
  logic s2_opened;
  logic [12:0] s2_base;
  logic [19:0] s2_shifted;
  logic [15:0] s2_request;

  logic s3_valid;
  logic [3:0] s3_weight;
  logic [9:0] s3_index;
  logic s3_opened;
  logic [15:0] s3_request;
  logic [11:0] s3_overhead;

  logic s4_valid;
  logic [3:0] s4_weight;
  logic [9:0] s4_index;
  logic s4_opened;
  logic [15:0] s4_request;
  logic [11:0] s4_overhead;
  logic [16:0] s4_needs;

  logic [BANK_BITS-1:0] s4_bank;
  logic fits;
  logic end_now;
  logic issue_fast;
  logic issue_cut;
  logic end_take;
  logic consume;
  logic [15:0] cut_request;

  logic signed [FREE_BITS-1:0] free_plus;
  logic signed [FREE_BITS-1:0] free_issue;

  // Order queue and retire
  logic order_push;
  logic [ORDER_WIDTH-1:0] order_push_data;
  logic order_pop;
  logic [ORDER_WIDTH-1:0] order_head;
  logic order_empty;
  logic order_full;

  logic [9:0] head_index;
  logic [BANK_BITS-1:0] head_bank;

  logic r1_valid;
  logic [9:0] r1_index;
  logic [3:0] r1_weight;
  logic [15:0] r1_request;
  logic r1_opened;
  logic r1_cut;
  logic [15:0] r1_grant;
  logic [7:0] r1_onu;
  logic r1_remains;
  logic r1_granted;
  logic r1_charge;

  logic r2_valid;
  logic [15:0] r2_unused;
  logic r2_keep;

  logic retire_credit_valid;
  logic signed [FREE_BITS-1:0] retire_credit;
  logic lookup_wait;
  logic lookup_credit_valid;
  logic signed [FREE_BITS-1:0] lookup_credit;
  logic credit_pending;
  logic signed [FREE_BITS-1:0] credit_total;

  logic lookup_push;
  logic lookup_pop;
  logic lookup_empty;
  logic lookup_full;
  logic [2:0] lookup_count;

  // Stage 1: entry, opened bit, base quantum
  assign advance = !s4_valid || consume;
  assign entry_pop = advance && entry_valid && !ended;

  always_ff @(posedge clk) begin
    if (!reset_n || frame_clear) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end
    else if (ended) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end
    else if (advance) begin
      s1_valid <= entry_pop;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s1_code <= entry[15:10];
      s1_index <= entry[9:0];
    end
  end

  always_comb begin
    s1_opened = opened[s1_index];
    if (round_robin) begin
      s1_base = (13'(s1_code[3:0]) + 13'd1) * 13'(quantum == 8'd0 ? 8'd1 : quantum);
    end
    else begin
      s1_base = {s1_code, 7'b0};
    end
  end

  // Stage 2: round scaling and the 65,535 clamp
  always_ff @(posedge clk) begin
    if (advance) begin
      s2_weight <= s1_code[3:0];
      s2_index <= s1_index;
      s2_opened <= s1_opened;
      s2_base <= s1_base;
    end
  end

  always_comb begin
    s2_shifted = 20'(s2_base) << (round_robin ? quantum_shift : 3'd0);
    s2_request = (s2_shifted[19:16] != 4'd0) ? 16'hffff : s2_shifted[15:0];
  end

  // Stage 3: overhead term
  always_ff @(posedge clk) begin
    if (advance) begin
      s3_weight <= s2_weight;
      s3_index <= s2_index;
      s3_opened <= s2_opened;
      s3_request <= s2_request;
      s3_overhead <= s2_opened ? 12'd0 : max_overhead;
    end
  end

  // Stage 4: decision
  always_ff @(posedge clk) begin
    if (advance) begin
      s4_weight <= s3_weight;
      s4_index <= s3_index;
      s4_opened <= s3_opened;
      s4_request <= s3_request;
      s4_overhead <= s3_overhead;
      s4_needs <= 17'(s3_request) + 17'(s3_overhead);
    end
  end

  assign s4_bank = s4_index[BANK_BITS-1:0];

  always_comb begin
    fits = !free[FREE_BITS-1] && free[FREE_BITS-2:0] >= (FREE_BITS-1)'(s4_needs);
    end_now = (!s4_opened && structures[9]) || free[FREE_BITS-1] || free[FREE_BITS-2:0] <= (FREE_BITS-1)'(s4_overhead);
    issue_fast = s4_valid && !ended && (s4_opened || !structures[9]) && fits && credit_ok[s4_bank] && !order_full;
    issue_cut = s4_valid && !ended && !issue_fast && settled && !end_now;
    end_take = s4_valid && !ended && !issue_fast && settled && end_now;
    consume = issue_fast || issue_cut || end_take;
    cut_request = 16'(free - FREE_BITS'(s4_overhead));
  end

  always_comb begin
    issue_valid = '0;
    issue_valid[s4_bank] = issue_fast || issue_cut;
    issue_local_index = 8'(s4_index >> BANK_BITS);
    issue_request = issue_cut ? cut_request : s4_request;
  end

  // Free capacity and structures
  always_comb begin
    free_plus = free + credit_total;
    free_issue = free + credit_total - FREE_BITS'(s4_needs);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free <= '0;
      structures <= '0;
      ended <= 1'b0;
      overhead_excess <= 1'b0;
    end
    else if (frame_clear) begin
      free <= FREE_BITS'(frame_length);
      structures <= '0;
      ended <= 1'b0;
      overhead_excess <= 1'b0;
    end
    else begin
      if (issue_fast) begin
        free <= free_issue;
      end
      else if (issue_cut) begin
        free <= '0;
      end
      else begin
        free <= free_plus;
      end
      structures <= structures + 10'((issue_fast || issue_cut) && !s4_opened)
                    - 10'(r1_valid && !r1_granted && !r1_opened);
      if (end_take || (r1_valid && r1_cut && r1_grant == r1_request)) begin
        ended <= 1'b1;
      end
      if (lookup_wait && lookup_overhead > max_overhead) begin
        overhead_excess <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (end_take) begin
      end_index <= s4_index;
    end
    else if (r1_valid && r1_cut && r1_grant == r1_request) begin
      end_index <= r1_index;
    end
    if (consume) begin
      last_index <= s4_index;
    end
  end

  // Order queue
  assign order_push = issue_fast || issue_cut;
  assign order_push_data = {s4_index, s4_weight, issue_request, s4_opened, issue_cut};

  sched_fifo #(
    .WIDTH (ORDER_WIDTH),
    .DEPTH (ORDER_DEPTH)
  ) u_order (
    .clk       (clk),
    .reset_n   (reset_n),
    .push      (order_push),
    .push_data (order_push_data),
    .pop       (order_pop),
    .head      (order_head),
    .empty     (order_empty),
    .full      (order_full),
    .count     ()
  );

  // Retire 0: order head meets its bank's result
  assign head_index = order_head[31:22];
  assign head_bank = head_index[BANK_BITS-1:0];
  assign order_pop = !order_empty && result_ready[head_bank] && lookup_count <= 3'd2;

  always_comb begin
    result_pop = '0;
    result_pop[head_bank] = order_pop;
  end

  always_ff @(posedge clk) begin
    if (!reset_n || frame_clear) begin
      r1_valid <= 1'b0;
    end
    else begin
      r1_valid <= order_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (order_pop) begin
      r1_index <= head_index;
      r1_weight <= order_head[21:18];
      r1_request <= order_head[17:2];
      r1_opened <= order_head[1];
      r1_cut <= order_head[0];
      r1_grant <= result_head[head_bank][24:9];
      r1_onu <= result_head[head_bank][8:1];
      r1_remains <= result_head[head_bank][0];
    end
  end

  // Retire 1: opened, ONU charge, survivors
  assign r1_granted = r1_grant != 16'd0;
  assign r1_charge = r1_valid && r1_granted && !charged[r1_onu];

  always_ff @(posedge clk) begin
    if (frame_clear) begin
      opened <= '0;
      charged <= '0;
    end
    else if (r1_valid && r1_granted) begin
      opened[r1_index] <= 1'b1;
      charged[r1_onu] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || frame_clear) begin
      r2_valid <= 1'b0;
      survivor_valid <= 1'b0;
    end
    else begin
      r2_valid <= r1_valid;
      survivor_valid <= r1_valid && round_robin && r1_remains && !r1_cut;
    end
  end

  always_ff @(posedge clk) begin
    if (r1_valid) begin
      r2_unused <= r1_request - r1_grant;
      r2_keep <= !r1_opened && !r1_charge;
      survivor_entry <= {2'b00, r1_weight, r1_index};
    end
  end

  // Retire 2: credit of the unused reservation. A newly charged ONU keeps MAX_OVERHEAD reserved until its
  // real overhead is known.
  always_ff @(posedge clk) begin
    if (!reset_n || frame_clear) begin
      retire_credit_valid <= 1'b0;
      lookup_credit_valid <= 1'b0;
      credit_pending <= 1'b0;
      lookup_wait <= 1'b0;
    end
    else begin
      retire_credit_valid <= r2_valid;
      lookup_wait <= lookup_pop;
      lookup_credit_valid <= lookup_wait;
      credit_pending <= retire_credit_valid || lookup_credit_valid;
    end
  end

  always_ff @(posedge clk) begin
    retire_credit <= FREE_BITS'(r2_unused) + (r2_keep ? FREE_BITS'(max_overhead) : '0);
    lookup_credit <= FREE_BITS'(max_overhead) - FREE_BITS'(lookup_overhead);
    credit_total <= (retire_credit_valid ? retire_credit : '0) + (lookup_credit_valid ? lookup_credit : '0);
  end

  // Overhead lookups
  assign lookup_push = r1_charge;
  assign lookup_pop = lookup_valid && lookup_ready;
  assign lookup_valid = !lookup_empty;

  sched_fifo #(
    .WIDTH (8),
    .DEPTH (4)
  ) u_lookup (
    .clk       (clk),
    .reset_n   (reset_n && !frame_clear),
    .push      (lookup_push),
    .push_data (r1_onu),
    .pop       (lookup_pop),
    .head      (lookup_onu),
    .empty     (lookup_empty),
    .full      (lookup_full),
    .count     (lookup_count)
  );

  // Status
  assign pipe_empty = !s1_valid && !s2_valid && !s3_valid && !s4_valid;
  assign settled = order_empty && !r1_valid && !r2_valid && !retire_credit_valid && !credit_pending
                   && lookup_empty && !lookup_wait && !lookup_credit_valid;

  // Design rules
  structures_bounded: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) structures <= 10'd512);
  free_not_negative: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) !free[FREE_BITS-1] || overhead_excess);
  order_not_overflowed: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) order_push |-> !order_full);
  lookup_not_overflowed: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) lookup_push |-> !lookup_full);
  grant_within_request: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) r1_valid |-> r1_grant <= r1_request);
  cut_on_exact_free: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) issue_cut |-> credit_total == '0);

endmodule
