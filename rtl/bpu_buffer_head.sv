// Top update buffer head

module bpu_buffer_head
  import bpu_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             active,
  input  logic                             push,
  input  logic                             head_idle,
  output logic [$clog2(BUFFER_DEPTH)-1:0]  tail,
  output logic [$clog2(BUFFER_DEPTH)-1:0]  head,
  output logic                             occupied,
  output logic                             read_now,
  output logic                             load,
  output logic                             write_now,
  output logic                             credit
);

  localparam int POINTER_BITS = $clog2(BUFFER_DEPTH);

  typedef enum logic [1:0] {
    WAIT_READ,
    DATA,
    WAIT_WRITE
  } head_state_t;

  logic [POINTER_BITS:0] write_pointer;
  logic [POINTER_BITS:0] read_pointer;
  head_state_t           state;

  // point at the tail and the head
  assign tail = write_pointer[POINTER_BITS-1:0];
  assign head = read_pointer[POINTER_BITS-1:0];
  assign occupied = write_pointer != read_pointer;

  // read when idle, modify in the next cycle, then write when idle again
  assign read_now = active && occupied && state == WAIT_READ && head_idle;
  assign load = state == DATA;
  assign write_now = active && state == WAIT_WRITE && head_idle;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= WAIT_READ;
    end else begin
      case (state)
        WAIT_READ: begin
          if (read_now) begin
            state <= DATA;
          end
        end
        DATA: begin
          state <= WAIT_WRITE;
        end
        default: begin
          if (write_now) begin
            state <= WAIT_READ;
          end
        end
      endcase
    end
  end

  // move the pointers and return a credit after the pop
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      credit <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (write_now) begin
        read_pointer <= read_pointer + 1'b1;
      end
      credit <= write_now;
    end
  end

endmodule
