`timescale 1ns/1ps

// Four-state check that no control output of flexen_dba is unknown after each reset

module reset_xcheck_tb;

  localparam real CLK_PERIOD_NS = 0.909;
  localparam real SENSOR_PERIOD_NS = 20.0;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int AXI_RESET_CYCLES = 16;
  localparam int SENSOR_RESET_CYCLES = 4;
  localparam int WATCH_CYCLES = 400;

  logic        clk;
  logic        axi_clk;
  logic        sensor_clk;
  logic        rst_n;
  logic        axi_rst_n;
  logic        sensor_rst_n;
  logic        rpt_valid;
  logic        rpt_ready;
  logic [63:0] rpt_data;
  logic        frame_sync;
  logic        map_valid;
  logic        map_ready;
  logic [63:0] map_data;
  logic        map_sof;
  logic        map_eof;
  logic [2:0]  map_number;
  logic [15:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [15:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic        scan_en;
  logic        scan_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  flexen_dba dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .sensor_clk    (sensor_clk),
    .sensor_rst_n  (sensor_rst_n),
    .rpt_valid     (rpt_valid),
    .rpt_ready     (rpt_ready),
    .rpt_data      (rpt_data),
    .frame_sync    (frame_sync),
    .map_valid     (map_valid),
    .map_ready     (map_ready),
    .map_data      (map_data),
    .map_sof       (map_sof),
    .map_eof       (map_eof),
    .map_number    (map_number),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Both rising edges in one process, so they fall in one time step
  int edges;

  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    edges = 0;
    forever begin
      #(CLK_PERIOD_NS / 2);
      clk = 1'b1;
      edges++;
      axi_clk = edges[0];
      #(CLK_PERIOD_NS / 2);
      clk = 1'b0;
    end
  end

  initial begin
    sensor_clk = 1'b0;
    #3.217;
    forever #(SENSOR_PERIOD_NS / 2) sensor_clk = ~sensor_clk;
  end

  // Idle inputs at known levels
  initial begin
    rpt_valid = 1'b0;
    rpt_data = '0;
    frame_sync = 1'b0;
    map_ready = 1'b1;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
  end

  int failures;

  // Ready and valid outputs are gated by the reset pins at once; the map flags count from the release on
  task automatic check_known(string when, bit flags);
    logic [8:0] outputs;
    outputs = {rpt_ready, map_valid, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid,
               flags ? map_sof : 1'b0, flags ? map_eof : 1'b0};
    if ($isunknown(outputs)) begin
      failures++;
      if (failures <= 10)
        $error("%s at %0.3f ns: rpt_ready %b map_valid %b map_sof %b map_eof %b awready %b wready %b arready %b bvalid %b rvalid %b",
               when, $realtime, rpt_ready, map_valid, map_sof, map_eof, s_axi_awready, s_axi_wready,
               s_axi_arready, s_axi_bvalid, s_axi_rvalid);
    end
  endtask

  // Outputs are judged from the first assertion on, every clk edge until the sweep has long ended
  task automatic watch(string when, int cycles, bit flags);
    repeat (cycles) begin
      @(posedge clk);
      #0.1;
      check_known(when, flags);
    end
  endtask

  task automatic pulse(bit core, bit axi, bit sensor, string when);
    @(posedge clk);
    #0.3;
    if (core)
      rst_n = 1'b0;
    if (axi)
      axi_rst_n = 1'b0;
    if (sensor)
      sensor_rst_n = 1'b0;
    #0.05;
    check_known({when, ", at assertion"}, 1'b0);
    fork
      if (core) begin
        #(CORE_RESET_CYCLES * CLK_PERIOD_NS - 0.05);
        rst_n = 1'b1;
      end
      if (axi) begin
        #(AXI_RESET_CYCLES * 2 * CLK_PERIOD_NS - 0.05);
        axi_rst_n = 1'b1;
      end
      if (sensor) begin
        #(SENSOR_RESET_CYCLES * SENSOR_PERIOD_NS - 0.05);
        sensor_rst_n = 1'b1;
      end
      watch({when, ", in reset"}, CORE_RESET_CYCLES - 1, 1'b0);
    join
    watch({when, ", after release"}, WATCH_CYCLES, 1'b1);
  endtask

  initial begin
    failures = 0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    sensor_rst_n = 1'b0;
    fork
      begin
        #(CORE_RESET_CYCLES * CLK_PERIOD_NS + 0.3);
        rst_n = 1'b1;
      end
      begin
        #(AXI_RESET_CYCLES * 2 * CLK_PERIOD_NS + 0.3);
        axi_rst_n = 1'b1;
      end
      begin
        #(SENSOR_RESET_CYCLES * SENSOR_PERIOD_NS);
        sensor_rst_n = 1'b1;
      end
      watch("first reset, all three, in reset", CORE_RESET_CYCLES - 1, 1'b0);
    join
    watch("first reset, all three, after release", WATCH_CYCLES, 1'b1);
    pulse(1'b1, 1'b0, 1'b0, "core reset alone");
    pulse(1'b0, 1'b1, 1'b0, "AXI reset alone");
    pulse(1'b0, 1'b0, 1'b1, "sensor reset alone");
    pulse(1'b1, 1'b1, 1'b1, "all three together");
    if (failures == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d unknown samples", failures);
    $finish;
  end

endmodule
