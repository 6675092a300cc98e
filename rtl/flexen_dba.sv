// FLEXEN-DBA top level: units, reset synchronizers, the sensor macro and the gating of the pin handshakes
//
// Each clock domain has its own reset synchronizer. Ready and valid outputs at the pins are taken from
// their unit's register and ANDed with the domain's asynchronously asserted reset, so that no transfer
// is offered or accepted while the logic behind a port is in reset.

module flexen_dba
  import flexen_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  // Clocks and resets
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        sensor_clk,
  input  logic        sensor_rst_n,

  // Reports
  input  logic        rpt_valid,
  output logic        rpt_ready,
  input  logic [63:0] rpt_data,
  input  logic        frame_sync,

  // Map
  output logic        map_valid,
  input  logic        map_ready,
  output logic [63:0] map_data,
  output logic        map_sof,
  output logic        map_eof,
  output logic [2:0]  map_number,

  // AXI4-Lite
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

  // Scan
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int BANK_BITS = $clog2(NUM_BANKS);

  // Resets
  logic core_reset_async_n;
  logic core_reset_n;
  logic axi_reset_async_n;
  logic axi_reset_n;
  logic sensor_reset_n;

  // Core status seen by the AXI side
  logic [NUM_BANKS-1:0] bank_init_done;
  logic init_done;
  logic core_in_reset;

  // Reports
  logic ingress_ready;
  logic report_valid;
  logic [BANK_BITS-1:0] report_bank;
  bank_report_t report;
  logic [NUM_BANKS-1:0] bank_report_valid;
  bank_report_t [NUM_BANKS-1:0] bank_report;

  // Requests and results between the centre and the banks
  logic [NUM_BANKS-1:0] request_valid;
  bank_request_t [NUM_BANKS-1:0] request;
  logic [NUM_BANKS-1:0] bank_request_valid;
  bank_request_t [NUM_BANKS-1:0] bank_request;
  logic [NUM_BANKS-1:0] bank_result_valid;
  bank_op_t [NUM_BANKS-1:0] bank_result_op;
  logic [NUM_BANKS-1:0][63:0] bank_result_data;
  logic [NUM_BANKS-1:0] result_valid;
  bank_op_t [NUM_BANKS-1:0] result_op;
  logic [NUM_BANKS-1:0][63:0] result_data;

  // Config accesses
  logic config_request;
  logic [1:0] config_target;
  logic config_write;
  logic [9:0] config_index;
  logic [63:0] config_write_data;
  logic config_ack;
  logic [63:0] config_read_data;
  logic [NUM_BANKS-1:0] bank_config_valid;
  bank_request_t bank_config_request;
  logic [NUM_BANKS-1:0] bank_config_accept;
  logic [NUM_BANKS-1:0] bank_config_result_valid;
  logic [NUM_BANKS-1:0][63:0] bank_config_result_data;
  logic profile_access_valid;
  logic profile_access_write;
  logic [7:0] profile_access_index;
  logic [31:0] profile_access_write_data;
  logic profile_access_done;
  logic [31:0] profile_access_read_data;

  // Frame
  logic [2:0] frame_map_number;
  logic [2:0] frame_poll_frames;
  logic [7:0] frame_poll_units;
  logic frame_start;
  logic lookup_valid;
  logic [7:0] lookup_onu;
  logic lookup_ready;
  logic [11:0] lookup_overhead;
  logic final_start;
  logic [15:0] final_frame_length;
  logic final_valid;
  logic [9:0] final_index;
  final_result_t final_result;
  logic final_done;
  logic [1:0] buffer_busy;
  logic map_stream_valid;

  // Settings
  logic enable;
  logic [15:0] frame_length;
  logic [11:0] max_overhead;
  logic [7:0] quantum;
  logic [2:0] poll_frames;
  logic [7:0] poll_units;
  logic [13:0] alloc_base;
  logic sensor_enable;
  logic [1:0] sensor_select;

  // Status and counters
  logic busy;
  logic [31:0] frame_count;
  logic [31:0] frame_ignored_count;
  logic [31:0] report_count;
  logic [31:0] report_dropped_count;
  logic [31:0] map_cycles;
  logic [31:0] map_structures;
  logic [31:0] map_overrun_count;
  logic frame_ignored_flag;
  logic map_overrun_flag;
  logic report_dropped_flag;
  logic [2:0] clear_flags;

  // AXI handshakes before gating
  logic axi_awready;
  logic axi_wready;
  logic axi_bvalid;
  logic axi_arready;
  logic axi_rvalid;

  // Sensor
  logic sensor_macro_enable;
  logic [1:0] sensor_macro_select;
  logic [11:0] sensor_code;
  logic sensor_valid;
  logic [11:0] code_held;
  logic code_toggle;

  // Reset synchronizers
  reset_sync u_core_reset (
    .clk           (clk),
    .reset_n_in    (rst_n),
    .scan_mode     (scan_mode),
    .reset_async_n (core_reset_async_n),
    .reset_sync_n  (core_reset_n)
  );

  reset_sync u_axi_reset (
    .clk           (axi_clk),
    .reset_n_in    (axi_rst_n),
    .scan_mode     (scan_mode),
    .reset_async_n (axi_reset_async_n),
    .reset_sync_n  (axi_reset_n)
  );

  // The sensor domain drives no pin handshake, so its asynchronous reset is left open
  reset_sync u_sensor_reset (
    .clk           (sensor_clk),
    .reset_n_in    (sensor_rst_n),
    .scan_mode     (scan_mode),
    .reset_async_n (),
    .reset_sync_n  (sensor_reset_n)
  );

  // Core state for the AXI side; these registers fan in from the banks and fan out across the die
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      init_done <= 1'b0;
    end
    else begin
      init_done <= &bank_init_done;
    end
  end

  always_ff @(posedge clk) begin
    core_in_reset <= !core_reset_n;
  end

  // Report ingress
  rpt_ingress #(
    .NUM_BANKS (NUM_BANKS)
  ) u_ingress (
    .clk                  (clk),
    .reset_n              (core_reset_n),
    .rpt_valid            (rpt_valid),
    .rpt_data             (rpt_data),
    .alloc_base           (alloc_base),
    .init_done            (init_done),
    .ready                (ingress_ready),
    .report_valid         (report_valid),
    .report_bank          (report_bank),
    .report               (report),
    .report_count         (report_count),
    .report_dropped_count (report_dropped_count),
    .report_dropped_flag  (report_dropped_flag),
    .report_dropped_clear (clear_flags[2])
  );

  // Crossbar and config bridge
  bank_xbar #(
    .NUM_BANKS (NUM_BANKS)
  ) u_xbar (
    .clk                        (clk),
    .reset_n                    (core_reset_n),
    .report_valid               (report_valid),
    .report_bank                (report_bank),
    .report                     (report),
    .bank_report_valid          (bank_report_valid),
    .bank_report                (bank_report),
    .request_valid              (request_valid),
    .request                    (request),
    .bank_request_valid         (bank_request_valid),
    .bank_request               (bank_request),
    .bank_result_valid          (bank_result_valid),
    .bank_result_op             (bank_result_op),
    .bank_result_data           (bank_result_data),
    .result_valid               (result_valid),
    .result_op                  (result_op),
    .result_data                (result_data),
    .config_request             (config_request),
    .config_target              (config_target),
    .config_write               (config_write),
    .config_index               (config_index),
    .config_write_data          (config_write_data),
    .config_ack                 (config_ack),
    .config_read_data           (config_read_data),
    .bank_config_valid          (bank_config_valid),
    .bank_config_request        (bank_config_request),
    .bank_config_accept         (bank_config_accept),
    .bank_config_result_valid   (bank_config_result_valid),
    .bank_config_result_data    (bank_config_result_data),
    .profile_access_valid       (profile_access_valid),
    .profile_access_write       (profile_access_write),
    .profile_access_index       (profile_access_index),
    .profile_access_write_data  (profile_access_write_data),
    .profile_access_done        (profile_access_done),
    .profile_access_read_data   (profile_access_read_data)
  );

  // Banks
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    bank_pipe #(
      .NUM_BANKS (NUM_BANKS)
    ) u_bank (
      .clk                 (clk),
      .reset_n             (core_reset_n),
      .scan_en             (scan_en),
      .report_valid        (bank_report_valid[b]),
      .report              (bank_report[b]),
      .request_valid       (bank_request_valid[b]),
      .request             (bank_request[b]),
      .result_valid        (bank_result_valid[b]),
      .result_op           (bank_result_op[b]),
      .result_data         (bank_result_data[b]),
      .config_valid        (bank_config_valid[b]),
      .config_request      (bank_config_request),
      .config_accept       (bank_config_accept[b]),
      .config_result_valid (bank_config_result_valid[b]),
      .config_result_data  (bank_config_result_data[b]),
      .map_number          (frame_map_number),
      .poll_frames         (frame_poll_frames),
      .poll_units          (frame_poll_units),
      .init_done           (bank_init_done[b])
    );
  end

  // Scheduler
  sched #(
    .NUM_BANKS (NUM_BANKS)
  ) u_sched (
    .clk                 (clk),
    .reset_n             (core_reset_n),
    .frame_sync          (frame_sync),
    .enable              (enable),
    .frame_length        (frame_length),
    .max_overhead        (max_overhead),
    .quantum             (quantum),
    .poll_frames         (poll_frames),
    .poll_units          (poll_units),
    .init_done           (init_done),
    .request_valid       (request_valid),
    .request             (request),
    .result_valid        (result_valid),
    .result_op           (result_op),
    .result_data         (result_data),
    .map_number          (frame_map_number),
    .frame_poll_frames   (frame_poll_frames),
    .frame_poll_units    (frame_poll_units),
    .lookup_valid        (lookup_valid),
    .lookup_onu          (lookup_onu),
    .lookup_ready        (lookup_ready),
    .lookup_overhead     (lookup_overhead),
    .final_start         (final_start),
    .final_frame_length  (final_frame_length),
    .final_valid         (final_valid),
    .final_index         (final_index),
    .final_result        (final_result),
    .final_done          (final_done),
    .buffer_busy         (buffer_busy),
    .busy                (busy),
    .frame_count         (frame_count),
    .frame_ignored_count (frame_ignored_count),
    .frame_ignored_flag  (frame_ignored_flag),
    .frame_ignored_clear (clear_flags[0]),
    .frame_start         (frame_start)
  );

  // Map builder
  map_build u_map (
    .clk                       (clk),
    .reset_n                   (core_reset_n),
    .scan_en                   (scan_en),
    .frame_start               (frame_start),
    .final_start               (final_start),
    .final_map_number          (frame_map_number),
    .final_frame_length        (final_frame_length),
    .final_valid               (final_valid),
    .final_index               (final_index),
    .final_result              (final_result),
    .final_done                (final_done),
    .alloc_base                (alloc_base),
    .lookup_valid              (lookup_valid),
    .lookup_onu                (lookup_onu),
    .lookup_ready              (lookup_ready),
    .lookup_overhead           (lookup_overhead),
    .profile_access_valid      (profile_access_valid),
    .profile_access_write      (profile_access_write),
    .profile_access_index      (profile_access_index),
    .profile_access_write_data (profile_access_write_data),
    .profile_access_done       (profile_access_done),
    .profile_access_read_data  (profile_access_read_data),
    .buffer_busy               (buffer_busy),
    .map_valid                 (map_stream_valid),
    .map_ready                 (map_ready),
    .map_data                  (map_data),
    .map_sof                   (map_sof),
    .map_eof                   (map_eof),
    .map_number                (map_number),
    .map_cycles                (map_cycles),
    .map_structures            (map_structures),
    .map_overrun_count         (map_overrun_count),
    .map_overrun_flag          (map_overrun_flag),
    .map_overrun_clear         (clear_flags[1])
  );

  // Registers
  axil_regs #(
    .NUM_BANKS (NUM_BANKS)
  ) u_regs (
    .axi_clk              (axi_clk),
    .reset_n              (axi_reset_n),
    .s_axi_awaddr         (s_axi_awaddr),
    .s_axi_awvalid        (s_axi_awvalid),
    .s_axi_awready        (axi_awready),
    .s_axi_wdata          (s_axi_wdata),
    .s_axi_wstrb          (s_axi_wstrb),
    .s_axi_wvalid         (s_axi_wvalid),
    .s_axi_wready         (axi_wready),
    .s_axi_bresp          (s_axi_bresp),
    .s_axi_bvalid         (axi_bvalid),
    .s_axi_bready         (s_axi_bready),
    .s_axi_araddr         (s_axi_araddr),
    .s_axi_arvalid        (s_axi_arvalid),
    .s_axi_arready        (axi_arready),
    .s_axi_rdata          (s_axi_rdata),
    .s_axi_rresp          (s_axi_rresp),
    .s_axi_rvalid         (axi_rvalid),
    .s_axi_rready         (s_axi_rready),
    .enable               (enable),
    .frame_length         (frame_length),
    .max_overhead         (max_overhead),
    .quantum              (quantum),
    .poll_frames          (poll_frames),
    .poll_units           (poll_units),
    .alloc_base           (alloc_base),
    .sensor_enable        (sensor_enable),
    .sensor_select        (sensor_select),
    .core_in_reset        (core_in_reset),
    .init_done            (init_done),
    .busy                 (busy),
    .frame_count          (frame_count),
    .frame_ignored_count  (frame_ignored_count),
    .report_count         (report_count),
    .report_dropped_count (report_dropped_count),
    .map_cycles           (map_cycles),
    .map_structures       (map_structures),
    .map_overrun_count    (map_overrun_count),
    .frame_ignored_flag   (frame_ignored_flag),
    .map_overrun_flag     (map_overrun_flag),
    .report_dropped_flag  (report_dropped_flag),
    .clear_flags          (clear_flags),
    .config_request       (config_request),
    .config_target        (config_target),
    .config_write         (config_write),
    .config_index         (config_index),
    .config_write_data    (config_write_data),
    .config_ack           (config_ack),
    .config_read_data     (config_read_data),
    .code_held            (code_held),
    .code_toggle          (code_toggle)
  );

  // Sensor
  sensor_if u_sensor_if (
    .sensor_clk        (sensor_clk),
    .reset_n           (sensor_reset_n),
    .sensor_enable_axi (sensor_enable),
    .sensor_select_axi (sensor_select),
    .enable            (sensor_macro_enable),
    .select            (sensor_macro_select),
    .code              (sensor_code),
    .valid             (sensor_valid),
    .code_held         (code_held),
    .code_toggle       (code_toggle)
  );

  pvt_sensor u_sensor (
    .clk    (sensor_clk),
    .enable (sensor_macro_enable),
    .select (sensor_macro_select),
    .code   (sensor_code),
    .valid  (sensor_valid)
  );

  // Pin handshakes, gated after their registers by the reset behind them
  assign rpt_ready = ingress_ready && core_reset_async_n;
  assign map_valid = map_stream_valid && core_reset_async_n;
  assign s_axi_awready = axi_awready && axi_reset_async_n;
  assign s_axi_wready = axi_wready && axi_reset_async_n;
  assign s_axi_bvalid = axi_bvalid && axi_reset_async_n;
  assign s_axi_arready = axi_arready && axi_reset_async_n;
  assign s_axi_rvalid = axi_rvalid && axi_reset_async_n;

  // Scan chains are stitched in the layout, which also connects scan_in
  assign scan_out = 16'd0;

endmodule
