// Simulation stub of the pvt_sensor macro

module pvt_sensor (
  input  logic        clk,
  input  logic        enable,
  input  logic [1:0]  select,
  output logic [11:0] code,
  output logic        valid
);

  // The macro's figures are in ns, whatever time unit the bench compiles in
  timeunit 1ns;
  timeprecision 1ps;

  logic [3:0]  phase;
  logic [9:0]  conversion;
  logic [11:0] code_next;
  logic        valid_next;

  // One conversion every 16 clocks while enabled
  always_ff @(posedge clk) begin
    if (!enable) begin
      phase <= '0;
      conversion <= '0;
      code_next <= '0;
      valid_next <= 1'b0;
    end
    else begin
      phase <= phase + 4'd1;
      valid_next <= (phase == 4'd15);
      if (phase == 4'd15) begin
        code_next <= {select, conversion};
        conversion <= conversion + 10'd1;
      end
    end
  end

  // Outputs launched 3 ns after the edge
  assign #3ns code = code_next;
  assign #3ns valid = valid_next;

  // Setup and hold of enable and select
  // Both times start far in the past to keep the first edge quiet. Unknown values are not timed,
  // but a change from unknown to known is.
  realtime edge_time = -1.0e6;
  realtime change_time = -1.0e6;

  always @(posedge clk) begin
    if (!$isunknown({enable, select}) && $realtime - change_time < 2ns) begin
      $error("pvt_sensor: enable or select changed %0.3f ns before the clock edge, setup is 2 ns",
             $realtime - change_time);
    end
    edge_time = $realtime;
  end

  always @(enable or select) begin
    if (!$isunknown({enable, select})) begin
      if ($realtime - edge_time < 1ns) begin
        $error("pvt_sensor: enable or select changed %0.3f ns after the clock edge, hold is 1 ns",
               $realtime - edge_time);
      end
      change_time = $realtime;
    end
  end

endmodule
