// Learner node unit
module wpe_learn_node (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               inc_valid,
  input  logic [7:0]         inc_addr,
  input  logic               busy,
  input  logic [7:0]         hist_addr,
  input  logic               clear_write,
  input  logic               sweep_read,
  input  logic               sweep_second,
  input  logic               term_valid,
  input  logic               term_right,
  input  logic               term_class,
  input  logic [3:0]         term_index,
  input  logic [3:0]         prop,
  input  logic signed [23:0] current,
  output logic signed [23:0] threshold,
  output logic               idle
);

  localparam logic [1:0] OP_INC   = 2'd0;
  localparam logic [1:0] OP_TOTAL = 2'd1;
  localparam logic [1:0] OP_LEFT  = 2'd2;

  typedef struct packed {
    logic negate;
    logic head;
    logic last;
  } term_flags_t;

  // round(32 * log2(1 + m / 32))
  localparam logic [4:0] LOGT [32] = '{
    5'd0,  5'd1,  5'd3,  5'd4,  5'd5,  5'd7,  5'd8,  5'd9,
    5'd10, 5'd11, 5'd13, 5'd14, 5'd15, 5'd16, 5'd17, 5'd18,
    5'd19, 5'd20, 5'd21, 5'd22, 5'd22, 5'd23, 5'd24, 5'd25,
    5'd26, 5'd27, 5'd27, 5'd28, 5'd29, 5'd30, 5'd31, 5'd31
  };

  function automatic logic [5:0] floor_log2(input logic [39:0] value);
    floor_log2 = 6'd0;
    for (int i = 1; i < 40; i++) begin
      if (value[i]) begin
        floor_log2 = 6'(i);
      end
    end
  endfunction

  logic        read;
  logic [7:0]  read_addr;
  logic [1:0]  read_op;
  logic [31:0] rdata;
  logic        write;
  logic [7:0]  write_addr;
  logic [31:0] wdata;

  logic        s1_valid;
  logic        s2_valid;
  logic [1:0]  s1_op;
  logic [1:0]  s2_op;
  logic        s1_writes;
  logic        s2_writes;
  logic [7:0]  s1_addr;
  logic [7:0]  s2_addr;
  logic        s1_near;
  logic        s1_far;
  logic        s2_near;
  logic        s2_far;
  logic        s2_first_bin;
  logic        s2_first_word;
  logic [31:0] written_last;
  logic [31:0] written_before;
  logic [31:0] count;
  logic [31:0] bumped;
  logic        track_clk;
  logic        pass_clk;

  // Read on port A, write on port B
  assign read      = inc_valid || sweep_read;
  assign read_addr = sweep_read ? hist_addr : inc_addr;
  assign read_op   = !sweep_read ? OP_INC : (sweep_second ? OP_LEFT : OP_TOTAL);

  wpe_sram_2p u_hist (
    .clk        (clk),
    .read       (read),
    .read_addr  (read_addr),
    .rdata      (rdata),
    .write      (write),
    .write_addr (write_addr),
    .wdata      (wdata)
  );

  // Track each read to its data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s1_op    <= OP_INC;
      s2_op    <= OP_INC;
    end else begin
      s1_valid <= read;
      s2_valid <= s1_valid;
      s1_op    <= read_op;
      s2_op    <= s1_op;
    end
  end

  assign s1_writes = s1_valid && s1_op != OP_TOTAL;
  assign s2_writes = s2_valid && s2_op != OP_TOTAL;
  assign idle      = !s1_valid && !s2_valid;

  wpe_clock_gate u_track_gate (
    .clk     (clk),
    .enable  (read || s1_valid || s2_valid),
    .scan_en (scan_en),
    .gclk    (track_clk)
  );

  // Flag repeats of a word still being written
  always_ff @(posedge track_clk) begin
    s1_addr        <= read_addr;
    s1_near        <= s1_writes && s1_addr == read_addr;
    s1_far         <= s2_writes && s2_addr == read_addr;
    s2_addr        <= s1_addr;
    s2_near        <= s1_near;
    s2_far         <= s1_far;
    s2_first_bin   <= s1_addr[7:4] == 4'd0;
    s2_first_word  <= s1_addr == 8'd0;
    written_last   <= wdata;
    written_before <= written_last;
  end

  // Forward the newer of two pending writes over the read data
  always_comb begin
    if (s2_near) begin
      count = written_last;
    end else if (s2_far) begin
      count = written_before;
    end else begin
      count = rdata;
    end
  end

  assign bumped = &count ? count : count + 32'd1;

  // Write back increments and second-pass clears
  assign write      = clear_write || s2_writes;
  assign write_addr = clear_write ? hist_addr : s2_addr;
  assign wdata      = (s2_valid && s2_op == OP_INC) ? bumped : 32'd0;

  logic        total_load;
  logic        left_load;
  logic        total_shift;
  logic        left_shift;
  logic [35:0] total_in;
  logic [35:0] left_in;
  logic [35:0] totals [16];
  logic [35:0] lefts [16];
  logic [39:0] total_sum;
  logic [39:0] left_sum;
  logic        total_clk;
  logic        left_clk;

  assign total_load = s2_valid && s2_op == OP_TOTAL;
  assign left_load  = s2_valid && s2_op == OP_LEFT;

  // Rotate each class bank by one place on every access
  // Sweeps and terms both visit the classes in order and in groups of sixteen, so the class in use
  // is always at the head and no read multiplexer is needed.
  assign total_shift = total_load || (term_valid && term_class && term_right);
  assign left_shift  = left_load || (term_valid && term_class);
  assign total_in    = total_load ? (s2_first_bin ? 36'd0 : totals[0]) + {4'd0, count} : totals[0];
  assign left_in     = left_load ? (s2_first_bin ? 36'd0 : lefts[0]) + {4'd0, count} : lefts[0];

  wpe_clock_gate u_total_gate (
    .clk     (clk),
    .enable  (total_shift),
    .scan_en (scan_en),
    .gclk    (total_clk)
  );

  wpe_clock_gate u_left_gate (
    .clk     (clk),
    .enable  (left_shift),
    .scan_en (scan_en),
    .gclk    (left_clk)
  );

  always_ff @(posedge total_clk) begin
    for (int c = 0; c < 15; c++) begin
      totals[c] <= totals[c + 1];
    end
    totals[15] <= total_in;
  end

  always_ff @(posedge left_clk) begin
    for (int c = 0; c < 15; c++) begin
      lefts[c] <= lefts[c + 1];
    end
    lefts[15] <= left_in;
  end

  wpe_clock_gate u_pass_gate (
    .clk     (clk),
    .enable  (busy),
    .scan_en (scan_en),
    .gclk    (pass_clk)
  );

  // Sum the words of every class
  always_ff @(posedge pass_clk) begin
    if (total_load) begin
      total_sum <= (s2_first_word ? 40'd0 : total_sum) + {8'd0, count};
    end
    if (left_load) begin
      left_sum <= (s2_first_word ? 40'd0 : left_sum) + {8'd0, count};
    end
  end

  logic        e1_valid;
  logic        e2_valid;
  logic        e3_valid;
  logic        e4_valid;
  logic        e5_valid;
  logic        e6_valid;
  logic        finished;
  logic [39:0] e1_left;
  logic [39:0] e1_total;
  logic        e1_right;
  term_flags_t e1_flags;
  logic [39:0] e2_value;
  term_flags_t e2_flags;
  logic [39:0] e3_value;
  logic [5:0]  e3_exponent;
  term_flags_t e3_flags;
  logic [4:0]  e3_fraction;
  logic [39:0] e4_value;
  logic [10:0] e4_log;
  term_flags_t e4_flags;
  logic [45:0] e5_low;
  logic [44:0] e5_high;
  term_flags_t e5_flags;
  logic [47:0] e6_term;
  term_flags_t e6_flags;
  logic signed [47:0] cost;
  logic signed [47:0] best_cost;
  logic [3:0]  best_split;
  logic [3:0]  split;

  // Advance the term valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e1_valid <= 1'b0;
      e2_valid <= 1'b0;
      e3_valid <= 1'b0;
      e4_valid <= 1'b0;
      e5_valid <= 1'b0;
      e6_valid <= 1'b0;
      finished <= 1'b0;
    end else begin
      e1_valid <= term_valid;
      e2_valid <= e1_valid;
      e3_valid <= e2_valid;
      e4_valid <= e3_valid;
      e5_valid <= e4_valid;
      e6_valid <= e5_valid;
      finished <= e6_valid && e6_flags.last;
    end
  end

  // Pick the operand
  always_ff @(posedge pass_clk) begin
    e1_left  <= term_class ? {4'd0, lefts[0]} : left_sum;
    e1_total <= term_class ? {4'd0, totals[0]} : total_sum;
    e1_right <= term_right;
    e1_flags.negate <= term_class;
    e1_flags.head   <= !term_right && !term_class;
    e1_flags.last   <= term_right && term_class && term_index == 4'd15;
  end

  // Form the right-hand count
  always_ff @(posedge pass_clk) begin
    e2_value <= e1_right ? e1_total - e1_left : e1_left;
    e2_flags <= e1_flags;
  end

  // Find the exponent
  always_ff @(posedge pass_clk) begin
    e3_value    <= e2_value;
    e3_exponent <= floor_log2(e2_value);
    e3_flags    <= e2_flags;
  end

  // Look up the fraction
  // A zero count needs no special case, as its product is zero whatever its logarithm.
  assign e3_fraction = 5'({e3_value, 5'd0} >> e3_exponent);

  always_ff @(posedge pass_clk) begin
    e4_value <= e3_value;
    e4_log   <= {e3_exponent[5:0], LOGT[e3_fraction]};
    e4_flags <= e3_flags;
  end

  // Multiply by the two halves of the logarithm
  always_ff @(posedge pass_clk) begin
    e5_low   <= 46'(e4_value) * 46'(e4_log[5:0]);
    e5_high  <= 45'(e4_value) * 45'(e4_log[10:6]);
    e5_flags <= e4_flags;
  end

  // Add the halves
  always_ff @(posedge pass_clk) begin
    e6_term  <= 48'(e5_low) + (48'(e5_high) << 6);
    e6_flags <= e5_flags;
  end

  // Accumulate the cost of one split
  always_ff @(posedge pass_clk) begin
    if (e6_valid) begin
      cost <= (e6_flags.head ? 48'sd0 : cost) + (e6_flags.negate ? -e6_term : e6_term);
    end
  end

  // Keep the lowest cost and the first split of a tie
  always_ff @(posedge pass_clk) begin
    if (sweep_read && !sweep_second && hist_addr == 8'd0) begin
      split <= 4'd0;
    end else if (finished) begin
      split <= split + 4'd1;
    end
    if (finished && (split == 4'd0 || cost < best_cost)) begin
      best_cost  <= cost;
      best_split <= split;
    end
  end

  // Map the split to its bound
  logic signed [23:0] best_bound;

  wpe_learn_bound u_bound (
    .prop  (prop),
    .index (best_split),
    .bound (best_bound)
  );

  assign threshold = total_sum == 40'd0 ? current : best_bound;

endmodule
