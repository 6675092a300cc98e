// Bank crossbar
//
// Reports and scheduler requests travel from the centre to the banks, and results back, through one register
// where each run meets a bank's region. The configuration bridge turns an indirect access from the AXI side into
// one contract or estimate access at a bank, or one profile access at the map builder, and answers with a
// four-phase request and acknowledge.

module bank_xbar
  import flexen_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                                 clk,
  input  logic                                 reset_n,

  // reports from the ingress
  input  logic                                 report_valid,
  input  logic [$clog2(NUM_BANKS)-1:0]         report_bank,
  input  bank_report_t                         report,
  output logic [NUM_BANKS-1:0]                 bank_report_valid,
  output bank_report_t [NUM_BANKS-1:0]         bank_report,

  // requests from the scheduler
  input  logic [NUM_BANKS-1:0]                 request_valid,
  input  bank_request_t [NUM_BANKS-1:0]        request,
  output logic [NUM_BANKS-1:0]                 bank_request_valid,
  output bank_request_t [NUM_BANKS-1:0]        bank_request,

  // results to the scheduler
  input  logic [NUM_BANKS-1:0]                 bank_result_valid,
  input  bank_op_t [NUM_BANKS-1:0]             bank_result_op,
  input  logic [NUM_BANKS-1:0][63:0]           bank_result_data,
  output logic [NUM_BANKS-1:0]                 result_valid,
  output bank_op_t [NUM_BANKS-1:0]             result_op,
  output logic [NUM_BANKS-1:0][63:0]           result_data,

  // configuration access from the AXI side
  input  logic                                 config_request,
  input  logic [1:0]                           config_target,
  input  logic                                 config_write,
  input  logic [9:0]                           config_index,
  input  logic [63:0]                          config_write_data,
  output logic                                 config_ack,
  output logic [63:0]                          config_read_data,

  // configuration access to the banks
  output logic [NUM_BANKS-1:0]                 bank_config_valid,
  output bank_request_t                        bank_config_request,
  input  logic [NUM_BANKS-1:0]                 bank_config_accept,
  input  logic [NUM_BANKS-1:0]                 bank_config_result_valid,
  input  logic [NUM_BANKS-1:0][63:0]           bank_config_result_data,

  // profile access to the map builder
  output logic                                 profile_access_valid,
  output logic                                 profile_access_write,
  output logic [7:0]                           profile_access_index,
  output logic [31:0]                          profile_access_write_data,
  input  logic                                 profile_access_done,
  input  logic [31:0]                          profile_access_read_data
);

  localparam int BANK_BITS = $clog2(NUM_BANKS);
  localparam int RESULT_BITS = $bits(grant_result_t);

  // Access targets; any other value is a contract access
  localparam logic [1:0] TARGET_PROFILE = 2'd1;
  localparam logic [1:0] TARGET_ESTIMATE = 2'd2;

  // Reports
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_report_valid <= '0;
    end
    else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        bank_report_valid[b] <= report_valid && report_bank == BANK_BITS'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_report[b] <= report;
    end
  end

  // Requests, without the write data that only configuration accesses carry
  logic [NUM_BANKS-1:0][$bits(bank_op_t)-1:0] request_op;
  logic [NUM_BANKS-1:0][7:0]                  request_index;
  logic [NUM_BANKS-1:0][1:0]                  request_level;
  logic [NUM_BANKS-1:0][15:0]                 request_amount;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_request_valid <= '0;
    end
    else begin
      bank_request_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      request_op[b] <= request[b].op;
      request_index[b] <= request[b].local_index;
      request_level[b] <= request[b].level;
      request_amount[b] <= request[b].request;
    end
  end

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_request[b].op = bank_op_t'(request_op[b]);
      bank_request[b].local_index = request_index[b];
      bank_request[b].level = request_level[b];
      bank_request[b].request = request_amount[b];
      bank_request[b].write_data = 64'd0;
    end
  end

  // Results, of which only the widest result format is carried
  logic [NUM_BANKS-1:0][RESULT_BITS-1:0] result_value;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_valid <= '0;
    end
    else begin
      result_valid <= bank_result_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      result_op[b] <= bank_result_op[b];
      result_value[b] <= bank_result_data[b][RESULT_BITS-1:0];
    end
  end

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      result_data[b] = 64'(result_value[b]);
    end
  end

  // Configuration bridge

  typedef enum logic [1:0] {
    BRIDGE_IDLE,
    BRIDGE_BANK,
    BRIDGE_PROFILE,
    BRIDGE_DONE
  } bridge_state_t;

  bridge_state_t        bridge_state;
  logic [BANK_BITS-1:0] access_bank;
  logic [9:0]           access_index;
  logic [63:0]          access_data;
  logic                 access_write;
  bank_op_t             access_op;
  logic                 start;
  logic                 abandoned;

  // Acknowledge is low whenever the bridge is idle
  assign start = bridge_state == BRIDGE_IDLE && config_request;

  // The access is copied at its start, so that an AXI reset in the middle can not change a write half done
  always_ff @(posedge clk) begin
    if (start) begin
      access_bank <= config_index[BANK_BITS-1:0];
      access_index <= config_index;
      access_data <= config_write_data;
      access_write <= config_write;
      if (config_target == TARGET_ESTIMATE) begin
        access_op <= OP_ESTIMATE_READ;
      end
      else if (config_write) begin
        access_op <= OP_CONTRACT_WRITE;
      end
      else begin
        access_op <= OP_CONTRACT_READ;
      end
    end
  end

  // An AXI reset drops the request in the middle of an access. The access still completes, but its
  // acknowledge is withheld, or the AXI side would take it for the next command's.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      abandoned <= 1'b0;
    end
    else if (bridge_state == BRIDGE_IDLE) begin
      abandoned <= 1'b0;
    end
    else if (!config_request) begin
      abandoned <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bridge_state <= BRIDGE_IDLE;
      config_ack <= 1'b0;
      bank_config_valid <= '0;
      profile_access_valid <= 1'b0;
    end
    else begin
      case (bridge_state)
        BRIDGE_IDLE: begin
          if (start && config_target == TARGET_PROFILE) begin
            profile_access_valid <= 1'b1;
            bridge_state <= BRIDGE_PROFILE;
          end
          else if (start) begin
            bank_config_valid <= NUM_BANKS'(1) << config_index[BANK_BITS-1:0];
            bridge_state <= BRIDGE_BANK;
          end
        end
        BRIDGE_BANK: begin
          bank_config_valid <= bank_config_valid & ~bank_config_accept;
          if (bank_config_result_valid[access_bank] && (abandoned || !config_request)) begin
            bridge_state <= BRIDGE_IDLE;
          end
          else if (bank_config_result_valid[access_bank]) begin
            config_ack <= 1'b1;
            bridge_state <= BRIDGE_DONE;
          end
        end
        BRIDGE_PROFILE: begin
          if (profile_access_done && (abandoned || !config_request)) begin
            profile_access_valid <= 1'b0;
            bridge_state <= BRIDGE_IDLE;
          end
          else if (profile_access_done) begin
            profile_access_valid <= 1'b0;
            config_ack <= 1'b1;
            bridge_state <= BRIDGE_DONE;
          end
        end
        default: begin
          if (!config_request) begin
            config_ack <= 1'b0;
            bridge_state <= BRIDGE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (bridge_state == BRIDGE_BANK && bank_config_result_valid[access_bank]) begin
      config_read_data <= bank_config_result_data[access_bank];
    end
    else if (bridge_state == BRIDGE_PROFILE && profile_access_done) begin
      config_read_data <= 64'(profile_access_read_data);
    end
  end

  always_comb begin
    bank_config_request.op = access_op;
    bank_config_request.local_index = 8'(access_index >> BANK_BITS);
    bank_config_request.level = 2'd0;
    bank_config_request.request = 16'd0;
    bank_config_request.write_data = access_data;
  end

  assign profile_access_write = access_write;
  assign profile_access_index = access_index[7:0];
  assign profile_access_write_data = access_data[31:0];

  // Design rules
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) $onehot0(bank_config_valid));
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) $onehot0(bank_config_result_valid));
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) bridge_state == BRIDGE_BANK |-> !profile_access_valid);

endmodule
