// Token packer unit test
module packer_tb;

  parameter int LANES = 4;
  parameter int BEATS = 3000;

  localparam real PERIOD = 6.45;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b1;
  logic [LANES-1:0]     out_valid = '0;
  logic [LANES-1:0]     out_take;
  logic [LANES*240-1:0] out_tokens = '0;
  logic [LANES*3-1:0]   out_count = '0;
  logic [LANES*16-1:0]  out_header = '0;
  logic [LANES-1:0]     out_last = '0;
  logic [255:0]         m_tok_tdata;
  logic                 m_tok_tvalid;
  logic                 m_tok_tready = 1'b0;
  logic [2:0]           m_tok_tid;
  logic [15:0]          m_tok_tuser;
  logic                 m_tok_tlast;

  always #(PERIOD / 2) clk = ~clk;

  wpe_packer #(
    .LANES (LANES)
  ) u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .out_valid    (out_valid),
    .out_take     (out_take),
    .out_tokens   (out_tokens),
    .out_count    (out_count),
    .out_header   (out_header),
    .out_last     (out_last),
    .m_tok_tdata  (m_tok_tdata),
    .m_tok_tvalid (m_tok_tvalid),
    .m_tok_tready (m_tok_tready),
    .m_tok_tid    (m_tok_tid),
    .m_tok_tuser  (m_tok_tuser),
    .m_tok_tlast  (m_tok_tlast)
  );

  typedef struct {
    logic [239:0] tokens;
    logic [2:0]   count;
    logic [15:0]  header;
    logic         last;
  } lane_beat_t;

  lane_beat_t pending[LANES][$];
  lane_beat_t expected[LANES][$];
  int         errors = 0;
  int         made[LANES];
  int         received[LANES];
  int         valid_percent = 100;
  int         ready_percent = 100;
  int         idle_cycles = 0;
  int         busy_cycles = 0;
  int         phase_idle = 0;

  // Make a lane beat with unused slots zero
  function automatic lane_beat_t make_beat(int lane);
    lane_beat_t beat;
    beat.count = 3'($urandom_range(1, 6));
    beat.tokens = '0;
    for (int slot = 0; slot < 6; slot++) begin
      if (slot < beat.count) beat.tokens[40*slot +: 40] = {8'(lane), 16'(made[lane]), 16'($urandom())};
    end
    beat.header = {12'(made[lane]), 2'(lane), 1'b0, made[lane] % 7 == 0};
    beat.last = made[lane] % 7 == 6;
    made[lane]++;
    return beat;
  endfunction

  // Lane models: offer the head beat, pop it on a take
  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (out_take[lane]) begin
        if (!out_valid[lane]) begin
          $error("lane %0d taken without out_valid", lane);
          errors++;
        end else begin
          expected[lane].push_back(pending[lane].pop_front());
        end
      end
      if (pending[lane].size() < 2 && made[lane] < BEATS) pending[lane].push_back(make_beat(lane));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (pending[lane].size() > 0 && (out_valid[lane] && !out_take[lane] || $urandom_range(99) < valid_percent)) begin
        out_valid[lane] <= 1'b1;
        out_tokens[lane*240 +: 240] <= pending[lane][0].tokens;
        out_count[lane*3 +: 3] <= pending[lane][0].count;
        out_header[lane*16 +: 16] <= pending[lane][0].header;
        out_last[lane] <= pending[lane][0].last;
      end else begin
        out_valid[lane] <= 1'b0;
      end
    end
  end

  // Check the token stream
  logic         held_valid = 1'b0;
  logic [275:0] held_beat;

  always @(posedge clk) begin
    if (m_tok_tvalid) begin
      busy_cycles++;
    end else if (|out_valid) begin
      idle_cycles++;
    end

    // Keep a refused beat unchanged
    if (held_valid && (!m_tok_tvalid || {m_tok_tdata, m_tok_tid, m_tok_tuser, m_tok_tlast} !== held_beat)) begin
      $error("beat changed before it was accepted");
      errors++;
    end
    held_valid <= m_tok_tvalid && !m_tok_tready;
    held_beat <= {m_tok_tdata, m_tok_tid, m_tok_tuser, m_tok_tlast};

    if (m_tok_tvalid && m_tok_tready) begin
      int lane;
      lane = int'(m_tok_tid);
      if (lane >= LANES || expected[lane].size() == 0) begin
        $error("unexpected beat from lane %0d", lane);
        errors++;
      end else begin
        lane_beat_t want;
        want = expected[lane].pop_front();
        received[lane]++;
        if (m_tok_tdata !== {13'd0, want.count, want.tokens} || m_tok_tuser !== want.header ||
            m_tok_tlast !== want.last) begin
          $error("lane %0d beat %0d: got %h, expected %h", lane, received[lane], m_tok_tdata,
                 {13'd0, want.count, want.tokens});
          errors++;
        end
      end
    end
    m_tok_tready <= $urandom_range(99) < ready_percent;
  end

  // Check the round robin: a waiting lane is served within LANES beats
  int waiting[LANES];

  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (out_valid[lane] && !out_take[lane] && |out_take) begin
        waiting[lane]++;
        if (waiting[lane] >= LANES) begin
          $error("lane %0d waited %0d grants", lane, waiting[lane]);
          errors++;
        end
      end else if (!out_valid[lane] || out_take[lane]) begin
        waiting[lane] = 0;
      end
    end
  end

  function automatic bit finished();
    for (int lane = 0; lane < LANES; lane++) begin
      if (received[lane] < made[lane] || made[lane] < BEATS) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic run(string name, int valid, int ready);
    int start_busy;
    int start_idle;
    int target;
    valid_percent = valid;
    ready_percent = ready;
    start_busy = busy_cycles;
    start_idle = idle_cycles;
    target = made[0] + BEATS / 4;
    while (made[0] < target && made[0] < BEATS) @(posedge clk);
    phase_idle = idle_cycles - start_idle;
    $display("[%0t] %s: %0d cycles with a beat out, %0d without while a lane waited", $time, name,
             busy_cycles - start_busy, phase_idle);
  endtask

  initial begin
    $display("packer test, %0d lanes", LANES);
    #0.5;
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Run at full rate, then with gaps on both sides
    run("full rate", 100, 100);
    if (phase_idle > 2) begin
      $error("packer idle for %0d cycles at full rate", phase_idle);
      errors++;
    end
    run("sparse lanes", 30, 100);
    run("slow sink", 100, 40);
    run("random", 50, 60);
    repeat (20000) begin
      if (finished()) break;
      @(posedge clk);
    end
    if (!finished()) begin
      $error("not every beat came out");
      errors++;
    end

    // Drop the stream at reset
    out_valid = '0;
    rst_n = 1'b0;
    #1;
    if (m_tok_tvalid) begin
      $error("m_tok_tvalid high in reset");
      errors++;
    end

    if (errors == 0) begin
      $display("PASS: packer test, %0d beats a lane", BEATS);
    end else begin
      $error("FAIL: packer test, %0d errors", errors);
    end
    $finish;
  end

endmodule
