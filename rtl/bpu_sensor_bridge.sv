// Sensor clock domain crossings

module bpu_sensor_bridge (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        core_crossing_reset,
  input  logic        sensor_control_enable,
  input  logic [7:0]  sensor_control_trim,
  input  logic        sensor_control_write,
  output logic [15:0] sensor_readout,
  output logic        sensor_readout_valid,

  input  logic        sensor_clk,
  input  logic        sensor_reset,
  input  logic [15:0] sensor_data,
  output logic        sensor_enable,
  output logic [7:0]  sensor_trim
);

  // trim and enable to the sensor
  bpu_sensor_trim u_trim (
    .clk                   (clk),
    .core_crossing_reset   (core_crossing_reset),
    .sensor_control_enable (sensor_control_enable),
    .sensor_control_trim   (sensor_control_trim),
    .sensor_control_write  (sensor_control_write),
    .sensor_clk            (sensor_clk),
    .sensor_reset          (sensor_reset),
    .sensor_enable         (sensor_enable),
    .sensor_trim           (sensor_trim)
  );

  // samples to the core
  bpu_sensor_readout u_readout (
    .sensor_clk           (sensor_clk),
    .sensor_reset         (sensor_reset),
    .sensor_enable        (sensor_enable),
    .sensor_data          (sensor_data),
    .clk                  (clk),
    .core_reset           (core_reset),
    .core_crossing_reset  (core_crossing_reset),
    .sensor_readout       (sensor_readout),
    .sensor_readout_valid (sensor_readout_valid)
  );

endmodule
