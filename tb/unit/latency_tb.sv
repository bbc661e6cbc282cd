// Latency of one group at the block's ports
//
// One open group, s_px_tvalid high from its first beat and m_tok_tready high throughout: counts the
// core_clk edges from the edge that transfers the first pixel beat to the edge that transfers the
// group's last token beat, with two lanes and with five.

module latency_run #(
  parameter int LANES = 2
) (
  output int   edges,
  output logic finished
);

  localparam real CORE_PERIOD = 6.45;
  localparam real CFG_PERIOD = 20.0;
  localparam int GROUP_BEATS = 2048;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #3.1;
    forever #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;
  end

  logic [127:0] s_px_tdata = '0;
  logic         s_px_tvalid = 1'b0;
  logic         s_px_tready;
  logic [2:0]   s_px_tid = '0;
  logic [15:0]  s_px_tuser = '0;
  logic         s_px_tlast = 1'b0;
  logic [255:0] m_tok_tdata;
  logic         m_tok_tvalid;
  logic [2:0]   m_tok_tid;
  logic [15:0]  m_tok_tuser;
  logic         m_tok_tlast;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic [16:0]  scan_out;

  wpe #(
    .LANES (LANES)
  ) u_dut (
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
    .m_tok_tready (1'b1),
    .m_tok_tid    (m_tok_tid),
    .m_tok_tuser  (m_tok_tuser),
    .m_tok_tlast  (m_tok_tlast),
    .cfg_req      (1'b0),
    .cfg_we       (1'b0),
    .cfg_addr     ('0),
    .cfg_wdata    ('0),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  // Beats of one group on stream id 0, the first with the group's header
  int     beat = 0;
  longint cycle = 0;
  longint first_beat = -1;
  longint last_token = -1;
  logic   sending = 1'b0;

  always @(posedge core_clk) begin
    cycle++;
    if (s_px_tvalid && s_px_tready) begin
      if (beat == 0) first_beat = cycle;
      beat++;
    end
    if (m_tok_tvalid && m_tok_tlast) last_token = cycle;
    if (sending && beat + (s_px_tvalid && s_px_tready ? 1 : 0) < GROUP_BEATS) begin
      automatic int next = beat + (s_px_tvalid && s_px_tready ? 1 : 0);
      s_px_tvalid <= 1'b1;
      if (!s_px_tvalid || s_px_tready) begin
        for (int sample = 0; sample < 8; sample++) s_px_tdata[16*sample +: 16] <= 16'($urandom_range(16383));
        s_px_tuser <= {12'd0, 2'd0, 1'b0, next == 0};
        s_px_tlast <= next == GROUP_BEATS - 1;
      end
    end else if (s_px_tready) begin
      s_px_tvalid <= 1'b0;
      s_px_tlast <= 1'b0;
    end
  end

  initial begin
    int waited;
    finished = 1'b0;
    edges = -1;
    #0.5;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #100;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    waited = 0;
    while (!s_px_tready && waited < 400) begin
      @(posedge core_clk);
      waited++;
    end
    #1;
    sending = 1'b1;
    waited = 0;
    while (last_token < 0 && waited < 40000) begin
      @(posedge core_clk);
      waited++;
    end
    if (first_beat >= 0 && last_token >= 0) edges = int'(last_token - first_beat);
    finished = 1'b1;
  end

  logic unused;
  assign unused = ^{m_tok_tdata, m_tok_tid, m_tok_tuser, cfg_ack, cfg_rdata, scan_out};

endmodule

module latency_tb;

  int   edges [2];
  logic finished [2];

  latency_run #(.LANES(2)) u_two (.edges (edges[0]), .finished (finished[0]));
  latency_run #(.LANES(5)) u_five (.edges (edges[1]), .finished (finished[1]));

  initial begin
    wait (finished[0] === 1'b1 && finished[1] === 1'b1);
    $display("FIGURE group_latency_edges lanes=2 %0d", edges[0]);
    $display("FIGURE group_latency_edges lanes=5 %0d", edges[1]);
    if (edges[0] == 16792 && edges[1] == 16792) $display("PASS");
    else $fatal(1, "latency differs from the 16,792 edges that the documents give");
    $finish;
  end

endmodule
