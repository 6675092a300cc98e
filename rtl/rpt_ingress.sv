// Report ingress
//
// Reports are registered at the pins, and the Alloc-ID is turned into a bank and a local index on the way to
// the crossbar's register at the bank. A report whose index is 1,024 or more is accepted and dropped. Ready falls for one cycle after four consecutive accepted reports
// to one bank, so that a flood of reports leaves that bank free cycles for the scheduler's work.

module rpt_ingress
  import flexen_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                         clk,
  input  logic                         reset_n,

  // pins
  input  logic                         rpt_valid,
  input  logic [63:0]                  rpt_data,
  output logic                         ready,

  // settings and status
  input  logic [13:0]                  alloc_base,
  input  logic                         init_done,
  input  logic                         report_dropped_clear,

  // reports to the banks
  output logic                         report_valid,
  output logic [$clog2(NUM_BANKS)-1:0] report_bank,
  output bank_report_t                 report,

  // counters
  output logic [31:0]                  report_count,
  output logic [31:0]                  report_dropped_count,
  output logic                         report_dropped_flag
);

  localparam int BANK_BITS = $clog2(NUM_BANKS);

  logic                 accept;
  logic [BANK_BITS-1:0] pin_bank;
  logic [BANK_BITS-1:0] run_bank;
  logic [1:0]           run_length;
  logic                 run_continues;
  logic                 run_full;
  logic                 accepted;
  logic [13:0]          alloc_id;
  logic [2:0]           map_number;
  logic [23:0]          backlog;
  logic [BANK_BITS-1:0] bank;
  logic [13:0]          index;
  logic                 out_of_range;
  logic                 dropped;

  // The bank bits of the index depend only on the low bits of the Alloc-ID and the base, so the
  // same-bank run is decided at the pins with a short subtract. The full index waits for cycle 1.
  assign accept = rpt_valid && ready;
  assign pin_bank = rpt_data[50 +: BANK_BITS] - alloc_base[BANK_BITS-1:0];

  // Same-bank run
  assign run_continues = run_length != 2'd0 && pin_bank == run_bank;
  assign run_full = accept && run_continues && run_length == 2'd3;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready <= 1'b0;
      run_length <= 2'd0;
    end
    else begin
      ready <= init_done && !run_full;
      if (run_full) begin
        run_length <= 2'd0;
      end
      else if (accept && run_continues) begin
        run_length <= run_length + 2'd1;
      end
      else if (accept) begin
        run_length <= 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      run_bank <= pin_bank;
    end
  end

  // Input registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      accepted <= 1'b0;
    end
    else begin
      accepted <= accept;
    end
  end

  always_ff @(posedge clk) begin
    alloc_id <= rpt_data[63:50];
    map_number <= rpt_data[49:47];
    backlog <= rpt_data[23:0];
    bank <= pin_bank;
  end

  // Cycle 1 decode
  assign index = alloc_id - alloc_base;
  assign out_of_range = index[13:10] != 4'd0;
  assign dropped = accepted && out_of_range;

  assign report_valid = accepted && !out_of_range;
  assign report_bank = bank;
  assign report.local_index = 8'(index[9:BANK_BITS]);
  assign report.map_number = map_number;
  assign report.backlog = backlog;

  // Counters
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      report_count <= 32'd0;
      report_dropped_count <= 32'd0;
      report_dropped_flag <= 1'b0;
    end
    else begin
      if (report_valid || dropped) begin
        report_count <= report_count + 32'd1;
      end
      if (dropped) begin
        report_dropped_count <= report_dropped_count + 32'd1;
      end
      if (dropped) begin
        report_dropped_flag <= 1'b1;
      end
      else if (report_dropped_clear) begin
        report_dropped_flag <= 1'b0;
      end
    end
  end

  // Design rules
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) !init_done |=> !ready);
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) run_full |=> !ready);

endmodule
