// 32-bit single-port SRAM of DEPTH words, built from fakeram7_256x32 macros

module sram_256x32 #(
  parameter int DEPTH = 256
) (
  input  logic                     clk,
  input  logic                     enable,
  input  logic                     write,
  input  logic [$clog2(DEPTH)-1:0] address,
  input  logic [31:0]              write_data,
  output logic [31:0]              read_data
);

  // Read data follows a read by one cycle, and a write leaves it undefined

  localparam int MACRO_DEPTH = 256;
  localparam int MACROS = DEPTH / MACRO_DEPTH;
  localparam int ADDRESS_BITS = $clog2(DEPTH);
  localparam int ROW_BITS = $clog2(MACRO_DEPTH);

  logic [31:0] stack_data [MACROS];

  // Macro stack
  for (genvar k = 0; k < MACROS; k++) begin : g_stack
    logic selected;

    assign selected = (address >> ROW_BITS) == ADDRESS_BITS'(k);

    fakeram7_256x32 u_macro (
      .clk     (clk),
      .ce_in   (enable && selected),
      .we_in   (write),
      .addr_in (address[ROW_BITS-1:0]),
      .wd_in   (write_data),
      .rd_out  (stack_data[k])
    );
  end

  // Read data select
  if (MACROS > 1) begin : g_select
    logic [ADDRESS_BITS-ROW_BITS-1:0] read_stack;

    always_ff @(posedge clk) begin
      if (enable) begin
        read_stack <= address[ADDRESS_BITS-1:ROW_BITS];
      end
    end

    assign read_data = stack_data[read_stack];
  end
  else begin : g_single
    assign read_data = stack_data[0];
  end

endmodule
