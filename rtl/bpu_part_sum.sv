// Partial sum of one slot's weights

module bpu_part_sum
  import bpu_pkg::*;
(
  input  logic [WEIGHT_TABLES*WEIGHT_BITS-1:0] weights,
  output logic [PARTIAL_BITS-1:0]              sum
);

  localparam int OPERANDS = WEIGHT_TABLES + 1;
  localparam logic [PARTIAL_BITS-1:0] CORRECTION = PARTIAL_BITS'(-(WEIGHT_TABLES * 128));

  logic [OPERANDS*PARTIAL_BITS-1:0] rows;

  // offset each weight by 128 (sign bit inverted), so no row needs sign extension
  for (genvar table_index = 0; table_index < WEIGHT_TABLES; table_index++) begin : g_row
    logic [WEIGHT_BITS-1:0] weight;

    assign weight = weights[WEIGHT_BITS*table_index +: WEIGHT_BITS];
    assign rows[PARTIAL_BITS*table_index +: PARTIAL_BITS] = {{(PARTIAL_BITS-WEIGHT_BITS){1'b0}}, ~weight[WEIGHT_BITS-1], weight[WEIGHT_BITS-2:0]};
  end

  // remove the offsets with one constant row
  assign rows[PARTIAL_BITS*WEIGHT_TABLES +: PARTIAL_BITS] = CORRECTION;

  bpu_part_reduce #(
    .OPERANDS (OPERANDS),
    .WIDTH    (PARTIAL_BITS)
  ) u_reduce (
    .operands (rows),
    .sum      (sum)
  );

endmodule
