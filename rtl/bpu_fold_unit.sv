// Fold unit

module bpu_fold_unit
  import bpu_pkg::*;
(
  input  logic [HISTORY_BITS-1:0]                 history,
  output logic [TABLES-1:0][WEIGHT_FOLD-1:0]      weight_fold,
  output logic [PARTITIONS-1:0][TAGGED_FOLD-1:0]  tagged_fold
);

  localparam int WEIGHT_LEVELS = $clog2(TABLES);
  localparam int TAGGED_LEVELS = $clog2(PARTITIONS);

  // Each table folds only the bits beyond the previous table's length, and a
  // prefix XOR over the tables then gives every full fold. This shares the
  // trees between tables, so each history bit enters exactly one of them.
  function automatic logic [HISTORY_BITS-1:0] segment_mask(
    input int first,
    input int last,
    input int width,
    input int position
  );
    segment_mask = '0;
    for (int i = first; i < last; i++) begin
      if (i % width == position)
        segment_mask[i] = 1'b1;
    end
  endfunction

  logic [WEIGHT_LEVELS:0][TABLES-1:0][WEIGHT_FOLD-1:0]      weight_prefix;
  logic [TAGGED_LEVELS:0][PARTITIONS-1:0][TAGGED_FOLD-1:0]  tagged_prefix;

  // fold weight table segments
  for (genvar t = 0; t < TABLES; t++) begin : g_weight_segment
    localparam int FIRST = (t == 0) ? 0 : weight_history_length(t - 1);
    localparam int LAST = weight_history_length(t);

    for (genvar b = 0; b < WEIGHT_FOLD; b++) begin : g_bit
      localparam logic [HISTORY_BITS-1:0] MASK = segment_mask(FIRST, LAST, WEIGHT_FOLD, b);

      assign weight_prefix[0][t][b] = ^(history & MASK);
    end
  end

  // fold tagged table segments
  for (genvar k = 0; k < PARTITIONS; k++) begin : g_tagged_segment
    localparam int FIRST = (k == 0) ? 0 : tagged_history_length(k - 1);
    localparam int LAST = tagged_history_length(k);

    for (genvar b = 0; b < TAGGED_FOLD; b++) begin : g_bit
      localparam logic [HISTORY_BITS-1:0] MASK = segment_mask(FIRST, LAST, TAGGED_FOLD, b);

      assign tagged_prefix[0][k][b] = ^(history & MASK);
    end
  end

  // accumulate weight segments
  for (genvar level = 0; level < WEIGHT_LEVELS; level++) begin : g_weight_level
    for (genvar t = 0; t < TABLES; t++) begin : g_table
      if (((t >> level) & 1) == 1) begin : g_add
        assign weight_prefix[level + 1][t] = weight_prefix[level][t] ^ weight_prefix[level][((t >> level) << level) - 1];
      end
      else begin : g_pass
        assign weight_prefix[level + 1][t] = weight_prefix[level][t];
      end
    end
  end

  // accumulate tagged segments
  for (genvar level = 0; level < TAGGED_LEVELS; level++) begin : g_tagged_level
    for (genvar k = 0; k < PARTITIONS; k++) begin : g_table
      if (((k >> level) & 1) == 1) begin : g_add
        assign tagged_prefix[level + 1][k] = tagged_prefix[level][k] ^ tagged_prefix[level][((k >> level) << level) - 1];
      end
      else begin : g_pass
        assign tagged_prefix[level + 1][k] = tagged_prefix[level][k];
      end
    end
  end

  assign weight_fold = weight_prefix[WEIGHT_LEVELS];
  assign tagged_fold = tagged_prefix[TAGGED_LEVELS];

endmodule
