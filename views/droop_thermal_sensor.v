// Droop and thermal sensor, simulation model
// Written from the requirement figures, so it is an estimate of the block's
// behaviour and not a model supplied with it. data follows each rising edge
// without delay, and the sample count exists only in this model.

module droop_thermal_sensor (
  input  wire        clk,
  input  wire        enable,
  input  wire [7:0]  trim,
  output reg  [15:0] data
);

  reg [7:0] count;

  // start from a cleared count
  initial begin
    count = 8'd0;
    data = 16'd0;
  end

  // sample while enabled
  always @(posedge clk) begin
    if (enable) begin
      count <= count + 8'd1;
      data <= {trim, count + 8'd1};
    end
    else begin
      data <= 16'd0;
    end
  end

endmodule
