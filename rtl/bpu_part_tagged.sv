// Partition tagged table

module bpu_part_tagged
  import bpu_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     test_mode,
  input  logic                     init_active,
  input  logic [ROW_ADDR_BITS-1:0] init_row,
  input  logic                     lookup_valid,
  input  logic [SET_BITS-1:0]      lookup_tag_set,
  input  logic [TAG_BITS-1:0]      lookup_tag,
  input  logic                     result_enable,
  output logic [SLOTS-1:0]         result_hit,
  output logic [3*SLOTS-1:0]       result_counter,
  input  logic [SET_BITS-1:0]      update_tag_set,
  input  logic [TAG_BITS-1:0]      update_tag,
  input  logic [SLOTS-1:0]         update_taken,
  input  logic [SLOTS-1:0]         update_tag_count,
  input  logic [SLOTS-1:0]         update_tag_useful_enable,
  input  logic [SLOTS-1:0]         update_tag_useful,
  input  logic                     update_alloc,
  input  logic [2:0]               update_alloc_slot,
  input  logic                     update_access,
  input  logic                     update_write,
  input  logic                     update_load
);

  localparam int BANKS = 2;
  localparam int ENTRY_BITS = ROW_BITS / WAYS;

  logic [ROW_BITS-1:0]  read_data [BANKS];
  logic [ROW_BITS-1:0]  row;
  logic [ROW_BITS-1:0]  update_row;
  logic [ROW_BITS-1:0]  modified;
  logic [ROW_BITS-1:0]  lookup_row;
  logic [TAG_BITS-1:0]  lookup_tag_q;
  logic                 lookup_bank_q;
  logic [SLOTS-1:0]     hit;
  logic [3*SLOTS-1:0]   counter;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic                     lookup_here;
    logic                     update_here;
    logic [ROW_ADDR_BITS-1:0] address;
    logic                     enable;
    logic                     write;
    logic [ROW_BITS-1:0]      write_data;

    // select the bank by set bit 0
    assign lookup_here = lookup_valid & (lookup_tag_set[0] == 1'(bank));
    assign update_here = update_tag_set[0] == 1'(bank);

    // give the lookup priority, then the clearing, then the buffer
    assign address = lookup_here ? lookup_tag_set[SET_BITS-1:1]
                   : init_active ? init_row
                   : update_tag_set[SET_BITS-1:1];

    assign enable = lookup_here | init_active | (update_access & update_here);
    assign write = init_active | (update_write & update_here);
    assign write_data = init_active ? '0 : row;

    bpu_sram_256x64 u_sram (
      .clk        (clk),
      .reset      (reset),
      .test_mode  (test_mode),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (write_data),
      .read_data  (read_data[bank])
    );
  end

  // keep the tag and bank for the compare
  always_ff @(posedge clk) begin
    lookup_tag_q <= lookup_tag;
    lookup_bank_q <= lookup_tag_set[0];
  end

  assign lookup_row = lookup_bank_q ? read_data[1] : read_data[0];

  // compare every way, the lowest matching way serving its slot
  always_comb begin
    hit = '0;
    counter = '0;
    // Every slot is tested with a constant base, because Verilator misreads the Yosys netlist
    // of a part-select target whose base is a signal.
    for (int way = WAYS - 1; way >= 0; way--) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (lookup_row[ENTRY_BITS*way+7 +: TAG_BITS] == lookup_tag_q && lookup_row[ENTRY_BITS*way+4 +: 3] == slot) begin
          hit[slot] = 1'b1;
          counter[3*slot +: 3] = lookup_row[ENTRY_BITS*way+1 +: 3];
        end
      end
    end
  end

  // register the result of a lookup
  always_ff @(posedge clk) begin
    if (result_enable) begin
      result_hit <= hit;
      result_counter <= counter;
    end
  end

  // modify the row that the buffer read
  assign update_row = update_tag_set[0] ? read_data[1] : read_data[0];

  bpu_part_modify u_modify (
    .row           (update_row),
    .tag           (update_tag),
    .taken         (update_taken),
    .count         (update_tag_count),
    .useful_enable (update_tag_useful_enable),
    .useful        (update_tag_useful),
    .alloc         (update_alloc),
    .alloc_slot    (update_alloc_slot),
    .modified      (modified)
  );

  // hold the modified row until its write
  always_ff @(posedge clk) begin
    if (update_load) begin
      row <= modified;
    end
  end

endmodule
