// 256x64 SRAM wrapper

module bpu_sram_256x64 (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic gate_enable;
  logic gated_clk;

  // open the clock for every access and during reset
  assign gate_enable = enable | reset;

  bpu_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  fakeram_256x64 u_ram (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (gated_clk),
    .ce_in   (enable)
  );

endmodule
