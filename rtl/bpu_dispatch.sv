// Update dispatch, credits and ready

module bpu_dispatch
  import bpu_pkg::*;
(
  input  logic                                             clk,
  input  logic                                             update_clk,
  input  logic                                             core_reset,
  input  logic                                             init_done,
  input  logic                                             init_done_next,

  // request port and lookups
  input  logic                                             req_valid,
  input  logic                                             req_rewind,
  input  logic                                             lookup_valid,
  input  logic                                             rewind_pending_next,
  output logic                                             req_ready,
  output logic                                             request_fire,
  output logic                                             rewind_fire,

  // update port register
  input  logic                                             repair_accept,
  input  logic                                             port_valid,
  input  logic [10:0]                                      port_pc,
  input  logic [SLOTS-1:0]                                 port_taken,
  output logic                                             upd_ready,

  // decoded actions
  input  logic [PARTITIONS-1:0]                            part_valid,
  input  logic [SLOTS-1:0]                                 weight_train,
  input  logic [PARTITIONS-1:0][SLOTS-1:0]                 tag_count,
  input  logic [PARTITIONS-1:0][SLOTS-1:0]                 tag_useful_enable,
  input  logic [SLOTS-1:0]                                 tag_useful,
  input  logic [PARTITIONS-1:0]                            alloc,
  input  logic [PARTITIONS-1:0][2:0]                       alloc_slot,
  input  logic                                             bimodal_valid,
  input  logic [SLOTS-1:0]                                 bimodal_count,
  input  logic                                             chooser_valid,
  input  logic [SLOTS-1:0]                                 chooser_train,
  input  logic [SLOTS-1:0]                                 chooser_positive,
  input  logic [SLOTS-1:0]                                 chooser_feature1,
  input  logic [SLOTS-1:0]                                 chooser_feature2,
  input  logic [SLOTS-1:0]                                 chooser_feature3,

  // update indices from the fold unit
  input  logic [TABLES-1:0][ROW_ADDR_BITS-1:0]             update_weight_index,
  input  logic [PARTITIONS-1:0][SET_BITS-1:0]              update_tag_set,
  input  logic [PARTITIONS-1:0][TAG_BITS-1:0]              update_tag,

  // partition commands
  output logic [PARTITIONS-1:0]                            part_update_valid,
  output logic [PARTITIONS-1:0][WEIGHT_TABLES*ROW_ADDR_BITS-1:0] part_update_weight_index,
  output logic [PARTITIONS-1:0][SLOTS-1:0]                 part_update_weight_train,
  output logic [PARTITIONS-1:0][SLOTS-1:0]                 part_update_taken,
  output logic [PARTITIONS-1:0][SET_BITS-1:0]              part_update_tag_set,
  output logic [PARTITIONS-1:0][TAG_BITS-1:0]              part_update_tag,
  output logic [PARTITIONS-1:0][SLOTS-1:0]                 part_update_tag_count,
  output logic [PARTITIONS-1:0][SLOTS-1:0]                 part_update_tag_useful_enable,
  output logic [PARTITIONS-1:0][SLOTS-1:0]                 part_update_tag_useful,
  output logic [PARTITIONS-1:0]                            part_update_alloc,
  output logic [PARTITIONS-1:0][2:0]                       part_update_alloc_slot,
  input  logic [PARTITIONS-1:0]                            part_credit,
  output logic [PARTITIONS-1:0]                            part_rst_n,

  // bimodal buffer command
  output logic                                             bimodal_update_valid,
  output logic                                             bimodal_update_bank,
  output logic [ROW_ADDR_BITS-1:0]                         bimodal_update_row,
  output logic [1:0]                                       bimodal_update_block,
  output logic [SLOTS-1:0]                                 bimodal_update_count,
  output logic [SLOTS-1:0]                                 bimodal_update_taken,
  input  logic                                             bimodal_credit,

  // chooser buffer command
  output logic                                             chooser_update_valid,
  output logic [CHOOSER_ADDR_BITS-1:0]                     chooser_update_row,
  output logic [SLOTS-1:0]                                 chooser_update_train,
  output logic [SLOTS-1:0]                                 chooser_update_positive,
  output logic [SLOTS-1:0]                                 chooser_update_feature1,
  output logic [SLOTS-1:0]                                 chooser_update_feature2,
  output logic [SLOTS-1:0]                                 chooser_update_feature3,
  input  logic                                             chooser_credit,

  // architectural clock gate enables
  output logic [PARTITIONS-1:0]                            part_clock_enable,
  output logic                                             update_clock_enable
);

  localparam int BUFFERS = PARTITIONS + 2;
  localparam int BIMODAL = PARTITIONS;
  localparam int CHOOSER = PARTITIONS + 1;
  localparam logic [3:0] AVAIL_FULL = 4'(BUFFER_DEPTH);
  localparam logic [3:0] AVAIL_HALF = 4'(BUFFER_DEPTH / 2);
  localparam logic [5:0] AGE_MAX = 6'd63;

  logic [BUFFERS-1:0]      command_load;
  logic [BUFFERS-1:0]      credit;
  logic [PARTITIONS-1:0]   partition_busy;
  logic [BUFFERS-1:0]      throttle_buffer;
  logic [BUFFERS-1:0]      avail_low;
  logic                    throttle_next;
  logic [1:0]              phase;
  logic [1:0]              phase_next;
  logic                    req_ready_q;
  logic                    upd_ready_q;
  logic                    req_accept;
  logic                    req_ready_next;
  logic                    upd_ready_next;
  logic                    lookup_valid_q;

  // collect loads and credits of all six buffers
  assign command_load = {chooser_valid, bimodal_valid, part_valid} & {BUFFERS{~core_reset}};
  assign credit = {chooser_credit, bimodal_credit, part_credit};

  for (genvar b = 0; b < BUFFERS; b++) begin : g_buffer
    logic [3:0] count;
    logic [3:0] count_next;
    logic       returned;
    logic [5:0] age;
    logic [5:0] age_next;

    // count free entries
    assign returned = credit[b];
    assign count_next = count - 4'(command_load[b]) + 4'(returned);

    always_ff @(posedge clk) begin
      if (core_reset)
        count <= AVAIL_FULL;
      else
        count <= count_next;
    end

    // age the head since the last credit
    always_comb begin
      if ((count == AVAIL_FULL) | returned)
        age_next = 6'd0;
      else if (age == AGE_MAX)
        age_next = AGE_MAX;
      else
        age_next = age + 6'd1;
    end

    always_ff @(posedge clk) begin
      if (core_reset)
        age <= 6'd0;
      else
        age <= age_next;
    end

    // throttle on a half-full buffer or an old head
    assign throttle_buffer[b] = (count_next <= AVAIL_HALF) | (age_next >= 6'(AGE_LIMIT));
    assign avail_low[b] = count_next < 4'd2;

    // keep a partition clock running while its buffer holds entries
    if (b < PARTITIONS) begin : g_partition
      assign partition_busy[b] = count != AVAIL_FULL;
    end
  end

  assign throttle_next = |throttle_buffer;

  // advance the phase every cycle
  assign phase_next = core_reset ? 2'd0 : phase + 2'd1;

  always_ff @(posedge clk) begin
    phase <= phase_next;
  end

  // register both ready outputs
  assign req_accept = req_valid & req_ready;
  assign request_fire = req_accept & ~req_rewind;
  assign rewind_fire = req_accept & req_rewind;
  assign req_ready_next = init_done_next & ~repair_accept & ~rewind_fire & ~rewind_pending_next & ~(throttle_next & (phase_next == 2'd3));
  assign upd_ready_next = init_done_next & ~rewind_fire & ~rewind_pending_next & ~(|avail_low);

  always_ff @(posedge clk) begin
    req_ready_q <= req_ready_next;
    upd_ready_q <= upd_ready_next;
  end

  // hold both ready outputs low while the reset is seen
  assign req_ready = req_ready_q & ~core_reset;
  assign upd_ready = upd_ready_q & ~core_reset;

  // mark each command valid
  always_ff @(posedge update_clk) begin
    part_update_valid <= command_load[PARTITIONS-1:0];
    bimodal_update_valid <= command_load[BIMODAL];
    chooser_update_valid <= command_load[CHOOSER];
  end

  // hold the partition clocks for the second lookup stage
  always_ff @(posedge clk) begin
    if (core_reset)
      lookup_valid_q <= 1'b0;
    else
      lookup_valid_q <= lookup_valid;
  end

  for (genvar k = 0; k < PARTITIONS; k++) begin : g_part

    // Capture the command fields on every edge of the update clock without an
    // enable. A buffer reads them only in a cycle in which their valid bit is set.
    always_ff @(posedge update_clk) begin
      part_update_weight_index[k] <= update_weight_index[WEIGHT_TABLES*k +: WEIGHT_TABLES];
      part_update_weight_train[k] <= weight_train;
      part_update_taken[k] <= port_taken;
      part_update_tag_set[k] <= update_tag_set[k];
      part_update_tag[k] <= update_tag[k];
      part_update_tag_count[k] <= tag_count[k];
      part_update_tag_useful_enable[k] <= tag_useful_enable[k];
      part_update_tag_useful[k] <= tag_useful;
      part_update_alloc[k] <= alloc[k];
      part_update_alloc_slot[k] <= alloc_slot[k];
    end

    // drive the partition reset from its own flop
    always_ff @(posedge clk) begin
      part_rst_n[k] <= ~core_reset;
    end

    // Keep the gate open during reset and table clearing, for both lookup
    // stages, and while the buffer holds entries or a credit is due.
    assign part_clock_enable[k] = core_reset | ~init_done | lookup_valid | lookup_valid_q | part_update_valid[k] | partition_busy[k];
  end

  // capture the bimodal command
  always_ff @(posedge update_clk) begin
    bimodal_update_bank <= port_pc[0];
    bimodal_update_row <= port_pc[8:1];
    bimodal_update_block <= port_pc[10:9];
    bimodal_update_count <= bimodal_count;
    bimodal_update_taken <= port_taken;
  end

  // capture the chooser command
  always_ff @(posedge update_clk) begin
    chooser_update_row <= port_pc[5:0];
    chooser_update_train <= chooser_train;
    chooser_update_positive <= chooser_positive;
    chooser_update_feature1 <= chooser_feature1;
    chooser_update_feature2 <= chooser_feature2;
    chooser_update_feature3 <= chooser_feature3;
  end

  // Clock the command registers only while they are used. The port register
  // runs on the free clock, so no port reaches this enable.
  assign update_clock_enable = core_reset | port_valid | (|part_update_valid) | bimodal_update_valid | chooser_update_valid;

endmodule
