// Encoder reference model
package wpe_model_pkg;

  localparam int WIDTH = 128;
  localparam int HEIGHT = 128;
  localparam int SAMPLES = WIDTH * HEIGHT;
  localparam int ROUNDS = 1678;
  localparam int SLOTS = 10;
  localparam int BEATS = SAMPLES / 8;
  localparam int NODES = 7;
  localparam int PROPERTIES = 16;
  localparam int CLASSES = 16;
  localparam int BINS = 16;

  // Hardware field widths
  localparam int TRUE_ERROR_BITS = 22;
  localparam int SUB_ERROR_BITS = 17;
  localparam int ERROR_SUM_BITS = 19;
  localparam int RESIDUAL_BITS = 22;

  typedef struct { int prop; int thr; } node_t;
  typedef struct { int token; int ctx; int nbits; int bits; } token_t;
  typedef struct {
    int x;
    int y;
    longint pred;
    longint prediction;
    longint residual;
    longint te;
    longint se[4];
    longint props[16];
    int ctx;
    int cls;
    bit offered;
  } trace_t;

  // Issue order tables
  int issue_x[SAMPLES];
  int issue_y[SAMPLES];
  int issue_index_of[HEIGHT][WIDTH];
  bit issue_built = 1'b0;

  function automatic void build_issue_order();
    int j;
    j = 0;
    for (int round = 0; round < ROUNDS; round++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        int offset;
        int band;
        int x;
        int y;
        offset = round - 2 * slot;
        if (offset < 0) continue;
        band = offset / WIDTH;
        x = offset % WIDTH;
        y = SLOTS * band + slot;
        if (y >= HEIGHT) continue;
        issue_x[j] = x;
        issue_y[j] = y;
        issue_index_of[y][x] = j;
        j++;
      end
    end
    if (j != SAMPLES) $error("issue order holds %0d samples", j);
    issue_built = 1'b1;
  endfunction

  function automatic void issue_position(input int j, output int x, output int y);
    if (!issue_built) build_issue_order();
    x = issue_x[j];
    y = issue_y[j];
  endfunction

  function automatic int issue_index(input int x, input int y);
    if (!issue_built) build_issue_order();
    return issue_index_of[y][x];
  endfunction

  // Round and slot of a position
  function automatic void issue_round(input int x, input int y, output int round, output int slot);
    slot = y % SLOTS;
    round = WIDTH * (y / SLOTS) + 2 * slot + x;
  endfunction

  // Integer helpers
  function automatic int floor_log2(input longint value);
    int result;
    result = -1;
    while (value > 0) begin
      value = value >> 1;
      result++;
    end
    return result;
  endfunction

  function automatic longint divlookup(input longint k);
    return (longint'(1) << 24) / (k + 1);
  endfunction

  function automatic longint abs64(input longint value);
    return value < 0 ? -value : value;
  endfunction

  function automatic longint min3(input longint a, input longint b, input longint c);
    longint m;
    m = a < b ? a : b;
    return m < c ? m : c;
  endfunction

  function automatic longint max3(input longint a, input longint b, input longint c);
    longint m;
    m = a > b ? a : b;
    return m > c ? m : c;
  endfunction

  function automatic bit fits_signed(input longint value, input int bits);
    longint limit;
    limit = longint'(1) << (bits - 1);
    return value >= -limit && value < limit;
  endfunction

  function automatic bit fits_unsigned(input longint value, input int bits);
    return value >= 0 && value < (longint'(1) << bits);
  endfunction

  // Weighted predictor, one sample
  function automatic void wp_predict(input longint n, w, ne,
                                     input longint te_w, te_n, te_nw, te_ne,
                                     input longint err_sum[4],
                                     output longint sub_pred[4], output longint pred,
                                     output longint prediction);
    longint maxweight[4];
    longint weight[4];
    longint scaled_n;
    longint scaled_w;
    longint scaled_ne;
    longint weight_total;
    longint weight_short;
    longint sum;
    int log_weight;

    maxweight = '{13, 12, 12, 12};
    scaled_n = n <<< 3;
    scaled_w = w <<< 3;
    scaled_ne = ne <<< 3;

    // Form the sub-predictions
    sub_pred[0] = scaled_w + scaled_ne - scaled_n;
    sub_pred[1] = scaled_n - (((te_w + te_n + te_ne) * 16) >>> 5);
    sub_pred[2] = scaled_w - (((te_w + te_n + te_nw) * 10) >>> 5);
    sub_pred[3] = scaled_n - ((te_nw * 7 + te_n * 7 + te_ne * 7) >>> 5);

    // Weigh each by its error sum
    for (int i = 0; i < 4; i++) begin
      int shift;
      shift = floor_log2(err_sum[i] + 1) - 5;
      if (shift < 0) shift = 0;
      weight[i] = 4 + ((maxweight[i] * divlookup(err_sum[i] >> shift)) >> shift);
    end

    // Average with the shortened weights
    weight_total = weight[0] + weight[1] + weight[2] + weight[3];
    log_weight = floor_log2(weight_total);
    weight_short = 0;
    for (int i = 0; i < 4; i++) begin
      weight[i] = weight[i] >> (log_weight - 4);
      weight_short += weight[i];
    end
    sum = (weight_short >> 1) - 1;
    for (int i = 0; i < 4; i++) sum += sub_pred[i] * weight[i];
    pred = (sum * divlookup(weight_short - 1)) >>> 24;

    // Clamp unless the true errors agree in sign and differ
    if (!(((te_n ^ te_w) | (te_n ^ te_nw)) > 0)) begin
      longint low;
      longint high;
      low = min3(scaled_w, scaled_ne, scaled_n);
      high = max3(scaled_w, scaled_ne, scaled_n);
      if (pred < low) pred = low;
      if (pred > high) pred = high;
    end

    prediction = (pred + 3) >>> 3;
  endfunction

  // NW is unused because it only enters through p3Ce, which is zero
  function automatic void wp_step(input longint n, w, ne, nw, sample,
                                  input longint te_w, te_n, te_nw, te_ne,
                                  input longint err_sum[4], output longint residual,
                                  output longint te_new, output longint se_new[4],
                                  output longint pred);
    longint sub_pred[4];
    longint prediction;
    longint scaled_sample;

    wp_predict(n, w, ne, te_w, te_n, te_nw, te_ne, err_sum, sub_pred, pred, prediction);
    scaled_sample = sample <<< 3;
    residual = sample - prediction;
    te_new = pred - scaled_sample;
    for (int i = 0; i < 4; i++) se_new[i] = (abs64(sub_pred[i] - scaled_sample) + 3) >> 3;
  endfunction

  // Tokenizer
  function automatic longint pack_signed(input longint residual);
    return residual >= 0 ? 2 * residual : -2 * residual - 1;
  endfunction

  function automatic token_t tokenize(input longint residual, input int ctx);
    token_t t;
    longint u;
    u = pack_signed(residual);
    t.ctx = ctx;
    if (u < 16) begin
      t.token = int'(u);
      t.nbits = 0;
      t.bits = 0;
    end else begin
      int n;
      longint m;
      n = floor_log2(u);
      m = u - (longint'(1) << n);
      t.token = 16 + ((n - 4) << 2) + int'(m >> (n - 2));
      t.nbits = n - 2;
      t.bits = int'(u & ((longint'(1) << t.nbits) - 1));
    end
    return t;
  endfunction

  function automatic int learner_class(input longint residual);
    longint u;
    int cls;
    u = pack_signed(residual);
    if (u == 0) return 0;
    cls = floor_log2(u) + 1;
    return cls > 15 ? 15 : cls;
  endfunction

  function automatic bit [39:0] pack_token(token_t t);
    bit [39:0] word;
    word = '0;
    word[7:0] = t.token[7:0];
    word[10:8] = t.ctx[2:0];
    word[15:11] = t.nbits[4:0];
    word[39:16] = t.bits[23:0];
    return word;
  endfunction

  // Learner bins
  function automatic int bin_bound(input int prop, input int k);
    int signed_bounds[15];
    signed_bounds = '{-1023, -255, -63, -15, -7, -3, -1, 0, 1, 3, 7, 15, 63, 255, 1023};
    if (prop == 0) return k;
    if (prop == 1) return 256 * k + 255;
    if (prop <= 3) return 8 * k + 7;
    if (prop <= 7) return 1024 * k + 1023;
    if (prop <= 14) return signed_bounds[k];
    return 8 * signed_bounds[k];
  endfunction

  function automatic int bin_of(input int prop, input longint value);
    int bin;
    bin = 0;
    for (int k = 0; k < BINS - 1; k++) begin
      if (value > longint'(bin_bound(prop, k))) bin++;
    end
    return bin;
  endfunction

  // Threshold cost
  function automatic longint cost_log(input longint n);
    int logt[32];
    int e;
    int index;
    logt = '{0, 1, 3, 4, 5, 7, 8, 9, 10, 11, 13, 14, 15, 16, 17, 18,
             19, 20, 21, 22, 22, 23, 24, 25, 26, 27, 27, 28, 29, 30, 31, 31};
    if (n == 0) return 0;
    e = floor_log2(n);
    index = int'(((n << 5) >> e) - 32);
    return longint'(32 * e) + longint'(logt[index[4:0]]);
  endfunction

  function automatic longint split_cost(input longint counts[CLASSES]);
    longint total;
    longint cost;
    total = 0;
    cost = 0;
    for (int c = 0; c < CLASSES; c++) begin
      total += counts[c];
      cost -= counts[c] * cost_log(counts[c]);
    end
    return cost + total * cost_log(total);
  endfunction

  // Keep the low 48 bits, signed
  function automatic longint wrap48(input longint value);
    return (value <<< 16) >>> 16;
  endfunction

  function automatic void choose_threshold(input longint unsigned hist[256], input int prop,
                                           input int current, output int thr);
    longint total[CLASSES];
    longint left[CLASSES];
    longint right[CLASSES];
    longint count;
    longint cost;
    longint best_cost;
    int best_k;

    // Sum each class over the bins
    count = 0;
    for (int c = 0; c < CLASSES; c++) begin
      total[c] = 0;
      left[c] = 0;
      for (int b = 0; b < BINS; b++) total[c] += longint'(hist[BINS * b + c]);
      count += total[c];
    end
    if (count == 0) begin
      thr = current;
      return;
    end

    // Walk the splits, smallest k wins a tie
    best_cost = 0;
    best_k = 0;
    for (int k = 0; k < BINS - 1; k++) begin
      for (int c = 0; c < CLASSES; c++) begin
        left[c] += longint'(hist[BINS * k + c]);
        right[c] = total[c] - left[c];
      end
      cost = wrap48(split_cost(left) + split_cost(right));
      if (k == 0 || cost < best_cost) begin
        best_cost = cost;
        best_k = k;
      end
    end
    thr = bin_bound(prop, best_k);
  endfunction

  // Tree nodes
  function automatic int sign24(input longint value);
    return int'((value <<< 40) >>> 40);
  endfunction

  function automatic node_t node_from_word(input int unsigned word);
    node_t node;
    node.prop = int'(word[27:24]);
    node.thr = sign24(longint'(word[23:0]));
    return node;
  endfunction

  function automatic int unsigned node_word(input node_t node);
    int unsigned word;
    word = 0;
    word[27:24] = node.prop[3:0];
    word[23:0] = node.thr[23:0];
    return word;
  endfunction

  function automatic node_t default_node(input int n);
    node_t node;
    node.prop = n == 0 ? 15 : (n <= 2 ? 6 : 10);
    node.thr = n == 0 ? 0 : (n <= 2 ? 8191 : 0);
    return node;
  endfunction

  // Walk the tree, returning the context and the nodes on the path
  function automatic int tree_context(input node_t tree[NODES], input longint props[PROPERTIES],
                                      output int path[3]);
    int d0;
    int d1;
    int d2;
    path[0] = 0;
    d0 = props[tree[0].prop] > longint'(tree[0].thr) ? 1 : 0;
    path[1] = 1 + d0;
    d1 = props[tree[path[1]].prop] > longint'(tree[path[1]].thr) ? 1 : 0;
    path[2] = 3 + 2 * d0 + d1;
    d2 = props[tree[path[2]].prop] > longint'(tree[path[2]].thr) ? 1 : 0;
    return 4 * d0 + 2 * d1 + d2;
  endfunction

  // Register addresses
  localparam int ADDR_ID = 'h000;
  localparam int ADDR_CONFIG = 'h004;
  localparam int ADDR_CTRL = 'h008;
  localparam int ADDR_STATUS = 'h00C;
  localparam int ADDR_FRAME = 'h010;
  localparam int ADDR_DROP_UNBOUND = 'h014;
  localparam int ADDR_BEAT_SHORT = 'h028;
  localparam int ADDR_TOKEN_BEATS = 'h030;
  localparam int ADDR_STAGED = 'h100;
  localparam int ADDR_ACTIVE = 'h200;
  localparam int unsigned BLOCK_ID = 32'h5750_4531;

  // Counter indices, in address order
  localparam int DROP_UNBOUND = 0;
  localparam int DROP_REBIND = 1;
  localparam int DROP_NOLANE = 2;
  localparam int DROP_EARLY = 3;
  localparam int BEAT_LONG = 4;
  localparam int BEAT_SHORT = 5;
  localparam int COUNTERS = 6;

  localparam int MAX_LANES = 5;
  localparam int STREAM_IDS = 8;
  localparam int TOKENS_PER_BEAT = 6;

  typedef struct {
    bit [255:0] data;
    bit [15:0] user;
    bit last;
  } token_beat_t;

  // Keep each lane's beats in an object of its own. Pushes into an array of
  // queues indexed by a variable are lost in Verilator 5.046.
  class token_fifo;
    token_beat_t items[$];

    function void put(token_beat_t beat);
      items.push_back(beat);
    endfunction

    function token_beat_t take();
      return items.pop_front();
    endfunction

    function int size();
      return items.size();
    endfunction

    function void clear();
      items.delete();
    endfunction
  endclass

  class wpe_model;
    int lane_count;

    // Trees and control
    node_t active[NODES];
    node_t staged[NODES];
    int learned[NODES];
    bit learn_enable;
    bit commit_pending;
    bit rejected;
    bit closing;
    int unsigned frame;
    int unsigned counters[COUNTERS];
    int unsigned token_beats;
    longint unsigned hist[NODES][256];

    // Dispatcher and lanes
    int stream_lane[STREAM_IDS];
    int lane_stream[MAX_LANES];
    bit [15:0] lane_header[MAX_LANES];
    int lane_beats[MAX_LANES];
    bit lane_long[MAX_LANES];
    int unsigned lane_samples[MAX_LANES][SAMPLES];
    token_fifo lane_out[MAX_LANES];

    // Group coder, samples in issue order
    int unsigned group_samples[SAMPLES];
    token_t tokens[SAMPLES];
    trace_t trace[SAMPLES];
    int groups_coded;
    int boundaries;

    // Largest magnitudes seen
    longint max_true_error;
    longint max_sub_error;
    longint max_error_sum;
    longint max_residual;
    int range_errors;

    // Predictor state
    longint image[HEIGHT][WIDTH];
    longint error_row[2][WIDTH + 2];
    longint sub_error_row[4][2][WIDTH + 2];

    function new(int lanes);
      lane_count = lanes;
      for (int lane = 0; lane < MAX_LANES; lane++) lane_out[lane] = new();
      clear_maxima();
      reset();
    endfunction

    function void clear_maxima();
      max_true_error = 0;
      max_sub_error = 0;
      max_error_sum = 0;
      max_residual = 0;
      range_errors = 0;
    endfunction

    function void reset();
      for (int n = 0; n < NODES; n++) begin
        active[n] = default_node(n);
        staged[n] = default_node(n);
        learned[n] = active[n].thr;
      end
      learn_enable = 0;
      commit_pending = 0;
      rejected = 0;
      closing = 0;
      frame = 0;
      for (int i = 0; i < COUNTERS; i++) counters[i] = 0;
      token_beats = 0;
      clear_histograms();
      for (int id = 0; id < STREAM_IDS; id++) stream_lane[id] = -1;
      for (int lane = 0; lane < MAX_LANES; lane++) begin
        lane_stream[lane] = -1;
        lane_beats[lane] = 0;
        lane_long[lane] = 0;
        lane_header[lane] = '0;
        lane_out[lane].clear();
      end
    endfunction

    function void clear_histograms();
      for (int n = 0; n < NODES; n++) begin
        for (int a = 0; a < 256; a++) hist[n][a] = 0;
      end
    endfunction

    function void count(int index);
      if (counters[index] != 32'hFFFF_FFFF) counters[index]++;
    endfunction

    // A token beat that the sink took, counted in TOKEN_BEATS and held at the top
    function void take_token_beat();
      if (token_beats != 32'hFFFF_FFFF) token_beats++;
    endfunction

    // Registers
    function void write_reg(int addr, int unsigned data);
      int word;
      word = addr & 'hFFC;
      if (word == ADDR_CTRL) begin
        learn_enable = data[0];
        if (data[1]) commit_pending = 1;
      end else if (word == ADDR_STATUS) begin
        if (data[4]) rejected = 0;
      end else if (word >= ADDR_DROP_UNBOUND && word <= ADDR_BEAT_SHORT) begin
        counters[(word - ADDR_DROP_UNBOUND) / 4] = 0;
      end else if (word == ADDR_TOKEN_BEATS) begin
        token_beats = 0;
      end else if (word >= ADDR_STAGED && word < ADDR_STAGED + 4 * NODES) begin
        if (commit_pending) rejected = 1;
        else staged[(word - ADDR_STAGED) / 4] = node_from_word(data);
      end
    endfunction

    function int unsigned read_reg(int addr);
      int word;
      word = addr & 'hFFC;
      if (word == ADDR_ID) return BLOCK_ID;
      if (word == ADDR_CONFIG) return lane_count;
      if (word == ADDR_CTRL) return {30'd0, commit_pending, learn_enable};
      if (word == ADDR_STATUS) return {27'd0, rejected, commit_pending, 1'b0, closing, 1'b1};
      if (word == ADDR_FRAME) return frame;
      if (word >= ADDR_DROP_UNBOUND && word <= ADDR_BEAT_SHORT)
        return counters[(word - ADDR_DROP_UNBOUND) / 4];
      if (word == ADDR_TOKEN_BEATS) return token_beats;
      if (word >= ADDR_STAGED && word < ADDR_STAGED + 4 * NODES)
        return node_word(staged[(word - ADDR_STAGED) / 4]);
      if (word >= ADDR_ACTIVE && word < ADDR_ACTIVE + 4 * NODES)
        return node_word(active[(word - ADDR_ACTIVE) / 4]);
      return 0;
    endfunction

    // Dispatcher
    function int groups_open();
      int open;
      open = 0;
      for (int id = 0; id < STREAM_IDS; id++) begin
        if (stream_lane[id] >= 0) open++;
      end
      return open;
    endfunction

    function int free_lane();
      for (int lane = 0; lane < lane_count; lane++) begin
        if (lane_stream[lane] < 0) return lane;
      end
      return -1;
    endfunction

    function void release_stream(int lane);
      stream_lane[lane_stream[lane]] = -1;
      lane_stream[lane] = -1;
      lane_long[lane] = 0;
    endfunction

    function void put_beat(int tid, bit [15:0] tuser, bit tlast, bit [127:0] data);
      int lane;

      tid = tid & (STREAM_IDS - 1);

      // Drop or bind a first beat. The closing rows are tried before binding,
      // so a free lane never takes a group of the next frame early.
      if (tuser[0]) begin
        if (stream_lane[tid] >= 0) begin
          count(DROP_REBIND);
          return;
        end
        if (closing) begin
          if (groups_open() > 0) begin
            count(DROP_EARLY);
            return;
          end
          run_boundary();
        end
        lane = free_lane();
        if (lane < 0) begin
          count(DROP_NOLANE);
          return;
        end
        stream_lane[tid] = lane;
        lane_stream[lane] = tid;
        lane_header[lane] = tuser;
        lane_beats[lane] = 0;
        lane_long[lane] = 0;
        if (tuser[1]) closing = 1;
        take_beat(lane, tlast, data);
        return;
      end

      // Drop a beat of no open group
      if (stream_lane[tid] < 0) begin
        count(DROP_UNBOUND);
        return;
      end

      // Drop beats past the 2,048th up to tlast
      lane = stream_lane[tid];
      if (lane_long[lane]) begin
        count(BEAT_LONG);
        if (tlast) release_stream(lane);
        return;
      end
      take_beat(lane, tlast, data);
    endfunction

    function void take_beat(int lane, bit tlast, bit [127:0] data);
      for (int i = 0; i < 8; i++) begin
        lane_samples[lane][8 * lane_beats[lane] + i] = int'(data[16 * i +: 14]);
      end
      lane_beats[lane]++;

      // End the group at 2,048 beats
      if (lane_beats[lane] == BEATS) begin
        finish_group(lane);
        if (tlast) release_stream(lane);
        else lane_long[lane] = 1;
        return;
      end

      // Pad a short group
      if (tlast) begin
        for (int j = 8 * lane_beats[lane]; j < SAMPLES; j++) lane_samples[lane][j] = 0;
        count(BEAT_SHORT);
        finish_group(lane);
        release_stream(lane);
      end
    endfunction

    function void finish_group(int lane);
      for (int j = 0; j < SAMPLES; j++) group_samples[j] = lane_samples[lane][j];
      code_group(lane_header[lane]);
      emit_beats(lane, lane_header[lane]);
    endfunction

    // Token beats, six tokens each
    function void emit_beats(int lane, bit [15:0] header);
      for (int first = 0; first < SAMPLES; first += TOKENS_PER_BEAT) begin
        token_beat_t beat;
        int count_in_beat;
        count_in_beat = SAMPLES - first < TOKENS_PER_BEAT ? SAMPLES - first : TOKENS_PER_BEAT;
        beat.data = '0;
        for (int i = 0; i < count_in_beat; i++) beat.data[40 * i +: 40] = pack_token(tokens[first + i]);
        beat.data[242:240] = 3'(count_in_beat);
        beat.user = header;
        beat.user[0] = first == 0;
        beat.last = first + count_in_beat == SAMPLES;
        lane_out[lane].put(beat);
      end
    endfunction

    function bit get_beat(int lane, output bit [255:0] data, output bit [15:0] user, output bit last);
      token_beat_t beat;
      if (lane_out[lane].size() == 0) begin
        data = '0;
        user = '0;
        last = 0;
        return 0;
      end
      beat = lane_out[lane].take();
      data = beat.data;
      user = beat.user;
      last = beat.last;
      return 1;
    endfunction

    function int beats_due(int lane);
      return lane_out[lane].size();
    endfunction

    // Frame boundary. It runs only when a held first beat or flush() needs it,
    // so a register write made before then counts as made before the update.
    function bit boundary_due();
      return closing && groups_open() == 0;
    endfunction

    function void run_boundary();
      for (int n = 0; n < NODES; n++) choose_threshold(hist[n], active[n].prop, active[n].thr, learned[n]);

      // Update the active tree in one step
      if (commit_pending) begin
        active = staged;
        commit_pending = 0;
      end else if (learn_enable) begin
        for (int n = 0; n < NODES; n++) active[n].thr = learned[n];
      end
      frame++;
      clear_histograms();
      closing = 0;
      boundaries++;
    endfunction

    function void flush();
      if (boundary_due()) run_boundary();
    endfunction

    // Range checks
    function void check_signed(longint value, int bits, string name, int x, int y);
      if (!fits_signed(value, bits)) begin
        range_errors++;
        $error("%s %0d at (%0d, %0d) leaves %0d-bit signed", name, value, x, y, bits);
      end
    endfunction

    function void check_unsigned(longint value, int bits, string name, int x, int y);
      if (!fits_unsigned(value, bits)) begin
        range_errors++;
        $error("%s %0d at (%0d, %0d) leaves %0d-bit unsigned", name, value, x, y, bits);
      end
    endfunction

    // Whole group, raster order on two rows of error state
    function void code_group(bit [15:0] header);
      int group;
      longint previous_gradient;

      group = int'(header[15:4]);
      for (int j = 0; j < SAMPLES; j++) begin
        int x;
        int y;
        issue_position(j, x, y);
        image[y][x] = longint'(group_samples[j][13:0]);
      end
      for (int row = 0; row < 2; row++) begin
        for (int x = 0; x < WIDTH + 2; x++) begin
          error_row[row][x] = 0;
          for (int i = 0; i < 4; i++) sub_error_row[i][row][x] = 0;
        end
      end

      for (int y = 0; y < HEIGHT; y++) begin
        int current;
        int previous;
        current = (y & 1) != 0 ? 0 : 1;
        previous = 1 - current;
        previous_gradient = 0;
        for (int x = 0; x < WIDTH; x++) begin
          longint w;
          longint n;
          longint nw;
          longint ne;
          longint nn;
          longint ww;
          longint te_w;
          longint te_n;
          longint te_nw;
          longint te_ne;
          longint err_sum[4];
          longint se_new[4];
          longint residual;
          longint te_new;
          longint pred;
          longint sub_pred[4];
          longint prediction;
          longint props[PROPERTIES];
          longint max_error;
          int pos_ne;
          int pos_nw;
          int path[3];
          int ctx;
          int cls;
          int j;
          bit offered;

          // Substitute neighbours at the edges
          w = x > 0 ? image[y][x - 1] : (y > 0 ? image[y - 1][x] : 0);
          n = y > 0 ? image[y - 1][x] : w;
          nw = x > 0 && y > 0 ? image[y - 1][x - 1] : w;
          ne = x < WIDTH - 1 && y > 0 ? image[y - 1][x + 1] : n;
          nn = y > 1 ? image[y - 2][x] : n;
          ww = x > 1 ? image[y][x - 2] : w;

          // Read the error state of the neighbours
          pos_ne = x < WIDTH - 1 ? x + 1 : x;
          pos_nw = x > 0 ? x - 1 : x;
          te_w = x == 0 ? 0 : error_row[current][x - 1];
          te_n = error_row[previous][x];
          te_nw = error_row[previous][pos_nw];
          te_ne = error_row[previous][pos_ne];
          for (int i = 0; i < 4; i++) begin
            err_sum[i] = sub_error_row[i][previous][x] + sub_error_row[i][previous][pos_ne]
                       + sub_error_row[i][previous][pos_nw];
            check_unsigned(err_sum[i], ERROR_SUM_BITS, "error sum", x, y);
            if (err_sum[i] > max_error_sum) max_error_sum = err_sum[i];
          end

          // Predict
          wp_predict(n, w, ne, te_w, te_n, te_nw, te_ne, err_sum, sub_pred, pred, prediction);
          residual = image[y][x] - prediction;
          te_new = pred - (image[y][x] <<< 3);
          for (int i = 0; i < 4; i++) se_new[i] = (abs64(sub_pred[i] - (image[y][x] <<< 3)) + 3) >> 3;
          check_signed(te_new, TRUE_ERROR_BITS, "true error", x, y);
          check_signed(residual, RESIDUAL_BITS, "residual", x, y);
          if (abs64(te_new) > max_true_error) max_true_error = abs64(te_new);
          if (abs64(residual) > max_residual) max_residual = abs64(residual);

          // Store the errors and accumulate into NE
          error_row[current][x] = te_new;
          for (int i = 0; i < 4; i++) begin
            sub_error_row[i][current][x] = se_new[i];
            check_unsigned(se_new[i], SUB_ERROR_BITS, "sub-error", x, y);
            if (se_new[i] > max_sub_error) max_sub_error = se_new[i];

            // Skip x = 127, where JPEG XL writes a margin column that is never read
            if (x < WIDTH - 1) begin
              sub_error_row[i][previous][x + 1] += se_new[i];
              check_unsigned(sub_error_row[i][previous][x + 1], SUB_ERROR_BITS, "stored sub-error", x + 1, y - 1);
              if (sub_error_row[i][previous][x + 1] > max_sub_error)
                max_sub_error = sub_error_row[i][previous][x + 1];
            end
          end

          // Properties
          max_error = te_w;
          if (abs64(te_n) > abs64(max_error)) max_error = te_n;
          if (abs64(te_nw) > abs64(max_error)) max_error = te_nw;
          if (abs64(te_ne) > abs64(max_error)) max_error = te_ne;
          props[0] = longint'(header[3:2]);
          props[1] = longint'(group);
          props[2] = longint'(y);
          props[3] = longint'(x);
          props[4] = abs64(n);
          props[5] = abs64(w);
          props[6] = n;
          props[7] = w;
          props[8] = w - previous_gradient;
          props[9] = w + n - nw;
          props[10] = w - nw;
          props[11] = nw - n;
          props[12] = n - ne;
          props[13] = n - nn;
          props[14] = w - ww;
          props[15] = max_error;
          previous_gradient = props[9];

          // Context, token and learner offer
          ctx = tree_context(active, props, path);
          cls = learner_class(residual);
          j = issue_index(x, y);
          offered = (j + group) % lane_count == 0;
          if (offered) begin
            for (int level = 0; level < 3; level++) begin
              int node;
              int address;
              node = path[level];
              address = BINS * bin_of(active[node].prop, props[active[node].prop]) + cls;
              if (hist[node][address] != 64'hFFFF_FFFF) hist[node][address]++;
            end
          end
          tokens[j] = tokenize(residual, ctx);

          // Trace in issue order
          trace[j].x = x;
          trace[j].y = y;
          trace[j].pred = pred;
          trace[j].prediction = prediction;
          trace[j].residual = residual;
          trace[j].te = te_new;
          trace[j].se = se_new;
          trace[j].props = props;
          trace[j].ctx = ctx;
          trace[j].cls = cls;
          trace[j].offered = offered;
        end
      end
      groups_coded++;
    endfunction
  endclass

endpackage
