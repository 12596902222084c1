// Update port register

module bpu_update_port
  import bpu_pkg::*;
(
  input  logic                    clk,
  input  logic                    field_clk,
  input  logic                    core_reset,

  input  logic                    upd_valid,
  input  logic                    upd_ready,
  input  logic [PC_BITS-1:0]      upd_pc,
  input  logic [HISTORY_BITS-1:0] upd_history,
  input  logic [SLOTS-1:0]        upd_branch,
  input  logic [SLOTS-1:0]        upd_taken,
  input  logic [META_BITS-1:0]    upd_meta,
  input  logic                    upd_repair,
  input  logic                    upd_config,

  output logic                    accept,
  output logic                    repair_accept,
  output logic                    port_valid,
  output logic [PC_BITS-1:0]      port_pc,
  output logic [HISTORY_BITS-1:0] port_history,
  output logic [SLOTS-1:0]        port_branch,
  output logic [SLOTS-1:0]        port_taken,
  output logic [META_BITS-1:0]    port_meta,
  output logic                    port_repair,
  output logic                    port_config
);

  // accept the offered transfer
  assign accept = upd_valid & upd_ready;
  assign repair_accept = accept & upd_repair & ~upd_config;

  // mark the register full for one cycle
  always_ff @(posedge clk) begin
    if (core_reset)
      port_valid <= 1'b0;
    else
      port_valid <= accept;
  end

  // The fields load on every edge of field_clk, which the top gates open
  // while upd_valid is 1, so they idle with the port. Edges without an
  // acceptance (upd_valid without upd_ready) load values that nothing reads,
  // because every consumer qualifies them with port_valid.
  always_ff @(posedge field_clk) begin
    port_pc <= upd_pc;
    port_history <= upd_history;
    port_branch <= upd_branch;
    port_taken <= upd_taken;
    port_meta <= upd_meta;
    port_repair <= upd_repair;
    port_config <= upd_config;
  end

endmodule
