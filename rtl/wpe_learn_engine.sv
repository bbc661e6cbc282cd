// Learner threshold engine
module wpe_learn_engine (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               busy,
  input  logic [223:0]       rdata,
  input  logic [2:0]         node,
  input  logic [7:0]         hist_addr,
  input  logic               sweep_read,
  input  logic               sweep_second,
  input  logic               term_valid,
  input  logic               term_right,
  input  logic               term_class,
  input  logic               term_last,
  input  logic [3:0]         prop,
  input  logic signed [23:0] current,
  output logic signed [23:0] threshold
);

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

  logic       r1_valid;
  logic       r2_valid;
  logic       r3_valid;
  logic       pass_clk;
  logic       r1_second;
  logic       r2_second;
  logic       r3_second;
  logic       r1_first_bin;
  logic       r2_first_bin;
  logic       r3_first_bin;
  logic       r1_first_word;
  logic       r2_first_word;
  logic       r3_first_word;
  logic [2:0] r1_node;
  logic [2:0] r2_node;

  // Follow each sweep read to its data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
      r3_valid <= 1'b0;
    end else begin
      r1_valid <= sweep_read;
      r2_valid <= r1_valid;
      r3_valid <= r2_valid;
    end
  end

  wpe_clock_gate u_pass_gate (
    .clk     (clk),
    .enable  (busy),
    .scan_en (scan_en),
    .gclk    (pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    r1_second     <= sweep_second;
    r1_first_bin  <= hist_addr[7:4] == 4'd0;
    r1_first_word <= hist_addr == 8'd0;
    r1_node       <= node;
    r2_second     <= r1_second;
    r2_first_bin  <= r1_first_bin;
    r2_first_word <= r1_first_word;
    r2_node       <= r1_node;
    r3_second     <= r2_second;
    r3_first_bin  <= r2_first_bin;
    r3_first_word <= r2_first_word;
  end

  logic [31:0] selected;
  logic [31:0] count;
  logic        total_load;
  logic        left_load;

  // Take the word of the swept node
  // A sweep never reads a word again within two cycles of writing it, so the raw read data needs no
  // forwarding. It is registered here because the histograms lie far apart.
  always_comb begin
    selected = rdata[31:0];
    for (int n = 1; n < 7; n++) begin
      if (r2_node == 3'(n)) begin
        selected = rdata[32 * n +: 32];
      end
    end
  end

  always_ff @(posedge pass_clk) begin
    count <= selected;
  end

  assign total_load = r3_valid && !r3_second;
  assign left_load  = r3_valid && r3_second;

  logic [35:0] totals [16];
  logic [35:0] lefts [16];
  logic [35:0] class_sum;
  logic        total_shift;
  logic        left_shift;
  logic        total_clk;
  logic        left_clk;

  // Add the word to its class, totals in the first pass and lefts in the second
  assign class_sum = (r3_first_bin ? 36'd0 : (r3_second ? lefts[0] : totals[0])) + {4'd0, count};

  // Rotate each class bank by one place on every access
  // Sweeps and terms both visit the classes in order and in groups of sixteen, so the class in use
  // is always at the head and no read multiplexer is needed.
  assign total_shift = total_load || (term_valid && term_class && term_right);
  assign left_shift  = left_load || (term_valid && term_class);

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
    totals[15] <= total_load ? class_sum : totals[0];
  end

  always_ff @(posedge left_clk) begin
    for (int c = 0; c < 15; c++) begin
      lefts[c] <= lefts[c + 1];
    end
    lefts[15] <= left_load ? class_sum : lefts[0];
  end

  logic [39:0] total_sum;
  logic [39:0] left_sum;
  logic [39:0] word_sum;

  // Sum the words of every class
  assign word_sum = (r3_first_word ? 40'd0 : (r3_second ? left_sum : total_sum)) + {8'd0, count};

  always_ff @(posedge pass_clk) begin
    if (total_load) begin
      total_sum <= word_sum;
    end
    if (left_load) begin
      left_sum <= word_sum;
    end
  end

  logic               e1_valid;
  logic               e2_valid;
  logic               e3_valid;
  logic               finished;
  logic [39:0]        left_term;
  logic [39:0]        total_term;
  logic [39:0]        e1_value;
  logic               e1_negate;
  logic               e1_head;
  logic               e1_last;
  logic [5:0]         exponent;
  logic [4:0]         fraction;
  logic [39:0]        e2_value;
  logic [10:0]        e2_log;
  logic               e2_negate;
  logic               e2_head;
  logic               e2_last;
  logic [47:0]        e3_term;
  logic               e3_negate;
  logic               e3_head;
  logic               e3_last;
  logic signed [47:0] cost;

  // Advance the term valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e1_valid <= 1'b0;
      e2_valid <= 1'b0;
      e3_valid <= 1'b0;
      finished <= 1'b0;
    end else begin
      e1_valid <= term_valid;
      e2_valid <= e1_valid;
      e3_valid <= e2_valid;
      finished <= e3_valid && e3_last;
    end
  end

  // Form the left or right count of the term
  assign left_term  = term_class ? {4'd0, lefts[0]} : left_sum;
  assign total_term = term_class ? {4'd0, totals[0]} : total_sum;

  always_ff @(posedge pass_clk) begin
    e1_value  <= term_right ? total_term - left_term : left_term;
    e1_negate <= term_class;
    e1_head   <= !term_right && !term_class;
    e1_last   <= term_last;
  end

  // Take the logarithm
  // A zero count needs no special case, as its product is zero whatever its logarithm.
  assign exponent = floor_log2(e1_value);
  assign fraction = 5'({e1_value, 5'd0} >> exponent);

  always_ff @(posedge pass_clk) begin
    e2_value  <= e1_value;
    e2_log    <= {exponent, LOGT[fraction]};
    e2_negate <= e1_negate;
    e2_head   <= e1_head;
    e2_last   <= e1_last;
  end

  // Multiply, keeping the low 48 bits
  always_ff @(posedge pass_clk) begin
    e3_term   <= {8'd0, e2_value} * {37'd0, e2_log};
    e3_negate <= e2_negate;
    e3_head   <= e2_head;
    e3_last   <= e2_last;
  end

  // Accumulate the cost of one split, modulo 2^48
  always_ff @(posedge pass_clk) begin
    if (e3_valid) begin
      cost <= (e3_head ? 48'sd0 : cost) + (e3_negate ? -e3_term : e3_term);
    end
  end

  logic signed [47:0] best_cost;
  logic [3:0]         best_split;
  logic [3:0]         split;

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

  logic signed [23:0] best_bound;

  // Map the split to its bound
  wpe_learn_bound u_bound (
    .prop  (prop),
    .index (best_split),
    .bound (best_bound)
  );

  assign threshold = total_sum == 40'd0 ? current : best_bound;

endmodule
