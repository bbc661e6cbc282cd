// Large-residual test of the top
`timescale 1ns/1ps

module residual_tb;

  localparam int CONFIG = 'h004;
  localparam int WIDTH = 128;
  localparam int GROUP_BEATS = 2048;
  localparam int ERROR_LIMIT = 20;
  localparam longint WATCHDOG_CYCLES = 40000;

  // Clocks and resets
  real core_period = 6.45;
  real cfg_period = 20.0;
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;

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
  wpe_tb_scoreboard sb;
  int lanes = 0;
  int errors = 0;
  longint cycle = 0;
  bit checking = 1'b0;

  initial void'($value$plusargs("period_ns=%f", core_period));

  initial begin
    #0.1;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #7.3;
    forever #(cfg_period / 2.0) cfg_clk = ~cfg_clk;
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT) $display("ERROR %0.2f ns: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("%9.2f us  %s", $realtime / 1000.0, message);
  endfunction

  task automatic finish_run();
    int total;
    total = errors + (sb == null ? 0 : sb.errors + sb.model.range_errors);
    if (total == 0) $display("BENCH PASS");
    else $error("BENCH FAIL: %0d errors", total);
    $finish;
  endtask

  // The corner of the image, rows 0 to 8 and columns 120 to 127, with zeros elsewhere. It was found
  // by a search on the reference arithmetic. At (127, 8) the true errors of N, W and NW (128,232,
  // 22,919 and 107) share a sign, so the prediction is not clamped. NE is N at the right edge, so
  // p1 = 8 N - (teW + 2 teN) / 2 = -139,691 with N = 0, and only p1 has weight. The prediction is
  // -17,461 and the residual 16,383 + 17,461 = 33,844, whose packed value 67,688 has its leading one
  // at bit 16.
  function automatic int corner_sample(int x, int y);
    int corner[9][8];
    corner = '{'{    0,     0,     0,     0,     0, 16383,     0,     0},
               '{    0,     0,     0,     0,     0,     0, 16383,     0},
               '{    0,     0,     0,     0, 12973,     0,  5693,     0},
               '{    0, 15383,     0, 16272, 16383,  7866,     0,  3279},
               '{    0,     0,     0, 16290, 16383, 16083, 16035,   704},
               '{    0,     0, 10878, 16383, 16383,     0,  4110, 16383},
               '{12758,     0,     0,  4477,  6196,     0, 11567, 11085},
               '{    0,  5232, 16383, 12754,  3725, 16383, 16029,     0},
               '{16383,     0,     0, 16383,  2575, 16383,  9452, 16383}};
    if (y > 8 || x < WIDTH - 8) return 0;
    return corner[y][x - (WIDTH - 8)];
  endfunction

  // Pack eight samples of the issue order into a beat, top bits of each field set
  function automatic bit [127:0] beat_data(int k);
    bit [127:0] data;
    for (int i = 0; i < 8; i++) begin
      int x;
      int y;
      wpe_model_pkg::issue_position(8 * k + i, x, y);
      data[16 * i +: 16] = {2'b11, 14'(corner_sample(x, y))};
    end
    return data;
  endfunction

  // Stop a run that hangs
  always @(posedge core_clk) begin
    cycle++;
    if (cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: the run passed %0d core cycles", WATCHDOG_CYCLES));
      if (sb != null) note({"queues:", sb.queue_text()});
      finish_run();
    end
  end

  // Feed accepted pixel beats and token beats to the scoreboard
  always @(posedge core_clk) begin
    if (checking && core_rst_n === 1'b1) begin
      sb.now_ns = $realtime;
      if (s_px_tvalid && s_px_tready === 1'b1) sb.put(s_px_tid, s_px_tuser, s_px_tlast, s_px_tdata);
      if (m_tok_tvalid === 1'b1 && m_tok_tready) sb.got(m_tok_tid, m_tok_tdata, m_tok_tuser, m_tok_tlast);
      if ($isunknown(m_tok_tvalid)) fail("m_tok_tvalid is unknown");
    end
  end

  // Read one register through the four-phase handshake
  task automatic reg_read(int addr, output int unsigned data);
    int waited;
    @(posedge cfg_clk);
    #1.0;
    cfg_we = 1'b0;
    cfg_addr = addr;
    cfg_req = 1'b1;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      if (++waited > 400) begin
        fail($sformatf("no cfg_ack for a read of %03h", addr));
        finish_run();
      end
    end while (cfg_ack !== 1'b1);
    data = cfg_rdata;
    #1.0;
    cfg_req = 1'b0;
    do @(posedge cfg_clk); while (cfg_ack === 1'b1);
  endtask

  // Offer one beat until it is taken
  task automatic send_beat(int tid, bit [15:0] user, bit last, bit [127:0] data);
    longint since;
    s_px_tvalid = 1'b1;
    s_px_tid = tid;
    s_px_tuser = user;
    s_px_tlast = last;
    s_px_tdata = data;
    since = cycle;
    do begin
      @(posedge core_clk);
      if (cycle - since > 20000) begin
        fail($sformatf("beat on id %0d not taken in 20000 cycles", tid));
        finish_run();
      end
    end while (s_px_tready !== 1'b1);
    #1.0;
    s_px_tvalid = 1'b0;
  endtask

  // Code one group of the corner image in every lane
  initial begin
    int unsigned data;
    int groups_before[8];
    int j;
    longint residual;
    longint packed_value;
    note("residual: one group a lane whose corner gives (127, 8) an unclamped prediction far below 0");

    // Reset both sides and find the lane count
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #(12 * cfg_period);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    reg_read(CONFIG, data);
    lanes = data[2:0];
    if (lanes < 2 || lanes > 5) begin
      fail($sformatf("CONFIG reads %08h, no lane count from 2 to 5", data));
      finish_run();
    end
    note($sformatf("block has %0d lanes", lanes));
    sb = new(lanes);
    for (int lane = 0; lane < lanes; lane++) groups_before[lane] = sb.group_count[lane];
    checking = 1'b1;

    // Send one beat of each group in turn, the header on each first beat
    @(negedge core_clk);
    for (int k = 0; k < GROUP_BEATS; k++) begin
      for (int lane = 0; lane < lanes; lane++) begin
        bit [15:0] user;
        user = (k == 0) ? {12'(1300 + lane), 2'(lane), 1'b0, 1'b1} : 16'h0000;
        send_beat(lane, user, k == GROUP_BEATS - 1, beat_data(k));
      end
      if (k % 512 == 511) note($sformatf("residual: beat %0d of %0d sent", k + 1, GROUP_BEATS));
    end

    // Wait for every token beat
    while (!sb.idle()) @(posedge core_clk);
    repeat (64) @(posedge core_clk);
    sb.flush();
    if (!sb.idle()) fail({"token beats left at the end:", sb.queue_text()});
    note($sformatf("residual: drained, %0d groups and %0d tokens matched", sb.groups, sb.tokens));

    // Check that each lane coded one group and that (127, 8) packs to 65,536 or more
    for (int lane = 0; lane < lanes; lane++) begin
      if (sb.group_count[lane] != groups_before[lane] + 1) begin
        fail($sformatf("lane %0d coded %0d groups, expected 1", lane, sb.group_count[lane] - groups_before[lane]));
      end
    end
    j = wpe_model_pkg::issue_index(WIDTH - 1, 8);
    residual = sb.model.trace[j].residual;
    packed_value = wpe_model_pkg::pack_signed(residual);
    note($sformatf("residual: (127, 8) has prediction %0d, residual %0d, packed %0d; largest residual %0d",
                   sb.model.trace[j].prediction, residual, packed_value, sb.model.max_residual));
    if (packed_value < 65536) fail($sformatf("(127, 8) packs to %0d, below 65,536", packed_value));
    finish_run();
  end

endmodule
