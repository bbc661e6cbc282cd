// Learner unit testbench
module learner_tb;

  import wpe_model_pkg::*;

  parameter int LANES = 4;
  parameter int OFFERS = 1500;

  localparam longint unsigned COUNT_MAX = 64'hFFFF_FFFF;

  // Cycles from start to done: seven nodes of 1,067 cycles, then the closing cycle and done
  localparam int BOUNDARY_CYCLES = 7 * 1067 + 2;

  // Feed patterns
  localparam int ALIGNED   = 0;
  localparam int STAGGERED = 1;
  localparam int RANDOM    = 2;

  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic [LANES-1:0]    smp_valid = '0;
  logic [LANES*4-1:0]  smp_class = '0;
  logic [LANES*3-1:0]  smp_context = '0;
  logic [LANES*72-1:0] smp_props = '0;
  logic [27:0]         tree_prop;
  logic [167:0]        tree_thr;
  logic                start = 1'b0;
  logic                busy;
  logic                done;
  logic [167:0]        learned_thr;
  logic                queues_empty;
  logic                ready;

  wpe_learner #(.LANES(LANES)) u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .smp_valid    (smp_valid),
    .smp_class    (smp_class),
    .smp_context  (smp_context),
    .smp_props    (smp_props),
    .tree_prop    (tree_prop),
    .tree_thr     (tree_thr),
    .start        (start),
    .busy         (busy),
    .done         (done),
    .learned_thr  (learned_thr),
    .queues_empty (queues_empty),
    .ready        (ready)
  );

  always #3.225 clk = ~clk;

  longint unsigned hist [NODES][256];
  node_t           tree [NODES];
  int              errors = 0;
  int              checks = 0;

  // Drive the active tree from the model's view of it
  function automatic void apply_tree();
    for (int n = 0; n < NODES; n++) begin
      tree_prop[4 * n +: 4]  = 4'(tree[n].prop);
      tree_thr[24 * n +: 24] = 24'(tree[n].thr);
    end
  endfunction

  function automatic void random_tree();
    for (int n = 0; n < NODES; n++) begin
      tree[n].prop = $urandom_range(0, 15);
      tree[n].thr  = sign24(longint'($urandom()));
    end
    apply_tree();
  endfunction

  // Pick a value near a bound of the property, or anywhere
  function automatic int random_value(input int prop);
    int k;
    case ($urandom_range(0, 9))
      0:       return sign24(longint'($urandom()));
      1:       return $urandom_range(0, 1) != 0 ? 8388607 : -8388608;
      2:       return int'($urandom_range(0, 3)) - 1;
      3:       return ($urandom_range(0, 1) != 0 ? 16384 : -16384) + int'($urandom_range(0, 3)) - 2;
      default: begin
        k = $urandom_range(0, 14);
        return bin_bound(prop, k) + int'($urandom_range(0, 2)) - 1;
      end
    endcase
  endfunction

  typedef struct {
    int cls;
    int ctx;
    int values[3];
  } sample_t;

  function automatic sample_t random_sample(input int max_context);
    sample_t s;
    int      path[3];
    s.cls = $urandom_range(0, 3) == 0 ? $urandom_range(0, 15) : $urandom_range(0, 5);
    s.ctx = $urandom_range(0, max_context);
    path  = '{0, 1 + s.ctx[2], 3 + 2 * s.ctx[2] + s.ctx[1]};
    for (int level = 0; level < 3; level++) begin
      s.values[level] = random_value(tree[path[level]].prop);
    end
    return s;
  endfunction

  // Find the node and word that a sample counts in at each level
  function automatic void locate(input sample_t s, output int nodes[3], output int addrs[3]);
    nodes = '{0, 1 + s.ctx[2], 3 + 2 * s.ctx[2] + s.ctx[1]};
    for (int level = 0; level < 3; level++) begin
      addrs[level] = 16 * bin_of(tree[nodes[level]].prop, longint'(s.values[level])) + s.cls;
    end
  endfunction

  // Count the sample into the expected histograms
  function automatic void count_sample(input sample_t s);
    int nodes[3];
    int addrs[3];
    locate(s, nodes, addrs);
    for (int level = 0; level < 3; level++) begin
      if (hist[nodes[level]][addrs[level]] != COUNT_MAX) begin
        hist[nodes[level]][addrs[level]]++;
      end
    end
  endfunction

  sample_t pool [4];

  function automatic void fill_pool(input int max_context);
    for (int p = 0; p < 4; p++) begin
      pool[p] = random_sample(max_context);
    end
  endfunction

  // Offer samples from every lane at the highest allowed rate
  // Inputs change and outputs are sampled on the falling edge to stay clear of the design's edge.
  task automatic feed(input int offers, input int pattern, input int pool_size, input int max_context);
    int      sent[LANES];
    int      next_offer[LANES];
    sample_t s;
    bit      all_sent;
    int      step;

    for (int lane = 0; lane < LANES; lane++) begin
      sent[lane]       = 0;
      next_offer[lane] = 0;
    end

    step     = 0;
    all_sent = 1'b0;
    while (!all_sent) begin
      @(negedge clk);
      smp_valid = '0;
      all_sent = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        bit offer;
        case (pattern)
          ALIGNED:   offer = step % LANES == 0;
          STAGGERED: offer = step % LANES == lane;
          default:   offer = step >= next_offer[lane] && $urandom_range(0, 3) != 0;
        endcase
        if (offer && sent[lane] < offers) begin
          s = pool_size > 0 ? pool[$urandom_range(0, pool_size - 1)] : random_sample(max_context);
          count_sample(s);
          smp_valid[lane]             = 1'b1;
          smp_class[4 * lane +: 4]    = 4'(s.cls);
          smp_context[3 * lane +: 3]  = 3'(s.ctx);
          smp_props[72 * lane +: 24]  = 24'(s.values[0]);
          smp_props[72 * lane + 24 +: 24] = 24'(s.values[1]);
          smp_props[72 * lane + 48 +: 24] = 24'(s.values[2]);
          sent[lane]++;
          next_offer[lane] = step + LANES;
        end
        if (sent[lane] < offers) begin
          all_sent = 1'b0;
        end
      end
      step++;
    end
    @(negedge clk);
    smp_valid = '0;
  endtask

  // Run the passes and compare every node with the model
  task automatic boundary(input string name);
    int     length;
    int     expected;
    int     learned;

    while (!queues_empty) begin
      @(negedge clk);
    end
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start  = 1'b0;
    length = 1;
    while (!done) begin
      @(negedge clk);
      length++;
      if (!done && !busy) begin
        errors++;
        $error("%s: busy fell before done", name);
      end
    end

    checks++;
    if (length != BOUNDARY_CYCLES) begin
      errors++;
      $error("%s: boundary took %0d cycles, expected %0d", name, length, BOUNDARY_CYCLES);
    end

    for (int n = 0; n < NODES; n++) begin
      choose_threshold(hist[n], tree[n].prop, tree[n].thr, expected);
      learned = sign24(longint'(learned_thr[24 * n +: 24]));
      checks++;
      if (learned != expected) begin
        errors++;
        $error("%s: node %0d learned %0d, model %0d", name, n, learned, expected);
      end
    end
    $display("[%0t] %s: done %0d cycles after start, thresholds %0d %0d %0d %0d %0d %0d %0d", $time, name, length,
             sign24(longint'(learned_thr[23:0])), sign24(longint'(learned_thr[47:24])),
             sign24(longint'(learned_thr[71:48])), sign24(longint'(learned_thr[95:72])),
             sign24(longint'(learned_thr[119:96])), sign24(longint'(learned_thr[143:120])),
             sign24(longint'(learned_thr[167:144])));

    @(negedge clk);
    if (done || busy) begin
      errors++;
      $error("%s: done is not a single pulse", name);
    end
    for (int n = 0; n < NODES; n++) begin
      for (int a = 0; a < 256; a++) begin
        hist[n][a] = 0;
      end
    end
    check_cleared(name);
  endtask

  // The kit model of the histogram memory is reached by its instance path
  function automatic longint unsigned peek(input int n, input int a);
    case (n)
      0:       return 64'(u_dut.g_node[0].u_node.u_hist.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a]);
      1:       return 64'(u_dut.g_node[1].u_node.u_hist.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a]);
      2:       return 64'(u_dut.g_node[2].u_node.u_hist.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a]);
      3:       return 64'(u_dut.g_node[3].u_node.u_hist.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a]);
      4:       return 64'(u_dut.g_node[4].u_node.u_hist.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a]);
      5:       return 64'(u_dut.g_node[5].u_node.u_hist.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a]);
      default: return 64'(u_dut.g_node[6].u_node.u_hist.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a]);
    endcase
  endfunction

  task automatic poke(input int n, input int a, input longint unsigned value);
    case (n)
      0:       u_dut.g_node[0].u_node.u_hist.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] = 32'(value);
      1:       u_dut.g_node[1].u_node.u_hist.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] = 32'(value);
      2:       u_dut.g_node[2].u_node.u_hist.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] = 32'(value);
      3:       u_dut.g_node[3].u_node.u_hist.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] = 32'(value);
      4:       u_dut.g_node[4].u_node.u_hist.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] = 32'(value);
      5:       u_dut.g_node[5].u_node.u_hist.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] = 32'(value);
      default: u_dut.g_node[6].u_node.u_hist.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] = 32'(value);
    endcase
    hist[n][a] = value;
  endtask

  // Compare the memories word by word with the expected counts
  task automatic check_counts(input string name);
    int wrong;
    wrong = 0;
    for (int n = 0; n < NODES; n++) begin
      for (int a = 0; a < 256; a++) begin
        if (peek(n, a) != hist[n][a]) begin
          if (wrong < 5) begin
            $error("%s: node %0d word %0d holds %0d, expected %0d", name, n, a, peek(n, a), hist[n][a]);
          end
          wrong++;
        end
      end
    end
    checks++;
    if (wrong != 0) begin
      errors++;
    end
  endtask

  task automatic check_cleared(input string name);
    check_counts({name, " clear"});
  endtask

  // Run one frame of random traffic
  task automatic frame(input string name, input int pattern, input int pool_size, input int max_context);
    $display("[%0t] %s: feeding %0d samples a lane", $time, name, OFFERS);
    fill_pool(max_context);
    feed(OFFERS, pattern, pool_size, max_context);
    while (!queues_empty) begin
      @(negedge clk);
    end
    check_counts(name);
    boundary(name);
  endtask

  int clear_length;

  initial begin
    for (int n = 0; n < NODES; n++) begin
      tree[n] = default_node(n);
    end
    apply_tree();

    $display("[%0t] reset", $time);
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    clear_length = 0;
    while (!ready) begin
      @(negedge clk);
      clear_length++;
      if (busy || !queues_empty) begin
        errors++;
        $error("busy or samples during the histogram clear");
      end
    end
    $display("[%0t] ready %0d cycles after reset release", $time, clear_length);
    checks++;
    if (clear_length > 268) begin
      errors++;
      $error("histogram clear took %0d cycles", clear_length);
    end
    check_cleared("reset");

    frame("default tree, aligned", ALIGNED, 0, 7);
    $display("[%0t] second start without samples", $time);
    boundary("empty frame");

    random_tree();
    frame("random tree, staggered", STAGGERED, 0, 7);

    random_tree();
    frame("random tree, repeats", ALIGNED, 1, 7);

    random_tree();
    frame("random tree, pairs", STAGGERED, 2, 7);

    random_tree();
    frame("random tree, random gaps", RANDOM, 3, 7);

    random_tree();
    frame("left half only", RANDOM, 0, 3);

    // Send the same word to sibling nodes back to back
    // With one property on every node, samples that differ only in context hit the same address in
    // both nodes of a level, which must not be taken for a repeat of one word.
    random_tree();
    for (int n = 1; n < NODES; n++) begin
      tree[n].prop = tree[0].prop;
    end
    apply_tree();
    fill_pool(7);
    for (int p = 1; p < 4; p++) begin
      pool[p].cls    = pool[0].cls;
      pool[p].values = pool[0].values;
    end
    pool[0].ctx = 0;
    pool[1].ctx = 7;
    pool[2].ctx = 2;
    pool[3].ctx = 5;
    $display("[%0t] sibling nodes: feeding %0d samples a lane", $time, OFFERS);
    feed(OFFERS, STAGGERED, 4, 7);
    while (!queues_empty) begin
      @(negedge clk);
    end
    check_counts("sibling nodes");
    boundary("sibling nodes");

    // Preload large counts so that totals and costs need their full widths
    random_tree();
    $display("[%0t] preloading large counts", $time);
    for (int n = 0; n < NODES; n++) begin
      for (int a = 0; a < 256; a++) begin
        case ($urandom_range(0, 3))
          0:       poke(n, a, 0);
          1:       poke(n, a, COUNT_MAX - longint'($urandom_range(0, 3)));
          default: poke(n, a, {32'd0, $urandom()});
        endcase
      end
    end
    fill_pool(7);
    begin
      int nodes[3];
      int addrs[3];
      locate(pool[0], nodes, addrs);
      for (int level = 0; level < 3; level++) begin
        poke(nodes[level], addrs[level], COUNT_MAX - 5);
      end
    end
    $display("[%0t] large counts: feeding %0d samples a lane", $time, OFFERS);
    feed(OFFERS, ALIGNED, 2, 7);
    while (!queues_empty) begin
      @(negedge clk);
    end
    begin
      int saturated;
      saturated = 0;
      for (int n = 0; n < NODES; n++) begin
        for (int a = 0; a < 256; a++) begin
          saturated += hist[n][a] == COUNT_MAX ? 1 : 0;
        end
      end
      $display("[%0t] large counts: %0d words saturated", $time, saturated);
    end
    check_counts("large counts");
    boundary("large counts");

    $display("[%0t] second start without samples", $time);
    boundary("empty frame again");

    if (errors == 0) begin
      $display("learner_tb: %0d checks passed", checks);
      $display("PASS");
    end else begin
      $error("learner_tb: %0d of %0d checks failed", errors, checks);
    end
    $finish;
  end

endmodule
