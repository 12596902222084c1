// Droop and thermal sensor, black box stub

(* blackbox *)
module droop_thermal_sensor (
  input  logic        clk,
  input  logic        enable,
  input  logic [7:0]  trim,
  output logic [15:0] data
);
endmodule
