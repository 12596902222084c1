// Speculative history and folds

module bpu_history
  import bpu_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    reset,

  // request port
  input  logic                                    req_fire,
  input  logic                                    rewind_fire,
  input  logic [2:0]                              rewind_count,
  input  logic [PC_BITS-1:0]                      req_pc,

  // update port register
  input  logic                                    port_accept,
  input  logic                                    port_valid,
  input  logic                                    port_repair,
  input  logic [PC_BITS-1:0]                      port_pc,
  input  logic [HISTORY_BITS-1:0]                 port_history,

  // lookup index registers
  output logic                                    lookup_valid,
  output logic [TABLES-1:0][ROW_ADDR_BITS-1:0]    lookup_weight_index,
  output logic [PARTITIONS-1:0][SET_BITS-1:0]     lookup_tag_set,
  output logic [PARTITIONS-1:0][TAG_BITS-1:0]     lookup_tag,

  // update indices
  output logic [TABLES-1:0][ROW_ADDR_BITS-1:0]    update_weight_index,
  output logic [PARTITIONS-1:0][SET_BITS-1:0]     update_tag_set,
  output logic [PARTITIONS-1:0][TAG_BITS-1:0]     update_tag,

  // rewind state
  output logic                                    rewind_pending,
  output logic                                    rewind_pending_next,
  output logic                                    reload_now
);

  localparam int REWIND_COUNTS = 8;
  localparam int SELECT_COPIES = 8;
  localparam int SOURCE_COPIES = 16;

  logic [SPEC_HISTORY_BITS-1:0]                history;
  logic [SPEC_HISTORY_BITS-1:0]                history_rewound;
  logic [SELECT_COPIES-1:0][REWIND_COUNTS-1:0] shift_select;
  logic [SOURCE_COPIES-1:0]                    source_port;
  logic [SPEC_HISTORY_BITS+2*REWIND_COUNTS-3:0] history_padded;
  logic                                        repair_reload;
  logic                                        rewind_reload;
  logic [1:0]                                  request_path;
  logic [1:0]                                  repair_path;
  logic [HISTORY_BITS-1:0]                     fold_source;
  logic [TABLES-1:0][WEIGHT_FOLD-1:0]          weight_fold;
  logic [PARTITIONS-1:0][TAGGED_FOLD-1:0]      tagged_fold;
  logic [TABLES-1:0][WEIGHT_FOLD-1:0]          unit_weight_fold;
  logic [PARTITIONS-1:0][TAGGED_FOLD-1:0]      unit_tagged_fold;
  logic [TABLES-1:0][ROW_ADDR_BITS-1:0]        lookup_weight_index_next;
  logic [PARTITIONS-1:0][SET_BITS-1:0]         lookup_tag_set_next;
  logic [PARTITIONS-1:0][TAG_BITS-1:0]         lookup_tag_next;

  // decode reloads
  assign repair_reload = port_valid & port_repair;
  assign rewind_reload = rewind_pending & ~port_valid;
  assign reload_now = repair_reload | rewind_reload;

  // A repair in the port register drops a pending rewind, and any other
  // packet there holds the rewind back by one cycle.
  assign rewind_pending_next = rewind_fire | (rewind_pending & port_valid & ~port_repair);

  always_ff @(posedge clk) begin
    if (reset)
      rewind_pending <= 1'b0;
    else
      rewind_pending <= rewind_pending_next;
  end

  // Decode the count into a one-hot shift select as the rewind is accepted, so
  // the reload starts at a register. The select is 0 while no rewind is
  // pending, which lets the fold source skip a gate on its select. The copies
  // share out the history bits and are marked keep because synthesis would
  // otherwise merge them into one.
  for (genvar c = 0; c < SELECT_COPIES; c++) begin : g_select
    (* keep *)
    always_ff @(posedge clk) begin
      if (reset)
        shift_select[c] <= '0;
      else if (rewind_fire)
        shift_select[c] <= REWIND_COUNTS'(1) << rewind_count;
      else if (!rewind_pending_next)
        shift_select[c] <= '0;
    end
  end

  // path bits
  assign request_path = path_bits(req_pc);
  assign repair_path = path_bits(port_pc);

  // rewind shifter
  assign history_padded = {{(2 * REWIND_COUNTS - 2){1'b0}}, history};

  for (genvar i = 0; i < SPEC_HISTORY_BITS; i++) begin : g_rewound
    localparam int COPY = i * SELECT_COPIES / SPEC_HISTORY_BITS;

    logic [REWIND_COUNTS-1:0] window;

    for (genvar k = 0; k < REWIND_COUNTS; k++) begin : g_count
      assign window[k] = history_padded[i + 2 * k];
    end

    assign history_rewound[i] = |(window & shift_select[COPY]);
  end

  // speculative history
  always_ff @(posedge clk) begin
    if (reset)
      history <= '0;
    else if (repair_reload)
      history <= {{(HISTORY_KEEP - 2){1'b0}}, port_history, repair_path};
    else if (rewind_reload)
      history <= history_rewound;
    else if (req_fire)
      history <= {history[SPEC_HISTORY_BITS-3:0], request_path};
  end

  // The fold unit serves the update in the port register, and a rewind's
  // reload only in a cycle in which the port register is empty. Its source
  // is selected by copies of port_valid, each for 32 history bits, loaded
  // from the acceptance like port_valid itself. Decoded from port_valid and
  // rewind_pending, the select reached every bit through about 330 ps of
  // buffers. While neither an update nor a rewind is pending the source is
  // the rewound history, which is then 0, and nothing reads the fold unit.
  // The acceptance is 0 throughout reset, so the copies need no reset.
  for (genvar c = 0; c < SOURCE_COPIES; c++) begin : g_source_port
    (* keep *)
    always_ff @(posedge clk)
      source_port[c] <= port_accept;
  end

  for (genvar i = 0; i < HISTORY_BITS; i++) begin : g_source
    localparam int COPY = i * SOURCE_COPIES / HISTORY_BITS;

    assign fold_source[i] = source_port[COPY] ? port_history[i] : history_rewound[i];
  end

  bpu_fold_unit u_fold_unit (
    .history      (fold_source),
    .weight_fold  (unit_weight_fold),
    .tagged_fold  (unit_tagged_fold)
  );

  // weight table folds
  for (genvar t = 0; t < TABLES; t++) begin : g_weight
    localparam int LENGTH = weight_history_length(t);

    if (LENGTH <= WEIGHT_FOLD) begin : g_short
      localparam logic [WEIGHT_FOLD-1:0] MASK = WEIGHT_FOLD'((1 << LENGTH) - 1);

      // Short histories fold onto themselves, so the newest bits serve as the fold.
      assign weight_fold[t] = history[WEIGHT_FOLD-1:0] & MASK;
    end
    else begin : g_long
      localparam int LEAVE_LOW = LENGTH % WEIGHT_FOLD;
      localparam int LEAVE_HIGH = (LENGTH + 1) % WEIGHT_FOLD;

      logic [WEIGHT_FOLD-1:0] fold;
      logic [WEIGHT_FOLD-1:0] stepped;
      logic [WEIGHT_FOLD-1:0] repaired;
      logic [WEIGHT_FOLD-1:0] request_leaving;
      logic [WEIGHT_FOLD-1:0] repair_leaving;

      // step by one request
      assign request_leaving = (WEIGHT_FOLD'(history[LENGTH-2]) << LEAVE_LOW) ^ (WEIGHT_FOLD'(history[LENGTH-1]) << LEAVE_HIGH);
      assign stepped = {fold[WEIGHT_FOLD-3:0], fold[WEIGHT_FOLD-1:WEIGHT_FOLD-2]} ^ WEIGHT_FOLD'(request_path) ^ request_leaving;

      // step the unit's fold by the repair's own bits
      assign repair_leaving = (WEIGHT_FOLD'(port_history[LENGTH-2]) << LEAVE_LOW) ^ (WEIGHT_FOLD'(port_history[LENGTH-1]) << LEAVE_HIGH);
      assign repaired = {unit_weight_fold[t][WEIGHT_FOLD-3:0], unit_weight_fold[t][WEIGHT_FOLD-1:WEIGHT_FOLD-2]} ^ WEIGHT_FOLD'(repair_path) ^ repair_leaving;

      always_ff @(posedge clk) begin
        if (reset)
          fold <= '0;
        else if (repair_reload)
          fold <= repaired;
        else if (rewind_reload)
          fold <= unit_weight_fold[t];
        else if (req_fire)
          fold <= stepped;
      end

      assign weight_fold[t] = fold;
    end
  end

  // tagged table folds
  for (genvar k = 0; k < PARTITIONS; k++) begin : g_tagged
    localparam int LENGTH = tagged_history_length(k);
    localparam int LEAVE_LOW = LENGTH % TAGGED_FOLD;
    localparam int LEAVE_HIGH = (LENGTH + 1) % TAGGED_FOLD;

    logic [TAGGED_FOLD-1:0] fold;
    logic [TAGGED_FOLD-1:0] stepped;
    logic [TAGGED_FOLD-1:0] repaired;
    logic [TAGGED_FOLD-1:0] request_leaving;
    logic [TAGGED_FOLD-1:0] repair_leaving;

    // step by one request
    assign request_leaving = (TAGGED_FOLD'(history[LENGTH-2]) << LEAVE_LOW) ^ (TAGGED_FOLD'(history[LENGTH-1]) << LEAVE_HIGH);
    assign stepped = {fold[TAGGED_FOLD-3:0], fold[TAGGED_FOLD-1:TAGGED_FOLD-2]} ^ TAGGED_FOLD'(request_path) ^ request_leaving;

    // step the unit's fold by the repair's own bits
    assign repair_leaving = (TAGGED_FOLD'(port_history[LENGTH-2]) << LEAVE_LOW) ^ (TAGGED_FOLD'(port_history[LENGTH-1]) << LEAVE_HIGH);
    assign repaired = {unit_tagged_fold[k][TAGGED_FOLD-3:0], unit_tagged_fold[k][TAGGED_FOLD-1:TAGGED_FOLD-2]} ^ TAGGED_FOLD'(repair_path) ^ repair_leaving;

    always_ff @(posedge clk) begin
      if (reset)
        fold <= '0;
      else if (repair_reload)
        fold <= repaired;
      else if (rewind_reload)
        fold <= unit_tagged_fold[k];
      else if (req_fire)
        fold <= stepped;
    end

    assign tagged_fold[k] = fold;
  end

  // hash lookups against the folds before this edge
  bpu_index_hash u_lookup_hash (
    .weight_fold   (weight_fold),
    .tagged_fold   (tagged_fold),
    .pc            (req_pc),
    .weight_index  (lookup_weight_index_next),
    .tag_set       (lookup_tag_set_next),
    .tag           (lookup_tag_next)
  );

  always_ff @(posedge clk) begin
    if (reset)
      lookup_valid <= 1'b0;
    else
      lookup_valid <= req_fire;
  end

  always_ff @(posedge clk) begin
    if (req_fire) begin
      lookup_weight_index <= lookup_weight_index_next;
      lookup_tag_set <= lookup_tag_set_next;
      lookup_tag <= lookup_tag_next;
    end
  end

  // hash the update in the port register
  bpu_index_hash u_update_hash (
    .weight_fold   (unit_weight_fold),
    .tagged_fold   (unit_tagged_fold),
    .pc            (port_pc),
    .weight_index  (update_weight_index),
    .tag_set       (update_tag_set),
    .tag           (update_tag)
  );

endmodule
