// Manning-BPU top

module bpu
  import bpu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // request port
  input  logic                    req_valid,
  input  logic [PC_BITS-1:0]      req_pc,
  input  logic                    req_rewind,
  input  logic [2:0]              req_rewind_count,
  output logic                    req_ready,

  // prediction port
  output logic                    pred_valid,
  output logic [SLOTS-1:0]        pred_taken,
  output logic [META_BITS-1:0]    pred_meta,

  // update port
  input  logic                    upd_valid,
  input  logic [PC_BITS-1:0]      upd_pc,
  input  logic [HISTORY_BITS-1:0] upd_history,
  input  logic [SLOTS-1:0]        upd_branch,
  input  logic [SLOTS-1:0]        upd_taken,
  input  logic [META_BITS-1:0]    upd_meta,
  input  logic                    upd_repair,
  input  logic                    upd_config,
  output logic                    upd_ready,

  // sensor
  input  logic                    sensor_clk,
  input  logic                    sensor_rst_n,
  output logic [15:0]             sensor_readout,
  output logic                    sensor_readout_valid,

  // test
  input  logic                    scan_en,
  input  logic                    test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_CHAINS-1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_CHAINS-1:0]   scan_out
);

  localparam int SUM_BITS = SLOTS * PARTIAL_BITS;
  localparam int INDEX_BITS = WEIGHT_TABLES * ROW_ADDR_BITS;
  localparam int PART_SCAN_BITS = PARTITIONS * PART_CHAINS;

  // resets and init
  logic                                         core_reset;
  logic [8:0]                                   init_count;
  logic                                         init_done;
  logic                                         init_done_next;
  logic                                         sensor_reset;
  logic                                         core_crossing_reset;

  // request side
  logic                                         request_fire;
  logic                                         rewind_fire;
  logic                                         lookup_valid;
  logic [TABLES-1:0][ROW_ADDR_BITS-1:0]         lookup_weight_index;
  logic [PARTITIONS-1:0][SET_BITS-1:0]          lookup_tag_set;
  logic [PARTITIONS-1:0][TAG_BITS-1:0]          lookup_tag;
  logic                                         rewind_pending_next;

  // update port register
  logic                                         update_accept;
  logic                                         repair_accept;
  logic                                         port_valid;
  logic [PC_BITS-1:0]                           port_pc;
  logic [HISTORY_BITS-1:0]                      port_history;
  logic [SLOTS-1:0]                             port_branch;
  logic [SLOTS-1:0]                             port_taken;
  logic [META_BITS-1:0]                         port_meta;
  logic                                         port_repair;
  logic                                         port_config;
  logic                                         port_update;
  logic                                         port_history_repair;

  // update indices
  logic [TABLES-1:0][ROW_ADDR_BITS-1:0]         update_weight_index;
  logic [PARTITIONS-1:0][SET_BITS-1:0]          update_tag_set;
  logic [PARTITIONS-1:0][TAG_BITS-1:0]          update_tag;

  // decoded actions
  logic [PARTITIONS-1:0]                        decode_part_valid;
  logic [SLOTS-1:0]                             decode_weight_train;
  logic [PARTITIONS-1:0][SLOTS-1:0]             decode_tag_count;
  logic [PARTITIONS-1:0][SLOTS-1:0]             decode_tag_useful_enable;
  logic [SLOTS-1:0]                             decode_tag_useful;
  logic [PARTITIONS-1:0]                        decode_alloc;
  logic [PARTITIONS-1:0][2:0]                   decode_alloc_slot;
  logic                                         decode_bimodal_valid;
  logic [SLOTS-1:0]                             decode_bimodal_count;
  logic                                         decode_chooser_valid;
  logic [SLOTS-1:0]                             decode_chooser_train;
  logic [SLOTS-1:0]                             decode_chooser_positive;
  logic [SLOTS-1:0]                             decode_chooser_feature1;
  logic [SLOTS-1:0]                             decode_chooser_feature2;
  logic [SLOTS-1:0]                             decode_chooser_feature3;

  // partition commands
  logic [PARTITIONS-1:0]                        part_update_valid;
  logic [PARTITIONS-1:0][INDEX_BITS-1:0]        part_update_weight_index;
  logic [PARTITIONS-1:0][SLOTS-1:0]             part_update_weight_train;
  logic [PARTITIONS-1:0][SLOTS-1:0]             part_update_taken;
  logic [PARTITIONS-1:0][SET_BITS-1:0]          part_update_tag_set;
  logic [PARTITIONS-1:0][TAG_BITS-1:0]          part_update_tag;
  logic [PARTITIONS-1:0][SLOTS-1:0]             part_update_tag_count;
  logic [PARTITIONS-1:0][SLOTS-1:0]             part_update_tag_useful_enable;
  logic [PARTITIONS-1:0][SLOTS-1:0]             part_update_tag_useful;
  logic [PARTITIONS-1:0]                        part_update_alloc;
  logic [PARTITIONS-1:0][2:0]                   part_update_alloc_slot;
  logic [PARTITIONS-1:0]                        part_credit;
  logic [PARTITIONS-1:0]                        part_rst_n;

  // partition results
  logic [PARTITIONS-1:0][SLOTS-1:0]             result_hit;
  logic [PARTITIONS-1:0][SLOTS-1:0][2:0]        result_counter;
  logic [PARTITIONS-1:0][SUM_BITS-1:0]          result_sum;

  // bimodal buffer command
  logic                                         bimodal_update_valid;
  logic                                         bimodal_update_bank;
  logic [ROW_ADDR_BITS-1:0]                     bimodal_update_row;
  logic [1:0]                                   bimodal_update_block;
  logic [SLOTS-1:0]                             bimodal_update_count;
  logic [SLOTS-1:0]                             bimodal_update_taken;
  logic                                         bimodal_credit;

  // chooser buffer command
  logic                                         chooser_update_valid;
  logic [CHOOSER_ADDR_BITS-1:0]                 chooser_update_row;
  logic [SLOTS-1:0]                             chooser_update_train;
  logic [SLOTS-1:0]                             chooser_update_positive;
  logic [SLOTS-1:0]                             chooser_update_feature1;
  logic [SLOTS-1:0]                             chooser_update_feature2;
  logic [SLOTS-1:0]                             chooser_update_feature3;
  logic                                         chooser_credit;

  // configuration
  logic                                         sensor_control_enable;
  logic [7:0]                                   sensor_control_trim;
  logic                                         sensor_control_write;
  logic [7:0]                                   theta;
  logic [1:0]                                   chooser_mode;

  // sensor pins
  logic                                         sensor_enable;
  logic [7:0]                                   sensor_trim;
  logic [15:0]                                  sensor_data;

  // clock gates
  logic [PARTITIONS-1:0]                        part_clock_enable;
  logic [PARTITIONS-1:0]                        part_clk;
  logic                                         predict_clock_request;
  logic                                         predict_clock_enable;
  logic                                         predict_clk;
  logic                                         update_clock_enable;
  logic                                         update_clk;
  logic                                         port_clk;
  logic [PART_SCAN_BITS-1:0]                    part_scan_out;

  // synchronize resets and count init
  bpu_reset u_reset (
    .clk                 (clk),
    .rst_n               (rst_n),
    .sensor_clk          (sensor_clk),
    .sensor_rst_n        (sensor_rst_n),
    .core_reset          (core_reset),
    .init_count          (init_count),
    .init_done           (init_done),
    .init_done_next      (init_done_next),
    .sensor_reset        (sensor_reset),
    .core_crossing_reset (core_crossing_reset)
  );

  // gate the prediction pipeline and top tables
  assign predict_clock_enable = core_reset | predict_clock_request;

  bpu_clock_gate u_predict_clock_gate (
    .clk         (clk),
    .enable      (predict_clock_enable),
    .test_enable (test_mode),
    .gated_clk   (predict_clk)
  );

  // gate the update port and command registers
  bpu_clock_gate u_update_clock_gate (
    .clk         (clk),
    .enable      (update_clock_enable),
    .test_enable (test_mode),
    .gated_clk   (update_clk)
  );

  // gate the update port's fields, open on an offered transfer; the gate
  // sits beside its flops, so upd_valid reaches its enable late in the tree
  bpu_clock_gate u_port_clock_gate (
    .clk         (clk),
    .enable      (upd_valid),
    .test_enable (test_mode),
    .gated_clk   (port_clk)
  );

  // gate each partition beside its clock pin
  bpu_clock_gate u_part0_clock_gate (
    .clk         (clk),
    .enable      (part_clock_enable[0]),
    .test_enable (test_mode),
    .gated_clk   (part_clk[0])
  );

  bpu_clock_gate u_part1_clock_gate (
    .clk         (clk),
    .enable      (part_clock_enable[1]),
    .test_enable (test_mode),
    .gated_clk   (part_clk[1])
  );

  bpu_clock_gate u_part2_clock_gate (
    .clk         (clk),
    .enable      (part_clock_enable[2]),
    .test_enable (test_mode),
    .gated_clk   (part_clk[2])
  );

  bpu_clock_gate u_part3_clock_gate (
    .clk         (clk),
    .enable      (part_clock_enable[3]),
    .test_enable (test_mode),
    .gated_clk   (part_clk[3])
  );

  // keep history and hash lookups and updates
  // Only a repair that is not a configuration packet reloads the history,
  // while any packet in the port register holds a rewind back.
  assign port_history_repair = port_repair & ~port_config;

  bpu_history u_history (
    .clk                 (clk),
    .reset               (core_reset),
    .req_fire            (request_fire),
    .rewind_fire         (rewind_fire),
    .rewind_count        (req_rewind_count),
    .req_pc              (req_pc),
    .port_accept         (update_accept),
    .port_valid          (port_valid),
    .port_repair         (port_history_repair),
    .port_pc             (port_pc),
    .port_history        (port_history),
    .lookup_valid        (lookup_valid),
    .lookup_weight_index (lookup_weight_index),
    .lookup_tag_set      (lookup_tag_set),
    .lookup_tag          (lookup_tag),
    .update_weight_index (update_weight_index),
    .update_tag_set      (update_tag_set),
    .update_tag          (update_tag),
    /* verilator lint_off PINCONNECTEMPTY */
    .rewind_pending      (),
    .rewind_pending_next (rewind_pending_next),
    .reload_now          ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // register the update port
  bpu_update_port u_update_port (
    .clk           (clk),
    .field_clk     (port_clk),
    .core_reset    (core_reset),
    .upd_valid     (upd_valid),
    .upd_ready     (upd_ready),
    .upd_pc        (upd_pc),
    .upd_history   (upd_history),
    .upd_branch    (upd_branch),
    .upd_taken     (upd_taken),
    .upd_meta      (upd_meta),
    .upd_repair    (upd_repair),
    .upd_config    (upd_config),
    .accept        (update_accept),
    .repair_accept (repair_accept),
    .port_valid    (port_valid),
    .port_pc       (port_pc),
    .port_history  (port_history),
    .port_branch   (port_branch),
    .port_taken    (port_taken),
    .port_meta     (port_meta),
    .port_repair   (port_repair),
    .port_config   (port_config)
  );

  // decode per-slot actions
  assign port_update = port_valid & ~port_config;

  bpu_update_decode u_update_decode (
    .update_valid      (port_update),
    .branch            (port_branch),
    .taken             (port_taken),
    .meta              (port_meta),
    .part_valid        (decode_part_valid),
    .weight_train      (decode_weight_train),
    .tag_count         (decode_tag_count),
    .tag_useful_enable (decode_tag_useful_enable),
    .tag_useful        (decode_tag_useful),
    .alloc             (decode_alloc),
    .alloc_slot        (decode_alloc_slot),
    .bimodal_valid     (decode_bimodal_valid),
    .bimodal_count     (decode_bimodal_count),
    .chooser_valid     (decode_chooser_valid),
    .chooser_train     (decode_chooser_train),
    .chooser_positive  (decode_chooser_positive),
    .chooser_feature1  (decode_chooser_feature1),
    .chooser_feature2  (decode_chooser_feature2),
    .chooser_feature3  (decode_chooser_feature3)
  );

  // dispatch commands, count credits, drive ready
  bpu_dispatch u_dispatch (
    .clk                           (clk),
    .update_clk                    (update_clk),
    .core_reset                    (core_reset),
    .init_done                     (init_done),
    .init_done_next                (init_done_next),
    .req_valid                     (req_valid),
    .req_rewind                    (req_rewind),
    .lookup_valid                  (lookup_valid),
    .rewind_pending_next           (rewind_pending_next),
    .req_ready                     (req_ready),
    .request_fire                  (request_fire),
    .rewind_fire                   (rewind_fire),
    .repair_accept                 (repair_accept),
    .port_valid                    (port_valid),
    .port_pc                       (port_pc[10:0]),
    .port_taken                    (port_taken),
    .upd_ready                     (upd_ready),
    .part_valid                    (decode_part_valid),
    .weight_train                  (decode_weight_train),
    .tag_count                     (decode_tag_count),
    .tag_useful_enable             (decode_tag_useful_enable),
    .tag_useful                    (decode_tag_useful),
    .alloc                         (decode_alloc),
    .alloc_slot                    (decode_alloc_slot),
    .bimodal_valid                 (decode_bimodal_valid),
    .bimodal_count                 (decode_bimodal_count),
    .chooser_valid                 (decode_chooser_valid),
    .chooser_train                 (decode_chooser_train),
    .chooser_positive              (decode_chooser_positive),
    .chooser_feature1              (decode_chooser_feature1),
    .chooser_feature2              (decode_chooser_feature2),
    .chooser_feature3              (decode_chooser_feature3),
    .update_weight_index           (update_weight_index),
    .update_tag_set                (update_tag_set),
    .update_tag                    (update_tag),
    .part_update_valid             (part_update_valid),
    .part_update_weight_index      (part_update_weight_index),
    .part_update_weight_train      (part_update_weight_train),
    .part_update_taken             (part_update_taken),
    .part_update_tag_set           (part_update_tag_set),
    .part_update_tag               (part_update_tag),
    .part_update_tag_count         (part_update_tag_count),
    .part_update_tag_useful_enable (part_update_tag_useful_enable),
    .part_update_tag_useful        (part_update_tag_useful),
    .part_update_alloc             (part_update_alloc),
    .part_update_alloc_slot        (part_update_alloc_slot),
    .part_credit                   (part_credit),
    .part_rst_n                    (part_rst_n),
    .bimodal_update_valid          (bimodal_update_valid),
    .bimodal_update_bank           (bimodal_update_bank),
    .bimodal_update_row            (bimodal_update_row),
    .bimodal_update_block          (bimodal_update_block),
    .bimodal_update_count          (bimodal_update_count),
    .bimodal_update_taken          (bimodal_update_taken),
    .bimodal_credit                (bimodal_credit),
    .chooser_update_valid          (chooser_update_valid),
    .chooser_update_row            (chooser_update_row),
    .chooser_update_train          (chooser_update_train),
    .chooser_update_positive       (chooser_update_positive),
    .chooser_update_feature1       (chooser_update_feature1),
    .chooser_update_feature2       (chooser_update_feature2),
    .chooser_update_feature3       (chooser_update_feature3),
    .chooser_credit                (chooser_credit),
    .part_clock_enable             (part_clock_enable),
    .update_clock_enable           (update_clock_enable)
  );

  // partition 0, north-west
  bpu_part u_part0 (
    .clk                      (part_clk[0]),
    .rst_n                    (part_rst_n[0]),
    .lookup_valid             (lookup_valid),
    .lookup_weight_index      (lookup_weight_index[0*WEIGHT_TABLES +: WEIGHT_TABLES]),
    .lookup_tag_set           (lookup_tag_set[0]),
    .lookup_tag               (lookup_tag[0]),
    .result_hit               (result_hit[0]),
    .result_counter           (result_counter[0]),
    .result_sum               (result_sum[0]),
    .update_valid             (part_update_valid[0]),
    .update_weight_index      (part_update_weight_index[0]),
    .update_weight_train      (part_update_weight_train[0]),
    .update_taken             (part_update_taken[0]),
    .update_tag_set           (part_update_tag_set[0]),
    .update_tag               (part_update_tag[0]),
    .update_tag_count         (part_update_tag_count[0]),
    .update_tag_useful_enable (part_update_tag_useful_enable[0]),
    .update_tag_useful        (part_update_tag_useful[0]),
    .update_alloc             (part_update_alloc[0]),
    .update_alloc_slot        (part_update_alloc_slot[0]),
    .update_credit            (part_credit[0]),
    .scan_en                  (scan_en),
    .test_mode                (test_mode),
    .scan_in                  (scan_in[0*PART_CHAINS +: PART_CHAINS]),
    .scan_out                 (part_scan_out[0*PART_CHAINS +: PART_CHAINS])
  );

  // partition 1, north-east
  bpu_part u_part1 (
    .clk                      (part_clk[1]),
    .rst_n                    (part_rst_n[1]),
    .lookup_valid             (lookup_valid),
    .lookup_weight_index      (lookup_weight_index[1*WEIGHT_TABLES +: WEIGHT_TABLES]),
    .lookup_tag_set           (lookup_tag_set[1]),
    .lookup_tag               (lookup_tag[1]),
    .result_hit               (result_hit[1]),
    .result_counter           (result_counter[1]),
    .result_sum               (result_sum[1]),
    .update_valid             (part_update_valid[1]),
    .update_weight_index      (part_update_weight_index[1]),
    .update_weight_train      (part_update_weight_train[1]),
    .update_taken             (part_update_taken[1]),
    .update_tag_set           (part_update_tag_set[1]),
    .update_tag               (part_update_tag[1]),
    .update_tag_count         (part_update_tag_count[1]),
    .update_tag_useful_enable (part_update_tag_useful_enable[1]),
    .update_tag_useful        (part_update_tag_useful[1]),
    .update_alloc             (part_update_alloc[1]),
    .update_alloc_slot        (part_update_alloc_slot[1]),
    .update_credit            (part_credit[1]),
    .scan_en                  (scan_en),
    .test_mode                (test_mode),
    .scan_in                  (scan_in[1*PART_CHAINS +: PART_CHAINS]),
    .scan_out                 (part_scan_out[1*PART_CHAINS +: PART_CHAINS])
  );

  // partition 2, south-west
  bpu_part u_part2 (
    .clk                      (part_clk[2]),
    .rst_n                    (part_rst_n[2]),
    .lookup_valid             (lookup_valid),
    .lookup_weight_index      (lookup_weight_index[2*WEIGHT_TABLES +: WEIGHT_TABLES]),
    .lookup_tag_set           (lookup_tag_set[2]),
    .lookup_tag               (lookup_tag[2]),
    .result_hit               (result_hit[2]),
    .result_counter           (result_counter[2]),
    .result_sum               (result_sum[2]),
    .update_valid             (part_update_valid[2]),
    .update_weight_index      (part_update_weight_index[2]),
    .update_weight_train      (part_update_weight_train[2]),
    .update_taken             (part_update_taken[2]),
    .update_tag_set           (part_update_tag_set[2]),
    .update_tag               (part_update_tag[2]),
    .update_tag_count         (part_update_tag_count[2]),
    .update_tag_useful_enable (part_update_tag_useful_enable[2]),
    .update_tag_useful        (part_update_tag_useful[2]),
    .update_alloc             (part_update_alloc[2]),
    .update_alloc_slot        (part_update_alloc_slot[2]),
    .update_credit            (part_credit[2]),
    .scan_en                  (scan_en),
    .test_mode                (test_mode),
    .scan_in                  (scan_in[2*PART_CHAINS +: PART_CHAINS]),
    .scan_out                 (part_scan_out[2*PART_CHAINS +: PART_CHAINS])
  );

  // partition 3, south-east
  bpu_part u_part3 (
    .clk                      (part_clk[3]),
    .rst_n                    (part_rst_n[3]),
    .lookup_valid             (lookup_valid),
    .lookup_weight_index      (lookup_weight_index[3*WEIGHT_TABLES +: WEIGHT_TABLES]),
    .lookup_tag_set           (lookup_tag_set[3]),
    .lookup_tag               (lookup_tag[3]),
    .result_hit               (result_hit[3]),
    .result_counter           (result_counter[3]),
    .result_sum               (result_sum[3]),
    .update_valid             (part_update_valid[3]),
    .update_weight_index      (part_update_weight_index[3]),
    .update_weight_train      (part_update_weight_train[3]),
    .update_taken             (part_update_taken[3]),
    .update_tag_set           (part_update_tag_set[3]),
    .update_tag               (part_update_tag[3]),
    .update_tag_count         (part_update_tag_count[3]),
    .update_tag_useful_enable (part_update_tag_useful_enable[3]),
    .update_tag_useful        (part_update_tag_useful[3]),
    .update_alloc             (part_update_alloc[3]),
    .update_alloc_slot        (part_update_alloc_slot[3]),
    .update_credit            (part_credit[3]),
    .scan_en                  (scan_en),
    .test_mode                (test_mode),
    .scan_in                  (scan_in[3*PART_CHAINS +: PART_CHAINS]),
    .scan_out                 (part_scan_out[3*PART_CHAINS +: PART_CHAINS])
  );

  // merge, choose and keep the top tables
  bpu_predict_tables u_predict_tables (
    .clk                          (predict_clk),
    .core_reset                   (core_reset),
    .test_mode                    (test_mode),
    .init_count                   (init_count),
    .req_fire                     (request_fire),
    .req_pc                       (req_pc[10:0]),
    .result_hit                   (result_hit),
    .result_counter               (result_counter),
    .result_sum                   (result_sum),
    .theta                        (theta),
    .chooser_mode                 (chooser_mode),
    .bimodal_command_valid        (bimodal_update_valid),
    .bimodal_command_bank         (bimodal_update_bank),
    .bimodal_command_row          (bimodal_update_row),
    .bimodal_command_block        (bimodal_update_block),
    .bimodal_command_count        (bimodal_update_count),
    .bimodal_command_taken        (bimodal_update_taken),
    .chooser_command_valid        (chooser_update_valid),
    .chooser_command_row          (chooser_update_row),
    .chooser_command_train        (chooser_update_train),
    .chooser_command_positive     (chooser_update_positive),
    .chooser_command_feature1     (chooser_update_feature1),
    .chooser_command_feature2     (chooser_update_feature2),
    .chooser_command_feature3     (chooser_update_feature3),
    .pred_valid                   (pred_valid),
    .pred_taken                   (pred_taken),
    .pred_meta                    (pred_meta),
    .bimodal_credit               (bimodal_credit),
    .chooser_credit               (chooser_credit),
    .clock_enable                 (predict_clock_request)
  );

  // write configuration registers from the port register
  bpu_config u_config (
    .clk                   (clk),
    .core_reset            (core_reset),
    .port_valid            (port_valid),
    .port_config           (port_config),
    .port_address          (port_pc[7:0]),
    .port_data             (port_history[15:0]),
    .sensor_control_enable (sensor_control_enable),
    .sensor_control_trim   (sensor_control_trim),
    .sensor_control_write  (sensor_control_write),
    .theta                 (theta),
    .chooser_mode          (chooser_mode)
  );

  // cross to and from the sensor clock
  bpu_sensor_bridge u_sensor_bridge (
    .clk                   (clk),
    .core_reset            (core_reset),
    .core_crossing_reset   (core_crossing_reset),
    .sensor_control_enable (sensor_control_enable),
    .sensor_control_trim   (sensor_control_trim),
    .sensor_control_write  (sensor_control_write),
    .sensor_readout        (sensor_readout),
    .sensor_readout_valid  (sensor_readout_valid),
    .sensor_clk            (sensor_clk),
    .sensor_reset          (sensor_reset),
    .sensor_data           (sensor_data),
    .sensor_enable         (sensor_enable),
    .sensor_trim           (sensor_trim)
  );

  droop_thermal_sensor u_sensor (
    .clk    (sensor_clk),
    .enable (sensor_enable),
    .trim   (sensor_trim),
    .data   (sensor_data)
  );

  // Chains 16 to 19 run through the top's own flops, which the flow
  // stitches, so they are tied off here.
  assign scan_out = {{(TOP_CHAINS - PART_SCAN_BITS){1'b0}}, part_scan_out};

endmodule
