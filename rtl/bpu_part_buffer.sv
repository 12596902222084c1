// Partition update buffer

module bpu_part_buffer
  import bpu_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    reset,
  input  logic                                    active,
  input  logic                                    lookup_valid,
  input  logic                                    lookup_bank,
  input  logic                                    update_valid,
  input  logic [WEIGHT_TABLES*ROW_ADDR_BITS-1:0]  update_weight_index,
  input  logic [SLOTS-1:0]                        update_weight_train,
  input  logic [SLOTS-1:0]                        update_taken,
  input  logic [SET_BITS-1:0]                     update_tag_set,
  input  logic [TAG_BITS-1:0]                     update_tag,
  input  logic [SLOTS-1:0]                        update_tag_count,
  input  logic [SLOTS-1:0]                        update_tag_useful_enable,
  input  logic [SLOTS-1:0]                        update_tag_useful,
  input  logic                                    update_alloc,
  input  logic [2:0]                              update_alloc_slot,
  output logic [WEIGHT_TABLES*ROW_ADDR_BITS-1:0]  head_weight_index,
  output logic [SLOTS-1:0]                        head_weight_train,
  output logic [SLOTS-1:0]                        head_taken,
  output logic [SET_BITS-1:0]                     head_tag_set,
  output logic [TAG_BITS-1:0]                     head_tag,
  output logic [SLOTS-1:0]                        head_tag_count,
  output logic [SLOTS-1:0]                        head_tag_useful_enable,
  output logic [SLOTS-1:0]                        head_tag_useful,
  output logic                                    head_alloc,
  output logic [2:0]                              head_alloc_slot,
  output logic                                    weight_access,
  output logic                                    weight_write,
  output logic                                    weight_load,
  output logic                                    tagged_access,
  output logic                                    tagged_write,
  output logic                                    tagged_load,
  output logic                                    update_credit
);

  localparam int POINTER_BITS = $clog2(BUFFER_DEPTH);

  typedef enum logic [1:0] {
    STATE_READ  = 2'd0,
    STATE_DATA  = 2'd1,
    STATE_WRITE = 2'd2
  } state_t;

  logic [WEIGHT_TABLES*ROW_ADDR_BITS-1:0] entry_weight_index [BUFFER_DEPTH];
  logic [SLOTS-1:0]                       entry_weight_train [BUFFER_DEPTH];
  logic [SLOTS-1:0]                       entry_taken [BUFFER_DEPTH];
  logic [SET_BITS-1:0]                    entry_tag_set [BUFFER_DEPTH];
  logic [TAG_BITS-1:0]                    entry_tag [BUFFER_DEPTH];
  logic [SLOTS-1:0]                       entry_tag_count [BUFFER_DEPTH];
  logic [SLOTS-1:0]                       entry_tag_useful_enable [BUFFER_DEPTH];
  logic [SLOTS-1:0]                       entry_tag_useful [BUFFER_DEPTH];
  logic                                   entry_alloc [BUFFER_DEPTH];
  logic [2:0]                             entry_alloc_slot [BUFFER_DEPTH];
  logic                                   entry_touch_weights [BUFFER_DEPTH];
  logic                                   entry_touch_tagged [BUFFER_DEPTH];

  logic [POINTER_BITS:0]   write_pointer;
  logic [POINTER_BITS:0]   read_pointer;
  logic [POINTER_BITS-1:0] head;
  logic                    head_valid;
  logic                    head_touch_weights;
  logic                    head_touch_tagged;
  logic                    weights_idle;
  logic                    tagged_idle;
  logic                    head_idle;
  logic                    read_now;
  logic                    write_now;
  state_t                  state;

  // store each command at the tail, with the tables that it touches
  always_ff @(posedge clk) begin
    if (update_valid) begin
      entry_weight_index[write_pointer[POINTER_BITS-1:0]] <= update_weight_index;
      entry_weight_train[write_pointer[POINTER_BITS-1:0]] <= update_weight_train;
      entry_taken[write_pointer[POINTER_BITS-1:0]] <= update_taken;
      entry_tag_set[write_pointer[POINTER_BITS-1:0]] <= update_tag_set;
      entry_tag[write_pointer[POINTER_BITS-1:0]] <= update_tag;
      entry_tag_count[write_pointer[POINTER_BITS-1:0]] <= update_tag_count;
      entry_tag_useful_enable[write_pointer[POINTER_BITS-1:0]] <= update_tag_useful_enable;
      entry_tag_useful[write_pointer[POINTER_BITS-1:0]] <= update_tag_useful;
      entry_alloc[write_pointer[POINTER_BITS-1:0]] <= update_alloc;
      entry_alloc_slot[write_pointer[POINTER_BITS-1:0]] <= update_alloc_slot;
      entry_touch_weights[write_pointer[POINTER_BITS-1:0]] <= |update_weight_train;
      entry_touch_tagged[write_pointer[POINTER_BITS-1:0]] <= |update_tag_count | |update_tag_useful_enable | update_alloc;
    end
  end

  // advance the tail on every command
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
    end else if (update_valid) begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  // read out the head
  assign head = read_pointer[POINTER_BITS-1:0];
  assign head_valid = write_pointer != read_pointer;
  assign head_weight_index = entry_weight_index[head];
  assign head_weight_train = entry_weight_train[head];
  assign head_taken = entry_taken[head];
  assign head_tag_set = entry_tag_set[head];
  assign head_tag = entry_tag[head];
  assign head_tag_count = entry_tag_count[head];
  assign head_tag_useful_enable = entry_tag_useful_enable[head];
  assign head_tag_useful = entry_tag_useful[head];
  assign head_alloc = entry_alloc[head];
  assign head_alloc_slot = entry_alloc_slot[head];
  assign head_touch_weights = entry_touch_weights[head];
  assign head_touch_tagged = entry_touch_tagged[head];

  // find whether every SRAM that the head touches is free of lookups
  assign weights_idle = ~lookup_valid;
  assign tagged_idle = ~(lookup_valid & (lookup_bank == head_tag_set[0]));
  assign head_idle = (~head_touch_weights | weights_idle) & (~head_touch_tagged | tagged_idle);

  // read when idle, modify in the next cycle, then write when idle again
  assign read_now = active & head_valid & (state == STATE_READ) & head_idle;
  assign write_now = active & (state == STATE_WRITE) & head_idle;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_READ;
    end else begin
      case (state)
        STATE_READ: begin
          if (read_now) begin
            state <= STATE_DATA;
          end
        end
        STATE_DATA: begin
          state <= STATE_WRITE;
        end
        STATE_WRITE: begin
          if (write_now) begin
            state <= STATE_READ;
          end
        end
        default: begin
          state <= STATE_READ;
        end
      endcase
    end
  end

  // drive the SRAMs that the head touches
  assign weight_access = (read_now | write_now) & head_touch_weights;
  assign weight_write = write_now & head_touch_weights;
  assign weight_load = (state == STATE_DATA) & head_touch_weights;
  assign tagged_access = (read_now | write_now) & head_touch_tagged;
  assign tagged_write = write_now & head_touch_tagged;
  assign tagged_load = (state == STATE_DATA) & head_touch_tagged;

  // pop the head after its write and return a credit
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= '0;
      update_credit <= 1'b0;
    end else begin
      if (write_now) begin
        read_pointer <= read_pointer + 1'b1;
      end
      update_credit <= write_now;
    end
  end

endmodule
