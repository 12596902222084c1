// Prediction merge stage

module bpu_merge
  import bpu_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        core_reset,
  input  logic                                        lookup_valid,
  input  logic [PARTITIONS-1:0][SLOTS-1:0]             result_hit,
  input  logic [PARTITIONS-1:0][SLOTS-1:0][2:0]        result_counter,
  input  logic [PARTITIONS-1:0][SLOTS-1:0][PARTIAL_BITS-1:0] result_sum,
  input  logic [SLOTS-1:0][1:0]                       lookup_bimodal,
  output logic                                        merge_valid,
  output logic [SLOTS-1:0][TOTAL_BITS-1:0]             merge_sum,
  output logic [SLOTS-1:0][2:0]                       merge_provider,
  output logic [SLOTS-1:0][2:0]                       merge_provider_counter,
  output logic [SLOTS-1:0]                            merge_alternate_hit,
  output logic [SLOTS-1:0]                            merge_alternate_taken,
  output logic [SLOTS-1:0][1:0]                       merge_bimodal
);

  logic [SLOTS-1:0][TOTAL_BITS-1:0] sum;
  logic [SLOTS-1:0][2:0]            provider;
  logic [SLOTS-1:0][2:0]            provider_counter;
  logic [SLOTS-1:0]                 alternate_hit;
  logic [SLOTS-1:0]                 alternate_taken;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic [PARTITIONS-1:0]                   hit;
    logic [PARTITIONS-1:0][2:0]              counter;
    logic [PARTITIONS-1:0][TOTAL_BITS-1:0]   partial;

    // gather the slot from every partition
    for (genvar k = 0; k < PARTITIONS; k++) begin : g_partition
      assign hit[k] = result_hit[k][s];
      assign counter[k] = result_counter[k][s];
      assign partial[k] = TOTAL_BITS'($signed(result_sum[k][s]));
    end

    // add the partial sums
    always_comb begin
      sum[s] = '0;
      for (int k = 0; k < PARTITIONS; k++) begin
        sum[s] = sum[s] + partial[k];
      end
    end

    // pick provider and alternate
    // Tables are scanned upwards, so each new hit demotes the previous provider to the alternate.
    always_comb begin
      provider[s] = '0;
      provider_counter[s] = '0;
      alternate_hit[s] = 1'b0;
      alternate_taken[s] = 1'b0;
      for (int k = 0; k < PARTITIONS; k++) begin
        if (hit[k]) begin
          alternate_hit[s] = provider[s] != '0;
          alternate_taken[s] = provider_counter[s][2];
          provider[s] = 3'(k + 1);
          provider_counter[s] = counter[k];
        end
      end
    end
  end

  // register the merge results
  always_ff @(posedge clk) begin
    if (core_reset) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      merge_sum <= sum;
      merge_provider <= provider;
      merge_provider_counter <= provider_counter;
      merge_alternate_hit <= alternate_hit;
      merge_alternate_taken <= alternate_taken;
      merge_bimodal <= lookup_bimodal;
    end
  end

endmodule
