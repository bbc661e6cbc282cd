// Encoder top-level testbench
`timescale 1ns/1ps

module wpe_tb;

  // Register map
  localparam int ID = 'h000;
  localparam int CONFIG = 'h004;
  localparam int CTRL = 'h008;
  localparam int STATUS = 'h00C;
  localparam int FRAME = 'h010;
  localparam int DROP_UNBOUND = 'h014;
  localparam int DROP_REBIND = 'h018;
  localparam int DROP_NOLANE = 'h01C;
  localparam int DROP_EARLY = 'h020;
  localparam int BEAT_LONG = 'h024;
  localparam int BEAT_SHORT = 'h028;
  localparam int TOKEN_BEATS = 'h030;
  localparam int STAGED = 'h100;
  localparam int ACTIVE = 'h200;

  localparam int unsigned ID_VALUE = 32'h57504531;
  localparam int READY_LIMIT = 272;
  localparam int CLEAR_LIMIT = 270;
  localparam int ERROR_LIMIT = 20;

  // Clocks and resets
  real core_period = 6.45;
  real cfg_period = 20.0;
  real core_skew = 1.0;
  real cfg_skew = 2.0;
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n;
  logic cfg_rst_n;

  // Pixel stream
  logic [127:0] s_px_tdata = '0;
  logic s_px_tvalid = 1'b0;
  logic s_px_tready;
  logic [2:0] s_px_tid = '0;
  logic [15:0] s_px_tuser = '0;
  logic s_px_tlast = 1'b0;

  // Token stream
  logic [255:0] m_tok_tdata;
  logic m_tok_tvalid;
  logic m_tok_tready = 1'b1;
  logic [2:0] m_tok_tid;
  logic [15:0] m_tok_tuser;
  logic m_tok_tlast;

  // Control port
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;

  // Test pins held off
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  wpe dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .s_px_tdata   (s_px_tdata),
    .s_px_tvalid  (s_px_tvalid),
    .s_px_tready  (s_px_tready),
    .s_px_tid     (s_px_tid),
    .s_px_tuser   (s_px_tuser),
    .s_px_tlast   (s_px_tlast),
    .m_tok_tdata  (m_tok_tdata),
    .m_tok_tvalid (m_tok_tvalid),
    .m_tok_tready (m_tok_tready),
    .m_tok_tid    (m_tok_tid),
    .m_tok_tuser  (m_tok_tuser),
    .m_tok_tlast  (m_tok_tlast),
    .cfg_req      (cfg_req),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Run state
  string tests = "workload";
  int unsigned seed = 1;
  int lanes = 0;
  wpe_tb_scoreboard sb;
  int errors = 0;
  longint cycle = 0;
  longint watchdog_limit = 100000;
  bit checks_on = 1'b0;
  int core_epoch = 0;
  int group_serial = 0;

  // Read the options
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("test=%s", tests));
    void'($value$plusargs("seed=%d", seed));
  end

  // Start with both resets high so that their assertion is an edge whatever the start state
  initial begin
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
  end

  // Start the clocks, core first and cfg_clk off its phase
  initial begin
    #0.1;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #7.3;
    forever #(cfg_period / 2.0) cfg_clk = ~cfg_clk;
  end

  function automatic bit has_test(string name);
    string word;
    word = "";
    for (int i = 0; i <= tests.len(); i++) begin
      if (i == tests.len() || tests[i] == ",") begin
        if (word == name) return 1'b1;
        word = "";
      end else begin
        word = {word, tests[i]};
      end
    end
    return 1'b0;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT) $display("ERROR %0.2f ns: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("%9.2f us  %s", $realtime / 1000.0, message);
  endfunction

  function automatic int total_errors();
    return errors + (sb == null ? 0 : sb.errors);
  endfunction

  task automatic finish_run();
    int total;
    total = total_errors();
    if (sb != null) begin
      note($sformatf("%0d groups, %0d tokens and %0d pixel beats checked, %0d beats discarded at core resets",
                     sb.groups, sb.tokens, sb.beats_in, sb.dropped_at_reset));
    end
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", total);
    end
    $finish;
  endtask

  // Watch the run length and the error count
  always @(posedge core_clk) begin
    if (cycle > watchdog_limit) begin
      fail($sformatf("watchdog: the run passed %0d core cycles", watchdog_limit));
      if (sb != null) note({"queues:", sb.queue_text()});
      finish_run();
    end
    if (total_errors() > ERROR_LIMIT) begin
      note("too many errors, stopping");
      finish_run();
    end
  end

  // Core-side monitor
  bit tok_stalled = 1'b0;
  logic [275:0] tok_held;
  longint first_accept = -1;
  longint last_token = -1;
  longint token_beats = 0;

  // Beats the sink took since the core reset. Since the last clear or core reset TOKEN_BEATS holds
  // the beats the sink took after some point P in this count, with P from token_base_low to
  // token_base_high: the sink's count when a clear was asked for (cfg_req) and when it was
  // acknowledged (cfg_ack), equal after a core reset or a clear with the stream idle. A read
  // returns the count of some core cycle between its cfg_req and its cfg_ack.
  longint sink_beats = 0;
  longint token_base_low = 0;
  longint token_base_high = 0;
  longint release_cycle = 0;
  bit awaiting_first = 1'b0;
  bit awaiting_ready = 1'b0;
  longint ready_edges = -1;
  bit valid_prev = 1'b0;
  longint valid_since = 0;
  longint core_release_count = 0;
  longint core_reset_edges = 0;
  int pad_wait = 0;
  int pad_run = 0;
  int pad_taken = 0;
  longint pad_since = 0;

  always @(posedge core_clk) begin
    cycle++;
    if (sb != null) sb.now_ns = $realtime;
    if (checks_on) watch_core();
  end

  function automatic void watch_core();
    // Skip the first edge of the power-up reset, because a flop whose reset net starts low is cleared only by that edge
    if (core_rst_n !== 1'b1) begin
      if (core_release_count > 0 || core_reset_edges > 0) begin
        if (s_px_tready !== 1'b0) fail("s_px_tready is not low during the core reset");
        if (m_tok_tvalid !== 1'b0) fail("m_tok_tvalid is not low during the core reset");
      end
      core_reset_edges++;
      tok_stalled = 1'b0;
      valid_prev = 1'b0;
      return;
    end
    if ($isunknown(s_px_tready) || $isunknown(m_tok_tvalid)) begin
      fail($sformatf("unknown handshake output: s_px_tready %b m_tok_tvalid %b", s_px_tready, m_tok_tvalid));
    end

    // Count the core_clk edges from the reset release to s_px_tready, which is sampled one edge late
    if (awaiting_ready && s_px_tready === 1'b1) begin
      ready_edges = cycle - release_cycle - 1;
      awaiting_ready = 1'b0;
      if (ready_edges > CLEAR_LIMIT) begin
        fail($sformatf("s_px_tready rose %0d core_clk cycles after core_rst_n, more than %0d", ready_edges,
                       CLEAR_LIMIT));
      end
    end

    // Track how long the first beat after a reset waits
    if (s_px_tvalid && !valid_prev) valid_since = cycle;
    valid_prev = s_px_tvalid;
    if (awaiting_first && s_px_tvalid) begin
      if (s_px_tready === 1'b1) begin
        awaiting_first = 1'b0;
      end else if (cycle - release_cycle > READY_LIMIT && cycle - valid_since > 4) begin
        fail($sformatf("s_px_tready still low %0d cycles after core_rst_n rose", cycle - release_cycle));
        awaiting_first = 1'b0;
      end
    end

    // Expect the input to stall for at least one cycle a pad beat, after at most one beat more
    if (pad_wait > 0) begin
      if (s_px_tvalid && s_px_tready !== 1'b1) begin
        pad_run++;
      end else begin
        pad_run = 0;
        if (s_px_tvalid) pad_taken++;
        if (pad_taken == 2) begin
          fail($sformatf("second beat taken %0d cycles after a short group's tlast, before its %0d pad beats",
                         cycle - pad_since, pad_wait));
        end
      end
      if (pad_run >= pad_wait) begin
        pad_wait = 0;
      end else if (cycle - pad_since > 16 * pad_wait + 64) begin
        fail($sformatf("s_px_tready never stayed low for the %0d pad beats of a short group", pad_wait));
        pad_wait = 0;
      end
    end

    // Take an accepted pixel beat
    if (s_px_tvalid && s_px_tready === 1'b1 && sb != null) begin
      if (first_accept < 0) first_accept = cycle;
      sb.put(s_px_tid, s_px_tuser, s_px_tlast, s_px_tdata);
    end

    // Hold a stalled token beat steady
    if (tok_stalled) begin
      if (m_tok_tvalid !== 1'b1) begin
        fail("m_tok_tvalid fell while the beat was stalled");
      end else if ({m_tok_tdata, m_tok_tid, m_tok_tuser, m_tok_tlast} !== tok_held) begin
        fail("token beat changed while stalled");
      end
    end
    tok_stalled = 1'b0;
    if (m_tok_tvalid === 1'b1) begin
      if ($isunknown({m_tok_tdata, m_tok_tid, m_tok_tuser, m_tok_tlast})) begin
        fail($sformatf("unknown bits in a valid token beat: tid %b user %b last %b", m_tok_tid, m_tok_tuser,
                       m_tok_tlast));
      end
      if (sb == null) begin
        fail("token beat before any pixel beat was sent");
      end else if (m_tok_tready) begin
        sb.got(m_tok_tid, m_tok_tdata, m_tok_tuser, m_tok_tlast);
        last_token = cycle;
        token_beats++;
        sink_beats++;
      end else begin
        tok_stalled = 1'b1;
        tok_held = {m_tok_tdata, m_tok_tid, m_tok_tuser, m_tok_tlast};
      end
    end
  endfunction

  // Forget the stream at a core reset
  realtime core_reset_start = 0;
  realtime core_reset_end = 0;
  realtime cfg_reset_start = 0;
  realtime cfg_reset_end = 0;

  always @(posedge cfg_rst_n) begin
    if (checks_on) cfg_release_count++;
  end

  always @(negedge core_rst_n) begin
    core_epoch++;
    sink_beats = 0;
    token_base_low = 0;
    token_base_high = 0;
    tok_stalled = 1'b0;
    awaiting_first = 1'b0;
    awaiting_ready = 1'b0;
    if (sb != null) sb.reset();
  end

  always @(posedge core_rst_n) begin
    release_cycle = cycle;
    awaiting_first = checks_on;
    awaiting_ready = checks_on;
    ready_edges = -1;
    valid_since = cycle;
    if (checks_on) core_release_count++;
  end

  // Control-side monitor
  bit ack_prev = 1'b0;
  longint cfg_release_count = 0;
  longint cfg_reset_edges = 0;
  bit reset_before = 1'b0;
  logic [31:0] rdata_prev = '0;
  realtime ack_rise_time = 0;
  realtime ack_fall_time = 0;

  always @(posedge cfg_clk) begin
    if (checks_on) watch_cfg();
  end

  function automatic void watch_cfg();
    if (cfg_rst_n !== 1'b1) begin
      if ((cfg_release_count > 0 || cfg_reset_edges > 0) && cfg_ack !== 1'b0) fail("cfg_ack is not low during the cfg reset");
      cfg_reset_edges++;
      ack_prev = 1'b0;
      reset_before = 1'b1;
      return;
    end
    if ($isunknown(cfg_ack)) fail("cfg_ack is unknown");
    if (cfg_ack === 1'b1 && !ack_prev && reset_before) fail("cfg_ack rose while a reset was asserted");
    if (cfg_ack === 1'b1 && !cfg_we) begin
      if ($isunknown(cfg_rdata)) fail($sformatf("cfg_rdata is unknown (%h) while cfg_ack is high", cfg_rdata));
      if (ack_prev && cfg_rdata !== rdata_prev) begin
        fail($sformatf("cfg_rdata changed from %h to %h while cfg_ack was high", rdata_prev, cfg_rdata));
      end
    end
    ack_prev = (cfg_ack === 1'b1);
    rdata_prev = cfg_rdata;
    reset_before = (core_rst_n !== 1'b1);
  endfunction

  // Pixel driver
  int gap_percent = 0;
  longint stall_limit = 40000;

  task automatic idle_input();
    s_px_tvalid = 1'b0;
    s_px_tdata = {$urandom, $urandom, $urandom, $urandom};
    s_px_tid = $urandom;
    s_px_tuser = $urandom;
    s_px_tlast = $urandom;
  endtask

  // Offer one beat until it is taken, or until a core reset cuts it off
  task automatic send_beat(int tid, bit [15:0] user, bit last, bit [127:0] data, output bit taken);
    int epoch;
    longint since;
    epoch = core_epoch;
    taken = 1'b0;
    while (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
      idle_input();
      @(posedge core_clk);
      #(core_skew);
    end
    if (core_epoch != epoch) return;
    s_px_tvalid = 1'b1;
    s_px_tid = tid;
    s_px_tuser = user;
    s_px_tlast = last;
    s_px_tdata = data;
    since = cycle;
    forever begin
      @(posedge core_clk);
      if (core_epoch != epoch) break;
      if (core_rst_n === 1'b1 && s_px_tready === 1'b1) begin
        taken = 1'b1;
        break;
      end
      if (cycle - since > stall_limit) begin
        fail($sformatf("beat on id %0d not taken in %0d cycles", tid, stall_limit));
        finish_run();
      end
    end
    #(core_skew);
    if (taken) s_px_tvalid = 1'b0;
    else idle_input();
  endtask

  task automatic send_group_beat(wpe_tb_group group, int k, output bit taken);
    send_beat(group.tid, group.user(k), k == group.last_beat, group.beat_data(k), taken);
  endtask

  function automatic wpe_tb_group new_group(int tid, int channel, int index, bit frame_last, int pattern);
    wpe_tb_group group;
    group_serial++;
    group = new(tid, {index[11:0], channel[1:0], frame_last, 1'b0}, pattern,
                wpe_tb_group::mix(seed * 1000 + group_serial));
    return group;
  endfunction

  // Send groups in the upstream order, one beat of each in turn
  task automatic send_set(wpe_tb_group set[$], string label, output bit complete);
    int most;
    bit taken;
    most = 0;
    complete = 1'b0;
    foreach (set[i]) if (set[i].beats > most) most = set[i].beats;
    for (int k = 0; k < most; k++) begin
      foreach (set[i]) begin
        if (k < set[i].beats) begin
          send_group_beat(set[i], k, taken);
          if (!taken) begin
            note($sformatf("%s: stopped by a core reset at beat %0d", label, k));
            return;
          end
        end
      end
      if (k % 512 == 511) begin
        note($sformatf("%s: beat %0d of %0d sent, %0d token beats out", label, k + 1, most, token_beats));
      end
    end
    complete = 1'b1;
  endtask

  // Token sink
  int ready_percent = 100;
  int ready_burst = 0;

  initial begin
    int hold;
    hold = 0;
    forever begin
      @(posedge core_clk);
      #(core_skew);
      if (hold > 0) begin
        hold--;
      end else begin
        m_tok_tready = ($urandom_range(99) < ready_percent);
        hold = (ready_burst > 0) ? $urandom_range(ready_burst) : 0;
      end
    end
  end

  // Control master
  bit cfg_busy = 1'b0;
  realtime request_time = 0;

  // One four-phase access, with done left low when a cfg reset abandons it before cfg_ack
  task automatic cfg_access(input bit we, input int addr, input int unsigned wdata, input bit update,
                            output int unsigned rdata, output int unsigned expected, output bit done);
    int waited;
    int unsigned settled;
    realtime edge_time;
    while (cfg_busy) @(posedge cfg_clk);
    cfg_busy = 1'b1;
    @(posedge cfg_clk);
    edge_time = $realtime;
    #(cfg_skew);
    cfg_we = we;
    cfg_addr = addr;
    cfg_wdata = wdata;
    cfg_req = 1'b1;
    request_time = $realtime;
    ack_rise_time = 0;
    ack_fall_time = 0;
    done = 1'b0;
    rdata = 0;
    expected = 0;
    waited = 0;

    // Wait for cfg_ack, keeping the model's answer as it stood at the previous edge
    settled = 0;
    forever begin
      if (update && !we && sb != null) settled = sb.model.read_reg(addr);
      @(posedge cfg_clk);
      if (cfg_rst_n !== 1'b1) break;
      if (cfg_ack === 1'b1) begin
        done = 1'b1;
        break;
      end
      edge_time = $realtime;
      if (core_rst_n === 1'b1) waited++;
      if (waited > 400) begin
        fail($sformatf("no cfg_ack for %s of %03h in 400 cfg_clk cycles", access_name(we), addr));
        finish_run();
      end
    end

    // cfg_ack is seen one edge after the edge that raised it
    if (done) begin
      ack_rise_time = edge_time;
      rdata = cfg_rdata;
      if (update && sb != null) begin
        if (we) sb.model.write_reg(addr, wdata);
        else expected = settled;
      end
    end
    #(cfg_skew);
    cfg_req = 1'b0;

    // Wait for cfg_ack to fall
    if (done) begin
      waited = 0;
      edge_time = $realtime - cfg_skew;
      forever begin
        @(posedge cfg_clk);
        if (cfg_rst_n !== 1'b1 || cfg_ack !== 1'b1) break;
        edge_time = $realtime;
        if (++waited > 400) begin
          fail($sformatf("cfg_ack stuck high after %s of %03h", access_name(we), addr));
          finish_run();
        end
      end
      ack_fall_time = edge_time;
      #(cfg_skew);
    end
    cfg_we = $urandom;
    cfg_addr = $urandom;
    cfg_wdata = $urandom;
    cfg_busy = 1'b0;
  endtask

  // Names for messages, built without the operator ?: that pads string literals to one width
  function automatic string access_name(bit we);
    string name;
    if (we) name = "write";
    else name = "read";
    return name;
  endfunction

  function automatic string reset_name(int kind);
    string name;
    case (kind)
      0: name = "core";
      1: name = "cfg";
      default: name = "both";
    endcase
    return name;
  endfunction

  // Times of the last access and resets, for messages
  function automatic string timing_text();
    return $sformatf(" (cfg_req %0.2f ns, cfg_ack %0.2f to %0.2f ns, core reset %0.2f to %0.2f ns, cfg reset %0.2f to %0.2f ns)",
                     request_time, ack_rise_time, ack_fall_time, core_reset_start, core_reset_end, cfg_reset_start,
                     cfg_reset_end);
  endfunction

  task automatic reg_write(int addr, int unsigned data);
    int unsigned rdata;
    int unsigned expected;
    bit done;
    cfg_access(1'b1, addr, data, 1'b1, rdata, expected, done);
    if (!done) fail($sformatf("write of %03h abandoned", addr));
  endtask

  task automatic reg_read(int addr, output int unsigned data, output int unsigned expected);
    bit done;
    cfg_access(1'b0, addr, 0, 1'b1, data, expected, done);
    if (!done) fail($sformatf("read of %03h abandoned", addr));
  endtask

  // Read a register whose value is settled and compare it with the model
  task automatic reg_check(int addr, int unsigned mask = 32'hFFFFFFFF, string label = "");
    int unsigned data;
    int unsigned expected;
    reg_read(addr, data, expected);
    if (((data ^ expected) & mask) != 0) begin
      if (label != "") label = {" ", label};
      fail($sformatf("register %03h%s: expected %08h, got %08h (mask %08h)", addr, label, expected, data, mask));
    end
  endtask

  // Read without the model, before it exists or where the value is not settled
  task automatic reg_peek(int addr, output int unsigned data);
    int unsigned expected;
    bit done;
    cfg_access(1'b0, addr, 0, 1'b0, data, expected, done);
    if (!done) fail($sformatf("read of %03h abandoned", addr));
  endtask

  // Hold a reset for at least the given number of its own periods and release it on a falling edge
  task automatic pulse_core_reset(int cycles);
    core_reset_start = $realtime;
    core_rst_n = 1'b0;
    #(cycles * core_period);
    @(negedge core_clk);
    core_reset_end = $realtime;
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_cfg_reset(int cycles);
    cfg_reset_start = $realtime;
    cfg_rst_n = 1'b0;
    #(cycles * cfg_period);
    @(negedge cfg_clk);
    cfg_reset_end = $realtime;
    cfg_rst_n = 1'b1;
  endtask

  // Reset both sides, find the lane count and build the model
  task automatic start_run(bit minimum);
    int unsigned data;
    if (minimum) note("minimum-length resets from the start state");
    else note("resetting");
    checks_on = 1'b1;
    fork
      pulse_core_reset(minimum ? 4 : 12);
      pulse_cfg_reset(minimum ? 4 : 6);
    join

    reg_peek(ID, data);
    if (data != ID_VALUE) fail($sformatf("ID reads %08h, expected %08h", data, ID_VALUE));
    reg_peek(CONFIG, data);
    lanes = data[2:0];
    if (lanes < 2 || lanes > 5) begin
      fail($sformatf("CONFIG reads %08h, no lane count from 2 to 5", data));
      finish_run();
    end
    sb = new(lanes);
    note($sformatf("block has %0d lanes", lanes));
    reg_check(CONFIG);
    wait_ready();
  endtask

  // Poll STATUS until the histogram clear has finished
  task automatic wait_ready();
    int unsigned data;
    int polls;
    polls = 0;
    do begin
      reg_peek(STATUS, data);
      polls++;
      if (polls > 40) begin
        fail("STATUS.ready did not rise after the reset");
        return;
      end
    end while (!data[0]);
  endtask

  // Poll STATUS until the frame boundary has ended
  task automatic wait_boundary(string label);
    int unsigned data;
    int polls;
    polls = 0;
    do begin
      reg_peek(STATUS, data);
      polls++;
      if (polls > 400) begin
        fail($sformatf("%s: the frame boundary did not end (STATUS %02h)", label, data));
        return;
      end
    end while (data[1] || data[2]);
  endtask

  // Poll FRAME until the boundary has counted it
  task automatic wait_frame(int unsigned frame, string label);
    int unsigned data;
    int polls;
    polls = 0;
    do begin
      reg_peek(FRAME, data);
      polls++;
      if (polls > 400) begin
        fail($sformatf("%s: FRAME stays at %0d", label, data));
        return;
      end
    end while (data != frame);
    if (polls > 1) note($sformatf("%s: FRAME reached %0d after %0d reads", label, frame, polls));
  endtask

  // Wait until every expected token beat has been seen
  task automatic wait_drained(string label, longint limit, bit linger = 1'b1);
    longint start;
    start = cycle;
    while (!sb.idle()) begin
      @(posedge core_clk);
      if ((cycle - start) % 8192 == 0) begin
        note($sformatf("%s: draining, %0d token beats out,%s", label, token_beats, sb.queue_text()));
      end
      if (cycle - start > limit) begin
        fail($sformatf("%s: tokens not drained after %0d cycles:%s", label, limit, sb.queue_text()));
        return;
      end
    end
    if (linger) begin
      repeat (64) @(posedge core_clk);
      if (!sb.idle()) fail($sformatf("%s: token beats after the drain:%s", label, sb.queue_text()));
    end
    note($sformatf("%s: drained, %0d groups and %0d tokens matched", label, sb.groups, sb.tokens));
  endtask

  // Register helpers
  function automatic int unsigned default_node(int n);
    if (n == 0) return {8'h0F, 24'd0};
    if (n <= 2) return {8'h06, 24'd8191};
    return {8'h0A, 24'd0};
  endfunction

  // Random tree node with a threshold in the range of its property
  function automatic int unsigned random_node();
    int prop;
    int thr;
    prop = $urandom_range(15);
    case (prop)
      0: thr = $urandom_range(3);
      1: thr = $urandom_range(4095);
      2, 3: thr = $urandom_range(127);
      4, 5, 6, 7: thr = $urandom_range(16383);
      15: thr = int'($urandom_range(4000)) - 2000;
      default: thr = int'($urandom_range(600)) - 300;
    endcase
    if ($urandom_range(9) == 0) thr = $urandom;
    return {4'($urandom), 4'(prop), 24'(thr)};
  endfunction

  task automatic check_trees(string label);
    for (int n = 0; n < 7; n++) reg_check(ACTIVE + 4 * n, 32'hFFFFFFFF, $sformatf("ACTIVE[%0d] %s", n, label));
    for (int n = 0; n < 7; n++) reg_check(STAGED + 4 * n, 32'hFFFFFFFF, $sformatf("STAGED[%0d] %s", n, label));
    reg_check(FRAME, 32'hFFFFFFFF, {"FRAME ", label});
    reg_check(CTRL, 32'hFFFFFFFF, {"CTRL ", label});
    reg_check(STATUS, 32'hFFFFFFFF, {"STATUS ", label});
  endtask

  task automatic check_counters(string label);
    reg_check(DROP_UNBOUND, 32'hFFFFFFFF, {"DROP_UNBOUND ", label});
    reg_check(DROP_REBIND, 32'hFFFFFFFF, {"DROP_REBIND ", label});
    reg_check(DROP_NOLANE, 32'hFFFFFFFF, {"DROP_NOLANE ", label});
    reg_check(DROP_EARLY, 32'hFFFFFFFF, {"DROP_EARLY ", label});
    reg_check(BEAT_LONG, 32'hFFFFFFFF, {"BEAT_LONG ", label});
    reg_check(BEAT_SHORT, 32'hFFFFFFFF, {"BEAT_SHORT ", label});
    reg_check(TOKEN_BEATS, 32'hFFFFFFFF, {"TOKEN_BEATS ", label});
  endtask

  // Compare a counter with the count the scenario itself implies
  task automatic expect_counter(int addr, string name, int unsigned count);
    int unsigned data;
    int unsigned expected;
    reg_read(addr, data, expected);
    if (data != expected) fail($sformatf("%s: model %0d, block %0d", name, expected, data));
    if (data != count) fail($sformatf("%s: the scenario gives %0d, block %0d", name, count, data));
  endtask

  // Every register at its reset value, with the default tree checked against the table
  task automatic check_reset_values();
    int unsigned data;
    note("checking reset values and the register map");
    reg_check(ID);
    reg_check(ID | 3, 32'hFFFFFFFF, "with cfg_addr[1:0] set");
    reg_check(CTRL);
    reg_check(STATUS);
    reg_check(FRAME);
    check_counters("after reset");
    for (int n = 0; n < 7; n++) begin
      reg_peek(ACTIVE + 4 * n, data);
      if (data != default_node(n)) fail($sformatf("ACTIVE[%0d] resets to %08h, expected %08h", n, data, default_node(n)));
      reg_peek(STAGED + 4 * n, data);
      if (data != default_node(n)) fail($sformatf("STAGED[%0d] resets to %08h, expected %08h", n, data, default_node(n)));
    end
    reg_check('h02C, 32'hFFFFFFFF, "unmapped");
    reg_check('h11C, 32'hFFFFFFFF, "unmapped");
    reg_check('h21C, 32'hFFFFFFFF, "unmapped");
    reg_check('hFFC, 32'hFFFFFFFF, "unmapped");

    // Write read-only and unmapped words, which must change nothing
    reg_write(ID, $urandom);
    reg_write(CONFIG, $urandom);
    reg_write(FRAME, $urandom);
    reg_write(ACTIVE + 4 * $urandom_range(6), $urandom);
    reg_write('h040, $urandom);
    reg_write('h300, $urandom);
    reg_check(ID);
    reg_check(CONFIG);
    reg_check(FRAME);
    for (int n = 0; n < 7; n++) reg_check(ACTIVE + 4 * n);
    reg_check('h040);
    reg_check('h300);

    // Write with the byte-address bits set, and STATUS bits that are not write-one-to-clear
    reg_write(STAGED + 4 * 6 + 3, random_node());
    reg_check(STAGED + 4 * 6);
    reg_write(STATUS, 'h0F);
    reg_check(STATUS);
  endtask

  // Full-rate workload: two sets of groups in one frame, then the learned tree
  task automatic test_workload();
    wpe_tb_group first_set[$];
    wpe_tb_group second_set[$];
    bit complete;
    longint cycles;
    longint rate;
    longint samples;
    note("workload: two sets of groups in upstream order, learning enabled");
    watchdog_limit = cycle + 60000;
    reg_write(CTRL, 1);
    for (int i = 0; i < lanes; i++) begin
      first_set.push_back(new_group(i, i % 4, i, 1'b0, i % 5));
      second_set.push_back(new_group(i, (i + 1) % 4, lanes + i, i == lanes - 1, (i + 2) % 5));
    end
    gap_percent = 0;
    ready_percent = 100;
    ready_burst = 0;
    first_accept = -1;
    samples = sb.tokens;
    send_set(first_set, "workload first set", complete);
    send_set(second_set, "workload second set", complete);
    idle_input();
    wait_drained("workload", 40000, 1'b0);
    samples = sb.tokens - samples;
    cycles = last_token - first_accept + 1;
    rate = (1000 * samples) / lanes / cycles;
    note($sformatf("workload: %0d samples over %0d cycles", samples, cycles));
    $display("FIGURE samples_per_lane_kcycle %0d", rate);
    $display("FIGURE cycles %0d", cycles);
    if (samples != 2 * lanes * 16384) fail($sformatf("workload coded %0d samples", samples));

    // Read the learned tree back
    wait_boundary("workload");
    sb.flush();
    check_trees("after the workload frame");
    check_counters("after the workload");
    expect_token_beats("after the workload");
  endtask

  // Random gaps upstream and random backpressure downstream
  task automatic test_stalls();
    wpe_tb_group set[$];
    bit complete;
    bit sending;
    note("stalls: random input gaps and token backpressure");
    watchdog_limit = cycle + 60000;
    for (int i = 0; i < lanes; i++) begin
      set.push_back(new_group(i, $urandom_range(3), $urandom_range(4095), 1'b0, $urandom_range(4)));
    end
    sending = 1'b1;
    fork
      begin
        send_set(set, "stalls", complete);
        idle_input();
        sending = 1'b0;
      end
      begin
        int percents[5] = '{30, 55, 80, 95, 100};
        while (sending) begin
          ready_percent = percents[$urandom_range(4)];
          ready_burst = $urandom_range(1) ? 0 : $urandom_range(24);
          gap_percent = $urandom_range(40);
          repeat (1500) @(posedge core_clk);
        end
        gap_percent = 0;
      end
    join
    ready_percent = 50;
    ready_burst = 8;
    wait_drained("stalls", 60000);
    ready_percent = 100;
    ready_burst = 0;
    check_counters("after the stalls");
  endtask

  // Stream ids out of order, opened at different times and reused at once
  task automatic test_streams();
    int ids[8];
    wpe_tb_group open[$];
    int sent[$];
    int spare;
    int opened;
    bit taken;
    note("streams: ids out of order, staggered opens, an id reused right after its last beat");
    watchdog_limit = cycle + 80000;
    reg_write(CTRL, 1);
    gap_percent = 5;
    ready_percent = 90;
    ready_burst = 4;
    for (int i = 0; i < 8; i++) ids[i] = i;
    ids.shuffle();
    note($sformatf("streams: id order %0d %0d %0d %0d %0d %0d %0d %0d", ids[0], ids[1], ids[2], ids[3], ids[4],
                   ids[5], ids[6], ids[7]));

    // Open two groups first, the rest of the lanes 150 rounds later
    open.push_back(new_group(ids[0], 0, 100, 1'b0, 0));
    open.push_back(new_group(ids[1], 1, 101, 1'b0, 2));

    // The first group runs 100 beats long, so its lane stays bound while the second group's id is reused
    open[0].beats = 2148;
    open[0].last_beat = 2147;
    sent = '{0, 0};
    opened = 2;
    spare = lanes;
    for (int round = 0; open.size() > 0; round++) begin
      int order[$];
      if (round == 150) begin
        for (int i = 2; i < lanes; i++) begin
          open.push_back(new_group(ids[i], i % 4, 100 + i, 1'b0, i % 5));
          sent.push_back(0);
          opened++;
        end
      end
      for (int i = 0; i < open.size(); i++) order.push_back(i);
      order.shuffle();
      foreach (order[o]) begin
        int i;
        i = order[o];
        if (sent[i] >= open[i].beats) continue;
        send_group_beat(open[i], sent[i], taken);
        sent[i]++;
        if (sent[i] == open[i].beats && opened < 2 * lanes) begin
          int tid;
          bit last_open;

          // Reuse the first two ids at once, then fresh ids
          if (opened < lanes + 2) begin
            tid = open[i].tid;
          end else begin
            tid = ids[spare % 8];
            spare++;
          end
          last_open = (opened == 2 * lanes - 1);
          open.push_back(new_group(tid, opened % 4, 200 + opened, last_open, opened % 5));
          sent.push_back(1);
          opened++;
          send_group_beat(open[open.size() - 1], 0, taken);
          note($sformatf("streams: id %0d closed its group and opened group %0d in the next beat", open[i].tid,
                         opened));
        end
      end

      // Drop finished groups
      for (int i = open.size() - 1; i >= 0; i--) begin
        if (sent[i] >= open[i].beats) begin
          open.delete(i);
          sent.delete(i);
        end
      end
      if (round % 512 == 511) note($sformatf("streams: round %0d, %0d token beats out", round + 1, token_beats));
    end
    idle_input();
    gap_percent = 0;
    wait_drained("streams", 60000);
    wait_boundary("streams");
    sb.flush();
    check_trees("after the streams frame");
    check_counters("after the streams");
    expect_counter(BEAT_LONG, "BEAT_LONG", 100);
  endtask

  // One group open at a time, which runs at the rate of one lane
  task automatic test_single();
    wpe_tb_group first[$];
    wpe_tb_group second[$];
    bit complete;
    longint cycles;
    longint samples;
    note("single: two groups sent one after the other");
    watchdog_limit = cycle + 60000;
    gap_percent = 0;
    ready_percent = 100;
    ready_burst = 0;
    first.push_back(new_group(5, 2, 7, 1'b0, 0));
    second.push_back(new_group(2, 3, 8, 1'b0, 2));
    first_accept = -1;
    samples = sb.tokens;
    send_set(first, "single first group", complete);
    send_set(second, "single second group", complete);
    idle_input();
    wait_drained("single", 40000, 1'b0);
    samples = sb.tokens - samples;
    cycles = last_token - first_accept + 1;
    note($sformatf("single: %0d samples over %0d cycles", samples, cycles));
    $display("FIGURE single_group_samples_per_kcycle %0d", (1000 * samples) / cycles);
  endtask

  // Frame change with learning: boundary, learned tree, next frame coded with it
  task automatic test_learn();
    wpe_tb_group set[$];
    wpe_tb_group next[$];
    bit complete;
    bit seen_learning;
    longint frame_end;
    longint busy_until;
    longint accepted[3];
    note("learn: one frame with learning, then a group of the next frame");
    watchdog_limit = cycle + 60000;
    gap_percent = 0;
    ready_percent = 100;
    ready_burst = 0;
    reg_write(CTRL, 1);
    for (int i = 0; i < lanes; i++) begin
      set.push_back(new_group(i, i % 4, 300 + i, i == lanes - 1, (i + 1) % 5));
    end
    next.push_back(new_group(lanes - 1, 1, 400, 1'b1, 0));
    send_set(set, "learn frame", complete);
    seen_learning = 1'b0;
    frame_end = -1;
    busy_until = -1;
    fork
      begin
        // Send the next frame's group at once, its first beat is held at the boundary
        bit taken;
        for (int k = 0; k < 2048; k++) begin
          send_group_beat(next[0], k, taken);
          if (k < 3) accepted[k] = cycle;
          if (k % 512 == 511) note($sformatf("learn next frame: beat %0d sent", k + 1));
        end
        idle_input();
      end
      begin
        int unsigned data;
        longint asked;
        wait_drained("learn frame", 40000, 1'b0);
        frame_end = last_token;

        // Watch the passes run, and note the last cycle known to lie inside the boundary
        for (int polls = 0; polls < 100; polls++) begin
          asked = cycle;
          reg_peek(STATUS, data);
          if (data[2]) begin
            seen_learning = 1'b1;
            busy_until = asked;
          end else if (seen_learning) begin
            break;
          end
        end
        if (!seen_learning) fail("STATUS.learning never read high during the boundary");

        // Learned tree and FRAME are settled while the next frame runs, then learning is off for its boundary
        wait_frame(1, "learn");
        check_trees("after the learning boundary");
        reg_write(CTRL, 0);
      end
    join

    // Only the held beat and one beat in the skid buffer behind it may come in before the boundary ends
    if (busy_until < frame_end) busy_until = frame_end;
    if (accepted[2] <= busy_until) begin
      fail($sformatf("third beat of the next frame taken in cycle %0d, inside the boundary that lasted past cycle %0d",
                     accepted[2], busy_until));
    end
    note($sformatf("learn: next frame's beats taken %0d, %0d and %0d cycles after the frame's last token",
                   accepted[0] - frame_end, accepted[1] - frame_end, accepted[2] - frame_end));
    wait_drained("learn next frame", 40000);
    wait_boundary("learn next frame");
    sb.flush();
    check_trees("after the second boundary");
  endtask

  // Every drop rule, with the counters read back
  task automatic test_drops();
    wpe_tb_group frame_a[$];
    wpe_tb_group frame_b[$];
    wpe_tb_group early;
    wpe_tb_group nolane;
    bit taken;
    int normal;
    int unbound;
    int long_extra;
    int short_index;
    note("drops: early, unbound, rebind, no lane, long and short groups");
    watchdog_limit = cycle + 90000;
    gap_percent = 0;
    ready_percent = 100;
    ready_burst = 0;
    check_reset_values();
    reg_write(CTRL, 1);

    // Frame A: beats on an id that was never opened
    unbound = 0;
    for (int k = 1; k <= 3; k++) begin
      send_beat(7, 16'h0010 * k, 1'b0, {4{$urandom}}, taken);
      unbound++;
    end

    // Frame A: ordinary groups, then the frame's last, one lane left free
    normal = (lanes >= 4) ? 2 : lanes - 2;
    for (int i = 0; i < normal; i++) frame_a.push_back(new_group(i, i, 500 + i, 1'b0, i % 5));
    frame_a.push_back(new_group(normal, 3, 510, 1'b1, 4));
    long_extra = 3;
    frame_a[0].beats = 2048 + long_extra;
    frame_a[0].last_beat = 2047 + long_extra;
    if (normal > 1) begin
      frame_a[normal - 1].beats = 2041;
      frame_a[normal - 1].last_beat = 2040;
    end
    early = new_group(5, 0, 520, 1'b0, 1);

    for (int k = 0; k < 2051; k++) begin
      foreach (frame_a[i]) begin
        if (k < frame_a[i].beats) send_group_beat(frame_a[i], k, taken);
      end

      // A new frame's group opened while the frame is closing
      if (k == 2) begin
        send_group_beat(early, 0, taken);
        note("drops: first beat on id 5 while the frame is closing");
      end
      if (k >= 3 && k < 7) begin
        send_group_beat(early, k - 2, taken);
        unbound++;
      end
      if (k % 512 == 511) note($sformatf("drops frame A: beat %0d sent", k + 1));
    end
    idle_input();
    wait_drained("drops frame A", 40000);
    wait_boundary("drops frame A");
    sb.flush();
    expect_counter(DROP_UNBOUND, "DROP_UNBOUND", unbound);
    expect_counter(DROP_REBIND, "DROP_REBIND", 0);
    expect_counter(DROP_NOLANE, "DROP_NOLANE", 0);
    expect_counter(DROP_EARLY, "DROP_EARLY", 1);
    expect_counter(BEAT_LONG, "BEAT_LONG", long_extra);
    expect_counter(BEAT_SHORT, "BEAT_SHORT", normal > 1 ? 1 : 0);
    check_trees("after drops frame A");

    // Clear every counter by a write
    reg_write(DROP_UNBOUND, $urandom);
    reg_write(DROP_REBIND, 0);
    reg_write(DROP_NOLANE, $urandom);
    reg_write(DROP_EARLY, 32'hFFFFFFFF);
    reg_write(BEAT_LONG, 1);
    reg_write(BEAT_SHORT, $urandom);
    check_counters("after clearing");

    // Frame B: every lane busy, one group too many, one group long and one short
    for (int i = 0; i < lanes; i++) frame_b.push_back(new_group(i, i % 4, 600 + i, 1'b0, (i + 3) % 5));
    nolane = new_group(lanes, 0, 610, 1'b0, 0);
    long_extra = 5;
    frame_b[1].beats = 2048 + long_extra;
    frame_b[1].last_beat = 2047 + long_extra;
    short_index = (lanes > 2) ? lanes - 1 : 0;
    frame_b[short_index].beats = 2045;
    frame_b[short_index].last_beat = 2044;
    unbound = 0;
    for (int k = 0; k < 2048 + long_extra; k++) begin
      foreach (frame_b[i]) begin
        if (k < frame_b[i].beats) send_group_beat(frame_b[i], k, taken);

        // Watch the input stall while the short group is padded
        if (k == frame_b[i].last_beat && k < 2047) begin
          pad_since = cycle;
          pad_run = 0;
          pad_taken = 0;
          pad_wait = 2047 - k;
        end
      end
      if (k == 0) begin
        send_group_beat(nolane, 0, taken);
        note($sformatf("drops: first beat on id %0d with every lane bound", lanes));
      end
      if (k >= 1 && k < 4) begin
        send_group_beat(nolane, k, taken);
        unbound++;
      end

      // A first beat on a bound id
      if (k == 20) begin
        send_beat(0, 16'h0231, 1'b0, {4{$urandom}}, taken);
        note("drops: first beat on the bound id 0");
      end
      if (k % 512 == 511) note($sformatf("drops frame B: beat %0d sent", k + 1));
    end

    // The finished group's id is unbound again
    send_beat(lanes - 2, 16'h0000, 1'b1, {4{$urandom}}, taken);
    unbound++;
    idle_input();
    wait_drained("drops frame B", 40000);
    sb.flush();
    expect_counter(DROP_UNBOUND, "DROP_UNBOUND", unbound);
    expect_counter(DROP_REBIND, "DROP_REBIND", 1);
    expect_counter(DROP_NOLANE, "DROP_NOLANE", 1);
    expect_counter(DROP_EARLY, "DROP_EARLY", 0);
    expect_counter(BEAT_LONG, "BEAT_LONG", long_extra);
    expect_counter(BEAT_SHORT, "BEAT_SHORT", 1);
    check_trees("after drops frame B");
    clear_while_counting();
  endtask

  // Clear DROP_UNBOUND while unbound beats arrive in every cycle
  task automatic clear_while_counting();
    longint base;
    longint at_request;
    longint at_ack;
    longint total;
    int unsigned data;
    int unsigned expected;
    bit done;
    note("drops: clearing DROP_UNBOUND while it counts");
    base = sb.beats_in;
    at_request = -1;
    at_ack = -1;
    fork
      begin
        bit taken;
        for (int k = 0; k < 400; k++) send_beat(6, 16'h0100 * k, k % 7 == 0, {4{$urandom}}, taken);
        idle_input();
      end
      begin
        while (sb.beats_in - base < 100) @(posedge core_clk);
        fork
          cfg_access(1'b1, DROP_UNBOUND, 0, 1'b0, data, expected, done);
          begin
            wait (cfg_req === 1'b1);
            at_request = sb.beats_in - base;
            wait (cfg_ack === 1'b1);
            at_ack = sb.beats_in - base;
          end
        join
      end
    join
    total = sb.beats_in - base;
    reg_peek(DROP_UNBOUND, data);
    if (data < total - at_ack || data > total - at_request) begin
      fail($sformatf("DROP_UNBOUND reads %0d after a clear, but %0d beats came after the request and %0d after cfg_ack",
                     data, total - at_request, total - at_ack));
    end
    note($sformatf("drops: %0d of %0d unbound beats counted after the clear", data, total));

    // Clear it again while quiet, so the model agrees
    reg_write(DROP_UNBOUND, 0);
    check_counters("after the clear while counting");
    expect_token_beats("after the drops");
  endtask

  // Staged writes mid-group and during the learner's passes, commit and rejection
  task automatic test_commit();
    wpe_tb_group frame_a[$];
    wpe_tb_group frame_b[$];
    bit complete;
    int unsigned data;
    note("commit: staged writes mid-group and during the passes, commit, rejected writes");
    watchdog_limit = cycle + 80000;
    gap_percent = 0;
    ready_percent = 100;
    ready_burst = 0;
    reg_write(CTRL, 1);
    for (int i = 0; i < lanes; i++) frame_a.push_back(new_group(i, i % 4, 700 + i, i == lanes - 1, i % 5));
    for (int i = 0; i < lanes; i++) frame_b.push_back(new_group(i, i % 4, 800 + i, i == lanes - 1, (i + 2) % 5));

    // Frame A with a new staged tree written mid-group
    fork
      send_set(frame_a, "commit frame A", complete);
      begin
        repeat (3000) @(posedge core_clk);
        note("commit: writing the staged tree mid-group");
        for (int n = 0; n < 7; n++) reg_write(STAGED + 4 * n, random_node());
        for (int n = 0; n < 7; n++) reg_check(STAGED + 4 * n);
        check_trees("mid-group in frame A");
      end
    join
    idle_input();
    wait_drained("commit frame A", 40000, 1'b0);

    // The learner's passes run now: stage one node more, commit, then try a rejected write
    reg_write(STAGED + 4 * 3, random_node());
    reg_write(CTRL, 3);
    reg_write(STAGED + 4 * 5, random_node());
    reg_peek(STATUS, data);
    if (!data[1]) fail("commit sequence: the boundary had already ended, so its order is unknown");
    if (!data[3]) fail("STATUS.commit is low after the commit request");
    if (!data[4]) fail("STATUS.rejected is low after a staged write with a commit pending");
    wait_boundary("commit frame A");
    sb.flush();
    check_trees("after the commit boundary");

    // Clear the sticky rejection
    reg_write(STATUS, 32'h10);
    reg_check(STATUS, 32'hFFFFFFFF, "after clearing rejected");

    // Frame B coded with the committed tree; commit mid-group, staged writes rejected
    fork
      send_set(frame_b, "commit frame B", complete);
      begin
        repeat (2000) @(posedge core_clk);
        note("commit: new staged tree and commit mid-group");
        for (int n = 0; n < 7; n++) reg_write(STAGED + 4 * n, random_node());
        reg_write(CTRL, 3);
        reg_write(CTRL, 0);
        reg_write(STAGED + 4 * 1, random_node());
        reg_check(STAGED + 4 * 1, 32'hFFFFFFFF, "after a rejected write");
        reg_check(STATUS, 32'h18, "commit and rejected mid-group");
        reg_check(CTRL, 32'hFFFFFFFF, "commit pending");
        check_trees("mid-group in frame B");
      end
    join
    idle_input();
    wait_drained("commit frame B", 40000);
    wait_boundary("commit frame B");
    sb.flush();
    check_trees("after the second commit");
  endtask

  // Offer a few beats on the ids of groups cut by a core reset
  task automatic send_leftovers(wpe_tb_group set[$], int count);
    bit taken;
    for (int k = 0; k < count; k++) begin
      send_group_beat(set[k % set.size()], 1000 + k, taken);
    end
    idle_input();
  endtask

  // Start a set of groups in the background and wait for its tokens to flow
  bit traffic_busy = 1'b0;

  task automatic start_traffic(wpe_tb_group set[$], string label);
    traffic_busy = 1'b1;
    token_beats = 0;
    fork
      begin
        bit complete;
        send_set(set, label, complete);
        idle_input();
        traffic_busy = 1'b0;
      end
    join_none
    while (token_beats < 400) @(posedge core_clk);
  endtask

  // Resets alone and together in mid-traffic, then traffic again
  task automatic test_resets();
    wpe_tb_group set[$];
    int unsigned rdata;
    int unsigned expected;
    int unsigned old_value;
    int unsigned new_value;
    realtime reset_time;
    bit done;
    note("resets: core and cfg resets during tokens and control accesses");
    watchdog_limit = cycle + 80000;
    gap_percent = 0;
    ready_percent = 100;
    ready_burst = 0;
    reg_write(CTRL, 1);

    // Core reset during token output and during a staged write
    for (int i = 0; i < lanes; i++) set.push_back(new_group(i, i % 4, 900 + i, 1'b0, i % 5));
    start_traffic(set, "resets traffic 1");
    while (m_tok_tvalid !== 1'b1) @(posedge core_clk);
    new_value = random_node() & 32'h0FFFFFFF;
    fork
      cfg_access(1'b1, STAGED + 4 * 2, new_value, 1'b0, rdata, expected, done);
      begin
        wait (cfg_req === 1'b1);
        #(core_period * $urandom_range(3, 10) + 0.37);
        reset_time = $realtime;
        note("resets: core reset during token output and a staged write");
        pulse_core_reset($urandom_range(4, 12));
      end
    join
    while (traffic_busy) @(posedge core_clk);
    judge_write(STAGED + 4 * 2, default_node(2), new_value, done, reset_time, 1'b1, "core reset during traffic");
    reg_check(CTRL, 32'hFFFFFFFF, "after a core reset");

    // The ids of the cut groups are unbound now
    send_leftovers(set, 5);

    // Core reset with nothing in flight, then an access in the first cfg_clk cycle after it
    @(posedge core_clk);
    #(0.41);
    pulse_core_reset(4);
    reg_check(STAGED + 4 * 2, 32'hFFFFFFFF, "in the first cycle after a core reset");
    wait_ready();

    // cfg reset during a staged write while traffic runs
    set.delete();
    for (int i = 0; i < lanes; i++) set.push_back(new_group(i, (i + 1) % 4, 910 + i, 1'b0, (i + 1) % 5));
    start_traffic(set, "resets traffic 2");
    reg_read(STAGED + 4 * 4, old_value, expected);
    new_value = random_node() & 32'h0FFFFFFF;
    if (new_value == old_value) new_value = new_value ^ 1;
    fork
      cfg_access(1'b1, STAGED + 4 * 4, new_value, 1'b0, rdata, expected, done);
      begin
        wait (cfg_req === 1'b1);
        #(cfg_period * $urandom_range(0, 6) + 3.1);
        note("resets: cfg reset during a staged write");
        pulse_cfg_reset($urandom_range(4, 7));
      end
    join
    settle_abandoned_write(STAGED + 4 * 4, old_value, new_value, done, 1'b0, "cfg reset");

    // Core reset during a control read while the groups are still running
    reg_write(STAGED + 4 * 6, random_node());
    fork
      cfg_access(1'b0, STAGED + 4 * 6, 0, 1'b1, rdata, expected, done);
      begin
        wait (cfg_req === 1'b1);
        #(cfg_period * $urandom_range(1, 4) + 1.9);
        note("resets: core reset during a control read");
        pulse_core_reset($urandom_range(4, 9));
      end
    join
    if (rdata != expected) begin
      fail($sformatf("read across a core reset: expected %08h, got %08h %s", expected, rdata, timing_text()));
    end
    while (traffic_busy) @(posedge core_clk);
    wait_ready();

    // Both resets together during traffic and a staged write
    set.delete();
    for (int i = 0; i < lanes; i++) set.push_back(new_group(i, (i + 2) % 4, 920 + i, 1'b0, (i + 2) % 5));
    reg_write(CTRL, 0);
    start_traffic(set, "resets traffic 3");
    reg_read(STAGED, old_value, expected);
    new_value = (random_node() & 32'h0FFFFFFF) | 32'h01000000;
    fork
      cfg_access(1'b1, STAGED, new_value, 1'b0, rdata, expected, done);
      begin
        wait (cfg_req === 1'b1);
        #(cfg_period * $urandom_range(0, 5) + 4.3);
        note("resets: both resets during traffic and a staged write");
        fork
          pulse_core_reset($urandom_range(4, 16));
          begin
            #($urandom_range(0, 12) * 1.1);
            pulse_cfg_reset($urandom_range(4, 6));
          end
        join
      end
    join
    settle_abandoned_write(STAGED, default_node(0), new_value, done, 1'b1, "both resets");
    while (traffic_busy) @(posedge core_clk);
    wait_ready();
    check_trees("after both resets");

    // Traffic again, to the end of every group
    set.delete();
    for (int i = 0; i < lanes; i++) set.push_back(new_group(i, i % 4, 930 + i, i == lanes - 1, (i + 3) % 5));
    send_leftovers(set, 3);
    begin
      bit complete;
      send_set(set, "resets traffic 4", complete);
    end
    idle_input();
    wait_drained("resets final traffic", 40000);
    wait_boundary("resets final traffic");
    sb.flush();
    check_trees("after the final traffic");
    check_counters("after the final traffic");
  endtask

  // Find whether an abandoned write took effect; it must have done so whole or not at all
  task automatic settle_abandoned_write(int addr, int unsigned old_value, int unsigned new_value, bit acked,
                                        bit core_reset, string label);
    int unsigned first;
    int unsigned second;
    int unsigned expected;
    reg_read(addr, first, expected);
    reg_read(addr, second, expected);
    if (first != second) begin
      fail($sformatf("%s: %03h read %08h, then %08h", label, addr, first, second));
    end else if (first == new_value) begin
      if (expected != new_value) sb.model.write_reg(addr, new_value);
    end else if (acked && !core_reset) begin
      fail($sformatf("%s: acknowledged write of %08h to %03h reads %08h", label, new_value, addr, first));
    end else if (first != old_value) begin
      fail($sformatf("%s: %03h reads %08h, neither the old %08h nor the written %08h", label, addr, first,
                     old_value, new_value));
    end else if (expected != old_value) begin
      fail($sformatf("%s: %03h kept %08h but the model holds %08h", label, addr, first, expected));
    end
    if (first == new_value) note($sformatf("%s: the write to %03h was carried out", label, addr));
    else note($sformatf("%s: the write to %03h was dropped", label, addr));
  endtask

  // Settle the model after a write that a reset met at reset_time
  task automatic judge_write(int addr, int unsigned old_value, int unsigned new_value, bit done, realtime reset_time,
                             bit core_hit, string label);
    label = {label, timing_text()};

    // A write acknowledged before the reset is finished, and a core reset clears it
    if (done && ack_rise_time < reset_time) begin
      if (!core_hit) sb.model.write_reg(addr, new_value);
      reg_check(addr, 32'hFFFFFFFF, {"after a ", label});
    end else if (done && ack_rise_time > reset_time) begin
      sb.model.write_reg(addr, new_value);
      reg_check(addr, 32'hFFFFFFFF, {"after a ", label});
    end else begin
      settle_abandoned_write(addr, old_value, new_value, done, core_hit, label);
    end
  endtask

  // One control access with a reset asserted in cfg_clk cycle k of it
  task automatic reset_trial(int kind, bit write, int k, int node);
    int unsigned old_value;
    int unsigned new_value;
    int unsigned rdata;
    int unsigned expected;
    realtime reset_time;
    bit done;
    bit core_hit;
    int addr;
    string label;
    addr = STAGED + 4 * node;
    core_hit = (kind != 1);
    label = $sformatf("%s reset in cycle %0d of a %s", reset_name(kind), k, access_name(write));
    reg_read(addr, old_value, expected);
    new_value = random_node() & 32'h0FFFFFFF;
    if (new_value == old_value || new_value == default_node(node)) new_value = new_value ^ 32'h00800001;
    reset_time = 0;
    fork
      cfg_access(write, addr, new_value, !write, rdata, expected, done);
      begin
        @(posedge cfg_clk);
        if (k < 0) begin
          #(cfg_skew - 1.0);
        end else begin
          repeat (k) @(posedge cfg_clk);
          #($urandom_range(150, 1850) / 100.0);
        end
        reset_time = $realtime;
        case (kind)
          0: pulse_core_reset(k < 0 ? 8 : 4);
          1: pulse_cfg_reset(4);
          default: begin
            fork
              pulse_core_reset(4);
              pulse_cfg_reset(4);
            join
          end
        endcase
      end
    join

    // A read gives the value on the side of the reset where the core served it
    if (!write) begin
      if (done && rdata != expected) fail($sformatf("%s: read %08h, expected %08h%s", label, rdata, expected, timing_text()));
      reg_check(addr, 32'hFFFFFFFF, {"after a ", label, timing_text()});
      return;
    end

    judge_write(addr, core_hit ? default_node(node) : old_value, new_value, done, reset_time, core_hit, label);
  endtask

  // Minimum-length resets in every cycle of a read and a write
  task automatic test_reset_min();
    int span;
    wpe_tb_group set[$];
    note("reset_min: minimum resets in every cfg_clk cycle of a read and a write");
    watchdog_limit = cycle + 90000;
    gap_percent = 0;
    ready_percent = 100;
    ready_burst = 0;
    check_reset_values();

    // Measure an undisturbed access
    reg_write(STAGED + 4 * 2, random_node());
    reg_check(STAGED + 4 * 2);
    span = int'((ack_fall_time - request_time) / cfg_period) + 2;
    note($sformatf("reset_min: an access spans %0d cfg_clk cycles", span));

    for (int kind = 0; kind < 3; kind++) begin
      for (int write = 0; write < 2; write++) begin
        note($sformatf("reset_min: %s reset across a %s", reset_name(kind), access_name(write)));
        for (int k = (kind == 0 ? -1 : 0); k <= span; k++) begin
          reset_trial(kind, write, k, (k + 7) % 7);
          if (core_rst_n !== 1'b1 || cfg_rst_n !== 1'b1) fail("reset still asserted after a trial");
        end
      end
    end
    wait_ready();
    check_trees("after the reset trials");

    // Traffic with cfg resets in every cycle of staged writes
    for (int i = 0; i < lanes; i++) set.push_back(new_group(i, i % 4, 1000 + i, 1'b0, (i + 4) % 5));
    start_traffic(set, "reset_min traffic");
    for (int k = 0; k <= span; k++) reset_trial(1, 1'b1, k, k % 7);
    while (traffic_busy) @(posedge core_clk);
    wait_drained("reset_min traffic", 40000);
    check_trees("after the traffic");
    check_counters("after the traffic");
  endtask

  // Learner bins from property values that the images set exactly
  task automatic test_bins();
    int unsigned tree[7];
    int unsigned data;
    int unsigned expected;
    note("bins: a tree on W - NW and positions, learned from images with known property values");
    watchdog_limit = cycle + 90000;
    gap_percent = 0;
    ready_percent = 100;
    ready_burst = 0;

    // Split W - NW between the slopes 8 to 15 and the slope 36 at the root
    tree = '{{8'h0A, 24'd15}, {8'h02, 24'd63}, {8'h03, 24'd63}, {8'h0E, 24'd0}, {8'h0D, 24'd0}, {8'h0C, 24'd0},
             {8'h0B, 24'd0}};
    for (int n = 0; n < 7; n++) reg_write(STAGED + 4 * n, tree[n]);
    reg_write(CTRL, 3);
    reg_check(STATUS, 32'hFFFFFFFF, "with the bin tree pending");

    // Frame 0 applies the tree, frame 1 learns on it, frame 2 swaps the images between the lanes
    for (int frame = 0; frame < 3; frame++) begin
      wpe_tb_group set[$];
      bit complete;
      int steep;
      string label;
      label = $sformatf("bins frame %0d", frame);
      steep = (frame == 2) ? 0 : 1;
      for (int i = 0; i < 2; i++) begin
        set.push_back(new_group(i, frame, 1100 + 2 * frame + i, i == 1, (i == steep) ? 6 : 5));
      end
      send_set(set, label, complete);
      idle_input();
      wait_drained(label, 40000, 1'b0);
      wait_boundary(label);
      wait_frame(frame + 1, label);
      sb.flush();
      check_trees({"after ", label});

      // The root splits the images apart, so the learned bound is the one below the slope 36
      reg_read(ACTIVE, data, expected);
      if (frame == 0 && data != tree[0]) begin
        fail($sformatf("%s: ACTIVE[0] reads %08h, committed %08h", label, data, tree[0]));
      end
      if (frame > 0 && data != {8'h0A, 24'd15}) begin
        fail($sformatf("%s: ACTIVE[0] learned %08h, the images give property 10 threshold 15", label, data));
      end
    end
    check_counters("after the bins frames");
  endtask

  // Reset bypass in test mode, which removes the two synchroniser stages
  task automatic test_bypass();
    longint functional;
    longint bypassed;
    wpe_tb_group set[$];
    bit complete;
    note("bypass: reset release with the synchronisers in use and bypassed");
    watchdog_limit = cycle + 60000;
    gap_percent = 0;
    ready_percent = 100;
    ready_burst = 0;

    // Measure the release with the synchronisers
    @(negedge core_clk);
    pulse_core_reset(6);
    wait_ready();
    functional = ready_edges;
    note($sformatf("bypass: s_px_tready rises %0d core_clk cycles after the release", functional));

    // Measure it again in test mode
    @(negedge core_clk);
    test_mode = 1'b1;
    pulse_core_reset(6);
    wait_ready();
    bypassed = ready_edges;
    note($sformatf("bypass: s_px_tready rises %0d core_clk cycles after the release in test mode", bypassed));
    if (functional < 0 || bypassed != functional - 2) begin
      fail($sformatf("test mode releases s_px_tready after %0d cycles, %0d without it; expected 2 fewer",
                     bypassed, functional));
    end

    // Control accesses across both resets in test mode
    pulse_cfg_reset(4);
    check_reset_values();
    reg_write(CTRL, 1);
    for (int k = 0; k < 4; k++) reset_trial(k % 3, k[0], 2 * k, k + 1);
    wait_ready();
    check_trees("after the resets in test mode");

    // Code one set of groups in test mode
    for (int i = 0; i < lanes; i++) set.push_back(new_group(i, i % 4, 1200 + i, i == lanes - 1, (i + 1) % 5));
    send_set(set, "bypass traffic", complete);
    idle_input();
    wait_drained("bypass traffic", 40000);
    wait_boundary("bypass traffic");
    sb.flush();
    check_trees("after the frame in test mode");
    check_counters("after the frame in test mode");
    @(negedge core_clk);
    test_mode = 1'b0;
  endtask

  // One access to TOKEN_BEATS with the sink's count at cfg_req and at cfg_ack rising
  task automatic token_access(bit we, output int unsigned data, output longint at_request, output longint at_ack);
    int unsigned expected;
    bit done;
    at_request = -1;
    at_ack = -1;
    fork
      cfg_access(we, TOKEN_BEATS, we ? $urandom : 0, 1'b0, data, expected, done);
      begin
        wait (cfg_req === 1'b1);
        at_request = sink_beats;
        wait (cfg_ack === 1'b1);
        at_ack = sink_beats;
      end
    join
    if (!done) fail($sformatf("%s of TOKEN_BEATS abandoned", access_name(we)));
  endtask

  // Read TOKEN_BEATS while beats may flow and hold it to the window of cfg_req to cfg_ack
  task automatic token_window_read(string label, output int unsigned data);
    longint at_request;
    longint at_ack;
    longint low;
    longint high;
    token_access(1'b0, data, at_request, at_ack);
    low = at_request - token_base_high;
    high = at_ack - token_base_low;
    if (low < 0) low = 0;
    if (longint'(data) < low || longint'(data) > high) begin
      fail($sformatf("%s: TOKEN_BEATS reads %0d, outside %0d to %0d (sink %0d at cfg_req, %0d at cfg_ack, cleared at %0d to %0d)%s",
                     label, data, low, high, at_request, at_ack, token_base_low, token_base_high, timing_text()));
    end
  endtask

  // Clear TOKEN_BEATS while beats may flow; the model is left alone until a clear with the stream idle
  task automatic token_window_clear();
    int unsigned data;
    longint at_request;
    longint at_ack;
    token_access(1'b1, data, at_request, at_ack);
    token_base_low = at_request;
    token_base_high = at_ack;
  endtask

  // Clear TOKEN_BEATS with the stream idle, in the block and in the model
  task automatic token_quiet_clear();
    reg_write(TOKEN_BEATS, $urandom);
    token_base_low = sink_beats;
    token_base_high = sink_beats;
  endtask

  // With the stream idle: TOKEN_BEATS equals the beats the sink took since the clear and the model's count
  task automatic expect_token_beats(string label);
    int unsigned data;
    int unsigned expected;
    if (token_base_low != token_base_high) begin
      fail($sformatf("TOKEN_BEATS %s: no exact count after a clear while beats flowed", label));
      return;
    end
    reg_read(TOKEN_BEATS, data, expected);
    if (data != expected) fail($sformatf("TOKEN_BEATS %s: model %0d, block %0d", label, expected, data));
    if (longint'(data) != sink_beats - token_base_low) begin
      fail($sformatf("TOKEN_BEATS %s: the sink took %0d beats, block %0d", label, sink_beats - token_base_low, data));
    end
    note($sformatf("TOKEN_BEATS %s: %0d beats, as the sink and the model count", label, data));
  endtask

  // Token beat counter: reads and clears while beats flow under random backpressure, a core reset
  // in mid-traffic, and exact counts with the stream idle
  task automatic test_tokens();
    wpe_tb_group set[$];
    int unsigned data;
    int unsigned last_data;
    int reads;
    int clears;
    bit flowing;
    note("tokens: TOKEN_BEATS read and cleared while beats flow, a core reset in mid-traffic");
    watchdog_limit = cycle + 90000;
    gap_percent = 0;
    ready_percent = 100;
    ready_burst = 0;
    reg_check(TOKEN_BEATS, 32'hFFFFFFFF, "after reset");
    reg_check('h02C, 32'hFFFFFFFF, "unmapped");
    expect_token_beats("after reset");
    reg_write(CTRL, 1);

    // Reads and clears while the sink takes beats at random; the stream stalls for long spells too
    for (int i = 0; i < lanes; i++) set.push_back(new_group(i, i % 4, 1300 + i, 1'b0, (i + 1) % 5));
    flowing = 1'b1;
    reads = 0;
    clears = 0;
    fork
      begin
        bit complete;
        send_set(set, "tokens traffic 1", complete);
        idle_input();
        while (!sb.idle()) @(posedge core_clk);
        flowing = 1'b0;
      end
      begin
        int percents[6] = '{0, 30, 55, 80, 95, 100};
        while (flowing) begin
          ready_percent = percents[$urandom_range(5)];
          ready_burst = $urandom_range(1) ? 0 : $urandom_range(24);
          repeat ($urandom_range(200, 900)) @(posedge core_clk);
        end
      end
      begin
        while (token_beats < 40) @(posedge core_clk);
        last_data = 0;
        while (flowing) begin
          if (reads % 40 == 39) begin
            token_window_clear();
            clears++;
            last_data = 0;
          end else begin
            token_window_read($sformatf("read %0d while beats flow", reads), data);
            if (data < last_data) fail($sformatf("TOKEN_BEATS fell from %0d to %0d with no clear", last_data, data));
            last_data = data;
          end
          reads++;
          if ($urandom_range(3) == 0) repeat ($urandom_range(1, 60)) @(posedge core_clk);
        end
      end
    join
    ready_percent = 100;
    ready_burst = 0;
    note($sformatf("tokens: %0d reads and %0d clears while %0d beats flowed", reads - clears, clears, sink_beats));
    if (clears < 2 || reads - clears < 40) fail($sformatf("tokens: only %0d reads and %0d clears while beats flowed",
                                                            reads - clears, clears));

    // With the stream idle the count lies in the window of the last clear, and stays
    token_window_read("with the stream idle after a clear while beats flowed", data);
    reg_peek(TOKEN_BEATS, last_data);
    if (last_data != data) fail($sformatf("TOKEN_BEATS read %0d, then %0d with the stream idle", data, last_data));
    note($sformatf("tokens: %0d beats counted after the last clear, which came %0d to %0d beats into the run",
                   data, token_base_low, token_base_high));
    token_quiet_clear();
    expect_token_beats("after a clear with the stream idle");

    // A core reset in mid-traffic clears the count, reads before it counted
    set.delete();
    for (int i = 0; i < lanes; i++) set.push_back(new_group(i, (i + 2) % 4, 1310 + i, 1'b0, (i + 3) % 5));
    start_traffic(set, "tokens traffic 2");
    ready_percent = 70;
    ready_burst = 6;
    for (int k = 0; k < 8; k++) token_window_read($sformatf("read %0d before the core reset", k), data);
    #(core_period * $urandom_range(3, 40) + 0.29);
    note("tokens: core reset in mid-traffic");
    pulse_core_reset($urandom_range(4, 12));
    ready_percent = 100;
    ready_burst = 0;
    while (traffic_busy) @(posedge core_clk);
    wait_ready();
    expect_token_beats("after a core reset in mid-traffic");
    if (sink_beats != 0) fail($sformatf("tokens: the sink took %0d beats after the core reset", sink_beats));

    // Traffic again to the end of every group, then exact counts
    set.delete();
    for (int i = 0; i < lanes; i++) set.push_back(new_group(i, (i + 1) % 4, 1320 + i, i == lanes - 1, (i + 4) % 5));
    begin
      bit complete;
      fork
        send_set(set, "tokens traffic 3", complete);
        for (int k = 0; k < 6; k++) token_window_read($sformatf("read %0d after the core reset", k), data);
      join
    end
    idle_input();
    wait_drained("tokens traffic 3", 40000);
    wait_boundary("tokens traffic 3");
    sb.flush();
    expect_token_beats("after traffic to the end of every group");

    // Writes to each word one address bit away from TOKEN_BEATS leave it
    for (int bit_index = 2; bit_index < 12; bit_index++) reg_write(TOKEN_BEATS ^ (1 << bit_index), $urandom);
    expect_token_beats("after writes to the words one address bit away");
    check_counters("after the tokens run");
  endtask

  // Sequence
  initial begin
    #0.05;
    note($sformatf("tests %s, seed %0d, core_clk %0.2f ns, cfg_clk %0.2f ns", tests, seed, core_period, cfg_period));
    void'($urandom(seed));
    idle_input();
    start_run(has_test("reset_min"));
    if (has_test("reset_min")) test_reset_min();
    if (has_test("workload")) test_workload();
    if (has_test("stalls")) test_stalls();
    if (has_test("streams")) test_streams();
    if (has_test("single")) test_single();
    if (has_test("learn")) test_learn();
    if (has_test("drops")) test_drops();
    if (has_test("commit")) test_commit();
    if (has_test("resets")) test_resets();
    if (has_test("bins")) test_bins();
    if (has_test("bypass")) test_bypass();
    if (has_test("tokens")) test_tokens();

    // Nothing may be left over
    sb.flush();
    if (!sb.idle()) fail({"token beats left at the end:", sb.queue_text()});
    finish_run();
  end

endmodule
