// Prediction back end and top tables

module bpu_predict_tables
  import bpu_pkg::*;
(
  input  logic                                               clk,
  input  logic                                               core_reset,
  input  logic                                               test_mode,
  input  logic [8:0]                                         init_count,
  input  logic                                               req_fire,
  input  logic [10:0]                                        req_pc,
  input  logic [PARTITIONS-1:0][SLOTS-1:0]                    result_hit,
  input  logic [PARTITIONS-1:0][SLOTS-1:0][2:0]               result_counter,
  input  logic [PARTITIONS-1:0][SLOTS-1:0][PARTIAL_BITS-1:0]  result_sum,
  input  logic [7:0]                                         theta,
  input  logic [1:0]                                         chooser_mode,
  input  logic                                               bimodal_command_valid,
  input  logic                                               bimodal_command_bank,
  input  logic [ROW_ADDR_BITS-1:0]                           bimodal_command_row,
  input  logic [1:0]                                         bimodal_command_block,
  input  logic [SLOTS-1:0]                                   bimodal_command_count,
  input  logic [SLOTS-1:0]                                   bimodal_command_taken,
  input  logic                                               chooser_command_valid,
  input  logic [CHOOSER_ADDR_BITS-1:0]                       chooser_command_row,
  input  logic [SLOTS-1:0]                                   chooser_command_train,
  input  logic [SLOTS-1:0]                                   chooser_command_positive,
  input  logic [SLOTS-1:0]                                   chooser_command_feature1,
  input  logic [SLOTS-1:0]                                   chooser_command_feature2,
  input  logic [SLOTS-1:0]                                   chooser_command_feature3,
  output logic                                               pred_valid,
  output logic [SLOTS-1:0]                                   pred_taken,
  output logic [META_BITS-1:0]                               pred_meta,
  output logic                                               bimodal_credit,
  output logic                                               chooser_credit,
  output logic                                               clock_enable
);

  logic                                 init_active;
  logic [1:0]                           bimodal_busy;
  logic                                 chooser_busy;
  logic [1:0][ROW_BITS-1:0]             bimodal_read_data;
  logic [CHOOSER_ROW_BITS-1:0]          chooser_read_data;
  logic                                 lookup_valid;
  logic [SLOTS-1:0][1:0]                lookup_bimodal;
  logic                                 lookup_active;
  logic                                 buffer_bimodal_enable;
  logic                                 buffer_bimodal_write;
  logic                                 buffer_bimodal_bank;
  logic [ROW_ADDR_BITS-1:0]             buffer_bimodal_row;
  logic [ROW_BITS-1:0]                  buffer_bimodal_data;
  logic                                 buffer_chooser_enable;
  logic                                 buffer_chooser_write;
  logic [CHOOSER_ADDR_BITS-1:0]         buffer_chooser_row;
  logic [CHOOSER_ROW_BITS-1:0]          buffer_chooser_data;
  logic                                 bimodal_occupied;
  logic                                 chooser_occupied;
  logic                                 merge_valid;
  logic [SLOTS-1:0][TOTAL_BITS-1:0]     merge_sum;
  logic [SLOTS-1:0][2:0]                merge_provider;
  logic [SLOTS-1:0][2:0]                merge_provider_counter;
  logic [SLOTS-1:0]                     merge_alternate_hit;
  logic [SLOTS-1:0]                     merge_alternate_taken;
  logic [SLOTS-1:0][1:0]                merge_bimodal;

  // bimodal and chooser SRAMs
  bpu_top_tables u_tables (
    .clk                   (clk),
    .core_reset            (core_reset),
    .test_mode             (test_mode),
    .init_count            (init_count),
    .req_fire              (req_fire),
    .req_pc                (req_pc),
    .buffer_bimodal_enable (buffer_bimodal_enable),
    .buffer_bimodal_write  (buffer_bimodal_write),
    .buffer_bimodal_bank   (buffer_bimodal_bank),
    .buffer_bimodal_row    (buffer_bimodal_row),
    .buffer_bimodal_data   (buffer_bimodal_data),
    .buffer_chooser_enable (buffer_chooser_enable),
    .buffer_chooser_write  (buffer_chooser_write),
    .buffer_chooser_row    (buffer_chooser_row),
    .buffer_chooser_data   (buffer_chooser_data),
    .init_active           (init_active),
    .bimodal_busy          (bimodal_busy),
    .chooser_busy          (chooser_busy),
    .bimodal_read_data     (bimodal_read_data),
    .chooser_read_data     (chooser_read_data),
    .lookup_valid          (lookup_valid),
    .lookup_bimodal        (lookup_bimodal),
    .lookup_active         (lookup_active)
  );

  // bimodal update buffer
  bpu_bimodal_buffer u_bimodal_buffer (
    .clk                (clk),
    .core_reset         (core_reset),
    .init_active        (init_active),
    .command_valid      (bimodal_command_valid),
    .command_bank       (bimodal_command_bank),
    .command_row        (bimodal_command_row),
    .command_block      (bimodal_command_block),
    .command_count      (bimodal_command_count),
    .command_taken      (bimodal_command_taken),
    .bimodal_busy       (bimodal_busy),
    .bimodal_read_data  (bimodal_read_data),
    .bimodal_enable     (buffer_bimodal_enable),
    .bimodal_write      (buffer_bimodal_write),
    .bimodal_bank       (buffer_bimodal_bank),
    .bimodal_row        (buffer_bimodal_row),
    .bimodal_write_data (buffer_bimodal_data),
    .credit             (bimodal_credit),
    .occupied           (bimodal_occupied)
  );

  // chooser update buffer
  bpu_chooser_buffer u_chooser_buffer (
    .clk                (clk),
    .core_reset         (core_reset),
    .init_active        (init_active),
    .command_valid      (chooser_command_valid),
    .command_row        (chooser_command_row),
    .command_train      (chooser_command_train),
    .command_positive   (chooser_command_positive),
    .command_feature1   (chooser_command_feature1),
    .command_feature2   (chooser_command_feature2),
    .command_feature3   (chooser_command_feature3),
    .chooser_busy       (chooser_busy),
    .chooser_read_data  (chooser_read_data),
    .chooser_enable     (buffer_chooser_enable),
    .chooser_write      (buffer_chooser_write),
    .chooser_row        (buffer_chooser_row),
    .chooser_write_data (buffer_chooser_data),
    .credit             (chooser_credit),
    .occupied           (chooser_occupied)
  );

  // merge at edge n+3
  bpu_merge u_merge (
    .clk                    (clk),
    .core_reset             (core_reset),
    .lookup_valid           (lookup_valid),
    .result_hit             (result_hit),
    .result_counter         (result_counter),
    .result_sum             (result_sum),
    .lookup_bimodal         (lookup_bimodal),
    .merge_valid            (merge_valid),
    .merge_sum              (merge_sum),
    .merge_provider         (merge_provider),
    .merge_provider_counter (merge_provider_counter),
    .merge_alternate_hit    (merge_alternate_hit),
    .merge_alternate_taken  (merge_alternate_taken),
    .merge_bimodal          (merge_bimodal)
  );

  // choose and register at edge n+4
  bpu_predict u_predict (
    .clk                    (clk),
    .core_reset             (core_reset),
    .merge_valid            (merge_valid),
    .merge_sum              (merge_sum),
    .merge_provider         (merge_provider),
    .merge_provider_counter (merge_provider_counter),
    .merge_alternate_hit    (merge_alternate_hit),
    .merge_alternate_taken  (merge_alternate_taken),
    .merge_bimodal          (merge_bimodal),
    .chooser_read_data      (chooser_read_data),
    .theta                  (theta),
    .chooser_mode           (chooser_mode),
    .pred_valid             (pred_valid),
    .pred_taken             (pred_taken),
    .pred_meta              (pred_meta)
  );

  // request the clock while anything is in flight
  assign clock_enable = core_reset || init_active || req_fire || lookup_active || merge_valid || pred_valid
                        || bimodal_command_valid || bimodal_occupied || bimodal_credit
                        || chooser_command_valid || chooser_occupied || chooser_credit;

endmodule
