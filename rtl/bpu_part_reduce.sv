// Carry-save reduction of equal-width rows

module bpu_part_reduce #(
  parameter int OPERANDS = 3,
  parameter int WIDTH = 8
) (
  input  logic [OPERANDS*WIDTH-1:0] operands,
  output logic [WIDTH-1:0]          sum
);

  localparam int GROUPS = OPERANDS / 3;
  localparam int LEFT = OPERANDS - 3 * GROUPS;
  localparam int NEXT = OPERANDS - GROUPS;

  if (OPERANDS == 1) begin : g_single

    assign sum = operands;

  end else if (OPERANDS == 2) begin : g_final

    // add the last two rows with a prefix adder
    bpu_part_adder #(
      .WIDTH (WIDTH)
    ) u_adder (
      .a   (operands[WIDTH-1:0]),
      .b   (operands[2*WIDTH-1:WIDTH]),
      .sum (sum)
    );

  end else begin : g_layer

    logic [NEXT*WIDTH-1:0] reduced;

    // compress each group of three rows into a sum row and a carry row
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = operands[3*group*WIDTH +: WIDTH];
      assign b = operands[(3*group+1)*WIDTH +: WIDTH];
      assign c = operands[(3*group+2)*WIDTH +: WIDTH];
      assign reduced[2*group*WIDTH +: WIDTH] = a ^ b ^ c;
      assign reduced[(2*group+1)*WIDTH +: WIDTH] = {(a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]), 1'b0};
    end

    // pass the rows left over to the next layer
    if (LEFT > 0) begin : g_left
      assign reduced[2*GROUPS*WIDTH +: LEFT*WIDTH] = operands[3*GROUPS*WIDTH +: LEFT*WIDTH];
    end

    bpu_part_reduce #(
      .OPERANDS (NEXT),
      .WIDTH    (WIDTH)
    ) u_next (
      .operands (reduced),
      .sum      (sum)
    );

  end

endmodule
