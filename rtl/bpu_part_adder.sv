// Parallel-prefix adder

module bpu_part_adder #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [LEVELS:0][WIDTH-1:0] generate_bits;
  logic [LEVELS-1:0][WIDTH-1:0] propagate_bits;

  // form the bit generate and propagate terms
  assign generate_bits[0] = a & b;
  assign propagate_bits[0] = a ^ b;

  // combine the groups in a Kogge-Stone tree
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
      if (bit_index >= (1 << level)) begin : g_combine
        assign generate_bits[level+1][bit_index] = generate_bits[level][bit_index] | (propagate_bits[level][bit_index] & generate_bits[level][bit_index-(1<<level)]);
        if (level + 1 < LEVELS) begin : g_propagate
          assign propagate_bits[level+1][bit_index] = propagate_bits[level][bit_index] & propagate_bits[level][bit_index-(1<<level)];
        end
      end else begin : g_pass
        assign generate_bits[level+1][bit_index] = generate_bits[level][bit_index];
        if (level + 1 < LEVELS) begin : g_propagate
          assign propagate_bits[level+1][bit_index] = propagate_bits[level][bit_index];
        end
      end
    end
  end

  // add the carries into each bit
  assign sum = propagate_bits[0] ^ {generate_bits[LEVELS][WIDTH-2:0], 1'b0};

endmodule
