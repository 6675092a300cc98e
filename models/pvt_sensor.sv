// Simulation stub of the pvt_sensor macro

module pvt_sensor (
  input  logic        clk,
  input  logic        enable,
  input  logic [1:0]  select,
  output logic [11:0] code,
  output logic        valid
);

  logic [3:0] phase;
  logic [9:0] conversion;

  // One conversion every 16 clocks while enabled
  always_ff @(posedge clk) begin
    if (!enable) begin
      phase <= '0;
      conversion <= '0;
      code <= '0;
      valid <= 1'b0;
    end
    else begin
      phase <= phase + 4'd1;
      valid <= (phase == 4'd15);
      if (phase == 4'd15) begin
        code <= {select, conversion};
        conversion <= conversion + 10'd1;
      end
    end
  end

endmodule
