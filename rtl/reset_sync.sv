// Reset synchronizer with asynchronous assertion and synchronous release

module reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic scan_mode,
  output logic reset_async_n,
  output logic reset_sync_n
);

  logic [1:0] stage;
  logic sync_stage;

  // Asynchronous assertion, release after two clocks
  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      stage <= 2'b00;
    end
    else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // The domain's synchronous resets take a plain copy, so their assertion is synchronous too
  always_ff @(posedge clk) begin
    sync_stage <= stage[1];
  end

  // Tester controls reset in scan mode
  assign reset_async_n = scan_mode ? reset_n_in : stage[1];
  assign reset_sync_n = scan_mode ? reset_n_in : sync_stage;

endmodule
