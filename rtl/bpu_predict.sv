// Chooser and prediction registers

module bpu_predict
  import bpu_pkg::*;
(
  input  logic                            clk,
  input  logic                            core_reset,
  input  logic                            merge_valid,
  input  logic [SLOTS-1:0][TOTAL_BITS-1:0] merge_sum,
  input  logic [SLOTS-1:0][2:0]           merge_provider,
  input  logic [SLOTS-1:0][2:0]           merge_provider_counter,
  input  logic [SLOTS-1:0]                merge_alternate_hit,
  input  logic [SLOTS-1:0]                merge_alternate_taken,
  input  logic [SLOTS-1:0][1:0]           merge_bimodal,
  input  logic [CHOOSER_ROW_BITS-1:0]     chooser_read_data,
  input  logic [7:0]                      theta,
  input  logic [1:0]                      chooser_mode,
  output logic                            pred_valid,
  output logic [SLOTS-1:0]                pred_taken,
  output logic [META_BITS-1:0]            pred_meta
);

  localparam int CHOICE_BITS = WEIGHT_BITS + 2;

  logic signed [TOTAL_BITS:0] positive_theta;
  logic signed [TOTAL_BITS:0] negative_theta;
  logic [SLOTS-1:0]           taken;
  logic [META_BITS-1:0]       meta;

  // |S| <= theta is tested as -theta <= S <= theta, so no negation sits in front of the compare.
  assign positive_theta = $signed({{(TOTAL_BITS-7){1'b0}}, theta});
  assign negative_theta = -positive_theta;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic                          provider_tagged;
    logic                          tage_taken;
    logic                          tage_strong;
    logic                          alternate_taken;
    logic signed [TOTAL_BITS:0]    sum;
    logic                          perceptron_taken;
    logic                          perceptron_weak;
    logic signed [CHOICE_BITS-1:0] weight0;
    logic signed [CHOICE_BITS-1:0] weight1;
    logic signed [CHOICE_BITS-1:0] weight2;
    logic signed [CHOICE_BITS-1:0] weight3;
    logic signed [CHOICE_BITS-1:0] term1;
    logic signed [CHOICE_BITS-1:0] term3;
    logic [1:0]                    correction;
    logic signed [CHOICE_BITS-1:0] choice_plus;
    logic signed [CHOICE_BITS-1:0] choice_minus;
    logic                          perceptron_chosen;

    // derive the TAGE directions and confidence
    assign provider_tagged = merge_provider[s] != 3'd0;
    assign tage_taken = provider_tagged ? merge_provider_counter[s][2] : merge_bimodal[s][1];
    assign tage_strong = provider_tagged ? merge_provider_counter[s] == 3'd0 || merge_provider_counter[s] == 3'd7
                                         : merge_bimodal[s] == 2'd0 || merge_bimodal[s] == 2'd3;
    assign alternate_taken = merge_alternate_hit[s] ? merge_alternate_taken[s] : merge_bimodal[s][1];

    // compare the perceptron sum with theta
    assign sum = $signed({merge_sum[s][TOTAL_BITS-1], merge_sum[s]});
    assign perceptron_taken = !merge_sum[s][TOTAL_BITS-1];
    assign perceptron_weak = sum <= positive_theta && sum >= negative_theta;

    // form the chooser sum
    // A term of sign -1 is added as its complement plus one, so each sum is one multi-operand adder.
    // The f2 term depends on the theta compare, so both of its signs are summed in parallel and
    // the compare only selects the sign bit at the end.
    assign weight0 = CHOICE_BITS'($signed(chooser_read_data[32*s +: 8]));
    assign weight1 = CHOICE_BITS'($signed(chooser_read_data[32*s+8 +: 8]));
    assign weight2 = CHOICE_BITS'($signed(chooser_read_data[32*s+16 +: 8]));
    assign weight3 = CHOICE_BITS'($signed(chooser_read_data[32*s+24 +: 8]));
    assign term1 = tage_strong ? weight1 : ~weight1;
    assign term3 = provider_tagged ? weight3 : ~weight3;
    assign correction = 2'(!tage_strong) + 2'(!provider_tagged);
    assign choice_plus = weight0 + term1 + term3 + weight2 + CHOICE_BITS'(correction);
    assign choice_minus = weight0 + term1 + term3 + ~weight2 + CHOICE_BITS'(correction) + CHOICE_BITS'(1);
    assign perceptron_chosen = perceptron_weak ? !choice_minus[CHOICE_BITS-1] : !choice_plus[CHOICE_BITS-1];

    // select the direction
    always_comb begin
      case (chooser_mode)
        2'd1: taken[s] = tage_taken;
        2'd2: taken[s] = perceptron_taken;
        default: taken[s] = perceptron_chosen ? perceptron_taken : tage_taken;
      endcase
    end

    // build the metadata byte
    assign meta[8*s +: 8] = {tage_strong, perceptron_weak, perceptron_taken, alternate_taken, tage_taken,
                             merge_provider[s]};
  end

  // register the prediction
  always_ff @(posedge clk) begin
    if (core_reset) begin
      pred_valid <= 1'b0;
      pred_taken <= '0;
      pred_meta <= '0;
    end else begin
      pred_valid <= merge_valid;
      if (merge_valid) begin
        pred_taken <= taken;
        pred_meta <= meta;
      end
    end
  end

endmodule
