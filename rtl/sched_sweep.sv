// Frame sweep: lists every Alloc-ID in the levels where it has demand

module sched_sweep
  import flexen_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        start,
  input  logic [3:0][9:0]             resume,
  input  logic [NUM_BANKS-1:0]        credit_ok,
  output logic [NUM_BANKS-1:0]        issue_valid,
  output logic [NUM_BANKS-1:0][7:0]   issue_local_index,
  input  logic [NUM_BANKS-1:0]        result_ready,
  input  logic [NUM_BANKS-1:0][24:0]  result_head,
  output logic [NUM_BANKS-1:0]        result_pop,
  output logic [3:0][3:0]             append_valid,
  output logic [3:0][3:0][15:0]       append_entry,
  output logic [3:0][10:0]            listed_count,
  output logic [3:0][10:0]            start_count,
  output logic                        finished
);

  // Each bank is sent its own indices in order as soon as it has a credit, counting the credit that a pop
  // in this cycle returns. Results are retired in groups of four consecutive indices, which always fall in
  // four different banks, once all four are at the heads of their queues.

  localparam int BANK_BITS = $clog2(NUM_BANKS);
  localparam int GROUPS = ALLOC_IDS / 4;
  localparam int BANK_IDS = ALLOC_IDS / NUM_BANKS;
  localparam int LOCAL_BITS = $clog2(BANK_IDS);

  logic [LOCAL_BITS:0] issue_next [NUM_BANKS];
  logic [8:0] retire_group;
  logic running;

  logic [BANK_BITS-1:0] retire_base;
  logic [NUM_BANKS-1:0] retire_banks;
  logic retire_go;

  logic retired_valid;
  logic [7:0] retired_group;
  logic [3:0][19:0] retired_result;

  sweep_result_t [3:0] lane_result;
  logic [3:0][9:0] lane_index;
  logic [3:0][3:0] lane_listed;
  logic [3:0][3:0] lane_early;
  logic [3:0][2:0] listed_step;
  logic [3:0][2:0] early_step;
  logic append_busy;

  // Banks of a retire group
  if (NUM_BANKS > 4) begin : g_base
    assign retire_base = BANK_BITS'({retire_group[BANK_BITS-3:0], 2'b00});
  end
  else begin : g_no_base
    assign retire_base = '0;
  end

  always_comb begin
    retire_banks = '0;
    for (int lane = 0; lane < 4; lane++) begin
      retire_banks[retire_base + BANK_BITS'(lane)] = 1'b1;
    end
  end

  // Issue
  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      issue_valid[bank] = running && !issue_next[bank][LOCAL_BITS] && (credit_ok[bank] || result_pop[bank]);
      issue_local_index[bank] = 8'(issue_next[bank][LOCAL_BITS-1:0]);
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (!reset_n || start) begin
        issue_next[bank] <= '0;
      end
      else if (issue_valid[bank]) begin
        issue_next[bank] <= issue_next[bank] + 1'b1;
      end
    end
  end

  // Retire
  assign retire_go = running && !retire_group[8] && ((result_ready & retire_banks) == retire_banks);
  assign result_pop = retire_go ? retire_banks : '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      running <= 1'b0;
      retire_group <= '0;
      retired_valid <= 1'b0;
      finished <= 1'b0;
    end
    else begin
      finished <= 1'b0;
      if (start) begin
        running <= 1'b1;
        retire_group <= '0;
      end
      else begin
        if (retire_go) begin
          retire_group <= retire_group + 1'b1;
        end
        if (running && retire_group == 9'(GROUPS) && !retired_valid) begin
          running <= 1'b0;
          finished <= 1'b1;
        end
      end
      retired_valid <= retire_go;
    end
  end

  always_ff @(posedge clk) begin
    if (retire_go) begin
      retired_group <= retire_group[7:0];
      for (int lane = 0; lane < 4; lane++) begin
        retired_result[lane] <= result_head[retire_base + BANK_BITS'(lane)][19:0];
      end
    end
  end

  // List entries and counts
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_result[lane] = retired_result[lane];
      lane_index[lane] = {retired_group, 2'(lane)};
      for (int level = 0; level < 4; level++) begin
        lane_listed[level][lane] = retired_valid && lane_result[lane].listed[level];
        lane_early[level][lane] = lane_listed[level][lane] && lane_index[lane] < resume[level];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      append_valid <= '0;
      append_busy <= 1'b0;
    end
    else begin
      append_valid <= lane_listed;
      append_busy <= retired_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      append_entry[0][lane] <= {lane_result[lane].fixed_bound, lane_index[lane]};
      append_entry[1][lane] <= {lane_result[lane].assured_bound, lane_index[lane]};
      append_entry[2][lane] <= {2'b00, lane_result[lane].weight, lane_index[lane]};
      append_entry[3][lane] <= {2'b00, lane_result[lane].weight, lane_index[lane]};
    end
  end

  // Counts lag the appends by a cycle, which the flush at the end of the sweep covers
  always_ff @(posedge clk) begin
    for (int level = 0; level < 4; level++) begin
      listed_step[level] <= 3'($countones(lane_listed[level]));
      early_step[level] <= 3'($countones(lane_early[level]));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || start) begin
      listed_count <= '0;
      start_count <= '0;
    end
    else if (append_busy) begin
      for (int level = 0; level < 4; level++) begin
        listed_count[level] <= listed_count[level] + 11'(listed_step[level]);
        start_count[level] <= start_count[level] + 11'(early_step[level]);
      end
    end
  end

endmodule
