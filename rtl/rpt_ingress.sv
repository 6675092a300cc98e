// Report ingress
//
// Reports are registered at the pins, where the Alloc-ID is turned into a bank and a local index. A report whose
// index is 1,024 or more is accepted and dropped. Ready falls for one cycle after four consecutive accepted reports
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
  logic [13:0]          index;
  logic                 out_of_range;
  logic [BANK_BITS-1:0] bank;
  logic [BANK_BITS-1:0] run_bank;
  logic [1:0]           run_length;
  logic                 run_continues;
  logic                 run_full;
  logic                 dropped;

  // Decode
  assign accept = rpt_valid && ready;
  assign index = rpt_data[63:50] - alloc_base;
  assign out_of_range = index[13:10] != 4'd0;
  assign bank = index[BANK_BITS-1:0];

  // Same-bank run
  assign run_continues = run_length != 2'd0 && bank == run_bank;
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
      run_bank <= bank;
    end
  end

  // Cycle 1 register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      report_valid <= 1'b0;
      dropped <= 1'b0;
    end
    else begin
      report_valid <= accept && !out_of_range;
      dropped <= accept && out_of_range;
    end
  end

  always_ff @(posedge clk) begin
    report_bank <= bank;
    report.local_index <= 8'(index[9:BANK_BITS]);
    report.map_number <= rpt_data[49:47];
    report.backlog <= rpt_data[23:0];
  end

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
  assert property (@(posedge clk) disable iff (!reset_n) !init_done |=> !ready);
  assert property (@(posedge clk) disable iff (!reset_n) run_full |=> !ready);

endmodule
