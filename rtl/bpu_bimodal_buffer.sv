// Bimodal update buffer

module bpu_bimodal_buffer
  import bpu_pkg::*;
(
  input  logic                          clk,
  input  logic                          core_reset,
  input  logic                          init_active,
  input  logic                          command_valid,
  input  logic                          command_bank,
  input  logic [ROW_ADDR_BITS-1:0]      command_row,
  input  logic [1:0]                    command_block,
  input  logic [SLOTS-1:0]              command_count,
  input  logic [SLOTS-1:0]              command_taken,
  input  logic [1:0]                    bimodal_busy,
  input  logic [1:0][ROW_BITS-1:0]      bimodal_read_data,
  output logic                          bimodal_enable,
  output logic                          bimodal_write,
  output logic                          bimodal_bank,
  output logic [ROW_ADDR_BITS-1:0]      bimodal_row,
  output logic [ROW_BITS-1:0]           bimodal_write_data,
  output logic                          credit,
  output logic                          occupied
);

  localparam int POINTER_BITS = $clog2(BUFFER_DEPTH);

  logic                         entry_bank [BUFFER_DEPTH];
  logic [ROW_ADDR_BITS-1:0]     entry_row [BUFFER_DEPTH];
  logic [1:0]                   entry_block [BUFFER_DEPTH];
  logic [SLOTS-1:0]             entry_count [BUFFER_DEPTH];
  logic [SLOTS-1:0]             entry_taken [BUFFER_DEPTH];

  logic [POINTER_BITS-1:0]      tail;
  logic [POINTER_BITS-1:0]      head;
  logic [1:0]                   head_block;
  logic [SLOTS-1:0]             head_count;
  logic [SLOTS-1:0]             head_taken;
  logic                         head_idle;
  logic                         running;
  logic                         read_now;
  logic                         load;
  logic                         write_now;
  logic [ROW_BITS-1:0]          head_row_data;
  logic [ROW_BITS-1:0]          modified;

  // Add one bit wider, then clamp to the field's range, as procedure sature of the
  // G.729A ASIP basic package (G729A_ASIP_BASIC_PKG) does for 16-bit words.
  function automatic logic [1:0] step_counter(input logic [1:0] value, input logic up);
    logic signed [3:0] total;
    total = $signed({2'b00, value}) + (up ? 4'sd1 : -4'sd1);
    if (total > 4'sd3) begin
      return 2'd3;
    end
    if (total < 4'sd0) begin
      return 2'd0;
    end
    return total[1:0];
  endfunction

  // store commands
  always_ff @(posedge clk) begin
    if (command_valid) begin
      entry_bank[tail] <= command_bank;
      entry_row[tail] <= command_row;
      entry_block[tail] <= command_block;
      entry_count[tail] <= command_count;
      entry_taken[tail] <= command_taken;
    end
  end

  // select the head
  assign bimodal_bank = entry_bank[head];
  assign bimodal_row = entry_row[head];
  assign head_block = entry_block[head];
  assign head_count = entry_count[head];
  assign head_taken = entry_taken[head];

  // wait for the head's bank to be free of lookups
  assign head_idle = !bimodal_busy[bimodal_bank];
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

  assign bimodal_enable = read_now || write_now;
  assign bimodal_write = write_now;

  // step the counters of the block
  assign head_row_data = bimodal_read_data[bimodal_bank];

  // Every block is stepped with a constant base, because Verilator misreads the Yosys netlist
  // of a part-select target whose base is a signal.
  always_comb begin
    modified = head_row_data;
    for (int block = 0; block < 4; block++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (head_block == block && head_count[s]) begin
          modified[16*block+2*s +: 2] = step_counter(head_row_data[16*block+2*s +: 2], head_taken[s]);
        end
      end
    end
  end

  // hold the modified row until the write
  always_ff @(posedge clk) begin
    if (load) begin
      bimodal_write_data <= modified;
    end
  end

endmodule
