// Reset synchronizers and table init count

module bpu_reset
  import bpu_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       sensor_clk,
  input  logic       sensor_rst_n,

  output logic       core_reset,
  output logic [8:0] init_count,
  output logic       init_done,
  output logic       init_done_next,

  output logic       sensor_reset,
  output logic       core_crossing_reset
);

  localparam logic [8:0] INIT_LAST = 9'(INIT_CYCLES);

  logic sensor_own_reset;
  logic core_reset_in_sensor;
  logic sensor_reset_in_core;

  // synchronize each reset pin in its own domain
  bpu_reset_sync u_core_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .reset (core_reset)
  );

  bpu_reset_sync u_sensor_reset_sync (
    .clk   (sensor_clk),
    .rst_n (sensor_rst_n),
    .reset (sensor_own_reset)
  );

  // carry the core reset into the sensor domain
  bpu_sync u_core_reset_to_sensor (
    .clk   (sensor_clk),
    .reset (1'b0),
    .d     (core_reset),
    .q     (core_reset_in_sensor)
  );

  // Register the merged sensor reset, so that its crossing back into the core
  // starts from one flop and cannot carry a glitch of the OR.
  always_ff @(posedge sensor_clk) begin
    sensor_reset <= sensor_own_reset | core_reset_in_sensor;
  end

  // carry the sensor reset into the core domain
  bpu_sync u_sensor_reset_to_core (
    .clk   (clk),
    .reset (1'b0),
    .d     (sensor_reset),
    .q     (sensor_reset_in_core)
  );

  assign core_crossing_reset = core_reset | sensor_reset_in_core;

  // count the init cycles after the core reset
  always_ff @(posedge clk) begin
    if (core_reset)
      init_count <= '0;
    else if (init_count != INIT_LAST)
      init_count <= init_count + 9'd1;
  end

  assign init_done = init_count == INIT_LAST;

  // flag the edge at which init_done rises, for the ready registers
  assign init_done_next = ~core_reset & (init_count >= INIT_LAST - 9'd1);

endmodule
