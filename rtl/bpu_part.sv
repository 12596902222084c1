// Predictor partition

module bpu_part
  import bpu_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    lookup_valid,
  input  logic [WEIGHT_TABLES*ROW_ADDR_BITS-1:0]  lookup_weight_index,
  input  logic [SET_BITS-1:0]                     lookup_tag_set,
  input  logic [TAG_BITS-1:0]                     lookup_tag,
  output logic [SLOTS-1:0]                        result_hit,
  output logic [3*SLOTS-1:0]                      result_counter,
  output logic [SLOTS*PARTIAL_BITS-1:0]           result_sum,
  input  logic                                    update_valid,
  input  logic [WEIGHT_TABLES*ROW_ADDR_BITS-1:0]  update_weight_index,
  input  logic [SLOTS-1:0]                        update_weight_train,
  input  logic [SLOTS-1:0]                        update_taken,
  input  logic [SET_BITS-1:0]                     update_tag_set,
  input  logic [TAG_BITS-1:0]                     update_tag,
  input  logic [SLOTS-1:0]                        update_tag_count,
  input  logic [SLOTS-1:0]                        update_tag_useful_enable,
  input  logic [SLOTS-1:0]                        update_tag_useful,
  input  logic                                    update_alloc,
  input  logic [2:0]                              update_alloc_slot,
  output logic                                    update_credit,
  input  logic                                    scan_en,
  input  logic                                    test_mode,
  input  logic [PART_CHAINS-1:0]                  scan_in,
  output logic [PART_CHAINS-1:0]                  scan_out
);

  logic                                   reset_q;
  logic [ROW_ADDR_BITS-1:0]               init_row;
  logic                                   init_done;
  logic                                   init_active;
  logic                                   buffer_active;
  logic                                   lookup_valid_q;
  logic [WEIGHT_TABLES*ROW_ADDR_BITS-1:0] head_weight_index;
  logic [SLOTS-1:0]                       head_weight_train;
  logic [SLOTS-1:0]                       head_taken;
  logic [SET_BITS-1:0]                    head_tag_set;
  logic [TAG_BITS-1:0]                    head_tag;
  logic [SLOTS-1:0]                       head_tag_count;
  logic [SLOTS-1:0]                       head_tag_useful_enable;
  logic [SLOTS-1:0]                       head_tag_useful;
  logic                                   head_alloc;
  logic [2:0]                             head_alloc_slot;
  logic                                   weight_access;
  logic                                   weight_write;
  logic                                   weight_load;
  logic                                   tagged_access;
  logic                                   tagged_write;
  logic                                   tagged_load;

  // register the reset from the top
  always_ff @(posedge clk) begin
    reset_q <= ~rst_n;
  end

  // clear row i of every SRAM in the i-th cycle after reset
  always_ff @(posedge clk) begin
    if (reset_q) begin
      init_row <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_row <= init_row + 1'b1;
      init_done <= &init_row;
    end
  end

  assign init_active = ~reset_q & ~init_done;
  assign buffer_active = ~reset_q & init_done;

  // follow a lookup to its result registers
  always_ff @(posedge clk) begin
    if (reset_q) begin
      lookup_valid_q <= 1'b0;
    end else begin
      lookup_valid_q <= lookup_valid;
    end
  end

  bpu_part_buffer u_buffer (
    .clk                      (clk),
    .reset                    (reset_q),
    .active                   (buffer_active),
    .lookup_valid             (lookup_valid),
    .lookup_bank              (lookup_tag_set[0]),
    .update_valid             (update_valid),
    .update_weight_index      (update_weight_index),
    .update_weight_train      (update_weight_train),
    .update_taken             (update_taken),
    .update_tag_set           (update_tag_set),
    .update_tag               (update_tag),
    .update_tag_count         (update_tag_count),
    .update_tag_useful_enable (update_tag_useful_enable),
    .update_tag_useful        (update_tag_useful),
    .update_alloc             (update_alloc),
    .update_alloc_slot        (update_alloc_slot),
    .head_weight_index        (head_weight_index),
    .head_weight_train        (head_weight_train),
    .head_taken               (head_taken),
    .head_tag_set             (head_tag_set),
    .head_tag                 (head_tag),
    .head_tag_count           (head_tag_count),
    .head_tag_useful_enable   (head_tag_useful_enable),
    .head_tag_useful          (head_tag_useful),
    .head_alloc               (head_alloc),
    .head_alloc_slot          (head_alloc_slot),
    .weight_access            (weight_access),
    .weight_write             (weight_write),
    .weight_load              (weight_load),
    .tagged_access            (tagged_access),
    .tagged_write             (tagged_write),
    .tagged_load              (tagged_load),
    .update_credit            (update_credit)
  );

  bpu_part_weights u_weights (
    .clk                 (clk),
    .reset               (reset_q),
    .test_mode           (test_mode),
    .init_active         (init_active),
    .init_row            (init_row),
    .lookup_valid        (lookup_valid),
    .lookup_weight_index (lookup_weight_index),
    .result_enable       (lookup_valid_q),
    .result_sum          (result_sum),
    .update_weight_index (head_weight_index),
    .update_weight_train (head_weight_train),
    .update_taken        (head_taken),
    .update_access       (weight_access),
    .update_write        (weight_write),
    .update_load         (weight_load)
  );

  bpu_part_tagged u_tagged (
    .clk                      (clk),
    .reset                    (reset_q),
    .test_mode                (test_mode),
    .init_active              (init_active),
    .init_row                 (init_row),
    .lookup_valid             (lookup_valid),
    .lookup_tag_set           (lookup_tag_set),
    .lookup_tag               (lookup_tag),
    .result_enable            (lookup_valid_q),
    .result_hit               (result_hit),
    .result_counter           (result_counter),
    .update_tag_set           (head_tag_set),
    .update_tag               (head_tag),
    .update_taken             (head_taken),
    .update_tag_count         (head_tag_count),
    .update_tag_useful_enable (head_tag_useful_enable),
    .update_tag_useful        (head_tag_useful),
    .update_alloc             (head_alloc),
    .update_alloc_slot        (head_alloc_slot),
    .update_access            (tagged_access),
    .update_write             (tagged_write),
    .update_load              (tagged_load)
  );

  // leave the chains to the scan insertion
  assign scan_out = '0;

endmodule
