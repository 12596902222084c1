// Manning-BPU shared parameters

package bpu_pkg;

  // sizing
  localparam int WEIGHT_TABLES = 8;
  localparam int PARTITIONS = 4;
  localparam int TABLES = PARTITIONS * WEIGHT_TABLES;
  localparam int SLOTS = 8;
  localparam int META_BITS = 8 * SLOTS;
  localparam int PC_BITS = 43;
  localparam int HISTORY_BITS = 512;
  localparam int HISTORY_KEEP = 14;
  localparam int SPEC_HISTORY_BITS = HISTORY_BITS + HISTORY_KEEP;

  // table geometry
  localparam int ROW_BITS = 64;
  localparam int ROW_ADDR_BITS = 8;
  localparam int SET_BITS = 9;
  localparam int TAG_BITS = 9;
  localparam int WAYS = 4;
  localparam int WEIGHT_BITS = 8;
  localparam int WEIGHT_FOLD = 8;
  localparam int TAGGED_FOLD = 18;
  localparam int CHOOSER_ADDR_BITS = 6;
  localparam int CHOOSER_ROW_BITS = 256;

  // sum widths, wide enough that no value of WEIGHT_TABLES can wrap
  localparam int PARTIAL_BITS = WEIGHT_BITS + $clog2(WEIGHT_TABLES);
  localparam int TOTAL_BITS = PARTIAL_BITS + $clog2(PARTITIONS);

  // update buffers
  localparam int BUFFER_DEPTH = 8;
  localparam int INIT_CYCLES = 264;
  localparam int AGE_LIMIT = 24;

  // scan chains
  localparam int PART_CHAINS = 4;
  localparam int TOP_CHAINS = 20;

  // history length of weight table t, in bits
  function automatic int weight_history_length(input int t);
    if (t == 0)
      return 0;
    return 2 * (1 + ((t - 1) * (t - 1) * 255) / ((TABLES - 2) * (TABLES - 2)));
  endfunction

  // history length of tagged table k, in bits
  function automatic int tagged_history_length(input int k);
    case (k)
      0: return 16;
      1: return 48;
      2: return 144;
      default: return 512;
    endcase
  endfunction

  // two path bits of a block address (bit 0 of pc is byte address bit 5)
  function automatic logic [1:0] path_bits(input logic [PC_BITS-1:0] pc);
    path_bits[0] = pc[0] ^ pc[2] ^ pc[4] ^ pc[6] ^ pc[8] ^ pc[10];
    path_bits[1] = pc[1] ^ pc[3] ^ pc[5] ^ pc[7] ^ pc[9] ^ pc[11];
  endfunction

endpackage
