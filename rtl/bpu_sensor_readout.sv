// Sensor sample crossing into the core clock

module bpu_sensor_readout (
  input  logic        sensor_clk,
  input  logic        sensor_reset,
  input  logic        sensor_enable,
  input  logic [15:0] sensor_data,

  input  logic        clk,
  input  logic        core_reset,
  input  logic        core_crossing_reset,
  output logic [15:0] sensor_readout,
  output logic        sensor_readout_valid
);

  logic [15:0] held_data;
  logic        held_toggle;
  logic        toggle_sync;
  logic        toggle_seen;
  logic        new_sample;

  // Capture on the falling edge, half a period after the sensor drives data.
  // The enable is the value that the sensor sampled at the rising edge before.
  always_ff @(negedge sensor_clk) begin
    if (sensor_reset) begin
      held_data <= '0;
      held_toggle <= 1'b0;
    end
    else if (sensor_enable) begin
      held_data <= sensor_data;
      held_toggle <= ~held_toggle;
    end
  end

  // bring the toggle into the core clock
  bpu_sync u_toggle_sync (
    .clk   (clk),
    .reset (core_crossing_reset),
    .d     (held_toggle),
    .q     (toggle_sync)
  );

  // detect a new sample
  assign new_sample = (toggle_sync ^ toggle_seen) & ~core_crossing_reset;

  always_ff @(posedge clk) begin
    if (core_crossing_reset)
      toggle_seen <= 1'b0;
    else
      toggle_seen <= toggle_sync;
  end

  // load the held sample
  always_ff @(posedge clk) begin
    if (core_crossing_reset)
      sensor_readout_valid <= 1'b0;
    else
      sensor_readout_valid <= new_sample;
  end

  // A sensor reset alone keeps the last sample, so only the core reset clears it.
  always_ff @(posedge clk) begin
    if (core_reset)
      sensor_readout <= '0;
    else if (new_sample)
      sensor_readout <= held_data;
  end

endmodule
