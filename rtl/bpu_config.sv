// Configuration registers

module bpu_config (
  input  logic        clk,
  input  logic        core_reset,

  input  logic        port_valid,
  input  logic        port_config,
  input  logic [7:0]  port_address,
  input  logic [15:0] port_data,

  output logic        sensor_control_enable,
  output logic [7:0]  sensor_control_trim,
  output logic        sensor_control_write,
  output logic [7:0]  theta,
  output logic [1:0]  chooser_mode
);

  localparam logic [7:0] SENSOR_CONTROL_ADDRESS = 8'h00;
  localparam logic [7:0] THETA_ADDRESS = 8'h01;
  localparam logic [7:0] CHOOSER_MODE_ADDRESS = 8'h02;

  logic write;

  // decode a packet in the port register
  assign write = port_valid & port_config;

  // write sensor_control
  always_ff @(posedge clk) begin
    if (core_reset) begin
      sensor_control_enable <= 1'b0;
      sensor_control_trim <= 8'h80;
    end
    else if (write & (port_address == SENSOR_CONTROL_ADDRESS)) begin
      sensor_control_enable <= port_data[0];
      sensor_control_trim <= port_data[15:8];
    end
  end

  // mark the cycle after a sensor_control write
  always_ff @(posedge clk) begin
    if (core_reset)
      sensor_control_write <= 1'b0;
    else
      sensor_control_write <= write & (port_address == SENSOR_CONTROL_ADDRESS);
  end

  // write theta
  always_ff @(posedge clk) begin
    if (core_reset)
      theta <= 8'd64;
    else if (write & (port_address == THETA_ADDRESS))
      theta <= port_data[7:0];
  end

  // write chooser_mode
  always_ff @(posedge clk) begin
    if (core_reset)
      chooser_mode <= 2'd0;
    else if (write & (port_address == CHOOSER_MODE_ADDRESS))
      chooser_mode <= port_data[1:0];
  end

endmodule
