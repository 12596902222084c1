// Bimodal and chooser tables

module bpu_top_tables
  import bpu_pkg::*;
(
  input  logic                          clk,
  input  logic                          core_reset,
  input  logic                          test_mode,
  input  logic [8:0]                    init_count,
  input  logic                          req_fire,
  input  logic [10:0]                   req_pc,
  input  logic                          buffer_bimodal_enable,
  input  logic                          buffer_bimodal_write,
  input  logic                          buffer_bimodal_bank,
  input  logic [ROW_ADDR_BITS-1:0]      buffer_bimodal_row,
  input  logic [ROW_BITS-1:0]           buffer_bimodal_data,
  input  logic                          buffer_chooser_enable,
  input  logic                          buffer_chooser_write,
  input  logic [CHOOSER_ADDR_BITS-1:0]  buffer_chooser_row,
  input  logic [CHOOSER_ROW_BITS-1:0]   buffer_chooser_data,
  output logic                          init_active,
  output logic [1:0]                    bimodal_busy,
  output logic                          chooser_busy,
  output logic [1:0][ROW_BITS-1:0]      bimodal_read_data,
  output logic [CHOOSER_ROW_BITS-1:0]   chooser_read_data,
  output logic                          lookup_valid,
  output logic [SLOTS-1:0][1:0]         lookup_bimodal,
  output logic                          lookup_active
);

  logic                          index_valid;
  logic [10:0]                   index_pc;
  logic                          bimodal_lookup_valid;
  logic                          bimodal_lookup_bank;
  logic [ROW_ADDR_BITS-1:0]      bimodal_lookup_row;
  logic [1:0]                    bimodal_lookup_block;
  logic [CHOOSER_ADDR_BITS-1:0]  bimodal_lookup_chooser_row;
  logic                          chooser_lookup_valid;
  logic                          chooser_lookup_bank;
  logic [1:0]                    chooser_lookup_block;
  logic [CHOOSER_ADDR_BITS-1:0]  chooser_lookup_row;
  logic [1:0]                    bimodal_enable;
  logic [1:0]                    bimodal_write;
  logic [1:0][ROW_ADDR_BITS-1:0] bimodal_address;
  logic [ROW_BITS-1:0]           bimodal_write_data;
  logic                          chooser_enable;
  logic                          chooser_write;
  logic [CHOOSER_ADDR_BITS-1:0]  chooser_address;
  logic [CHOOSER_ROW_BITS-1:0]   chooser_write_data;
  logic [ROW_BITS-1:0]           lookup_row;

  // register the accepted request
  always_ff @(posedge clk) begin
    if (core_reset) begin
      index_valid <= 1'b0;
    end else begin
      index_valid <= req_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (req_fire) begin
      index_pc <= req_pc;
    end
  end

  // pipe the bimodal index to cycle n+1
  always_ff @(posedge clk) begin
    if (core_reset) begin
      bimodal_lookup_valid <= 1'b0;
    end else begin
      bimodal_lookup_valid <= index_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (index_valid) begin
      bimodal_lookup_bank <= index_pc[0];
      bimodal_lookup_row <= index_pc[8:1];
      bimodal_lookup_block <= index_pc[10:9];
      bimodal_lookup_chooser_row <= index_pc[5:0];
    end
  end

  // pipe the chooser index to cycle n+2
  always_ff @(posedge clk) begin
    if (core_reset) begin
      chooser_lookup_valid <= 1'b0;
    end else begin
      chooser_lookup_valid <= bimodal_lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (bimodal_lookup_valid) begin
      chooser_lookup_bank <= bimodal_lookup_bank;
      chooser_lookup_block <= bimodal_lookup_block;
      chooser_lookup_row <= bimodal_lookup_chooser_row;
    end
  end

  assign lookup_valid = chooser_lookup_valid;
  assign lookup_active = index_valid || bimodal_lookup_valid || chooser_lookup_valid;

  // mark the SRAMs that lookups hold
  assign bimodal_busy[0] = bimodal_lookup_valid && !bimodal_lookup_bank;
  assign bimodal_busy[1] = bimodal_lookup_valid && bimodal_lookup_bank;
  assign chooser_busy = chooser_lookup_valid;

  // clear every row after reset
  // Only the low six bits of the row go to the chooser, so its 64 rows are written four times.
  assign init_active = !core_reset && !init_count[8];

  // drive the bimodal banks
  // Lookups win over the buffer, which waits for an idle cycle anyway.
  assign bimodal_write_data = init_active ? '0 : buffer_bimodal_data;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (init_active) begin
        bimodal_enable[b] = 1'b1;
        bimodal_write[b] = 1'b1;
        bimodal_address[b] = init_count[7:0];
      end else if (bimodal_busy[b]) begin
        bimodal_enable[b] = 1'b1;
        bimodal_write[b] = 1'b0;
        bimodal_address[b] = bimodal_lookup_row;
      end else begin
        bimodal_enable[b] = buffer_bimodal_enable && buffer_bimodal_bank == 1'(b);
        bimodal_write[b] = buffer_bimodal_write;
        bimodal_address[b] = buffer_bimodal_row;
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bimodal
    bpu_sram_256x64 u_sram (
      .clk        (clk),
      .reset      (core_reset),
      .test_mode  (test_mode),
      .enable     (bimodal_enable[b]),
      .write      (bimodal_write[b]),
      .address    (bimodal_address[b]),
      .write_data (bimodal_write_data),
      .read_data  (bimodal_read_data[b])
    );
  end

  // drive the chooser
  assign chooser_write_data = init_active ? '0 : buffer_chooser_data;

  always_comb begin
    if (init_active) begin
      chooser_enable = 1'b1;
      chooser_write = 1'b1;
      chooser_address = init_count[CHOOSER_ADDR_BITS-1:0];
    end else if (chooser_busy) begin
      chooser_enable = 1'b1;
      chooser_write = 1'b0;
      chooser_address = chooser_lookup_row;
    end else begin
      chooser_enable = buffer_chooser_enable;
      chooser_write = buffer_chooser_write;
      chooser_address = buffer_chooser_row;
    end
  end

  bpu_sram_64x256 u_chooser (
    .clk        (clk),
    .reset      (core_reset),
    .test_mode  (test_mode),
    .enable     (chooser_enable),
    .write      (chooser_write),
    .address    (chooser_address),
    .write_data (chooser_write_data),
    .read_data  (chooser_read_data)
  );

  // select the block counters of the lookup
  assign lookup_row = bimodal_read_data[chooser_lookup_bank];
  assign lookup_bimodal = lookup_row[16*chooser_lookup_block +: 16];

endmodule
