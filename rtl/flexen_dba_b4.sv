// FLEXEN-DBA at four banks, the top of the 4-bank derivative

module flexen_dba_b4 (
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

  flexen_dba #(
    .NUM_BANKS (4)
  ) u_dba (
    .*
  );

endmodule
