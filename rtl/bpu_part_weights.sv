// Partition weight tables

module bpu_part_weights
  import bpu_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    reset,
  input  logic                                    test_mode,
  input  logic                                    init_active,
  input  logic [ROW_ADDR_BITS-1:0]                init_row,
  input  logic                                    lookup_valid,
  input  logic [WEIGHT_TABLES*ROW_ADDR_BITS-1:0]  lookup_weight_index,
  input  logic                                    result_enable,
  output logic [SLOTS*PARTIAL_BITS-1:0]           result_sum,
  input  logic [WEIGHT_TABLES*ROW_ADDR_BITS-1:0]  update_weight_index,
  input  logic [SLOTS-1:0]                        update_weight_train,
  input  logic [SLOTS-1:0]                        update_taken,
  input  logic                                    update_access,
  input  logic                                    update_write,
  input  logic                                    update_load
);

  logic [ROW_BITS-1:0] read_data [WEIGHT_TABLES];

  // move a weight by one, limited to -128..127 as procedure sature of the G.729A ASIP basic package does for 16-bit words
  function automatic logic [WEIGHT_BITS-1:0] train_weight(input logic [WEIGHT_BITS-1:0] weight, input logic taken);
    logic [WEIGHT_BITS:0] moved;
    logic [WEIGHT_BITS-1:0] limited;

    moved = {weight[WEIGHT_BITS-1], weight} + (taken ? {{WEIGHT_BITS{1'b0}}, 1'b1} : {(WEIGHT_BITS+1){1'b1}});
    limited = moved[WEIGHT_BITS-1:0];
    if (moved[WEIGHT_BITS] != moved[WEIGHT_BITS-1]) begin
      limited = {moved[WEIGHT_BITS], {(WEIGHT_BITS-1){~moved[WEIGHT_BITS]}}};
    end
    return limited;
  endfunction

  for (genvar table_index = 0; table_index < WEIGHT_TABLES; table_index++) begin : g_table
    logic [ROW_ADDR_BITS-1:0] address;
    logic                     enable;
    logic                     write;
    logic [ROW_BITS-1:0]      write_data;
    logic [ROW_BITS-1:0]      trained;
    logic [ROW_BITS-1:0]      row;

    // give the lookup priority, then the clearing, then the buffer
    assign address = lookup_valid ? lookup_weight_index[ROW_ADDR_BITS*table_index +: ROW_ADDR_BITS]
                   : init_active ? init_row
                   : update_weight_index[ROW_ADDR_BITS*table_index +: ROW_ADDR_BITS];

    assign enable = lookup_valid | init_active | update_access;
    assign write = init_active | update_write;
    assign write_data = init_active ? '0 : row;

    bpu_sram_256x64 u_sram (
      .clk        (clk),
      .reset      (reset),
      .test_mode  (test_mode),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (write_data),
      .read_data  (read_data[table_index])
    );

    // train the slots of the row as read
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      logic [WEIGHT_BITS-1:0] weight;

      assign weight = read_data[table_index][WEIGHT_BITS*slot +: WEIGHT_BITS];
      assign trained[WEIGHT_BITS*slot +: WEIGHT_BITS] = update_weight_train[slot] ? train_weight(weight, update_taken[slot]) : weight;
    end

    // hold the modified row until its write
    always_ff @(posedge clk) begin
      if (update_load) begin
        row <= trained;
      end
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_sum
    logic [WEIGHT_TABLES*WEIGHT_BITS-1:0] weights;
    logic [PARTIAL_BITS-1:0]              sum;

    // gather the slot's weight from every table
    for (genvar table_index = 0; table_index < WEIGHT_TABLES; table_index++) begin : g_gather
      assign weights[WEIGHT_BITS*table_index +: WEIGHT_BITS] = read_data[table_index][WEIGHT_BITS*slot +: WEIGHT_BITS];
    end

    bpu_part_sum u_sum (
      .weights (weights),
      .sum     (sum)
    );

    // register the sum of a lookup
    always_ff @(posedge clk) begin
      if (result_enable) begin
        result_sum[PARTIAL_BITS*slot +: PARTIAL_BITS] <= sum;
      end
    end
  end

endmodule
