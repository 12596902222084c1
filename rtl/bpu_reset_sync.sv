// Reset synchronizer

module bpu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  logic released;

  // sample the pin with plain flops, since the ASAP7 scan flops have no asynchronous reset
  bpu_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (rst_n),
    .q     (released)
  );

  assign reset = ~released;

endmodule
