// Encoder lane
module wpe_lane #(
  parameter int LANE = 0,
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [127:0] beat_data,
  input  logic         beat_first,
  input  logic [15:0]  beat_header,
  input  logic [27:0]  tree_prop,
  input  logic [167:0] tree_thr,
  output logic         out_valid,
  input  logic         out_take,
  output logic [239:0] out_tokens,
  output logic [2:0]   out_count,
  output logic [15:0]  out_header,
  output logic         out_last,
  output logic         smp_valid,
  output logic [3:0]   smp_class,
  output logic [2:0]   smp_context,
  output logic [71:0]  smp_props,
  output logic         idle
);

  localparam int CARRY_STAGES = 7;

  // Sample position and group, carried to the output FIFO
  typedef struct packed {
    logic [6:0]  x;
    logic [6:0]  y;
    logic [13:0] index;
    logic [15:0] header;
    logic        last;
    logic [3:0]  slot;
    logic [2:0]  base;
  } tag_t;

  typedef struct packed {
    tag_t        tag;
    logic [13:0] sample;
    logic [67:0] ne_errors;
  } carry_t;

  typedef struct packed {
    carry_t      carry;
    logic [2:0]  context_id;
    logic [71:0] path_props;
    logic        offer;
  } late_t;

  typedef struct packed {
    tag_t        tag;
    logic [39:0] token_word;
    logic [3:0]  class_id;
    logic [71:0] path_props;
    logic        offer;
  } result_t;

  // The learner takes a sample when (j + g) mod LANES is zero. For 3 and 5
  // lanes the hex digits are summed first, which keeps the residue since
  // 16 mod 3 and 16 mod 5 are both 1.
  function automatic logic offered(input logic [13:0] index, input logic [11:0] group);
    logic [14:0] sum;
    logic [5:0]  digits;
    sum = {1'b0, index} + {3'd0, group};
    if ((LANES & (LANES - 1)) == 0) begin
      return (sum & 15'(LANES - 1)) == 15'd0;
    end
    digits = {2'd0, sum[3:0]} + {2'd0, sum[7:4]} + {2'd0, sum[11:8]} + {3'd0, sum[14:12]};
    return (digits % 6'(LANES)) == 6'd0;
  endfunction

  // Input FIFO
  logic        fifo_valid;
  logic [13:0] fifo_sample;
  logic [15:0] fifo_header;
  logic        fifo_first;
  logic        fifo_empty;
  logic        issue;

  wpe_lane_in_fifo u_in_fifo (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .beat_valid   (beat_valid),
    .beat_ready   (beat_ready),
    .beat_data    (beat_data),
    .beat_first   (beat_first),
    .beat_header  (beat_header),
    .pop          (issue),
    .sample_valid (fifo_valid),
    .sample       (fifo_sample),
    .header       (fifo_header),
    .first        (fifo_first),
    .empty        (fifo_empty)
  );

  // Issue scheduler
  logic        credit_ok;
  logic        credit_ok_last;
  logic [6:0]  issue_x;
  logic [6:0]  issue_y;
  logic [13:0] issue_index;
  logic        issue_last;
  logic [3:0]  issue_slot;
  logic [2:0]  issue_base;
  logic [9:0]  read_slot;
  logic [4:0]  read_base;
  logic        x_first;
  logic        x_early;
  logic        x_last;
  logic        y_first;
  logic        y_early;
  logic        load;
  logic [6:0]  load_entry;
  logic [4:0]  load_select;

  wpe_lane_schedule u_schedule (
    .clk            (clk),
    .rst_n          (rst_n),
    .sample_valid   (fifo_valid),
    .credit_ok      (credit_ok),
    .credit_ok_last (credit_ok_last),
    .issue          (issue),
    .x              (issue_x),
    .y              (issue_y),
    .index          (issue_index),
    .last           (issue_last),
    .slot           (issue_slot),
    .base           (issue_base),
    .slot_select    (read_slot),
    .base_select    (read_base),
    .x_first        (x_first),
    .x_early        (x_early),
    .x_last         (x_last),
    .y_first        (y_first),
    .y_early        (y_early),
    .load           (load),
    .load_entry     (load_entry),
    .load_select    (load_select)
  );

  // Register file
  logic [103:0] n_entry;
  logic [103:0] ne_entry;
  logic [103:0] nw_entry;
  logic [35:0]  w_head;
  logic [13:0]  ww_sample;
  logic [13:0]  nn_sample;
  logic         write_valid;
  logic [9:0]   write_slot;
  logic [4:0]   write_base;
  logic [35:0]  write_head;
  logic [67:0]  write_errors;
  logic         accumulate;
  logic [67:0]  accumulate_errors;
  logic [13:0]  row8_sample;
  logic         load_valid;
  logic [4:0]   load_position;
  logic [35:0]  load_head;
  logic [67:0]  load_errors;
  logic [13:0]  load_row8;

  wpe_lane_regfile u_regfile (
    .clk               (clk),
    .scan_en           (scan_en),
    .read_slot         (read_slot),
    .read_base         (read_base),
    .n_entry           (n_entry),
    .ne_entry          (ne_entry),
    .nw_entry          (nw_entry),
    .w_head            (w_head),
    .ww_sample         (ww_sample),
    .nn_sample         (nn_sample),
    .write_valid       (write_valid),
    .write_slot        (write_slot),
    .write_base        (write_base),
    .write_head        (write_head),
    .write_errors      (write_errors),
    .accumulate        (accumulate),
    .accumulate_errors (accumulate_errors),
    .row8_sample       (row8_sample),
    .load_valid        (load_valid),
    .load_select       (load_position),
    .load_head         (load_head),
    .load_errors       (load_errors),
    .load_row8         (load_row8)
  );

  // Stage 1
  logic        s2_valid;
  logic [13:0] s2_n;
  logic [13:0] s2_w;
  logic [13:0] s2_ne;
  logic [13:0] s2_nw;
  logic [13:0] s2_sample;
  logic [21:0] s2_te_w;
  logic [21:0] s2_te_n;
  logic [21:0] s2_te_nw;
  logic [21:0] s2_te_ne;
  logic [18:0] s2_err_sum0;
  logic [18:0] s2_err_sum1;
  logic [18:0] s2_err_sum2;
  logic [18:0] s2_err_sum3;
  logic [13:0] s2_nn;
  logic [13:0] s2_ww;
  logic [67:0] s2_ne_errors;
  tag_t        issue_tag;
  tag_t        s2_tag;

  wpe_lane_stage1 u_stage1 (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .issue                 (issue),
    .x_first               (x_first),
    .x_early               (x_early),
    .x_last                (x_last),
    .y_first               (y_first),
    .y_early               (y_early),
    .sample                (fifo_sample),
    .n_entry               (n_entry),
    .ne_entry              (ne_entry),
    .nw_entry              (nw_entry),
    .w_head                (w_head),
    .ww_sample             (ww_sample),
    .nn_sample             (nn_sample),
    .loop_start_valid_q    (s2_valid),
    .loop_start_n_q        (s2_n),
    .loop_start_w_q        (s2_w),
    .loop_start_ne_q       (s2_ne),
    .loop_start_nw_q       (s2_nw),
    .loop_start_sample_q   (s2_sample),
    .loop_start_te_w_q     (s2_te_w),
    .loop_start_te_n_q     (s2_te_n),
    .loop_start_te_nw_q    (s2_te_nw),
    .loop_start_te_ne_q    (s2_te_ne),
    .loop_start_err_sum0_q (s2_err_sum0),
    .loop_start_err_sum1_q (s2_err_sum1),
    .loop_start_err_sum2_q (s2_err_sum2),
    .loop_start_err_sum3_q (s2_err_sum3),
    .nn_q                  (s2_nn),
    .ww_q                  (s2_ww),
    .loop_start_ne_errors_q (s2_ne_errors)
  );

  assign issue_tag.x = issue_x;
  assign issue_tag.y = issue_y;
  assign issue_tag.index = issue_index;
  assign issue_tag.header = fifo_header;
  assign issue_tag.last = issue_last;
  assign issue_tag.slot = issue_slot;
  assign issue_tag.base = issue_base;

  wpe_lane_bank #(.WIDTH($bits(tag_t))) u_bank2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (issue),
    .in_data   (issue_tag),
    .out_valid (),
    .out_data  (s2_tag)
  );

  // Fetch the band-window entry two places ahead of slot 0
  logic fetch;

  assign fetch = issue && load;

  // Predictor, stages 2 to 9
  logic        s10_predicted;
  logic [21:0] s10_residual;
  logic [21:0] s10_te_new;
  logic [16:0] s10_se_new [4];

  wpe_predictor u_predictor (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (s2_valid),
    .n         (s2_n),
    .w         (s2_w),
    .ne        (s2_ne),
    .nw        (s2_nw),
    .sample    (s2_sample),
    .te_w      (s2_te_w),
    .te_n      (s2_te_n),
    .te_nw     (s2_te_nw),
    .te_ne     (s2_te_ne),
    .err_sum0  (s2_err_sum0),
    .err_sum1  (s2_err_sum1),
    .err_sum2  (s2_err_sum2),
    .err_sum3  (s2_err_sum3),
    .out_valid (s10_predicted),
    .residual  (s10_residual),
    .te_new    (s10_te_new),
    .se_new0   (s10_se_new[0]),
    .se_new1   (s10_se_new[1]),
    .se_new2   (s10_se_new[2]),
    .se_new3   (s10_se_new[3])
  );

  // Stage 2, properties
  logic [383:0] s3_props;
  carry_t       s2_carry;
  carry_t       s3_carry;
  logic         s3_valid;

  wpe_lane_props u_props (
    .clk     (clk),
    .scan_en (scan_en),
    .valid   (s2_valid),
    .channel (s2_tag.header[3:2]),
    .group   (s2_tag.header[15:4]),
    .x       (s2_tag.x),
    .y       (s2_tag.y),
    .slot    (s2_tag.slot),
    .n       (s2_n),
    .w       (s2_w),
    .ne      (s2_ne),
    .nw      (s2_nw),
    .nn      (s2_nn),
    .ww      (s2_ww),
    .te_w    (s2_te_w),
    .te_n    (s2_te_n),
    .te_nw   (s2_te_nw),
    .te_ne   (s2_te_ne),
    .props   (s3_props)
  );

  assign s2_carry.tag = s2_tag;
  assign s2_carry.sample = s2_sample;
  assign s2_carry.ne_errors = s2_ne_errors;

  wpe_lane_bank #(.WIDTH($bits(carry_t))) u_bank3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (s2_valid),
    .in_data   (s2_carry),
    .out_valid (s3_valid),
    .out_data  (s3_carry)
  );

  // Stage 3, context tree and learner choice
  late_t s3_late;
  late_t late_data [CARRY_STAGES+1];
  logic  late_valid [CARRY_STAGES+1];

  wpe_lane_context u_context (
    .props      (s3_props),
    .tree_prop  (tree_prop),
    .tree_thr   (tree_thr),
    .context_id (s3_late.context_id),
    .path_props (s3_late.path_props)
  );

  assign s3_late.carry = s3_carry;
  assign s3_late.offer = offered(s3_carry.tag.index, s3_carry.tag.header[15:4]);
  assign late_data[0] = s3_late;
  assign late_valid[0] = s3_valid;

  // Stages 4 to 10
  for (genvar k = 0; k < CARRY_STAGES; k++) begin : g_carry
    wpe_lane_bank #(.WIDTH($bits(late_t))) u_bank (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (late_valid[k]),
      .in_data   (late_data[k]),
      .out_valid (late_valid[k+1]),
      .out_data  (late_data[k+1])
    );
  end

  // Stage 10, register-file write
  late_t       s10;
  logic        s10_valid;
  logic [16:0] accumulated [4];

  assign s10 = late_data[CARRY_STAGES];
  assign s10_valid = late_valid[CARRY_STAGES];

  // The entry written here is read as W by the same slot one round later.
  // That read is at least ten issue slots, so ten cycles, after this
  // sample's stage 1, and this write lands at the end of the ninth cycle,
  // so W needs no bypass.
  assign write_valid = s10_valid;
  assign write_slot = 10'b1 << s10.carry.tag.slot;
  assign write_base = 5'b00001 << s10.carry.tag.base;
  assign write_head = {s10_te_new, s10.carry.sample};
  assign write_errors = {s10_se_new[3], s10_se_new[2], s10_se_new[1], s10_se_new[0]};

  // Add the new sub-errors into entry (x+1, y-1), which (x+1, y) reads as N
  // ten or more cycles after this sample's stage 1, so the sum needs no
  // bypass either. The old value was read as NE at stage 1 and carried here.
  // Nothing else writes that entry in between: its own write landed two
  // cycles before that read, and only this sample accumulates into it. Row 0
  // starts its zero-row entry afresh instead, and x = 127 has no such entry.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      accumulated[i] = s10_se_new[i];
      if (s10.carry.tag.y != 7'd0) begin
        accumulated[i] = accumulated[i] + s10.carry.ne_errors[17*i +: 17];
      end
    end
  end

  assign accumulate = s10_valid && (s10.carry.tag.x != 7'd127);
  assign accumulate_errors = {accumulated[3], accumulated[2], accumulated[1], accumulated[0]};

  // Row buffer
  logic rowbuf_fetching;
  logic rowbuf_busy;

  wpe_lane_rowbuf u_rowbuf (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .store        (s10_valid && (s10.carry.tag.slot == 4'd9)),
    .store_x      (s10.carry.tag.x),
    .store_entry  ({write_errors, write_head}),
    .store_row8   (row8_sample),
    .fetch        (fetch),
    .fetch_entry  (load_entry),
    .fetch_select (load_select),
    .load_valid   (load_valid),
    .load_select  (load_position),
    .load_head    (load_head),
    .load_errors  (load_errors),
    .load_row8    (load_row8),
    .fetching     (rowbuf_fetching),
    .busy         (rowbuf_busy)
  );

  // Stage 10, tokens
  result_t s10_result;
  result_t s11;
  logic    s11_valid;
  logic [7:0]  token;
  logic [4:0]  nbits;
  logic [23:0] bits;

  wpe_lane_token u_token (
    .residual (s10_residual),
    .token    (token),
    .nbits    (nbits),
    .bits     (bits),
    .class_id (s10_result.class_id)
  );

  assign s10_result.tag = s10.carry.tag;
  assign s10_result.token_word = {bits, nbits, s10.context_id, token};
  assign s10_result.path_props = s10.path_props;
  assign s10_result.offer = s10.offer;

  wpe_lane_bank #(.WIDTH($bits(result_t))) u_bank11 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (s10_valid),
    .in_data   (s10_result),
    .out_valid (s11_valid),
    .out_data  (s11)
  );

  // Learner offer
  assign smp_valid = s11_valid && s11.offer;
  assign smp_class = s11.class_id;
  assign smp_context = s11.token_word[10:8];
  assign smp_props = s11.path_props;

  // Output FIFO
  logic out_empty;

  wpe_lane_out_fifo u_out_fifo (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .issue          (issue),
    .issue_last     (issue_last),
    .credit_ok      (credit_ok),
    .credit_ok_last (credit_ok_last),
    .push           (s11_valid),
    .token_word     (s11.token_word),
    .header         (s11.tag.header[15:1]),
    .first          (s11.tag.index == 14'd0),
    .last           (s11.tag.last),
    .out_valid      (out_valid),
    .out_take       (out_take),
    .out_tokens     (out_tokens),
    .out_count      (out_count),
    .out_header     (out_header),
    .out_last       (out_last),
    .empty          (out_empty)
  );

  // Lane state
  logic pipe_busy;

  always_comb begin
    pipe_busy = s2_valid || s3_valid || s11_valid;
    for (int k = 0; k <= CARRY_STAGES; k++) begin
      pipe_busy = pipe_busy || late_valid[k];
    end
  end

  assign idle = fifo_empty && !pipe_busy && out_empty && !rowbuf_busy;

  // Check group alignment, predictor latency and band-window fetch time
  assert property (@(posedge clk) disable iff (!rst_n) issue |-> (fifo_first == (issue_index == 14'd0)));
  assert property (@(posedge clk) disable iff (!rst_n) s10_predicted == s10_valid);
  assert property (@(posedge clk) disable iff (!rst_n) (issue && issue_slot == 4'd0) |-> !rowbuf_fetching);

endmodule
