// Reference model self-test
module tb;
  import wpe_model_pkg::*;

  int failures = 0;
  int checks = 0;

  task automatic expect_equal(input string what, input longint got, input longint want);
    checks++;
    if (got != want) begin
      failures++;
      $error("%s: got %0d, expected %0d", what, got, want);
    end
  endtask

  // Pseudo-random samples that both simulators reproduce
  int unsigned lcg_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    lcg_state = lcg_state * 32'd1664525 + 32'd1013904223;
    return lcg_state;
  endfunction

  // Check one predictor step against hand-worked figures
  task automatic expect_step(input string name, input longint n, w, ne, nw, sample,
                             input longint te_w, te_n, te_nw, te_ne, input longint sums[4],
                             input longint want_residual, want_te, want_pred,
                             input longint want_se[4]);
    longint residual;
    longint te_new;
    longint se_new[4];
    longint pred;
    wp_step(n, w, ne, nw, sample, te_w, te_n, te_nw, te_ne, sums, residual, te_new, se_new, pred);
    expect_equal({name, " residual"}, residual, want_residual);
    expect_equal({name, " true error"}, te_new, want_te);
    expect_equal({name, " pred"}, pred, want_pred);
    for (int i = 0; i < 4; i++) expect_equal($sformatf("%s sub-error %0d", name, i), se_new[i], want_se[i]);
  endtask

  task automatic expect_trace(input wpe_model model, input string name, input int x, input int y,
                              input longint want_residual, want_te, want_pred,
                              input longint want_se[4]);
    int j;
    j = issue_index(x, y);
    expect_equal({name, " x"}, model.trace[j].x, x);
    expect_equal({name, " y"}, model.trace[j].y, y);
    expect_equal({name, " residual"}, model.trace[j].residual, want_residual);
    expect_equal({name, " true error"}, model.trace[j].te, want_te);
    expect_equal({name, " pred"}, model.trace[j].pred, want_pred);
    for (int i = 0; i < 4; i++) expect_equal($sformatf("%s sub-error %0d", name, i), model.trace[j].se[i], want_se[i]);
  endtask

  // Predictor steps
  task automatic test_predictor();
    longint zero[4];
    longint sums[4];
    $display("model_tb: predictor steps");
    zero = '{0, 0, 0, 0};

    // First sample of a group, everything zero
    expect_step("origin", 0, 0, 0, 0, 100, 0, 0, 0, 0, zero, 100, -800, 0, '{100, 100, 100, 100});

    // Second sample of a constant row, clamped from 957 down to 800
    sums = '{100, 100, 100, 100};
    expect_step("constant x=1", 100, 100, 100, 100, 100, -800, 0, 0, 0, sums, 0, 0, 800, '{0, 50, 31, 0});

    // Ramp of 16 a step, x = 1 and x = 2 of row 0
    expect_step("ramp x=1", 100, 100, 100, 100, 116, -800, 0, 0, 0, sums, 16, -128, 800, '{16, 34, 15, 16});
    sums = '{116, 134, 115, 116};
    expect_step("ramp x=2", 116, 116, 116, 116, 132, -128, 0, 0, 0, sums, 16, -128, 928, '{16, 8, 11, 16});

    // True errors of one sign that differ skip the clamp
    expect_step("unclamped positive", 100, 100, 100, 100, 100, 8, 16, 24, 0, zero, 1, -9, 791, '{0, 1, 2, 1});
    expect_step("unclamped negative", 100, 100, 100, 100, 100, -8, -16, -24, 0, zero, -1, 9, 809, '{0, 1, 2, 1});
  endtask

  // Whole groups against the same figures
  task automatic test_groups(input wpe_model model);
    longint total;
    $display("model_tb: constant and ramp groups");

    // Constant group: only the first sample has a residual
    for (int j = 0; j < SAMPLES; j++) model.group_samples[j] = 100;
    model.code_group(16'h0010);
    expect_trace(model, "constant (0,0)", 0, 0, 100, -800, 0, '{100, 100, 100, 100});
    expect_trace(model, "constant (1,0)", 1, 0, 0, 0, 800, '{0, 50, 31, 0});
    expect_trace(model, "constant (2,0)", 2, 0, 0, 0, 800, '{0, 0, 0, 0});
    total = 0;
    for (int j = 0; j < SAMPLES; j++) total += abs64(model.trace[j].residual);
    expect_equal("constant residual sum", total, 100);

    // Horizontal ramp
    for (int j = 0; j < SAMPLES; j++) begin
      int x;
      int y;
      issue_position(j, x, y);
      model.group_samples[j] = 100 + 16 * x;
    end
    model.code_group(16'h0010);
    expect_trace(model, "ramp (0,0)", 0, 0, 100, -800, 0, '{100, 100, 100, 100});
    expect_trace(model, "ramp (1,0)", 1, 0, 16, -128, 800, '{16, 34, 15, 16});
    expect_trace(model, "ramp (2,0)", 2, 0, 16, -128, 928, '{16, 8, 11, 16});
  endtask

  // Issue order
  task automatic test_issue_order();
    int want_x[20];
    int want_y[20];
    int seen[HEIGHT][WIDTH];
    int per_round[ROUNDS];
    int last_round;
    int last_slot;
    $display("model_tb: issue order");
    want_x = '{0, 1, 2, 0, 3, 1, 4, 2, 0, 5, 3, 1, 6, 4, 2, 0, 7, 5, 3, 1};
    want_y = '{0, 0, 0, 1, 0, 1, 0, 1, 2, 0, 1, 2, 0, 1, 2, 3, 0, 1, 2, 3};
    for (int j = 0; j < 20; j++) begin
      int x;
      int y;
      issue_position(j, x, y);
      expect_equal($sformatf("position %0d x", j), x, want_x[j]);
      expect_equal($sformatf("position %0d y", j), y, want_y[j]);
    end
    begin
      int x;
      int y;
      issue_position(SAMPLES - 1, x, y);
      expect_equal("last position x", x, 127);
      expect_equal("last position y", y, 127);
    end

    // Visit every position once, by round then slot
    for (int y = 0; y < HEIGHT; y++) begin
      for (int x = 0; x < WIDTH; x++) seen[y][x] = 0;
    end
    for (int r = 0; r < ROUNDS; r++) per_round[r] = 0;
    last_round = -1;
    last_slot = -1;
    for (int j = 0; j < SAMPLES; j++) begin
      int x;
      int y;
      int round;
      int slot;
      issue_position(j, x, y);
      seen[y][x]++;
      issue_round(x, y, round, slot);
      if (round < last_round || (round == last_round && slot <= last_slot)) begin
        failures++;
        $error("issue index %0d at round %0d slot %0d is out of order", j, round, slot);
      end
      per_round[round]++;
      last_round = round;
      last_slot = slot;
      if (issue_index(x, y) != j) begin
        failures++;
        $error("issue index of (%0d, %0d) is not %0d", x, y, j);
      end
    end
    for (int y = 0; y < HEIGHT; y++) begin
      for (int x = 0; x < WIDTH; x++) begin
        if (seen[y][x] != 1) begin
          failures++;
          $error("position (%0d, %0d) issued %0d times", x, y, seen[y][x]);
        end
      end
    end

    // Rounds with empty slots
    expect_equal("samples in round 0", per_round[0], 1);
    expect_equal("samples in round 5", per_round[5], 3);
    expect_equal("samples in round 18", per_round[18], 10);
    expect_equal("samples in round 1536", per_round[1536], 10);
    expect_equal("samples in round 1660", per_round[1660], 8);
    expect_equal("samples in round 1677", per_round[1677], 1);
    expect_equal("round of (127,127)", last_round, 1677);
    expect_equal("slot of (127,127)", last_slot, 7);
  endtask

  // Tokenizer
  task automatic expect_token(input longint residual, input int token, input int nbits,
                              input int bits, input int cls);
    token_t t;
    t = tokenize(residual, 5);
    expect_equal($sformatf("token of r=%0d", residual), t.token, token);
    expect_equal($sformatf("nbits of r=%0d", residual), t.nbits, nbits);
    expect_equal($sformatf("bits of r=%0d", residual), t.bits, bits);
    expect_equal($sformatf("class of r=%0d", residual), learner_class(residual), cls);
  endtask

  task automatic test_tokenizer();
    token_t t;
    $display("model_tb: tokenizer");
    expect_token(0, 0, 0, 0, 0);
    expect_token(-8, 15, 0, 0, 4);
    expect_token(8, 16, 2, 0, 5);
    expect_token(-9, 16, 2, 1, 5);
    expect_token(-16, 19, 2, 3, 5);
    expect_token(16, 20, 3, 0, 6);
    expect_token(500, 39, 7, 104, 10);
    expect_token(-(longint'(1) << 21), 87, 19, 'h7FFFF, 15);
    t = tokenize(500, 5);
    expect_equal("packed token", longint'(pack_token(t)), 39 + (5 << 8) + (7 << 11) + (104 << 16));
  endtask

  // Bins
  task automatic test_bins();
    $display("model_tb: bins");
    expect_equal("bound p0 k14", bin_bound(0, 14), 14);
    expect_equal("bound p1 k14", bin_bound(1, 14), 3839);
    expect_equal("bound p3 k0", bin_bound(3, 0), 7);
    expect_equal("bound p4 k14", bin_bound(4, 14), 15359);
    expect_equal("bound p8 k0", bin_bound(8, 0), -1023);
    expect_equal("bound p14 k7", bin_bound(14, 7), 0);
    expect_equal("bound p15 k0", bin_bound(15, 0), -8184);
    expect_equal("bound p15 k14", bin_bound(15, 14), 8184);
    for (int p = 0; p < PROPERTIES; p++) begin
      expect_equal($sformatf("bin below p%0d", p), bin_of(p, bin_bound(p, 0) - 1), 0);
      for (int k = 0; k < BINS - 1; k++) begin
        expect_equal($sformatf("bin at p%0d k%0d", p, k), bin_of(p, bin_bound(p, k)), k);
        expect_equal($sformatf("bin above p%0d k%0d", p, k), bin_of(p, bin_bound(p, k) + 1), k + 1);
      end
    end
  endtask

  // Threshold choice
  task automatic test_threshold();
    longint unsigned hist[256];
    int thr;
    $display("model_tb: threshold choice");
    expect_equal("lg(1)", cost_log(1), 0);
    expect_equal("lg(2)", cost_log(2), 32);
    expect_equal("lg(3)", cost_log(3), 51);
    expect_equal("lg(1000)", cost_log(1000), 32 * 9 + 31);

    // Class 0 below bin 6, class 10 from bin 6 on
    for (int a = 0; a < 256; a++) hist[a] = 0;
    for (int b = 0; b < BINS; b++) hist[BINS * b + (b < 6 ? 0 : 10)] = 50 + b;
    choose_threshold(hist, 9, 1234, thr);
    expect_equal("clean split", thr, bin_bound(9, 5));
    choose_threshold(hist, 2, 1234, thr);
    expect_equal("clean split on y", thr, 47);

    // One bin only: every split costs zero, so k = 0 wins
    for (int a = 0; a < 256; a++) hist[a] = 0;
    hist[BINS * 3 + 2] = 1000;
    choose_threshold(hist, 6, 1234, thr);
    expect_equal("tie", thr, bin_bound(6, 0));

    // Empty node keeps its threshold
    for (int a = 0; a < 256; a++) hist[a] = 0;
    choose_threshold(hist, 6, -77, thr);
    expect_equal("empty node", thr, -77);
  endtask

  // Same group coded in issue order on whole-group error arrays
  task automatic test_order_independence(input wpe_model model);
    longint image[HEIGHT][WIDTH];
    longint te[HEIGHT + 1][WIDTH];
    longint se[4][HEIGHT + 1][WIDTH];
    int mismatches;
    $display("model_tb: issue-order coder against the raster coder");
    mismatches = 0;
    for (int trial = 0; trial < 3; trial++) begin

      // Make smooth noise, then full-range noise
      for (int j = 0; j < SAMPLES; j++) begin
        int x;
        int y;
        issue_position(j, x, y);
        if (trial == 0) model.group_samples[j] = 4000 + 8 * x + 5 * y + next_random() % 64;
        else model.group_samples[j] = next_random() % 16384;
        image[y][x] = model.group_samples[j];
      end
      model.code_group(16'h0000);

      // Row 0 of these arrays is the zero row above the group
      for (int y = 0; y <= HEIGHT; y++) begin
        for (int x = 0; x < WIDTH; x++) begin
          te[y][x] = 0;
          for (int i = 0; i < 4; i++) se[i][y][x] = 0;
        end
      end
      for (int j = 0; j < SAMPLES; j++) begin
        int x;
        int y;
        int ne;
        int nw;
        longint w_sample;
        longint n_sample;
        longint nw_sample;
        longint ne_sample;
        longint sums[4];
        longint residual;
        longint te_new;
        longint se_new[4];
        longint pred;
        issue_position(j, x, y);
        ne = x < WIDTH - 1 ? x + 1 : x;
        nw = x > 0 ? x - 1 : x;
        w_sample = x > 0 ? image[y][x - 1] : (y > 0 ? image[y - 1][x] : 0);
        n_sample = y > 0 ? image[y - 1][x] : w_sample;
        nw_sample = x > 0 && y > 0 ? image[y - 1][x - 1] : w_sample;
        ne_sample = x < WIDTH - 1 && y > 0 ? image[y - 1][x + 1] : n_sample;
        for (int i = 0; i < 4; i++) sums[i] = se[i][y][x] + se[i][y][ne] + se[i][y][nw];
        wp_step(n_sample, w_sample, ne_sample, nw_sample, image[y][x],
                x > 0 ? te[y + 1][x - 1] : 0, te[y][x], te[y][nw], te[y][ne], sums,
                residual, te_new, se_new, pred);
        te[y + 1][x] = te_new;
        for (int i = 0; i < 4; i++) begin
          se[i][y + 1][x] += se_new[i];
          if (x < WIDTH - 1) se[i][y][x + 1] += se_new[i];
        end
        if (residual != model.trace[j].residual || te_new != model.trace[j].te || pred != model.trace[j].pred) begin
          mismatches++;
          if (mismatches < 5) $error("trial %0d sample (%0d, %0d): residual %0d against %0d", trial, x, y,
                                     residual, model.trace[j].residual);
        end
      end
    end
    expect_equal("order mismatches", mismatches, 0);
  endtask

  // Beats, drops and registers through the model's ports
  task automatic send_group(input wpe_model model, input int tid, input bit [15:0] header,
                            input int beats, input int value);
    for (int k = 0; k < beats; k++) begin
      bit [127:0] data;
      bit [15:0] user;
      for (int i = 0; i < 8; i++) data[16 * i +: 16] = 16'(value);
      user = k == 0 ? header : 16'h0000;
      model.put_beat(tid, user, k == beats - 1, data);
    end
  endtask

  task automatic test_ports(input wpe_model model);
    bit [255:0] data;
    bit [15:0] user;
    bit last;
    int beats;
    $display("model_tb: dispatcher, token beats and registers");
    model.reset();
    expect_equal("ID", model.read_reg('h000), 32'h5750_4531);
    expect_equal("CONFIG", model.read_reg('h004), 4);
    expect_equal("ACTIVE[1]", model.read_reg('h204), 32'h0600_1FFF);
    expect_equal("ACTIVE[0]", model.read_reg('h200), 32'h0F00_0000);

    // A full group gives 2,731 beats, the last one of four tokens
    send_group(model, 3, 16'h0051, BEATS, 200);
    beats = 0;
    while (model.get_beat(0, data, user, last)) begin
      if (beats == 0) begin
        expect_equal("first beat user", user, 16'h0051);
        expect_equal("first token", longint'(data[39:0]), 34 + (6 << 11) + (16 << 16));
      end
      else if (user != 16'h0050) expect_equal("later beat user", user, 16'h0050);
      if (last) expect_equal("last beat count", data[242:240], 4);
      else if (data[242:240] != 6) expect_equal("beat count", data[242:240], 6);
      beats++;
    end
    expect_equal("beats of a group", beats, 2731);

    // Short, unbound and long traffic
    send_group(model, 1, 16'h0021, 10, 7);
    expect_equal("BEAT_SHORT", model.read_reg('h028), 1);
    expect_equal("beats after a short group", model.beats_due(0), 2731);
    model.put_beat(1, 16'h0000, 0, '0);
    expect_equal("DROP_UNBOUND", model.read_reg('h014), 1);
    send_group(model, 2, 16'h0031, BEATS + 3, 9);
    expect_equal("BEAT_LONG", model.read_reg('h024), 3);
    model.write_reg('h024, 0);
    expect_equal("BEAT_LONG cleared", model.read_reg('h024), 0);

    // Staged tree, commit and the frame boundary
    model.write_reg('h118, 32'h0900_0010);
    model.write_reg('h008, 2);
    model.write_reg('h110, 32'h0100_0000);
    expect_equal("rejected", model.read_reg('h00C) & 'h1F, 'h19);
    send_group(model, 0, 16'h0043, BEATS, 1);
    expect_equal("closing", model.read_reg('h00C) & 'h2, 2);
    model.put_beat(5, 16'h0001, 0, '0);
    expect_equal("FRAME after the held beat", model.read_reg('h010), 1);
    expect_equal("ACTIVE[6] committed", model.read_reg('h218), 32'h0900_0010);
    expect_equal("ACTIVE[4] unchanged", model.read_reg('h210), 32'h0A00_0000);
    expect_equal("commit cleared", model.read_reg('h008), 0);
    model.write_reg('h00C, 'h10);
    expect_equal("rejected cleared", model.read_reg('h00C) & 'h10, 0);
  endtask

  // One learning frame of three groups, sent interleaved as the upstream does
  task automatic test_learning(input wpe_model model);
    int unsigned image[3][SAMPLES];
    int groups[3];
    int want_samples[NODES];
    int want_thr[NODES];
    int unsigned s;
    $display("model_tb: learning frame");
    groups = '{5, 6, 9};

    // Figures of an independent rendering of the same frame
    want_samples = '{12288, 6048, 6240, 3891, 2157, 4295, 1945};
    want_thr = '{-2040, 7167, 6143, 63, -255, -255, -255};

    // Make noise, binary noise and a noisy ramp
    s = 32'h777;
    for (int t = 0; t < 3; t++) begin
      for (int y = 0; y < HEIGHT; y++) begin
        for (int x = 0; x < WIDTH; x++) begin
          s = s * 1664525 + 1013904223;
          if (t == 0) image[t][issue_index(x, y)] = s >> 18;
          else if (t == 1) image[t][issue_index(x, y)] = ((s >> 28) & 1) * 16383;
          else image[t][issue_index(x, y)] = (3000 + 20 * x - 13 * y + ((s >> 24) & 63)) & 'h3FFF;
        end
      end
    end

    // Send one beat of each group in turn, the last group closing the frame
    model.reset();
    model.write_reg('h008, 1);
    for (int k = 0; k < BEATS; k++) begin
      for (int t = 0; t < 3; t++) begin
        bit [127:0] data;
        bit [15:0] user;
        for (int i = 0; i < 8; i++) data[16 * i +: 16] = 16'(image[t][8 * k + i]);
        user = k == 0 ? (16'h0001 | 16'(groups[t] << 4) | (t == 2 ? 16'h0002 : 16'h0000)) : 16'h0000;
        model.put_beat(t, user, k == BEATS - 1, data);
      end
    end
    for (int n = 0; n < NODES; n++) begin
      longint total;
      total = 0;
      for (int a = 0; a < 256; a++) total += longint'(model.hist[n][a]);
      expect_equal($sformatf("samples counted at node %0d", n), total, want_samples[n]);
    end
    for (int lane = 0; lane < 3; lane++) expect_equal($sformatf("beats due on lane %0d", lane), model.beats_due(lane), 2731);

    // Run the boundary and read the learned tree
    expect_equal("FRAME before the boundary", model.read_reg('h010), 0);
    model.flush();
    expect_equal("FRAME after the boundary", model.read_reg('h010), 1);
    expect_equal("closing after the boundary", model.read_reg('h00C) & 'h2, 0);
    for (int n = 0; n < NODES; n++) begin
      expect_equal($sformatf("learned threshold %0d", n), model.active[n].thr, want_thr[n]);
      expect_equal($sformatf("property kept %0d", n), model.active[n].prop, default_node(n).prop);
    end
    expect_equal("histogram cleared", longint'(model.hist[0][0]), 0);
  endtask

  initial begin
    wpe_model model;
    model = new(4);
    test_predictor();
    test_issue_order();
    test_tokenizer();
    test_bins();
    test_threshold();
    test_groups(model);
    test_order_independence(model);
    test_ports(model);
    test_learning(model);
    if (failures == 0) $display("model_tb: PASS, %0d checks", checks);
    else $error("model_tb: FAIL, %0d of %0d checks", failures, checks);
    $finish;
  end
endmodule
