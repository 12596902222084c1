// Sensor trim and enable crossing

module bpu_sensor_trim (
  input  logic       clk,
  input  logic       core_crossing_reset,
  input  logic       sensor_control_enable,
  input  logic [7:0] sensor_control_trim,
  input  logic       sensor_control_write,

  input  logic       sensor_clk,
  input  logic       sensor_reset,
  output logic       sensor_enable,
  output logic [7:0] sensor_trim
);

  logic       pending;
  logic       request;
  logic       send_enable;
  logic [7:0] send_trim;
  logic       acknowledge;
  logic       acknowledge_sync;
  logic       request_sync;
  logic       idle;
  logic       start;

  // start a transfer when the last one is acknowledged
  assign idle = request == acknowledge_sync;
  assign start = idle & (pending | sensor_control_write);

  // Hold a write until it can be sent. The register always has the newest
  // value, so only a flag is kept. A reset of either domain sets the flag, so
  // the current value is sent again once both sides are out of reset.
  always_ff @(posedge clk) begin
    if (core_crossing_reset)
      pending <= 1'b1;
    else
      pending <= (pending | sensor_control_write) & ~start;
  end

  // launch the value and flip the request
  always_ff @(posedge clk) begin
    if (core_crossing_reset) begin
      request <= 1'b0;
      send_enable <= 1'b0;
      send_trim <= 8'h80;
    end
    else if (start) begin
      request <= ~request;
      send_enable <= sensor_control_enable;
      send_trim <= sensor_control_trim;
    end
  end

  // bring the acknowledge into the core clock
  bpu_sync u_acknowledge_sync (
    .clk   (clk),
    .reset (core_crossing_reset),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // bring the request into the sensor clock
  bpu_sync u_request_sync (
    .clk   (sensor_clk),
    .reset (sensor_reset),
    .d     (request),
    .q     (request_sync)
  );

  // Load and acknowledge on the falling edge, so that trim and enable meet
  // the sensor's setup at the next rising edge with half a period to spare.
  always_ff @(negedge sensor_clk) begin
    if (sensor_reset) begin
      acknowledge <= 1'b0;
      sensor_enable <= 1'b0;
      sensor_trim <= 8'h80;
    end
    else if (request_sync != acknowledge) begin
      acknowledge <= request_sync;
      sensor_enable <= send_enable;
      sensor_trim <= send_trim;
    end
  end

endmodule
