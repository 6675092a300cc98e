// Final pass: every Alloc-ID in index order, results streamed to the map builder

module sched_final
  import flexen_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        start,
  input  logic [NUM_BANKS-1:0]        credit_ok,
  output logic [NUM_BANKS-1:0]        issue_valid,
  output logic [7:0]                  issue_local_index,
  input  logic [NUM_BANKS-1:0]        result_ready,
  input  logic [NUM_BANKS-1:0][24:0]  result_head,
  output logic [NUM_BANKS-1:0]        result_pop,
  output logic                        final_valid,
  output logic [9:0]                  final_index,
  output final_result_t               final_result,
  output logic                        done
);

  localparam int BANK_BITS = $clog2(NUM_BANKS);

  logic running;
  logic [10:0] issue_index;
  logic [10:0] retire_index;
  logic [BANK_BITS-1:0] issue_bank;
  logic [BANK_BITS-1:0] retire_bank;
  logic issue_go;
  logic retire_go;

  assign issue_bank = issue_index[BANK_BITS-1:0];
  assign retire_bank = retire_index[BANK_BITS-1:0];
  assign issue_go = running && !issue_index[10] && credit_ok[issue_bank];
  assign retire_go = running && !retire_index[10] && result_ready[retire_bank];

  always_comb begin
    issue_valid = '0;
    issue_valid[issue_bank] = issue_go;
    issue_local_index = 8'(issue_index[9:0] >> BANK_BITS);
    result_pop = '0;
    result_pop[retire_bank] = retire_go;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      running <= 1'b0;
      issue_index <= '0;
      retire_index <= '0;
      final_valid <= 1'b0;
      done <= 1'b0;
    end
    else begin
      final_valid <= retire_go;
      done <= running && retire_index[10];
      if (start) begin
        running <= 1'b1;
        issue_index <= '0;
        retire_index <= '0;
      end
      else begin
        if (issue_go) begin
          issue_index <= issue_index + 1'b1;
        end
        if (retire_go) begin
          retire_index <= retire_index + 1'b1;
        end
        if (retire_index[10]) begin
          running <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (retire_go) begin
      final_index <= retire_index[9:0];
      final_result <= result_head[retire_bank][23:0];
    end
  end

endmodule
