// Tagged row update

module bpu_part_modify
  import bpu_pkg::*;
(
  input  logic [ROW_BITS-1:0] row,
  input  logic [TAG_BITS-1:0] tag,
  input  logic [SLOTS-1:0]    taken,
  input  logic [SLOTS-1:0]    count,
  input  logic [SLOTS-1:0]    useful_enable,
  input  logic [SLOTS-1:0]    useful,
  input  logic                alloc,
  input  logic [2:0]          alloc_slot,
  output logic [ROW_BITS-1:0] modified
);

  localparam int ENTRY_BITS = ROW_BITS / WAYS;

  logic [TAG_BITS-1:0] entry_tag [WAYS];
  logic [2:0]          entry_slot [WAYS];
  logic [2:0]          entry_counter [WAYS];
  logic [WAYS-1:0]     entry_useful;
  logic [WAYS-1:0]     match;
  logic [WAYS-1:0]     first;
  logic [WAYS-1:0]     move;
  logic [WAYS-1:0]     set_useful;
  logic [2:0]          moved_counter [WAYS];
  logic [WAYS-1:0]     alloc_found;
  logic [WAYS-1:0]     victim;
  logic                allocate;
  logic                clear;

  // move a counter by one, limited to 0..7 as procedure sature of the G.729A ASIP basic package
  function automatic logic [2:0] move_counter(input logic [2:0] counter, input logic up);
    logic [3:0] moved;
    logic [2:0] limited;

    moved = {1'b0, counter} + (up ? 4'd1 : 4'hf);
    limited = moved[2:0];
    if (moved[3]) begin
      limited = up ? 3'd7 : 3'd0;
    end
    return limited;
  endfunction

  // split the row into its ways
  for (genvar way = 0; way < WAYS; way++) begin : g_split
    assign entry_tag[way] = row[ENTRY_BITS*way+7 +: TAG_BITS];
    assign entry_slot[way] = row[ENTRY_BITS*way+4 +: 3];
    assign entry_counter[way] = row[ENTRY_BITS*way+1 +: 3];
    assign entry_useful[way] = row[ENTRY_BITS*way];
    assign match[way] = entry_tag[way] == tag;
    assign alloc_found[way] = match[way] & (entry_slot[way] == alloc_slot);
  end

  // find the way that serves each tag and slot, the lowest one holding them
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      first[way] = match[way];
      for (int lower = 0; lower < WAYS; lower++) begin
        if (lower < way && match[lower] && entry_slot[lower] == entry_slot[way]) begin
          first[way] = 1'b0;
        end
      end
    end
  end

  // apply the counter and useful-bit changes to the row as read
  for (genvar way = 0; way < WAYS; way++) begin : g_change
    assign move[way] = first[way] & (count[entry_slot[way]] | (alloc & (entry_slot[way] == alloc_slot)));
    assign set_useful[way] = first[way] & useful_enable[entry_slot[way]];
    assign moved_counter[way] = move[way] ? move_counter(entry_counter[way], taken[entry_slot[way]]) : entry_counter[way];
  end

  // pick the lowest way whose useful bit is 0 as read
  always_comb begin
    victim = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (!entry_useful[way]) begin
        victim = '0;
        victim[way] = 1'b1;
      end
    end
  end

  // allocate only when no way holds the tag and slot already
  assign allocate = alloc & ~|alloc_found & ~&entry_useful;
  assign clear = alloc & ~|alloc_found & &entry_useful;

  // assemble the new row
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      if (allocate && victim[way]) begin
        modified[ENTRY_BITS*way +: ENTRY_BITS] = {tag, alloc_slot, taken[alloc_slot] ? 3'd4 : 3'd3, 1'b0};
      end else begin
        modified[ENTRY_BITS*way +: ENTRY_BITS] = {entry_tag[way], entry_slot[way], moved_counter[way], set_useful[way] ? useful[entry_slot[way]] : entry_useful[way]};
        if (clear) begin
          modified[ENTRY_BITS*way] = 1'b0;
        end
      end
    end
  end

endmodule
