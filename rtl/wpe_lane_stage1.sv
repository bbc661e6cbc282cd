// Lane stage 1, neighbours and error sums
module wpe_lane_stage1 (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               issue,
  input  logic               x_first,
  input  logic               x_early,
  input  logic               x_last,
  input  logic               y_first,
  input  logic               y_early,
  input  logic [13:0]        sample,
  input  logic [103:0]       n_entry,
  input  logic [103:0]       ne_entry,
  input  logic [103:0]       nw_entry,
  input  logic [35:0]        w_head,
  input  logic [13:0]        ww_sample,
  input  logic [13:0]        nn_sample,
  output logic               loop_start_valid_q,
  output logic [13:0]        loop_start_n_q,
  output logic [13:0]        loop_start_w_q,
  output logic [13:0]        loop_start_ne_q,
  output logic [13:0]        loop_start_nw_q,
  output logic [13:0]        loop_start_sample_q,
  output logic signed [21:0] loop_start_te_w_q,
  output logic signed [21:0] loop_start_te_n_q,
  output logic signed [21:0] loop_start_te_nw_q,
  output logic signed [21:0] loop_start_te_ne_q,
  output logic [18:0]        loop_start_err_sum0_q,
  output logic [18:0]        loop_start_err_sum1_q,
  output logic [18:0]        loop_start_err_sum2_q,
  output logic [18:0]        loop_start_err_sum3_q,
  output logic [13:0]        nn_q,
  output logic [13:0]        ww_q,
  output logic [67:0]        loop_start_ne_errors_q
);

  logic [13:0] w;
  logic [13:0] n;
  logic [13:0] nw;
  logic [13:0] ne;
  logic [13:0] nn;
  logic [13:0] ww;
  logic [21:0] te_w;
  logic [21:0] te_n;
  logic [21:0] te_nw;
  logic [21:0] te_ne;
  logic [67:0] errors_n;
  logic [67:0] errors_ne;
  logic [67:0] errors_nw;
  logic [18:0] err_sum [4];
  logic        gclk;

  // Substitute samples at the edges
  assign w = x_first ? (y_first ? 14'd0 : n_entry[13:0]) : w_head[13:0];
  assign n = y_first ? w : n_entry[13:0];
  assign nw = (x_first || y_first) ? w : nw_entry[13:0];
  assign ne = (x_last || y_first) ? n : ne_entry[13:0];
  assign nn = y_early ? n : nn_sample;
  assign ww = x_early ? w : ww_sample;

  // Take true errors from the zero row above row 0 and clamp NE and NW to the row
  assign te_w = x_first ? 22'd0 : w_head[35:14];
  assign te_n = y_first ? 22'd0 : n_entry[35:14];
  assign te_nw = x_first ? te_n : (y_first ? 22'd0 : nw_entry[35:14]);
  assign te_ne = x_last ? te_n : (y_first ? 22'd0 : ne_entry[35:14]);

  // Row 0 reads the zero row in the band window. Only entries that row 0 has
  // already accumulated into are live, so entry 0 and the NE entry read as zero.
  assign errors_n = (y_first && x_first) ? 68'd0 : n_entry[103:36];
  assign errors_ne = x_last ? errors_n : (y_first ? 68'd0 : ne_entry[103:36]);
  assign errors_nw = x_first ? errors_n : ((y_first && x_early) ? 68'd0 : nw_entry[103:36]);

  // Sum the sub-errors of N, NE and NW
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      err_sum[i] = {2'd0, errors_n[17*i +: 17]} + {2'd0, errors_ne[17*i +: 17]}
                 + {2'd0, errors_nw[17*i +: 17]};
    end
  end

  // Valid bit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_start_valid_q <= 1'b0;
    end else begin
      loop_start_valid_q <= issue;
    end
  end

  wpe_clock_gate u_gate (
    .clk     (clk),
    .enable  (issue),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Stage-2 inputs
  always_ff @(posedge gclk) begin
    loop_start_n_q <= n;
    loop_start_w_q <= w;
    loop_start_ne_q <= ne;
    loop_start_nw_q <= nw;
    loop_start_sample_q <= sample;
    loop_start_te_w_q <= te_w;
    loop_start_te_n_q <= te_n;
    loop_start_te_nw_q <= te_nw;
    loop_start_te_ne_q <= te_ne;
    loop_start_err_sum0_q <= err_sum[0];
    loop_start_err_sum1_q <= err_sum[1];
    loop_start_err_sum2_q <= err_sum[2];
    loop_start_err_sum3_q <= err_sum[3];
    nn_q <= nn;
    ww_q <= ww;
    loop_start_ne_errors_q <= ne_entry[103:36];
  end

endmodule
