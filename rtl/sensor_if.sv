// Sensor macro interface: enable and select in, code capture and its handover to the AXI domain

module sensor_if (
  input  logic        sensor_clk,
  input  logic        reset_n,

  // From the AXI domain
  input  logic        sensor_enable_axi,
  input  logic [1:0]  sensor_select_axi,

  // To and from the sensor macro
  output logic        enable,
  output logic [1:0]  select,
  input  logic [11:0] code,
  input  logic        valid,

  // To the AXI domain
  output logic [11:0] code_held,
  output logic        code_toggle
);

  logic       enable_synced;
  logic [1:0] select_synced;

  // Control synchronizers, one per bit; SELECT only changes while ENABLE is low
  sync_cell u_enable_sync (
    .clk      (sensor_clk),
    .data_in  (sensor_enable_axi),
    .data_out (enable_synced)
  );

  for (genvar i = 0; i < 2; i++) begin : g_select
    sync_cell u_select_sync (
      .clk      (sensor_clk),
      .data_in  (sensor_select_axi[i]),
      .data_out (select_synced[i])
    );
  end

  // Enable and select leave on the falling edge, half a cycle clear of the sensor's setup and hold
  always_ff @(negedge sensor_clk) begin
    if (!reset_n) begin
      enable <= 1'b0;
      select <= 2'd0;
    end
    else begin
      enable <= enable_synced;
      select <= select_synced;
    end
  end

  // Code capture; the held code changes only together with the toggle
  always_ff @(posedge sensor_clk) begin
    if (valid && reset_n) begin
      code_held <= code;
    end
  end

  always_ff @(posedge sensor_clk) begin
    if (!reset_n) begin
      code_toggle <= 1'b0;
    end
    else if (valid) begin
      code_toggle <= !code_toggle;
    end
  end

endmodule
