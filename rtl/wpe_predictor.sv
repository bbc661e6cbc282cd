// Weighted predictor datapath
module wpe_predictor (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic [13:0]        n,
  input  logic [13:0]        w,
  input  logic [13:0]        ne,
  input  logic [13:0]        nw,
  input  logic [13:0]        sample,
  input  logic signed [21:0] te_w,
  input  logic signed [21:0] te_n,
  input  logic signed [21:0] te_nw,
  input  logic signed [21:0] te_ne,
  input  logic [18:0]        err_sum0,
  input  logic [18:0]        err_sum1,
  input  logic [18:0]        err_sum2,
  input  logic [18:0]        err_sum3,
  output logic               out_valid,
  output logic signed [21:0] residual,
  output logic signed [21:0] te_new,
  output logic [16:0]        se_new0,
  output logic [16:0]        se_new1,
  output logic [16:0]        se_new2,
  output logic [16:0]        se_new3
);

  // Sub-predictions span -3145726 to 3276792, and the weighted sum stays
  // below 31 times the largest of them.
  localparam int PRED_BITS = 23;
  localparam int WEIGHT_BITS = 28;
  localparam int WEIGHT_SUM_BITS = 30;
  localparam int SUM_BITS = 28;
  localparam int RECIP_BITS = 21;
  localparam int RECIP_PART_BITS = 7;
  localparam int PRODUCT_BITS = SUM_BITS + RECIP_BITS;
  localparam int RESULT_BITS = PRODUCT_BITS - 24;

  typedef logic [24:0] div_table_t [64];
  typedef logic [WEIGHT_BITS-1:0] weight_table_t [64];

  // Reciprocal table, floor(2^24 / (k + 1))
  localparam div_table_t DIV_LOOKUP = '{
    25'd16777216, 25'd8388608, 25'd5592405, 25'd4194304, 25'd3355443, 25'd2796202,
    25'd2396745, 25'd2097152, 25'd1864135, 25'd1677721, 25'd1525201, 25'd1398101,
    25'd1290555, 25'd1198372, 25'd1118481, 25'd1048576, 25'd986895, 25'd932067,
    25'd883011, 25'd838860, 25'd798915, 25'd762600, 25'd729444, 25'd699050,
    25'd671088, 25'd645277, 25'd621378, 25'd599186, 25'd578524, 25'd559240,
    25'd541200, 25'd524288, 25'd508400, 25'd493447, 25'd479349, 25'd466033,
    25'd453438, 25'd441505, 25'd430185, 25'd419430, 25'd409200, 25'd399457,
    25'd390167, 25'd381300, 25'd372827, 25'd364722, 25'd356962, 25'd349525,
    25'd342392, 25'd335544, 25'd328965, 25'd322638, 25'd316551, 25'd310689,
    25'd305040, 25'd299593, 25'd294337, 25'd289262, 25'd284359, 25'd279620,
    25'd275036, 25'd270600, 25'd266305, 25'd262144
  };

  // Fold the maximum weights into the table so stage 3 reads the product
  // from a ROM instead of building a multiplier behind it.
  function automatic weight_table_t scale_lookup(input int max_weight);
    weight_table_t table_out;
    for (int k = 0; k < 64; k++) begin
      table_out[k] = WEIGHT_BITS'(max_weight * DIV_LOOKUP[k]);
    end
    return table_out;
  endfunction

  localparam weight_table_t WEIGHT_LOOKUP_13 = scale_lookup(13);
  localparam weight_table_t WEIGHT_LOOKUP_12 = scale_lookup(12);

  // Pipeline valid bits
  logic [9:2] valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[8:2], in_valid};
    end
  end

  assign out_valid = valid_q[9];

  // Bank clock gates
  logic [9:2] stage_enable;
  logic [9:2] gclk;

  assign stage_enable = {valid_q[8:2], in_valid};

  for (genvar s = 2; s <= 9; s++) begin : g_gate
    wpe_clock_gate u_gate (
      .clk     (clk),
      .enable  (stage_enable[s]),
      .scan_en (scan_en),
      .gclk    (gclk[s])
    );
  end

  // Stage 2

  logic [18:0]             err_sum [4];
  logic [3:0]              err_shift [4];
  logic [5:0]              err_index [4];
  logic signed [23:0]      te_sum [1:3];
  logic signed [21:0]      sign_mix;
  logic                    keep_pred;
  logic [13:0]             bound_low;
  logic [13:0]             bound_high;

  // Gather the error sums
  assign err_sum[0] = err_sum0;
  assign err_sum[1] = err_sum1;
  assign err_sum[2] = err_sum2;
  assign err_sum[3] = err_sum3;

  // Find the weight shift of each error sum. FloorLog2(e + 1) reaches k
  // exactly when e >= 2^k - 1, so constant compares replace the increment.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      err_shift[i] = '0;
      for (int k = 6; k < 20; k++) begin
        if (err_sum[i] >= 19'((1 << k) - 1)) begin
          err_shift[i] = 4'(k - 5);
        end
      end
      err_index[i] = 6'(err_sum[i] >> err_shift[i]);
    end
  end

  // Sum the true errors of each sub-predictor
  assign te_sum[1] = 24'(te_w) + 24'(te_n) + 24'(te_ne);
  assign te_sum[2] = 24'(te_w) + 24'(te_n) + 24'(te_nw);
  assign te_sum[3] = 24'(te_nw) + 24'(te_n) + 24'(te_ne);

  // Skip the clamp when the three true errors share a sign and differ
  assign sign_mix = (te_n ^ te_w) | (te_n ^ te_nw);
  assign keep_pred = !sign_mix[21] && (sign_mix != '0);

  // Order the clamp neighbours
  always_comb begin
    bound_low = w;
    bound_high = w;
    if (ne < bound_low) begin
      bound_low = ne;
    end
    if (ne > bound_high) begin
      bound_high = ne;
    end
    if (n < bound_low) begin
      bound_low = n;
    end
    if (n > bound_high) begin
      bound_high = n;
    end
  end

  logic [5:0]                s2_err_index_q [4];
  logic [3:0]                s2_err_shift_q [4];
  logic signed [23:0]        s2_te_sum_q [1:3];
  logic [13:0]               s2_n_q;
  logic [13:0]               s2_w_q;
  logic [13:0]               s2_ne_q;
  logic [13:0]               s2_sample_q;
  logic                      s2_keep_pred_q;
  logic [13:0]               s2_bound_low_q;
  logic [13:0]               s2_bound_high_q;

  // Load the stage-2 bank
  always_ff @(posedge gclk[2]) begin
    s2_err_index_q <= err_index;
    s2_err_shift_q <= err_shift;
    s2_te_sum_q <= te_sum;
    s2_n_q <= n;
    s2_w_q <= w;
    s2_ne_q <= ne;
    s2_sample_q <= sample;
    s2_keep_pred_q <= keep_pred;
    s2_bound_low_q <= bound_low;
    s2_bound_high_q <= bound_high;
  end

  // Stage 3

  logic [WEIGHT_BITS-1:0]      partial_weight [4];
  logic signed [PRED_BITS-1:0] sub_pred [4];
  logic signed [PRED_BITS-1:0] scaled_n;
  logic signed [PRED_BITS-1:0] scaled_w;
  logic signed [PRED_BITS-1:0] scaled_ne;
  logic signed [27:0]          folded_n;
  logic signed [27:0]          folded_w;
  logic signed [27:0]          te_wide_1;
  logic signed [27:0]          te_wide_2;
  logic signed [27:0]          te_wide_3;
  logic signed [27:0]          folded [1:3];

  // Look up and shift each weight. The offset of 4 is added in stage 4,
  // beside the weight sum, to keep its carry chain out of this stage.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [WEIGHT_BITS-1:0] product;
      product = i == 0 ? WEIGHT_LOOKUP_13[s2_err_index_q[i]] : WEIGHT_LOOKUP_12[s2_err_index_q[i]];
      partial_weight[i] = product >> s2_err_shift_q[i];
    end
  end

  // Form the sub-predictions
  assign scaled_n = PRED_BITS'({s2_n_q, 3'b000});
  assign scaled_w = PRED_BITS'({s2_w_q, 3'b000});
  assign scaled_ne = PRED_BITS'({s2_ne_q, 3'b000});
  assign sub_pred[0] = scaled_w + scaled_ne - scaled_n;

  // Apply the true-error products. X - (P >>> 5) equals (32 X - P + 31) >>> 5,
  // so the shift moves behind the sum and each sub-prediction needs one adder.
  assign folded_n = 28'({s2_n_q, 8'd0}) + 28'sd31;
  assign folded_w = 28'({s2_w_q, 8'd0}) + 28'sd31;
  assign te_wide_1 = 28'(s2_te_sum_q[1]);
  assign te_wide_2 = 28'(s2_te_sum_q[2]);
  assign te_wide_3 = 28'(s2_te_sum_q[3]);
  assign folded[1] = folded_n - (te_wide_1 <<< 4);
  assign folded[2] = folded_w - (te_wide_2 <<< 3) - (te_wide_2 <<< 1);
  assign folded[3] = folded_n - (te_wide_3 <<< 3) + te_wide_3;
  assign sub_pred[1] = PRED_BITS'(folded[1] >>> 5);
  assign sub_pred[2] = PRED_BITS'(folded[2] >>> 5);
  assign sub_pred[3] = PRED_BITS'(folded[3] >>> 5);

  logic [WEIGHT_BITS-1:0]      s3_partial_weight_q [4];
  logic signed [PRED_BITS-1:0] s3_sub_pred_q [4];
  logic [13:0]                 s3_sample_q;
  logic                        s3_keep_pred_q;
  logic [13:0]                 s3_bound_low_q;
  logic [13:0]                 s3_bound_high_q;

  // Load the stage-3 bank
  always_ff @(posedge gclk[3]) begin
    s3_partial_weight_q <= partial_weight;
    s3_sub_pred_q <= sub_pred;
    s3_sample_q <= s2_sample_q;
    s3_keep_pred_q <= s2_keep_pred_q;
    s3_bound_low_q <= s2_bound_low_q;
    s3_bound_high_q <= s2_bound_high_q;
  end

  // Stage 4

  logic [WEIGHT_BITS-1:0]     weight [4];
  logic [WEIGHT_SUM_BITS-1:0] weight_sum;
  logic [WEIGHT_SUM_BITS-1:0] leading_one;
  logic [4:0]                 short_weight [4];

  // Add the weight offsets
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      weight[i] = s3_partial_weight_q[i] + WEIGHT_BITS'(4);
    end
  end

  assign weight_sum = WEIGHT_SUM_BITS'(s3_partial_weight_q[0]) + WEIGHT_SUM_BITS'(s3_partial_weight_q[1])
                    + WEIGHT_SUM_BITS'(s3_partial_weight_q[2]) + WEIGHT_SUM_BITS'(s3_partial_weight_q[3])
                    + WEIGHT_SUM_BITS'(16);

  // Mark the leading one of the weight sum
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int k = WEIGHT_SUM_BITS - 1; k >= 0; k--) begin
      leading_one[k] = weight_sum[k] && !seen;
      seen = seen || weight_sum[k];
    end
  end

  // Take bits L down to L - 4 of each weight, with L the leading one of the
  // sum. The sum is at least 16 and no weight reaches 2^(L + 1), so no bit
  // above L is lost.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      short_weight[i] = '0;
      for (int k = 4; k < WEIGHT_SUM_BITS; k++) begin
        for (int j = 0; j < 5; j++) begin
          if (k - 4 + j < WEIGHT_BITS) begin
            short_weight[i][j] = short_weight[i][j] | (leading_one[k] & weight[i][k - 4 + j]);
          end
        end
      end
    end
  end

  logic [4:0]                  s4_weight_q [4];
  logic signed [PRED_BITS-1:0] s4_sub_pred_q [4];
  logic [13:0]                 s4_sample_q;
  logic                        s4_keep_pred_q;
  logic [13:0]                 s4_bound_low_q;
  logic [13:0]                 s4_bound_high_q;

  // Load the stage-4 bank
  always_ff @(posedge gclk[4]) begin
    s4_weight_q <= short_weight;
    s4_sub_pred_q <= s3_sub_pred_q;
    s4_sample_q <= s3_sample_q;
    s4_keep_pred_q <= s3_keep_pred_q;
    s4_bound_low_q <= s3_bound_low_q;
    s4_bound_high_q <= s3_bound_high_q;
  end

  // Stage 5

  logic signed [SUM_BITS-1:0]  weighted [4];
  logic [4:0]                  short_sum;
  logic [16:0]                 sub_error [4];
  logic signed [PRED_BITS:0]   scaled_sample;

  // Multiply each sub-prediction by its weight
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      weighted[i] = s4_sub_pred_q[i] * signed'({1'b0, s4_weight_q[i]});
    end
  end

  // Add the short weights, which stay below 32
  assign short_sum = s4_weight_q[0] + s4_weight_q[1] + s4_weight_q[2] + s4_weight_q[3];

  // Form the sub-errors here rather than in stage 9. They depend only on the
  // sub-predictions, and carrying those further would cost 96 more flops.
  assign scaled_sample = signed'((PRED_BITS + 1)'({s4_sample_q, 3'b000}));

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic signed [PRED_BITS:0] difference;
      logic [PRED_BITS:0]        magnitude;
      difference = s4_sub_pred_q[i] - scaled_sample;
      magnitude = difference < 0 ? -difference : difference;
      sub_error[i] = 17'((magnitude + (PRED_BITS + 1)'(3)) >> 3);
    end
  end

  logic signed [SUM_BITS-1:0]  s5_weighted_q [4];
  logic [4:0]                  s5_short_sum_q;
  logic [16:0]                 s5_sub_error_q [4];
  logic [13:0]                 s5_sample_q;
  logic                        s5_keep_pred_q;
  logic [13:0]                 s5_bound_low_q;
  logic [13:0]                 s5_bound_high_q;

  // Load the stage-5 bank
  always_ff @(posedge gclk[5]) begin
    s5_weighted_q <= weighted;
    s5_short_sum_q <= short_sum;
    s5_sub_error_q <= sub_error;
    s5_sample_q <= s4_sample_q;
    s5_keep_pred_q <= s4_keep_pred_q;
    s5_bound_low_q <= s4_bound_low_q;
    s5_bound_high_q <= s4_bound_high_q;
  end

  // Stage 6

  logic signed [SUM_BITS-1:0] weighted_sum;
  logic [RECIP_BITS-1:0]      reciprocal;

  // Add the products and the rounding term
  assign weighted_sum = s5_weighted_q[0] + s5_weighted_q[1] + s5_weighted_q[2] + s5_weighted_q[3]
                      + signed'(SUM_BITS'(s5_short_sum_q >> 1)) - SUM_BITS'(1);

  // Keep 21 bits of the reciprocal. The short weight sum is at least 13,
  // because each of the four weights loses less than one in the shift, so
  // the wider entries at the head of the table are never read.
  assign reciprocal = RECIP_BITS'(DIV_LOOKUP[6'(s5_short_sum_q) - 6'd1]);

  logic signed [SUM_BITS-1:0] s6_sum_q;
  logic [RECIP_BITS-1:0]      s6_reciprocal_q;
  logic [16:0]                s6_sub_error_q [4];
  logic [13:0]                s6_sample_q;
  logic                       s6_keep_pred_q;
  logic [13:0]                s6_bound_low_q;
  logic [13:0]                s6_bound_high_q;

  // Load the stage-6 bank
  always_ff @(posedge gclk[6]) begin
    s6_sum_q <= weighted_sum;
    s6_reciprocal_q <= reciprocal;
    s6_sub_error_q <= s5_sub_error_q;
    s6_sample_q <= s5_sample_q;
    s6_keep_pred_q <= s5_keep_pred_q;
    s6_bound_low_q <= s5_bound_low_q;
    s6_bound_high_q <= s5_bound_high_q;
  end

  // Stage 7

  localparam int PARTIAL_BITS = SUM_BITS + RECIP_PART_BITS + 1;

  logic signed [PARTIAL_BITS-1:0] partial [3];

  // Multiply by each seven-bit part of the reciprocal. Three parts keep the
  // carry-save trees of this stage shallow, and stage 8 adds them.
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      partial[k] = s6_sum_q * signed'({1'b0, s6_reciprocal_q[k * RECIP_PART_BITS +: RECIP_PART_BITS]});
    end
  end

  logic signed [PARTIAL_BITS-1:0] s7_partial_q [3];
  logic [16:0]                    s7_sub_error_q [4];
  logic [13:0]                    s7_sample_q;
  logic                           s7_keep_pred_q;
  logic [13:0]                    s7_bound_low_q;
  logic [13:0]                    s7_bound_high_q;

  // Load the stage-7 bank
  always_ff @(posedge gclk[7]) begin
    s7_partial_q <= partial;
    s7_sub_error_q <= s6_sub_error_q;
    s7_sample_q <= s6_sample_q;
    s7_keep_pred_q <= s6_keep_pred_q;
    s7_bound_low_q <= s6_bound_low_q;
    s7_bound_high_q <= s6_bound_high_q;
  end

  // Stage 8

  logic signed [PRODUCT_BITS:0] product;

  // Join the partial products and drop the reciprocal scale
  assign product = ((PRODUCT_BITS + 1)'(s7_partial_q[2]) <<< (2 * RECIP_PART_BITS))
                 + ((PRODUCT_BITS + 1)'(s7_partial_q[1]) <<< RECIP_PART_BITS)
                 + (PRODUCT_BITS + 1)'(s7_partial_q[0]);

  logic signed [RESULT_BITS:0] s8_pred_q;
  logic [16:0]                 s8_sub_error_q [4];
  logic [13:0]                 s8_sample_q;
  logic                        s8_keep_pred_q;
  logic [13:0]                 s8_bound_low_q;
  logic [13:0]                 s8_bound_high_q;

  // Load the stage-8 bank
  always_ff @(posedge gclk[8]) begin
    s8_pred_q <= (RESULT_BITS + 1)'(product >>> 24);
    s8_sub_error_q <= s7_sub_error_q;
    s8_sample_q <= s7_sample_q;
    s8_keep_pred_q <= s7_keep_pred_q;
    s8_bound_low_q <= s7_bound_low_q;
    s8_bound_high_q <= s7_bound_high_q;
  end

  // Stage 9

  logic signed [RESULT_BITS:0] clamp_low;
  logic signed [RESULT_BITS:0] clamp_high;
  logic signed [RESULT_BITS:0] pred;
  logic signed [RESULT_BITS:0] prediction;
  logic signed [21:0]          residual_short;
  logic signed [21:0]          te_short;

  // Clamp to the neighbour range
  assign clamp_low = signed'((RESULT_BITS + 1)'({s8_bound_low_q, 3'b000}));
  assign clamp_high = signed'((RESULT_BITS + 1)'({s8_bound_high_q, 3'b000}));

  always_comb begin
    pred = s8_pred_q;
    if (!s8_keep_pred_q) begin
      if (s8_pred_q < clamp_low) begin
        pred = clamp_low;
      end else if (s8_pred_q > clamp_high) begin
        pred = clamp_high;
      end
    end
  end

  // Round and form the new errors
  assign prediction = (pred + (RESULT_BITS + 1)'(3)) >>> 3;
  assign residual_short = 22'(signed'((RESULT_BITS + 1)'(s8_sample_q)) - prediction);
  assign te_short = 22'(pred - signed'((RESULT_BITS + 1)'({s8_sample_q, 3'b000})));

  logic signed [21:0] s9_residual_q;
  logic signed [21:0] loop_err_te_q;
  logic [16:0]        loop_err_se0_q;
  logic [16:0]        loop_err_se1_q;
  logic [16:0]        loop_err_se2_q;
  logic [16:0]        loop_err_se3_q;

  // Load the stage-9 bank
  always_ff @(posedge gclk[9]) begin
    s9_residual_q <= residual_short;
    loop_err_te_q <= te_short;
    loop_err_se0_q <= s8_sub_error_q[0];
    loop_err_se1_q <= s8_sub_error_q[1];
    loop_err_se2_q <= s8_sub_error_q[2];
    loop_err_se3_q <= s8_sub_error_q[3];
  end

  assign residual = s9_residual_q;
  assign te_new = loop_err_te_q;
  assign se_new0 = loop_err_se0_q;
  assign se_new1 = loop_err_se1_q;
  assign se_new2 = loop_err_se2_q;
  assign se_new3 = loop_err_se3_q;

endmodule
