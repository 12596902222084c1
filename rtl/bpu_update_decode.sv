// Update decode

module bpu_update_decode
  import bpu_pkg::*;
(
  input  logic                                  update_valid,
  input  logic [SLOTS-1:0]                      branch,
  input  logic [SLOTS-1:0]                      taken,
  input  logic [META_BITS-1:0]                  meta,

  output logic [PARTITIONS-1:0]                 part_valid,
  output logic [SLOTS-1:0]                      weight_train,
  output logic [PARTITIONS-1:0][SLOTS-1:0]      tag_count,
  output logic [PARTITIONS-1:0][SLOTS-1:0]      tag_useful_enable,
  output logic [SLOTS-1:0]                      tag_useful,
  output logic [PARTITIONS-1:0]                 alloc,
  output logic [PARTITIONS-1:0][2:0]            alloc_slot,

  output logic                                  bimodal_valid,
  output logic [SLOTS-1:0]                      bimodal_count,
  output logic                                  chooser_valid,
  output logic [SLOTS-1:0]                      chooser_train,
  output logic [SLOTS-1:0]                      chooser_positive,
  output logic [SLOTS-1:0]                      chooser_feature1,
  output logic [SLOTS-1:0]                      chooser_feature2,
  output logic [SLOTS-1:0]                      chooser_feature3
);

  logic [SLOTS-1:0][2:0] provider;
  logic [SLOTS-1:0]      tage_pred;
  logic [SLOTS-1:0]      alt_pred;
  logic [SLOTS-1:0]      perc_pred;
  logic [SLOTS-1:0]      perc_weak;
  logic [SLOTS-1:0]      tage_strong;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot

    // split the metadata byte
    assign provider[s] = meta[8*s +: 3];
    assign tage_pred[s] = meta[8*s + 3];
    assign alt_pred[s] = meta[8*s + 4];
    assign perc_pred[s] = meta[8*s + 5];
    assign perc_weak[s] = meta[8*s + 6];
    assign tage_strong[s] = meta[8*s + 7];

    // train weights on a miss or a weak sum
    assign weight_train[s] = branch[s] & ((perc_pred[s] != taken[s]) | perc_weak[s]);

    // move the bimodal counter when it provided
    assign bimodal_count[s] = branch[s] & (provider[s] == 3'd0);

    // train the chooser where the two predictors disagree
    assign chooser_train[s] = branch[s] & (tage_pred[s] != perc_pred[s]);
    assign chooser_feature3[s] = provider[s] != 3'd0;
  end

  // set useful when the provider was right
  assign tag_useful = ~(tage_pred ^ taken);

  // take g and the features f1 and f2 from the metadata
  assign chooser_positive = ~(perc_pred ^ taken);
  assign chooser_feature1 = tage_strong;
  assign chooser_feature2 = ~perc_weak;

  for (genvar k = 0; k < PARTITIONS; k++) begin : g_table
    logic [SLOTS-1:0] alloc_request;
    logic [2:0]       lowest_slot;

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot

      // move the provider's counter and useful bit
      assign tag_count[k][s] = branch[s] & (provider[s] == 3'(k + 1));
      assign tag_useful_enable[k][s] = tag_count[k][s] & (tage_pred[s] != alt_pred[s]);

      // request an entry above a wrong provider
      assign alloc_request[s] = branch[s] & (tage_pred[s] != taken[s]) & (provider[s] == 3'(k));
    end

    // keep the lowest requesting slot
    always_comb begin
      lowest_slot = 3'd0;
      for (int s = SLOTS - 1; s >= 0; s--) begin
        if (alloc_request[s])
          lowest_slot = 3'(s);
      end
    end

    assign alloc[k] = |alloc_request;
    assign alloc_slot[k] = lowest_slot;

    // issue a command to each buffer whose tables the update touches
    assign part_valid[k] = update_valid & ((|weight_train) | (|tag_count[k]) | alloc[k]);
  end

  assign bimodal_valid = update_valid & (|bimodal_count);
  assign chooser_valid = update_valid & (|chooser_train);

endmodule
