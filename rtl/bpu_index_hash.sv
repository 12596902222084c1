// Table index and tag hash

module bpu_index_hash
  import bpu_pkg::*;
(
  input  logic [TABLES-1:0][WEIGHT_FOLD-1:0]      weight_fold,
  input  logic [PARTITIONS-1:0][TAGGED_FOLD-1:0]  tagged_fold,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [PC_BITS-1:0]                      pc,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TABLES-1:0][ROW_ADDR_BITS-1:0]    weight_index,
  output logic [PARTITIONS-1:0][SET_BITS-1:0]     tag_set,
  output logic [PARTITIONS-1:0][TAG_BITS-1:0]     tag
);

  // pc bit 0 is byte address bit 5
  logic [ROW_ADDR_BITS-1:0]  low_pc;
  logic [ROW_ADDR_BITS-1:0]  high_pc;
  logic [SET_BITS-1:0]       set_pc;
  logic [TAG_BITS-1:0]       tag_pc;

  assign low_pc = pc[7:0];
  assign high_pc = pc[15:8];
  assign set_pc = pc[8:0] ^ pc[35:27];
  assign tag_pc = pc[26:18];

  // hash weight indices
  for (genvar t = 0; t < TABLES; t++) begin : g_weight
    logic [ROW_ADDR_BITS-1:0] rotated;

    for (genvar b = 0; b < ROW_ADDR_BITS; b++) begin : g_bit
      assign rotated[b] = high_pc[(b + ROW_ADDR_BITS - t % ROW_ADDR_BITS) % ROW_ADDR_BITS];
    end

    assign weight_index[t] = weight_fold[t] ^ low_pc ^ rotated;
  end

  // hash tagged sets and tags
  for (genvar k = 0; k < PARTITIONS; k++) begin : g_tagged
    assign tag_set[k] = tagged_fold[k][SET_BITS-1:0] ^ set_pc;
    assign tag[k] = tagged_fold[k][TAGGED_FOLD-1:SET_BITS] ^ tag_pc;
  end

endmodule
