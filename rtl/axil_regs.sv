// AXI4-Lite register file, indirect access to the core's memories, and the sensor code
//
// One engine serves one AXI transfer at a time, a waiting write ahead of a read: it raises the ready
// signals for one cycle, takes the address and data, decodes them in the next cycle, and answers.
// Commands reach the core through a four-phase level handshake (config_request, config_ack), which is
// an ordinary synchronous path because clk and axi_clk come from one source. The sensor code arrives
// as a held word that is taken when its toggle, synchronized here, changes.

module axil_regs #(
  parameter int NUM_BANKS = 8
) (
  input  logic        axi_clk,
  input  logic        reset_n,

  // AXI4-Lite slave
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // Configuration to the core and the sensor
  output logic        enable,
  output logic [15:0] frame_length,
  output logic [11:0] max_overhead,
  output logic [7:0]  quantum,
  output logic [2:0]  poll_frames,
  output logic [7:0]  poll_units,
  output logic [13:0] alloc_base,
  output logic        sensor_enable,
  output logic [1:0]  sensor_select,

  // Core status, synchronous to clk
  input  logic        core_in_reset,
  input  logic        init_done,
  input  logic        busy,
  input  logic [31:0] frame_count,
  input  logic [31:0] frame_ignored_count,
  input  logic [31:0] report_count,
  input  logic [31:0] report_dropped_count,
  input  logic [31:0] map_cycles,
  input  logic [31:0] map_structures,
  input  logic [31:0] map_overrun_count,
  input  logic        frame_ignored_flag,
  input  logic        map_overrun_flag,
  input  logic        report_dropped_flag,
  output logic [2:0]  clear_flags,

  // Config bridge to the core
  output logic        config_request,
  output logic [1:0]  config_target,
  output logic        config_write,
  output logic [9:0]  config_index,
  output logic [63:0] config_write_data,
  input  logic        config_ack,
  input  logic [63:0] config_read_data,

  // Sensor code from the sensor domain
  input  logic [11:0] code_held,
  input  logic        code_toggle
);

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;
  localparam logic [1:0] RESPONSE_DECERR = 2'b11;

  localparam logic [31:0] IDENTIFIER = 32'hDBA0_0100 + 32'(NUM_BANKS);

  localparam logic [1:0] CONFIG_CONTRACT = 2'd0;
  localparam logic [1:0] CONFIG_PROFILE = 2'd1;
  localparam logic [1:0] CONFIG_ESTIMATE = 2'd2;

  localparam logic [7:0] COMMAND_WRITE = 8'd1;
  localparam logic [7:0] COMMAND_READ = 8'd2;

  // Register map
  typedef enum logic [4:0] {
    REG_ID,
    REG_CTRL,
    REG_STATUS,
    REG_FRAME_LEN,
    REG_MAX_OVERHEAD,
    REG_QUANTUM,
    REG_POLL,
    REG_ALLOC_BASE,
    REG_FRAME_COUNT,
    REG_FRAME_IGNORED_COUNT,
    REG_REPORT_COUNT,
    REG_REPORT_DROPPED_COUNT,
    REG_MAP_CYCLES,
    REG_MAP_STRUCTURES,
    REG_MAP_OVERRUN_COUNT,
    REG_SENSOR_CTRL,
    REG_SENSOR_CODE,
    REG_CONTRACT_INDEX,
    REG_CONTRACT_LOW,
    REG_CONTRACT_HIGH,
    REG_CONTRACT_COMMAND,
    REG_PROFILE_INDEX,
    REG_PROFILE_DATA,
    REG_PROFILE_COMMAND,
    REG_ESTIMATE_INDEX,
    REG_ESTIMATE_LOW,
    REG_ESTIMATE_HIGH,
    REG_ESTIMATE_COMMAND,
    REG_UNMAPPED
  } register_t;

  typedef enum logic [2:0] {
    IDLE,
    ACCEPT,
    EXECUTE,
    COMMAND,
    WRITE_RESPONSE,
    READ_RESPONSE
  } engine_state_t;

  engine_state_t state;

  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_data;
  logic [3:0]  access_strobe;

  register_t   selected;
  logic        core_register;
  logic        core_ready;
  logic [31:0] register_value;
  logic [31:0] strobe_mask;
  logic [31:0] merged_value;
  logic        plain_write;
  logic        status_write;
  logic        command_register;
  logic [7:0]  command_value;
  logic        command_start;

  logic        control_enable;
  logic [7:0]  quantum_setting;
  logic [7:0]  poll_units_setting;
  logic [9:0]  contract_index;
  logic [31:0] contract_low;
  logic [31:0] contract_high;
  logic [7:0]  profile_index;
  logic [31:0] profile_data;
  logic [9:0]  estimate_index;
  logic [31:0] estimate_low;
  logic [31:0] estimate_high;

  logic        toggle_synced;
  logic        toggle_seen;
  logic        code_arrived;
  logic [11:0] sensor_code;
  logic [15:0] sensor_code_count;

  // Address decode; an address off a word boundary is unmapped
  always_comb begin
    case (access_address)
      16'h0000: selected = REG_ID;
      16'h0004: selected = REG_CTRL;
      16'h0008: selected = REG_STATUS;
      16'h000C: selected = REG_FRAME_LEN;
      16'h0010: selected = REG_MAX_OVERHEAD;
      16'h0014: selected = REG_QUANTUM;
      16'h0018: selected = REG_POLL;
      16'h001C: selected = REG_ALLOC_BASE;
      16'h0020: selected = REG_FRAME_COUNT;
      16'h0024: selected = REG_FRAME_IGNORED_COUNT;
      16'h0028: selected = REG_REPORT_COUNT;
      16'h002C: selected = REG_REPORT_DROPPED_COUNT;
      16'h0030: selected = REG_MAP_CYCLES;
      16'h0034: selected = REG_MAP_STRUCTURES;
      16'h0038: selected = REG_MAP_OVERRUN_COUNT;
      16'h0040: selected = REG_SENSOR_CTRL;
      16'h0044: selected = REG_SENSOR_CODE;
      16'h0100: selected = REG_CONTRACT_INDEX;
      16'h0104: selected = REG_CONTRACT_LOW;
      16'h0108: selected = REG_CONTRACT_HIGH;
      16'h010C: selected = REG_CONTRACT_COMMAND;
      16'h0110: selected = REG_PROFILE_INDEX;
      16'h0114: selected = REG_PROFILE_DATA;
      16'h0118: selected = REG_PROFILE_COMMAND;
      16'h0120: selected = REG_ESTIMATE_INDEX;
      16'h0124: selected = REG_ESTIMATE_LOW;
      16'h0128: selected = REG_ESTIMATE_HIGH;
      16'h012C: selected = REG_ESTIMATE_COMMAND;
      default: selected = REG_UNMAPPED;
    endcase
  end

  // STATUS is read while the core is in reset, so only its write counts as a core access
  always_comb begin
    case (selected)
      REG_FRAME_COUNT,
      REG_FRAME_IGNORED_COUNT,
      REG_REPORT_COUNT,
      REG_REPORT_DROPPED_COUNT,
      REG_MAP_CYCLES,
      REG_MAP_STRUCTURES,
      REG_MAP_OVERRUN_COUNT,
      REG_CONTRACT_COMMAND,
      REG_PROFILE_COMMAND,
      REG_ESTIMATE_COMMAND: core_register = 1'b1;
      REG_STATUS: core_register = access_write;
      default: core_register = 1'b0;
    endcase
  end

  assign core_ready = !core_in_reset && init_done;

  // Read value
  always_comb begin
    case (selected)
      REG_ID: register_value = IDENTIFIER;
      REG_CTRL: register_value = {31'd0, control_enable};
      REG_STATUS: register_value = {21'd0, report_dropped_flag, map_overrun_flag, frame_ignored_flag, 5'd0, busy, core_in_reset, init_done};
      REG_FRAME_LEN: register_value = {16'd0, frame_length};
      REG_MAX_OVERHEAD: register_value = {20'd0, max_overhead};
      REG_QUANTUM: register_value = {24'd0, quantum_setting};
      REG_POLL: register_value = {16'd0, poll_units_setting, 5'd0, poll_frames};
      REG_ALLOC_BASE: register_value = {18'd0, alloc_base};
      REG_FRAME_COUNT: register_value = frame_count;
      REG_FRAME_IGNORED_COUNT: register_value = frame_ignored_count;
      REG_REPORT_COUNT: register_value = report_count;
      REG_REPORT_DROPPED_COUNT: register_value = report_dropped_count;
      REG_MAP_CYCLES: register_value = map_cycles;
      REG_MAP_STRUCTURES: register_value = map_structures;
      REG_MAP_OVERRUN_COUNT: register_value = map_overrun_count;
      REG_SENSOR_CTRL: register_value = {29'd0, sensor_select, sensor_enable};
      REG_SENSOR_CODE: register_value = {sensor_code_count, 4'd0, sensor_code};
      REG_CONTRACT_INDEX: register_value = {22'd0, contract_index};
      REG_CONTRACT_LOW: register_value = contract_low;
      REG_CONTRACT_HIGH: register_value = contract_high;
      REG_PROFILE_INDEX: register_value = {24'd0, profile_index};
      REG_PROFILE_DATA: register_value = profile_data;
      REG_ESTIMATE_INDEX: register_value = {22'd0, estimate_index};
      REG_ESTIMATE_LOW: register_value = estimate_low;
      REG_ESTIMATE_HIGH: register_value = estimate_high;
      default: register_value = 32'd0;
    endcase
  end

  // Byte-lane merge for plain registers
  assign strobe_mask = {{8{access_strobe[3]}}, {8{access_strobe[2]}}, {8{access_strobe[1]}}, {8{access_strobe[0]}}};
  assign merged_value = (register_value & ~strobe_mask) | (access_data & strobe_mask);

  // Write classes
  assign command_register = (selected == REG_CONTRACT_COMMAND) || (selected == REG_PROFILE_COMMAND) || (selected == REG_ESTIMATE_COMMAND);
  assign command_value = access_data[7:0];
  assign plain_write = (state == EXECUTE) && access_write && !core_register && (selected != REG_UNMAPPED);
  assign status_write = (state == EXECUTE) && access_write && (selected == REG_STATUS) && core_ready;

  // A command acts on byte 0 only, and ESTIMATE_COMMAND knows only the read
  always_comb begin
    command_start = 1'b0;
    if (access_strobe[0]) begin
      case (selected)
        REG_CONTRACT_COMMAND,
        REG_PROFILE_COMMAND: command_start = (command_value == COMMAND_WRITE) || (command_value == COMMAND_READ);
        REG_ESTIMATE_COMMAND: command_start = (command_value == COMMAND_READ);
        default: command_start = 1'b0;
      endcase
    end
  end

  // Transfer engine
  always_ff @(posedge axi_clk) begin
    if (!reset_n) begin
      state <= IDLE;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_bresp <= RESPONSE_OKAY;
      s_axi_rresp <= RESPONSE_OKAY;
      access_write <= 1'b0;
      config_request <= 1'b0;
      config_write <= 1'b0;
      config_target <= CONFIG_CONTRACT;
    end
    else begin
      case (state)
        IDLE: begin
          if (s_axi_awvalid && s_axi_wvalid) begin
            s_axi_awready <= 1'b1;
            s_axi_wready <= 1'b1;
            access_write <= 1'b1;
            state <= ACCEPT;
          end
          else if (s_axi_arvalid) begin
            s_axi_arready <= 1'b1;
            access_write <= 1'b0;
            state <= ACCEPT;
          end
        end

        ACCEPT: begin
          s_axi_awready <= 1'b0;
          s_axi_wready <= 1'b0;
          s_axi_arready <= 1'b0;
          state <= EXECUTE;
        end

        EXECUTE: begin
          if (!access_write) begin
            s_axi_rvalid <= 1'b1;
            if (selected == REG_UNMAPPED) begin
              s_axi_rresp <= RESPONSE_DECERR;
            end
            else if (core_register && !core_ready) begin
              s_axi_rresp <= RESPONSE_SLVERR;
            end
            else begin
              s_axi_rresp <= RESPONSE_OKAY;
            end
            state <= READ_RESPONSE;
          end
          else if (selected == REG_UNMAPPED) begin
            s_axi_bresp <= RESPONSE_DECERR;
            s_axi_bvalid <= 1'b1;
            state <= WRITE_RESPONSE;
          end
          else if (core_register && !core_ready) begin
            s_axi_bresp <= RESPONSE_SLVERR;
            s_axi_bvalid <= 1'b1;
            state <= WRITE_RESPONSE;
          end
          else if (command_register && command_start) begin
            // Wait for the previous handshake to finish, which matters only after an AXI reset
            if (!config_ack) begin
              config_request <= 1'b1;
              config_write <= (command_value == COMMAND_WRITE);
              case (selected)
                REG_PROFILE_COMMAND: config_target <= CONFIG_PROFILE;
                REG_ESTIMATE_COMMAND: config_target <= CONFIG_ESTIMATE;
                default: config_target <= CONFIG_CONTRACT;
              endcase
              state <= COMMAND;
            end
          end
          else begin
            s_axi_bresp <= RESPONSE_OKAY;
            s_axi_bvalid <= 1'b1;
            state <= WRITE_RESPONSE;
          end
        end

        // A core reset clears config_ack, so an access that was made is always acknowledged first
        COMMAND: begin
          if (config_ack) begin
            config_request <= 1'b0;
            s_axi_bresp <= RESPONSE_OKAY;
            s_axi_bvalid <= 1'b1;
            state <= WRITE_RESPONSE;
          end
          else if (core_in_reset) begin
            config_request <= 1'b0;
            s_axi_bresp <= RESPONSE_SLVERR;
            s_axi_bvalid <= 1'b1;
            state <= WRITE_RESPONSE;
          end
        end

        WRITE_RESPONSE: begin
          if (s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
            state <= IDLE;
          end
        end

        READ_RESPONSE: begin
          if (s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Address and data capture
  always_ff @(posedge axi_clk) begin
    if (state == ACCEPT) begin
      access_address <= access_write ? s_axi_awaddr : s_axi_araddr;
      access_data <= s_axi_wdata;
      access_strobe <= s_axi_wstrb;
    end
  end

  // Read data
  always_ff @(posedge axi_clk) begin
    if ((state == EXECUTE) && !access_write) begin
      if (core_register && !core_ready) begin
        s_axi_rdata <= 32'd0;
      end
      else begin
        s_axi_rdata <= register_value;
      end
    end
  end

  // Plain registers
  always_ff @(posedge axi_clk) begin
    if (!reset_n) begin
      control_enable <= 1'b0;
      frame_length <= 16'd48600;
      max_overhead <= 12'd64;
      quantum_setting <= 8'd128;
      poll_frames <= 3'd4;
      poll_units_setting <= 8'd1;
      alloc_base <= 14'd1024;
      sensor_enable <= 1'b0;
      sensor_select <= 2'd0;
      contract_index <= 10'd0;
      profile_index <= 8'd0;
      estimate_index <= 10'd0;
    end
    else if (plain_write) begin
      case (selected)
        REG_CTRL: control_enable <= merged_value[0];
        REG_FRAME_LEN: frame_length <= merged_value[15:0];
        REG_MAX_OVERHEAD: max_overhead <= merged_value[11:0];
        REG_QUANTUM: quantum_setting <= merged_value[7:0];
        REG_POLL: begin
          poll_frames <= merged_value[2:0];
          poll_units_setting <= merged_value[15:8];
        end
        REG_ALLOC_BASE: alloc_base <= merged_value[13:0];
        REG_SENSOR_CTRL: begin
          sensor_enable <= merged_value[0];
          sensor_select <= merged_value[2:1];
        end
        REG_CONTRACT_INDEX: contract_index <= merged_value[9:0];
        REG_PROFILE_INDEX: profile_index <= merged_value[7:0];
        REG_ESTIMATE_INDEX: estimate_index <= merged_value[9:0];
        default: begin
        end
      endcase
    end
  end

  // Data registers of the indirect accesses, also loaded by a completed read command
  always_ff @(posedge axi_clk) begin
    if (!reset_n) begin
      contract_low <= 32'd0;
      contract_high <= 32'd0;
      profile_data <= 32'd0;
      estimate_low <= 32'd0;
      estimate_high <= 32'd0;
    end
    else if ((state == COMMAND) && config_ack && !config_write) begin
      case (config_target)
        CONFIG_PROFILE: profile_data <= config_read_data[31:0];
        CONFIG_ESTIMATE: begin
          estimate_low <= config_read_data[31:0];
          estimate_high <= config_read_data[63:32];
        end
        default: begin
          contract_low <= config_read_data[31:0];
          contract_high <= config_read_data[63:32];
        end
      endcase
    end
    else if (plain_write) begin
      case (selected)
        REG_CONTRACT_LOW: contract_low <= merged_value;
        REG_CONTRACT_HIGH: contract_high <= merged_value;
        REG_PROFILE_DATA: profile_data <= merged_value;
        default: begin
        end
      endcase
    end
  end

  // Sticky flag clear, one axi_clk cycle
  always_ff @(posedge axi_clk) begin
    if (!reset_n) begin
      clear_flags <= 3'd0;
    end
    else if (status_write) begin
      clear_flags <= access_data[10:8] & {3{access_strobe[1]}};
    end
    else begin
      clear_flags <= 3'd0;
    end
  end

  // Settings as the core uses them, where 0 acts as 1
  assign enable = control_enable;
  assign quantum = (quantum_setting == 8'd0) ? 8'd1 : quantum_setting;
  assign poll_units = (poll_units_setting == 8'd0) ? 8'd1 : poll_units_setting;

  // Command operands, stable while config_request is high
  assign config_index = (config_target == CONFIG_PROFILE) ? {2'd0, profile_index} : (config_target == CONFIG_ESTIMATE) ? estimate_index : contract_index;
  assign config_write_data = (config_target == CONFIG_PROFILE) ? {32'd0, profile_data} : {contract_high, contract_low};

  // Sensor code crossing: the held code is stable for a sensor_clk cycle after its toggle changes
  sync_cell u_code_sync (
    .clk      (axi_clk),
    .data_in  (code_toggle),
    .data_out (toggle_synced)
  );

  always_ff @(posedge axi_clk) begin
    toggle_seen <= toggle_synced;
  end

  assign code_arrived = toggle_synced != toggle_seen;

  always_ff @(posedge axi_clk) begin
    if (!reset_n) begin
      sensor_code <= 12'd0;
      sensor_code_count <= 16'd0;
    end
    else if (code_arrived) begin
      sensor_code <= code_held;
      sensor_code_count <= sensor_code_count + 16'd1;
    end
  end

  // Handshake rules
  assert property (@(posedge axi_clk) disable iff (reset_n !== 1'b1) (state == ACCEPT) |-> (access_write ? (s_axi_awvalid && s_axi_wvalid) : s_axi_arvalid));
  assert property (@(posedge axi_clk) disable iff (reset_n !== 1'b1) $rose(config_request) |-> !$past(config_ack));

endmodule
