// Predictor unit testbench
module predictor_tb;
  import wpe_model_pkg::*;

  localparam int VECTORS = 250000;
  localparam int LATENCY = 8;
  localparam int REPORT_EVERY = 25000;
  localparam longint TE_MIN = -(longint'(1) << 21);
  localparam longint TE_MAX = (longint'(1) << 21) - 1;
  localparam longint SUM_MAX = (longint'(1) << 19) - 1;
  localparam longint SAMPLE_MAX = 16383;

  typedef struct {
    longint n;
    longint w;
    longint ne;
    longint nw;
    longint sample;
    longint te_w;
    longint te_n;
    longint te_nw;
    longint te_ne;
    longint err_sum[4];
  } vector_t;

  typedef struct {
    vector_t in;
    longint  residual;
    longint  te_new;
    longint  se_new[4];
    longint  due;
  } expect_t;

  logic               clk;
  logic               rst_n;
  logic               scan_en;
  logic               in_valid;
  logic [13:0]        n;
  logic [13:0]        w;
  logic [13:0]        ne;
  logic [13:0]        nw;
  logic [13:0]        sample;
  logic signed [21:0] te_w;
  logic signed [21:0] te_n;
  logic signed [21:0] te_nw;
  logic signed [21:0] te_ne;
  logic [18:0]        err_sum0;
  logic [18:0]        err_sum1;
  logic [18:0]        err_sum2;
  logic [18:0]        err_sum3;
  logic               out_valid;
  logic signed [21:0] residual;
  logic signed [21:0] te_new;
  logic [16:0]        se_new0;
  logic [16:0]        se_new1;
  logic [16:0]        se_new2;
  logic [16:0]        se_new3;

  wpe_predictor dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .n         (n),
    .w         (w),
    .ne        (ne),
    .nw        (nw),
    .sample    (sample),
    .te_w      (te_w),
    .te_n      (te_n),
    .te_nw     (te_nw),
    .te_ne     (te_ne),
    .err_sum0  (err_sum0),
    .err_sum1  (err_sum1),
    .err_sum2  (err_sum2),
    .err_sum3  (err_sum3),
    .out_valid (out_valid),
    .residual  (residual),
    .te_new    (te_new),
    .se_new0   (se_new0),
    .se_new1   (se_new1),
    .se_new2   (se_new2),
    .se_new3   (se_new3)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  longint  cycle;
  expect_t pending[$];
  int      sent = 0;
  int      checked = 0;
  int      errors = 0;
  int      out_of_field = 0;
  int      large_in_field = 0;
  int      kept = 0;
  int      clamped_low = 0;
  int      clamped_high = 0;
  int      clamped_inside = 0;
  int      sign_seen[8];

  // Count clock edges
  initial begin
    cycle = 0;
    forever @(posedge clk) cycle++;
  end

  // Random helpers
  function automatic longint pick(input longint low, input longint high);
    longint span;
    span = high - low + 1;
    return low + longint'({$urandom, $urandom} % span);
  endfunction

  function automatic bit chance(input int percent);
    return $urandom_range(99) < percent;
  endfunction

  function automatic longint clip(input longint value, input longint low, input longint high);
    return value < low ? low : (value > high ? high : value);
  endfunction

  function automatic longint any_sample();
    case ($urandom_range(5))
      0: return 0;
      1: return SAMPLE_MAX;
      2: return pick(0, 15);
      3: return pick(SAMPLE_MAX - 15, SAMPLE_MAX);
      default: return pick(0, SAMPLE_MAX);
    endcase
  endfunction

  function automatic longint any_true_error();
    case ($urandom_range(9))
      0: return TE_MIN;
      1: return TE_MAX;
      2: return pick(TE_MIN, TE_MIN + 64);
      3: return pick(TE_MAX - 64, TE_MAX);
      4: return pick(-8, 8);
      5: return pick(-4096, 4096);
      6: return 0;
      default: return pick(TE_MIN, TE_MAX);
    endcase
  endfunction

  // Favour sums around powers of two, where the weight shift steps
  function automatic longint any_error_sum();
    int bits;
    case ($urandom_range(7))
      0: return 0;
      1: return SUM_MAX;
      2: return pick(SUM_MAX - 8, SUM_MAX);
      3: return pick(0, 70);
      4: begin
        bits = $urandom_range(1, 19);
        return clip((longint'(1) << bits) + pick(-2, 1), 0, SUM_MAX);
      end
      5: return pick(0, 4000);
      default: return pick(0, SUM_MAX);
    endcase
  endfunction

  function automatic longint with_sign(input bit negative, input longint magnitude);
    return negative ? -magnitude : magnitude;
  endfunction

  // Build one vector of a random kind
  function automatic vector_t make_vector();
    vector_t v;
    longint base;
    int kind;
    logic [2:0] signs;
    kind = $urandom_range(9);
    case (kind)
      // All zero
      0: begin
        v = '{default: 0, err_sum: '{0, 0, 0, 0}};
      end
      // Full scale
      1: begin
        v.n = SAMPLE_MAX;
        v.w = SAMPLE_MAX;
        v.ne = SAMPLE_MAX;
        v.nw = SAMPLE_MAX;
        v.sample = chance(50) ? SAMPLE_MAX : any_sample();
        v.te_w = any_true_error();
        v.te_n = any_true_error();
        v.te_nw = any_true_error();
        v.te_ne = any_true_error();
        foreach (v.err_sum[i]) v.err_sum[i] = any_error_sum();
      end
      // Smooth neighbourhood with small errors
      2, 3: begin
        base = pick(0, SAMPLE_MAX);
        v.n = clip(base + pick(-40, 40), 0, SAMPLE_MAX);
        v.w = clip(base + pick(-40, 40), 0, SAMPLE_MAX);
        v.ne = clip(base + pick(-40, 40), 0, SAMPLE_MAX);
        v.nw = clip(base + pick(-40, 40), 0, SAMPLE_MAX);
        v.sample = clip(base + pick(-60, 60), 0, SAMPLE_MAX);
        v.te_w = pick(-600, 600);
        v.te_n = pick(-600, 600);
        v.te_nw = pick(-600, 600);
        v.te_ne = pick(-600, 600);
        foreach (v.err_sum[i]) v.err_sum[i] = pick(0, 3000);
      end
      // Every sign pattern of the clamp test, with equal errors now and then
      4, 5: begin
        signs = 3'($urandom_range(7));
        v.n = any_sample();
        v.w = any_sample();
        v.ne = any_sample();
        v.nw = any_sample();
        v.sample = any_sample();
        v.te_n = with_sign(signs[0], pick(chance(30) ? 1 : 0, chance(50) ? 64 : TE_MAX));
        v.te_w = with_sign(signs[1], pick(chance(30) ? 1 : 0, chance(50) ? 64 : TE_MAX));
        v.te_nw = with_sign(signs[2], pick(chance(30) ? 1 : 0, chance(50) ? 64 : TE_MAX));
        if (chance(15)) begin
          v.te_w = v.te_n;
          v.te_nw = v.te_n;
        end
        v.te_ne = any_true_error();
        foreach (v.err_sum[i]) v.err_sum[i] = any_error_sum();
      end
      // Independent fields from the edge-heavy pickers
      default: begin
        v.n = any_sample();
        v.w = any_sample();
        v.ne = any_sample();
        v.nw = any_sample();
        v.sample = any_sample();
        v.te_w = any_true_error();
        v.te_n = any_true_error();
        v.te_nw = any_true_error();
        v.te_ne = any_true_error();
        foreach (v.err_sum[i]) v.err_sum[i] = any_error_sum();
      end
    endcase
    return v;
  endfunction

  // Work out the expected outputs and note what the vector covers
  function automatic expect_t predict(input vector_t v);
    expect_t e;
    longint pred;
    longint low;
    longint high;
    bit keep;
    e.in = v;
    wp_step(v.n, v.w, v.ne, v.nw, v.sample, v.te_w, v.te_n, v.te_nw, v.te_ne, v.err_sum,
            e.residual, e.te_new, e.se_new, pred);
    e.due = cycle + longint'(LATENCY);

    keep = ((v.te_n ^ v.te_w) | (v.te_n ^ v.te_nw)) > 0;
    low = 8 * min3(v.w, v.ne, v.n);
    high = 8 * max3(v.w, v.ne, v.n);
    sign_seen[{v.te_nw < 0, v.te_w < 0, v.te_n < 0}]++;
    if (keep) kept++;
    else if (pred == low) clamped_low++;
    else if (pred == high) clamped_high++;
    else clamped_inside++;

    if (!fits_signed(e.residual, RESIDUAL_BITS) || !fits_signed(e.te_new, TRUE_ERROR_BITS)
        || !fits_unsigned(e.se_new[0], SUB_ERROR_BITS) || !fits_unsigned(e.se_new[1], SUB_ERROR_BITS)
        || !fits_unsigned(e.se_new[2], SUB_ERROR_BITS) || !fits_unsigned(e.se_new[3], SUB_ERROR_BITS)) begin
      out_of_field++;
    end else if (abs64(v.te_w) >= longint'(1) << 20 || abs64(v.te_n) >= longint'(1) << 20
                 || abs64(v.te_nw) >= longint'(1) << 20 || abs64(v.te_ne) >= longint'(1) << 20) begin
      large_in_field++;
    end
    return e;
  endfunction

  task automatic drive(input vector_t v);
    in_valid = 1'b1;
    n = 14'(v.n);
    w = 14'(v.w);
    ne = 14'(v.ne);
    nw = 14'(v.nw);
    sample = 14'(v.sample);
    te_w = 22'(v.te_w);
    te_n = 22'(v.te_n);
    te_nw = 22'(v.te_nw);
    te_ne = 22'(v.te_ne);
    err_sum0 = 19'(v.err_sum[0]);
    err_sum1 = 19'(v.err_sum[1]);
    err_sum2 = 19'(v.err_sum[2]);
    err_sum3 = 19'(v.err_sum[3]);
  endtask

  task automatic drive_idle();
    in_valid = 1'b0;
    n = 14'($urandom);
    w = 14'($urandom);
    ne = 14'($urandom);
    nw = 14'($urandom);
    sample = 14'($urandom);
    te_w = 22'($urandom);
    te_n = 22'($urandom);
    te_nw = 22'($urandom);
    te_ne = 22'($urandom);
    err_sum0 = 19'($urandom);
    err_sum1 = 19'($urandom);
    err_sum2 = 19'($urandom);
    err_sum3 = 19'($urandom);
  endtask

  // Compare one output beat, modulo the field widths
  task automatic check_output();
    expect_t e;
    if (pending.size() != 0 && pending[0].due == cycle && !out_valid) begin
      $error("cycle %0d: out_valid missing for vector %0d", cycle, checked);
      errors++;
      void'(pending.pop_front());
      checked++;
    end
    if (!out_valid) return;
    if (pending.size() == 0 || pending[0].due != cycle) begin
      $error("cycle %0d: out_valid without a vector due", cycle);
      errors++;
      return;
    end
    e = pending.pop_front();
    if (residual !== 22'(e.residual) || te_new !== 22'(e.te_new)
        || se_new0 !== 17'(e.se_new[0]) || se_new1 !== 17'(e.se_new[1])
        || se_new2 !== 17'(e.se_new[2]) || se_new3 !== 17'(e.se_new[3])) begin
      errors++;
      if (errors <= 10) begin
        $error("vector %0d: n %0d w %0d ne %0d nw %0d sample %0d te %0d %0d %0d %0d sums %0d %0d %0d %0d",
               checked, e.in.n, e.in.w, e.in.ne, e.in.nw, e.in.sample,
               e.in.te_w, e.in.te_n, e.in.te_nw, e.in.te_ne,
               e.in.err_sum[0], e.in.err_sum[1], e.in.err_sum[2], e.in.err_sum[3]);
        $display("  got residual %0d te %0d se %0d %0d %0d %0d", residual, te_new,
                 se_new0, se_new1, se_new2, se_new3);
        $display("  exp residual %0d te %0d se %0d %0d %0d %0d", 22'(e.residual), 22'(e.te_new),
                 17'(e.se_new[0]), 17'(e.se_new[1]), 17'(e.se_new[2]), 17'(e.se_new[3]));
      end
    end
    checked++;
    if (checked % REPORT_EVERY == 0) begin
      $display("[predictor_tb] %0d vectors checked, %0d mismatches", checked, errors);
    end
  endtask

  initial begin
    int idle_run;
    rst_n = 1'b0;
    scan_en = 1'b0;
    drive_idle();
    $display("[predictor_tb] reset");
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    if (out_valid) begin
      $error("out_valid set after reset");
      errors++;
    end

    // Stream vectors with bubbles and bursts of test enable
    $display("[predictor_tb] sending %0d vectors", VECTORS);
    idle_run = 0;
    while (sent < VECTORS || pending.size() != 0) begin
      @(negedge clk);
      check_output();
      scan_en = chance(3);
      if (idle_run > 0) begin
        idle_run--;
        drive_idle();
      end else if (sent < VECTORS && chance(92)) begin
        vector_t v;
        v = make_vector();
        pending.push_back(predict(v));
        drive(v);
        sent++;
      end else begin
        drive_idle();
        if (chance(10)) idle_run = $urandom_range(1, 12);
      end
    end

    // Let the pipeline drain and stay quiet
    repeat (LATENCY + 2) begin
      @(negedge clk);
      check_output();
    end

    $display("[predictor_tb] clamp kept %0d, at low %0d, at high %0d, inside %0d",
             kept, clamped_low, clamped_high, clamped_inside);
    $display("[predictor_tb] sign patterns of teN, teW, teNW: %0d %0d %0d %0d %0d %0d %0d %0d",
             sign_seen[0], sign_seen[1], sign_seen[2], sign_seen[3],
             sign_seen[4], sign_seen[5], sign_seen[6], sign_seen[7]);
    $display("[predictor_tb] %0d vectors leave the field widths and were compared modulo them",
             out_of_field);
    $display("[predictor_tb] %0d vectors within the fields have a true error of 2^20 or more",
             large_in_field);
    $display("[predictor_tb] %0d vectors checked, %0d mismatches", checked, errors);

    // Require every sign pattern and clamp outcome
    foreach (sign_seen[i]) begin
      if (sign_seen[i] == 0) begin
        $error("sign pattern %0d never driven", i);
        errors++;
      end
    end
    if (kept == 0 || clamped_low == 0 || clamped_high == 0 || clamped_inside == 0) begin
      $error("a clamp outcome was never reached");
      errors++;
    end

    if (errors != 0 || checked != VECTORS) begin
      $error("FAIL");
    end else begin
      $display("PASS");
    end
    $finish;
  end

endmodule
