// Chooser update buffer

module bpu_chooser_buffer
  import bpu_pkg::*;
(
  input  logic                          clk,
  input  logic                          core_reset,
  input  logic                          init_active,
  input  logic                          command_valid,
  input  logic [CHOOSER_ADDR_BITS-1:0]  command_row,
  input  logic [SLOTS-1:0]              command_train,
  input  logic [SLOTS-1:0]              command_positive,
  input  logic [SLOTS-1:0]              command_feature1,
  input  logic [SLOTS-1:0]              command_feature2,
  input  logic [SLOTS-1:0]              command_feature3,
  input  logic                          chooser_busy,
  input  logic [CHOOSER_ROW_BITS-1:0]   chooser_read_data,
  output logic                          chooser_enable,
  output logic                          chooser_write,
  output logic [CHOOSER_ADDR_BITS-1:0]  chooser_row,
  output logic [CHOOSER_ROW_BITS-1:0]   chooser_write_data,
  output logic                          credit,
  output logic                          occupied
);

  localparam int POINTER_BITS = $clog2(BUFFER_DEPTH);

  logic [CHOOSER_ADDR_BITS-1:0]  entry_row [BUFFER_DEPTH];
  logic [SLOTS-1:0]              entry_train [BUFFER_DEPTH];
  logic [SLOTS-1:0]              entry_positive [BUFFER_DEPTH];
  logic [SLOTS-1:0]              entry_feature1 [BUFFER_DEPTH];
  logic [SLOTS-1:0]              entry_feature2 [BUFFER_DEPTH];
  logic [SLOTS-1:0]              entry_feature3 [BUFFER_DEPTH];

  logic [POINTER_BITS-1:0]       tail;
  logic [POINTER_BITS-1:0]       head;
  logic [SLOTS-1:0]              head_train;
  logic [SLOTS-1:0]              head_positive;
  logic [SLOTS-1:0]              head_feature1;
  logic [SLOTS-1:0]              head_feature2;
  logic [SLOTS-1:0]              head_feature3;
  logic                          head_idle;
  logic                          running;
  logic                          read_now;
  logic                          load;
  logic                          write_now;
  logic [CHOOSER_ROW_BITS-1:0]   modified;

  // Add one bit wider, then clamp to the field's range, as procedure sature of the
  // G.729A ASIP basic package (G729A_ASIP_BASIC_PKG) does for 16-bit words.
  function automatic logic [WEIGHT_BITS-1:0] step_weight(input logic [WEIGHT_BITS-1:0] value, input logic up);
    logic signed [WEIGHT_BITS:0] total;
    total = $signed({value[WEIGHT_BITS-1], value}) + (up ? 9'sd1 : -9'sd1);
    if (total > 9'sd127) begin
      return 8'h7f;
    end
    if (total < -9'sd128) begin
      return 8'h80;
    end
    return total[WEIGHT_BITS-1:0];
  endfunction

  // store commands
  always_ff @(posedge clk) begin
    if (command_valid) begin
      entry_row[tail] <= command_row;
      entry_train[tail] <= command_train;
      entry_positive[tail] <= command_positive;
      entry_feature1[tail] <= command_feature1;
      entry_feature2[tail] <= command_feature2;
      entry_feature3[tail] <= command_feature3;
    end
  end

  // select the head
  assign chooser_row = entry_row[head];
  assign head_train = entry_train[head];
  assign head_positive = entry_positive[head];
  assign head_feature1 = entry_feature1[head];
  assign head_feature2 = entry_feature2[head];
  assign head_feature3 = entry_feature3[head];

  // wait for the chooser to be free of lookups
  assign head_idle = !chooser_busy;
  assign running = !core_reset && !init_active;

  bpu_buffer_head u_head (
    .clk       (clk),
    .reset     (core_reset),
    .active    (running),
    .push      (command_valid),
    .head_idle (head_idle),
    .tail      (tail),
    .head      (head),
    .occupied  (occupied),
    .read_now  (read_now),
    .load      (load),
    .write_now (write_now),
    .credit    (credit)
  );

  assign chooser_enable = read_now || write_now;
  assign chooser_write = write_now;

  // step the weights
  // A weight moves up when g and its feature agree (w0 follows g alone).
  always_comb begin
    modified = chooser_read_data;
    for (int s = 0; s < SLOTS; s++) begin
      if (head_train[s]) begin
        modified[32*s +: 8] = step_weight(chooser_read_data[32*s +: 8], head_positive[s]);
        modified[32*s+8 +: 8] = step_weight(chooser_read_data[32*s+8 +: 8], head_positive[s] == head_feature1[s]);
        modified[32*s+16 +: 8] = step_weight(chooser_read_data[32*s+16 +: 8], head_positive[s] == head_feature2[s]);
        modified[32*s+24 +: 8] = step_weight(chooser_read_data[32*s+24 +: 8], head_positive[s] == head_feature3[s]);
      end
    end
  end

  // hold the modified row until the write
  always_ff @(posedge clk) begin
    if (load) begin
      chooser_write_data <= modified;
    end
  end

endmodule
