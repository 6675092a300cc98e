// 64-bit one-read, one-write register file of DEPTH words, built from fakeregfile_128x64 macros

module sram_regfile_128x64 #(
  parameter int DEPTH = 128
) (
  input  logic                     clk,
  input  logic                     read_enable,
  input  logic [$clog2(DEPTH)-1:0] read_address,
  output logic [63:0]              read_data,
  input  logic                     write_enable,
  input  logic [$clog2(DEPTH)-1:0] write_address,
  input  logic [63:0]              write_data
);

  // A read of the row written in the same cycle returns the old row

  localparam int MACRO_DEPTH = 128;
  localparam int MACROS = DEPTH / MACRO_DEPTH;
  localparam int ADDRESS_BITS = $clog2(DEPTH);
  localparam int ROW_BITS = $clog2(MACRO_DEPTH);

  logic [63:0] stack_data [MACROS];

  // Macro stack, both ports on clk
  for (genvar k = 0; k < MACROS; k++) begin : g_stack
    logic read_selected;
    logic write_selected;

    assign read_selected = (read_address >> ROW_BITS) == ADDRESS_BITS'(k);
    assign write_selected = (write_address >> ROW_BITS) == ADDRESS_BITS'(k);

    fakeregfile_128x64 u_macro (
      .rclk      (clk),
      .ren_in    (read_enable && read_selected),
      .raddr_in  (read_address[ROW_BITS-1:0]),
      .rdata_out (stack_data[k]),
      .wclk      (clk),
      .wen_in    (write_enable && write_selected),
      .waddr_in  (write_address[ROW_BITS-1:0]),
      .wdata_in  (write_data),
      .wmask_in  ({64{1'b1}})
    );
  end

  // Read data select
  if (MACROS > 1) begin : g_select
    logic [ADDRESS_BITS-ROW_BITS-1:0] read_stack;

    always_ff @(posedge clk) begin
      if (read_enable) begin
        read_stack <= read_address[ADDRESS_BITS-1:ROW_BITS];
      end
    end

    assign read_data = stack_data[read_stack];
  end
  else begin : g_single
    assign read_data = stack_data[0];
  end

endmodule
