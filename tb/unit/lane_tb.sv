// Lane unit testbench
module lane_tb;
  import wpe_model_pkg::*;

  parameter int LANES = 4;
  parameter int SEED = 1;

  localparam int BEATS_PER_GROUP = 2048;
  localparam int TOKENS_PER_BEAT = 6;
  localparam int GROUP_CYCLES = 16780;
  localparam int STALL_LIMIT = 100000;

  typedef enum int {NOISE, GRADIENT, CONSTANT, CHECKER, SMOOTH, STRIPES} pattern_t;

  typedef struct {
    string     name;
    pattern_t  pattern;
    int        tree;
    bit        gaps;
    bit        backpressure;
    int        beats;
    bit [15:0] header;
  } case_t;

  typedef struct {
    bit [239:0] tokens;
    int         count;
    bit [15:0]  header;
    bit         last;
    int         group;
    int         index;
  } beat_t;

  typedef struct {
    int         cls;
    int         ctx;
    bit [71:0]  props;
    int         group;
    int         index;
  } offer_t;

  logic         clk;
  logic         rst_n;
  logic         scan_en;
  logic         beat_valid;
  logic         beat_ready;
  logic [127:0] beat_data;
  logic         beat_first;
  logic [15:0]  beat_header;
  logic [27:0]  tree_prop;
  logic [167:0] tree_thr;
  logic         out_valid;
  logic         out_take;
  logic [239:0] out_tokens;
  logic [2:0]   out_count;
  logic [15:0]  out_header;
  logic         out_last;
  logic         smp_valid;
  logic [3:0]   smp_class;
  logic [2:0]   smp_context;
  logic [71:0]  smp_props;
  logic         idle;

  wpe_lane #(.LANE(0), .LANES(LANES)) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .beat_valid  (beat_valid),
    .beat_ready  (beat_ready),
    .beat_data   (beat_data),
    .beat_first  (beat_first),
    .beat_header (beat_header),
    .tree_prop   (tree_prop),
    .tree_thr    (tree_thr),
    .out_valid   (out_valid),
    .out_take    (out_take),
    .out_tokens  (out_tokens),
    .out_count   (out_count),
    .out_header  (out_header),
    .out_last    (out_last),
    .smp_valid   (smp_valid),
    .smp_class   (smp_class),
    .smp_context (smp_context),
    .smp_props   (smp_props),
    .idle        (idle)
  );

  wpe_model     model;
  node_t        tree [NODES];
  int unsigned  image [HEIGHT][WIDTH];
  beat_t        expected_beats [$];
  offer_t       expected_offers [$];
  bit           take_stalls;
  int           take_stall_left;
  int           errors;
  int           beats_checked;
  int           offers_checked;
  longint       cycle;
  longint       last_progress;
  longint       last_take_cycle;

  // Clock and cycle count
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Watch the write data of unwritten register-file windows and FIFO columns
  // A window's or column's data input must be zero in every cycle that does not
  // write it. The function cannot see this, only the power.
  int isolation_checks;
  int isolation_faults;

  initial begin
    isolation_checks = 0;
    isolation_faults = 0;
  end

  for (genvar k = 0; k < 10; k++) begin : g_head_watch
    always @(negedge clk) begin
      if (rst_n) begin
        isolation_checks++;
        if (!(dut.u_regfile.write_valid && dut.u_regfile.write_slot[k]) && dut.u_regfile.head_d[k] != '0) begin
          isolation_faults++;
        end
      end
    end
  end

  for (genvar k = 0; k < 9; k++) begin : g_errors_watch
    always @(negedge clk) begin
      if (rst_n) begin
        isolation_checks++;
        if (!(dut.u_regfile.write_valid && dut.u_regfile.write_slot[k])
            && !(dut.u_regfile.accumulate && dut.u_regfile.write_slot[k+1])
            && dut.u_regfile.g_window[k].errors_d != '0) begin
          isolation_faults++;
        end
      end
    end
  end

  for (genvar s = 0; s < 6; s++) begin : g_slot_watch
    always @(negedge clk) begin
      if (rst_n) begin
        isolation_checks++;
        if (!(dut.u_out_fifo.push && dut.u_out_fifo.write_slot == 3'(s)) && dut.u_out_fifo.slot_d[s] != '0) begin
          isolation_faults++;
        end
      end
    end
  end

  // Report a mismatch and stop after a few
  function automatic void fail(string message);
    errors++;
    $display("lane_tb: MISMATCH at cycle %0d: %s", cycle, message);
    if (errors >= 10) begin
      $error("lane_tb: too many mismatches");
      $finish;
    end
  endfunction

  // Fill the image of one group
  function automatic void make_image(pattern_t pattern);
    int level;
    for (int y = 0; y < HEIGHT; y++) begin
      for (int x = 0; x < WIDTH; x++) begin
        case (pattern)
          NOISE: image[y][x] = $urandom_range(0, 16383);
          GRADIENT: image[y][x] = (x * 97 + y * 61) % 16384;
          CONSTANT: image[y][x] = 9000;
          CHECKER: image[y][x] = ((x + y) % 2 == 1) ? 16383 : 0;
          STRIPES: image[y][x] = ((x / 3 + y / 5) % 2 == 1) ? 12000 + y : 300 + x;
          default: begin
            level = (x == 0) ? ((y == 0) ? 8000 : int'(image[y-1][0])) : int'(image[y][x-1]);
            if (y > 0) begin
              level = (level + int'(image[y-1][x])) / 2;
            end
            level = level + $urandom_range(0, 40) - 20;
            image[y][x] = (level < 0) ? 0 : ((level > 16383) ? 16383 : level);
          end
        endcase
      end
    end
  endfunction

  // Load one of the test trees into the lane and the model
  function automatic void set_tree(int which);
    int props [3][NODES] = '{
      '{15, 8, 8, 0, 1, 15, 1},
      '{9, 2, 3, 4, 13, 10, 14},
      '{6, 5, 7, 11, 12, 11, 12}
    };
    int thresholds [3][NODES] = '{
      '{0, -2, 3, 1, 20, -40, 5},
      '{8000, 63, 31, 4000, 0, -5, 2},
      '{8191, 100, 12000, 0, -1, 7, 0}
    };
    for (int n = 0; n < NODES; n++) begin
      tree[n] = (which == 0) ? default_node(n) : '{prop: props[which-1][n], thr: thresholds[which-1][n]};
      model.active[n] = tree[n];
      tree_prop[4*n +: 4] = 4'(tree[n].prop);
      tree_thr[24*n +: 24] = 24'(tree[n].thr);
    end
  endfunction

  // Code the group in the model and queue what the lane must give
  function automatic void expect_group(int group, bit [15:0] header, int beats);
    int samples;
    int x;
    int y;
    for (int j = 0; j < SAMPLES; j++) begin
      issue_position(j, x, y);
      model.group_samples[j] = image[y][x];
    end
    model.code_group(header);
    if (model.range_errors != 0) begin
      fail($sformatf("model reports %0d range errors", model.range_errors));
    end

    // Queue the token beats, full ones only for a group cut short
    samples = 8 * beats;
    for (int first = 0; first < samples; first += TOKENS_PER_BEAT) begin
      beat_t beat;
      beat.count = (SAMPLES - first < TOKENS_PER_BEAT) ? SAMPLES - first : TOKENS_PER_BEAT;
      if (first + beat.count > samples) begin
        break;
      end
      beat.tokens = '0;
      for (int i = 0; i < beat.count; i++) begin
        beat.tokens[40*i +: 40] = pack_token(model.tokens[first + i]);
      end
      beat.header = {header[15:1], first == 0};
      beat.last = (first + beat.count == SAMPLES);
      beat.group = group;
      beat.index = first;
      expected_beats.push_back(beat);
    end

    // Queue the learner offers with the properties of the path
    for (int j = 0; j < samples; j++) begin
      if (model.trace[j].offered) begin
        offer_t offer;
        int ctx;
        int path [3];
        ctx = model.trace[j].ctx;
        path[0] = 0;
        path[1] = 1 + ((ctx >> 2) & 1);
        path[2] = 3 + ((ctx >> 1) & 3);
        offer.cls = model.trace[j].cls;
        offer.ctx = ctx;
        for (int level = 0; level < 3; level++) begin
          offer.props[24*level +: 24] = 24'(model.trace[j].props[tree[path[level]].prop]);
        end
        offer.group = group;
        offer.index = j;
        expected_offers.push_back(offer);
      end
    end
  endfunction

  // Take and check token beats
  always @(negedge clk) begin
    out_take = 1'b0;
    if (rst_n && out_valid) begin
      if (take_stall_left > 0) begin
        take_stall_left--;
      end else if (take_stalls && $urandom_range(0, 15) == 0) begin
        take_stall_left = $urandom_range(1, 80);
      end else begin
        out_take = 1'b1;
        last_progress = cycle;
        last_take_cycle = cycle;
        if (expected_beats.size() == 0) begin
          fail("token beat with none expected");
        end else begin
          beat_t beat;
          beat = expected_beats.pop_front();
          if (out_tokens !== beat.tokens || out_count !== 3'(beat.count)
              || out_header !== beat.header || out_last !== beat.last) begin
            fail($sformatf("group %0d beat at token %0d: got count %0d header %h last %0d tokens %h, expected count %0d header %h last %0d tokens %h",
                           beat.group, beat.index, out_count, out_header, out_last, out_tokens,
                           beat.count, beat.header, beat.last, beat.tokens));
          end
          beats_checked++;
        end
      end
    end
  end

  // Check learner offers
  always @(negedge clk) begin
    if (rst_n && smp_valid) begin
      if (expected_offers.size() == 0) begin
        fail("learner offer with none expected");
      end else begin
        offer_t offer;
        offer = expected_offers.pop_front();
        if (smp_class !== 4'(offer.cls) || smp_context !== 3'(offer.ctx) || smp_props !== offer.props) begin
          fail($sformatf("group %0d offer of sample %0d: got class %0d context %0d props %h, expected class %0d context %0d props %h",
                         offer.group, offer.index, smp_class, smp_context, smp_props,
                         offer.cls, offer.ctx, offer.props));
        end
        offers_checked++;
      end
    end
  end

  // Stop on a hang
  always @(negedge clk) begin
    if (rst_n && cycle - last_progress > STALL_LIMIT) begin
      $error("lane_tb: no progress for %0d cycles", STALL_LIMIT);
      $finish;
    end
  end

  // Send the beats of one group, with random stalls when asked
  task automatic send_group(case_t test, int group);
    int beat;
    int stall_left;
    int x;
    int y;
    beat = 0;
    stall_left = 0;
    while (beat < test.beats) begin
      @(negedge clk);
      beat_valid = 1'b0;
      if (stall_left > 0) begin
        stall_left--;
        continue;
      end
      if (test.gaps && $urandom_range(0, 15) == 0) begin
        stall_left = $urandom_range(1, 60);
        continue;
      end
      beat_valid = 1'b1;
      beat_first = (beat == 0);
      beat_header = (beat == 0) ? test.header : 16'($urandom);
      for (int i = 0; i < 8; i++) begin
        issue_position(8 * beat + i, x, y);
        beat_data[16*i +: 16] = {2'($urandom), 14'(image[y][x])};
      end
      if (beat_ready) begin
        beat++;
        last_progress = cycle;
        if (beat % 512 == 0) begin
          $display("lane_tb: group %0d, %0d beats sent, %0d token beats checked", group, beat, beats_checked);
        end
      end
    end
    @(negedge clk);
    beat_valid = 1'b0;
  endtask

  // Wait until every expected beat and offer has come out
  task automatic drain(bit expect_idle);
    while (expected_beats.size() != 0 || expected_offers.size() != 0) begin
      @(negedge clk);
    end
    repeat (40) @(negedge clk);
    if (expect_idle && !idle) begin
      fail("lane not idle after its groups drained");
    end
  endtask

  case_t cases [$];
  longint start_cycle;

  initial begin
    void'($urandom(SEED));
    model = new(LANES);
    cycle = 0;
    last_progress = 0;
    errors = 0;
    beats_checked = 0;
    offers_checked = 0;
    take_stalls = 1'b0;
    take_stall_left = 0;
    scan_en = 1'b0;
    beat_valid = 1'b0;
    beat_first = 1'b0;
    beat_data = '0;
    beat_header = '0;
    out_take = 1'b0;
    set_tree(0);

    // Reset
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if (!idle || !beat_ready || out_valid) begin
      fail("lane not idle and ready after reset");
    end

    // Test cases, each one group, the last one cut short
    cases.push_back('{"noise", NOISE, 0, 1'b0, 1'b0, BEATS_PER_GROUP, {12'd7, 2'd1, 2'b01}});
    cases.push_back('{"gradient", GRADIENT, 0, 1'b1, 1'b1, BEATS_PER_GROUP, {12'd8, 2'd2, 2'b01}});
    cases.push_back('{"checkerboard", CHECKER, 1, 1'b0, 1'b1, BEATS_PER_GROUP, {12'd30, 2'd3, 2'b11}});
    cases.push_back('{"constant", CONSTANT, 1, 1'b1, 1'b0, BEATS_PER_GROUP, {12'd2, 2'd0, 2'b01}});
    cases.push_back('{"smooth", SMOOTH, 2, 1'b1, 1'b1, BEATS_PER_GROUP, {12'd4095, 2'd1, 2'b01}});
    cases.push_back('{"stripes", STRIPES, 3, 1'b0, 1'b0, BEATS_PER_GROUP, {12'd1234, 2'd2, 2'b01}});
    cases.push_back('{"noise", NOISE, 3, 1'b1, 1'b1, BEATS_PER_GROUP, {12'd77, 2'd0, 2'b01}});
    cases.push_back('{"smooth, cut short", SMOOTH, 3, 1'b1, 1'b1, 700, {12'd78, 2'd1, 2'b01}});

    for (int group = 0; group < cases.size(); group++) begin
      case_t test;
      test = cases[group];

      // Change the tree only while the lane is empty
      if (group == 0 || test.tree != cases[group-1].tree) begin
        drain(1'b1);
        set_tree(test.tree);
      end

      $display("lane_tb: group %0d, %s, tree %0d, input gaps %0d, output stalls %0d, %0d beats",
               group, test.name, test.tree, test.gaps, test.backpressure, test.beats);
      make_image(test.pattern);
      expect_group(group, test.header, test.beats);
      take_stalls = test.backpressure;
      start_cycle = cycle;
      send_group(test, group);

      // Time a full group that runs without stalls
      if (!test.gaps && !test.backpressure && test.beats == BEATS_PER_GROUP) begin
        drain(1'b1);
        $display("lane_tb: group %0d took %0d cycles from its first beat to its last token beat",
                 group, last_take_cycle - start_cycle);
        if (last_take_cycle - start_cycle > GROUP_CYCLES + 64) begin
          fail($sformatf("group %0d ran below full rate", group));
        end
      end
    end

    // The cut-short group must leave its last tokens in the lane
    drain(1'b0);
    repeat (200) @(negedge clk);
    if (out_valid || idle) begin
      fail("cut-short group left the lane idle or with a beat to send");
    end

    // Check the write-data watch, then show that it sees a bus left on
    $display("lane_tb: %0d write-data checks, %0d with data on an unwritten window or column",
             isolation_checks, isolation_faults);
    if (isolation_faults != 0) begin
      fail("write data reached an unwritten register-file window or FIFO column");
    end
    wait (!(dut.u_regfile.write_valid && dut.u_regfile.write_slot[3]));
    force dut.u_regfile.head_d[3] = 36'h1;
    @(negedge clk);
    #1;
    release dut.u_regfile.head_d[3];
    if (isolation_faults == 0) begin
      fail("the write-data watch missed a forced bus");
    end else begin
      $display("lane_tb: the write-data watch saw the forced bus");
    end

    $display("lane_tb: %0d token beats and %0d learner offers checked, %0d mismatches",
             beats_checked, offers_checked, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $error("lane_tb: FAIL");
    end
    $finish;
  end

endmodule
